"""Reads a flat gate-level netlist into cells, pins and nets, and finds the clock tree and hold muxes."""
import re
from collections import defaultdict

# Output pins of the kit's cells, the macros and the tie cells.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\s*\{[^}]*\}\s*|\s*\\\S+\s|[^)]*?)\)")


def read_netlist(path):
    """Cells by name as (master, pins), and the driving pin of each net. Buses joined with braces
    are split into one pin a bit."""
    cells, driver = {}, {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                for bit, member in enumerate(reversed(net[1:-1].split(","))):
                    pins[f"{pin}[{bit}]"] = member.strip().lstrip("\\")
            elif net:
                pins[pin] = net.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                driver[net] = (name, pin)
    return cells, driver


class Netlist:
    def __init__(self, path):
        self.cells, self.driver = read_netlist(path)
        if not self.cells:
            raise SystemExit(f"{path}: no cells read")
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))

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
