"""Reads a flat gate-level netlist into cells, pins and nets, and finds the clock tree and hold muxes."""
import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            raise SystemExit(f"{path}: no module found")
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statements = body.group(1).split(";")
        for statement in statements:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
                continue
            cell, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                net = net.lstrip("\\").strip()
                if not net:
                    continue
                pins[pin] = net
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (cell, pins)
        if not self.cells:
            raise SystemExit(f"{path}: no cells read")

    def is_flop(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def clock_tree(self, port="clk"):
        """Cells between the clock port and the register clock pins: buffers, inverters and gates."""
        tree = set()
        flops_behind = defaultdict(int)
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if pin in CLOCK_PINS and (self.is_flop(name) or cell.startswith("fakeram")):
                    continue
                if cell.startswith(("BUF", "INV", "ICG", "HB")):
                    tree.add(name)
                    for out_pin in ("Y", "GCLK"):
                        if out_pin in pins:
                            pending.append(pins[out_pin])
        return tree

    def flops_below(self, name):
        """Register clock pins reached from a tree cell's output through buffers and inverters."""
        count = 0
        cell, pins = self.cells[name]
        pending = [pins.get("GCLK") or pins.get("Y")]
        while pending:
            net = pending.pop()
            for load, pin in self.loads.get(net, []):
                load_cell, load_pins = self.cells[load]
                if pin in CLOCK_PINS and self.is_flop(load):
                    count += 1
                elif load_cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                    pending.append(load_pins["Y"])
        return count

    def hold_muxes(self):
        """AO32 cells that drive a flop's D and take back its output, directly or through one inverter."""
        muxes = set()
        for name, (cell, pins) in self.cells.items():
            if not self.is_flop(name) or "D" not in pins:
                continue
            source = self.driver.get(pins["D"])
            if not source or not self.cells[source[0]][0].startswith("AO32"):
                continue
            output = pins.get("QN") or pins.get("Q")
            inputs = [net for pin, net in self.cells[source[0]][1].items() if pin != "Y"]
            fed_back = output in inputs
            for net in inputs:
                inverter = self.driver.get(net)
                if inverter and self.cells[inverter[0]][0].startswith("INV") \
                        and self.cells[inverter[0]][1].get("A") == output:
                    fed_back = True
            if fed_back:
                muxes.add(source[0])
        return muxes
