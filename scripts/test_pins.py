#!/usr/bin/env python3
"""Writes the test pin list and the BIST pin list of the hand-off from the RTL, the constraints, the
interface document and the final netlist's spare flops."""
import re
import sys
from pathlib import Path

TOP = "bigfork_ilf"
MODES = ["func", "bist", "shift", "capture"]

# PIN VALUES
# clock: the mode's clock; data: driven or read by the tester; any: not read in that mode. The register
# port and link inputs are quiet (0) through scan test, so that capture loads known values.
PINS = [
    ("clk", ["1.0 GHz", "1.0 GHz", "100 MHz", "100 MHz"], "core clock"),
    ("rst_n", ["1", "1", "1", "1"], "synchronous reset, low for 16 cycles to reset"),
    ("scan_en", ["0", "0", "1", "0"], "1 shifts the chains, opens every register-bank gate and blocks every SRAM write; "
     "changed only on a falling edge of clk"),
    ("test_mode", ["0", "0", "1", "1"], "1 opens the BIST controller's clock gate"),
    ("scan_in", ["any", "any", "data", "any"], "chain inputs"),
    ("scan_out", ["any", "any", "data", "data"], "chain outputs; in capture, bit i shows the last flop of chain i"),
    ("reg_req", ["data", "data", "0", "0"], "register port request"),
    ("reg_wr", ["data", "data", "0", "0"], "register port write"),
    ("reg_addr", ["data", "data", "0", "0"], "register port address"),
    ("reg_wdata", ["data", "data", "0", "0"], "register port write data"),
    ("reg_ack", ["data", "data", "any", "any"], "register port acknowledge"),
    ("reg_rdata", ["data", "data", "any", "any"], "register port read data"),
    ("rec_valid", ["data", "0", "0", "0"], "sample link"),
    ("side_valid", ["data", "0", "0", "0"], "side-information link"),
    ("fsw_ready", ["data", "any", "0", "0"], "output link"),
]

# BIST REGISTERS
REGISTERS = ["STATUS", "BIST_CTRL", "BIST_FAIL"]
FIELD_USES = {
    "START": "write 1 to start the test",
    "BUSY": "1 while the test runs",
    "DONE": "1 once the test has ended, when BIST_FAIL holds the result",
    "REFUSED": "1 after a refused start, write 1 to clear",
    "FAIL": "1 for each macro that failed, bits below",
}
BORDER = re.compile(r"^=+( +=+)+\s*$")

# Timed in that mode, not held by case analysis: the tester changes it on the falling edge.
TIMED = {"shift": "scan_en"}

failures = []


def fail(text):
    print(f"test_pins: {text}", file=sys.stderr)
    failures.append(text)


def case_values(sdc):
    values = {}
    for value, port in re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", sdc.read_text(), re.M):
        values[port] = value
    return values


def falling_edge_delays(sdc, port):
    """The -max and -min input delays that count from the clock's falling edge."""
    pattern = r"^set_input_delay\s.*-clock_fall\s.*-(max|min)\s.*\[get_ports\s+" + re.escape(port) + r"\]"
    return set(re.findall(pattern, sdc.read_text(), re.M))


# INTERFACE TABLES
def tables(text):
    """Simple tables of the document as lists of rows, the header first. A row whose first column is
    empty continues the row above it."""
    lines = text.splitlines()
    found = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if BORDER.match(line):
                borders += 1
            elif line.strip():
                cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
                if rows and borders == 2 and not cells[0]:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        found.append(rows)
    return found


def table(found, *header):
    for rows in found:
        if rows and rows[0][:len(header)] == list(header):
            return rows[1:]
    fail(f"the interface document has no table headed {' '.join(header)}")
    return []


def document_bits(rows):
    """BIST_FAIL bit to (instance, macro) from the interface table, ranges such as 0 to 9 expanded."""
    bits = {}
    for row in rows:
        span = re.fullmatch(r"(\d+)(?: to (\d+))?", row[0])
        names = re.findall(r"``(\w+)``", row[1])
        if not span or not names:
            fail(f"unreadable BIST_FAIL row {row}")
            continue
        low, high = int(span.group(1)), int(span.group(2) or span.group(1))
        if len(names) == 2 and high > low:
            prefix, first = re.fullmatch(r"(\w+?)(\d+)", names[0]).groups()
            names = [f"{prefix}{index}" for index in range(int(first), int(first) + high - low + 1)]
        if len(names) != high - low + 1:
            fail(f"BIST_FAIL row {row[0]} names {len(names)} instances")
            continue
        for bit, name in zip(range(low, high + 1), names):
            if bit in bits:
                fail(f"BIST_FAIL bit {bit} is in the interface document twice, for {bits[bit][0]} and {name}")
            bits[bit] = (name, row[2].split()[0])
    return bits


def field_bits(fields):
    """Field name to (msb, lsb) from a register table's fields text."""
    found = {}
    for msb, lsb, name in re.findall(r"\[(\d+)(?::(\d+))?\]\s+(\w+)", fields):
        found[name] = (int(msb), int(lsb or msb))
    return found


# RTL
def connections(body):
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))


def instances(text):
    return {name: (module, connections(body))
            for module, name, body in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S)}


def widths(text):
    return {name: int(msb) - int(lsb) + 1 if msb else 1 for msb, lsb, name in
            re.findall(r"^\s*(?:(?:input|output)\s+)?logic\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", text, re.M)}


def read_fields(regs):
    """Signal to (msb, lsb) in the read value of each register, from the read mux."""
    sizes = widths(regs)
    registers = {}
    for register, value in re.findall(r"\{32\{hit\[HIT_(\w+)\]\}\}\s*&\s*(\{.*?\}|\w+)\)", regs, re.S):
        if not value.startswith("{"):
            continue
        placed = {}
        position = 0
        for item in reversed([item.strip() for item in value.strip("{}").split(",")]):
            constant = re.fullmatch(r"(\d+)'[bdh]\w+", item)
            if not constant and item not in sizes:
                fail(f"{register} reads {item}, whose width the register RTL does not give")
                break
            width = int(constant.group(1)) if constant else sizes[item]
            if not constant:
                placed[item] = (position + width - 1, position)
            position += width
        if position != 32:
            fail(f"the read value of {register} has {position} bits")
        registers[register] = placed
    return registers


def bist_map(root, top, regs):
    """Register bits that start BIST and read its state, and the macro behind each BIST_FAIL bit, as the
    RTL wires them from the controller to the register port."""
    parts = instances(top)
    controller = next((connections for module, connections in parts.values() if module == "ilf_bist"), None)
    port = next((connections for module, connections in parts.values() if module == "ilf_regs"), None)
    if not controller or not port:
        fail("the top instantiates no ilf_bist or no ilf_regs")
        return {}, []
    regs_pin = {net: pin for pin, net in port.items()}

    def regs_side(pin):
        net = controller.get(pin)
        if net not in regs_pin:
            fail(f"the controller's {pin} reaches no register port pin")
        return regs_pin.get(net)

    read = read_fields(regs)
    fields = {}

    # START
    start = regs_side("start")
    accept = re.search(r"assign\s+" + str(start) + r"\s*=\s*(\w+)\s*&\s*~\s*(\w+)\s*;", regs)
    written = accept and re.search(r"assign\s+" + accept.group(1) +
                                   r"\s*=\s*write\s*&&\s*hit\[HIT_(\w+)\]\s*&&\s*wdata_port\[(\d+)\]\s*;", regs)
    if written:
        fields["START"] = (written.group(1), int(written.group(2)), int(written.group(2)))
    else:
        fail(f"no register write found that raises {start}")

    # BUSY, DONE AND REFUSED
    refused = accept and re.search(r"if\s*\(\s*" + accept.group(1) + r"\s*&&\s*" + accept.group(2) +
                                   r"\s*\)\s*(\w+)\s*<=\s*1'b1", regs)
    status = {"BUSY": regs_side("busy"), "DONE": regs_side("done"), "REFUSED": refused and refused.group(1)}
    for key, signal in status.items():
        where = [(register, bits) for register, placed in read.items() for name, bits in placed.items() if name == signal]
        if len(where) != 1:
            fail(f"BIST {key.lower()} ({signal}) is read in {len(where)} registers")
            continue
        register, (msb, lsb) = where[0]
        fields[key] = (register, msb, lsb)

    # FAIL BITS
    # The controller passes each collar's bit to its own output bit unchanged.
    bist = (root / "rtl" / "ilf_bist.sv").read_text()
    sources = set(re.findall(r"\bfail_next\s*=\s*([^;]+);", bist))
    if "fail_in" not in sources or sources - {"fail", "fail_in", "'0"} or not re.search(r"\bfail\s*<=\s*fail_next\s*;", bist):
        fail(f"the BIST controller loads its fail bits from {sorted(sources)}, not from fail_in bit for bit")
    fail_signal = regs_side("fail")
    where = [(register, placed[fail_signal]) for register, placed in read.items() if fail_signal in placed]
    if len(where) != 1:
        fail(f"the fail bits ({fail_signal}) are read in {len(where)} registers")
        return fields, []
    register, (msb, lsb) = where[0]
    fields["FAIL"] = (register, msb, lsb)
    collars = controller.get("fail_in")
    bits = []
    for name, (module, wiring) in parts.items():
        if not module.startswith("sram_"):
            continue
        bit = re.fullmatch(re.escape(str(collars)) + r"\[(\d+)\]", wiring.get("bist_fail", ""))
        macro = re.search(r"^\s*(fakeram\w*)\s+(u_\w+)\s*\(", (root / "rtl" / f"{module}.sv").read_text(), re.M)
        if not bit or not macro:
            fail(f"{name} has no BIST_FAIL bit or no macro")
            continue
        bits.append((lsb + int(bit.group(1)), name, f"{name}.{macro.group(2)}", macro.group(1)))
    bits.sort()
    if [bit for bit, *_ in bits] != list(range(lsb, msb + 1)):
        fail(f"BIST_FAIL bits are {[bit for bit, *_ in bits]}, not {lsb} to {msb} once each")
    return fields, bits


def spare_flops(netlist):
    """The spare flops of the netlist, each with whether it is unused: CLK, D, SI and SE on its cluster's
    tie-low net."""
    flops = {}
    for name, body in re.findall(r"^\s*SDFH\w+\s+(spare_\w+)\s*\((.*?)\);", netlist.read_text(), re.M | re.S):
        cluster = re.match(r"spare_(\d+)_", name)
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", body))
        tie = f"spare_{cluster.group(1)}_tie0" if cluster else None
        flops[name] = all(pins.get(pin) == tie for pin in ("CLK", "D", "SI", "SE"))
    return flops


def test_cycles(bist):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", bist):
        values[name] = eval(expression, {"__builtins__": {}}, values)
    return values.get("TEST_CYCLES")


def main():
    root = Path(sys.argv[1])
    test_out = Path(sys.argv[2])
    bist_out = Path(sys.argv[3])
    interface_path = Path(sys.argv[sys.argv.index("--interface") + 1]) if "--interface" in sys.argv \
        else root / "doc" / "interface.rst"
    if "--netlist" not in sys.argv:
        sys.exit("test_pins: --netlist names no netlist, so the spare flops cannot be listed")
    netlist = Path(sys.argv[sys.argv.index("--netlist") + 1])
    top = (root / "rtl" / f"{TOP}.sv").read_text()
    regs = (root / "rtl" / "ilf_regs.sv").read_text()
    interface = interface_path.read_text()
    found = tables(interface)

    # Ports of the RTL, for directions and widths.
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", top, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    uses = {}
    for name, direction, width, use in table(found, "Port", "Dir", "Width", "Use"):
        uses[name] = use
        if ports.get(name) != ({"in": "input", "out": "output"}.get(direction), int(width)):
            fail(f"port {name} is {direction} {width} in the interface and {ports.get(name)} in the RTL")

    # Mode values against the constraints.
    for mode, column in (("func", 0), ("bist", 1), ("shift", 2)):
        path = root / "constraints" / f"{mode}.sdc"
        sdc = case_values(path)
        for name, values, _ in PINS:
            if name in sdc and sdc[name] != values[column]:
                fail(f"{name} is {values[column]} in {mode} here and {sdc[name]} in its constraints")
        for name in ("scan_en", "test_mode"):
            if TIMED.get(mode) == name:
                if name in sdc:
                    fail(f"the {mode} constraints hold {name} at {sdc[name]}, which must be timed there")
                elif falling_edge_delays(path, name) != {"max", "min"}:
                    fail(f"the {mode} constraints give {name} no -max and -min delay from the falling edge")
            elif name not in sdc:
                fail(f"the {mode} constraints hold no value of {name}")

    # Register addresses: the interface's table against the RTL's decode.
    rows = {row[1]: row for row in table(found, "Address", "Name", "Access", "Fields")}
    for name in REGISTERS:
        decoded = re.search(r"ADDR_" + name + r"\s*=\s*10'h([0-9a-fA-F]+)", regs)
        if name not in rows or not decoded:
            fail(f"{name} is missing from the interface table or the register decode")
        elif int(rows[name][0], 16) != int(decoded.group(1), 16):
            fail(f"{name} is at {rows[name][0]} in the interface and 0x{decoded.group(1)} in the RTL")

    # BIST fields and bits: the RTL's wiring against the interface's tables.
    fields, bits = bist_map(root, top, regs)
    for key, (register, msb, lsb) in fields.items():
        named = {name: span for name, span in field_bits(rows.get(register, ["", "", "", ""])[3]).items()
                 if name.endswith(key) or key == "FAIL"}
        if (msb, lsb) not in named.values():
            fail(f"BIST {key.lower()} is {register} [{msb}:{lsb}] in the RTL and {named or 'absent'} in the interface")
    documented = document_bits(table(found, "Bits", "Instances", "Macro"))
    for bit, name, _, macro in bits:
        if documented.get(bit) != (name, macro):
            fail(f"BIST_FAIL bit {bit} is {name} ({macro}) in the RTL and {documented.get(bit, 'absent')} in the interface")
    for bit in sorted(set(documented) - {bit for bit, *_ in bits}):
        fail(f"BIST_FAIL bit {bit} of the interface ({documented[bit][0]}) has no macro in the RTL")

    cycles = test_cycles((root / "rtl" / "ilf_bist.sv").read_text())
    stated = re.search(r"takes\s+([\d,]+)\s+cycles\s+from\s+the\s+acknowledge", interface)
    if not cycles or not stated or int(stated.group(1).replace(",", "")) != cycles:
        fail(f"the test takes {cycles} cycles in the RTL and {stated.group(1) if stated else 'none'} in the interface")

    # Test pins of the clock gates: scan_en on the register banks, test_mode on the BIST controller.
    test_pins = {}
    for path in sorted((root / "rtl").glob("*.sv")):
        for body in re.findall(r"^\s*clock_gate\s+u_\w+\s*\((.*?)\);", path.read_text(), re.M | re.S):
            pin = re.search(r"\.test_en\s*\(\s*(\w+)\s*\)", body)
            test_pins.setdefault(pin.group(1) if pin else "none", []).append(path.stem)
    if set(test_pins) - {"scan_en", "test_mode"} or test_pins.get("test_mode") != ["ilf_bist"]:
        found_pins = {pin: sorted(set(modules)) for pin, modules in test_pins.items()}
        fail(f"clock gate test pins by module are {found_pins}, not scan_en on the banks and test_mode on ilf_bist")

    listed = {name for name, _, _ in PINS}
    for name, (direction, _) in ports.items():
        if name not in listed and name in ("scan_en", "test_mode", "scan_in", "scan_out", "clk", "rst_n"):
            fail(f"test port {name} is not listed")
    unknown = listed - set(ports)
    if unknown:
        fail(f"listed pins without a port: {sorted(unknown)}")
    spares = spare_flops(netlist)
    unused_spares = sorted(name for name, unused in spares.items() if unused)
    if not spares:
        fail(f"{netlist} has no spare flops")
    if failures:
        return 1

    # TEST PINS
    lines = [f"# {TOP} test pins, written by scripts/test_pins.py from the RTL, the constraints of each",
             "# mode, the interface document and the final netlist. capture: scan_en 0, test_mode 1. The BIST",
             f"# registers are in {TOP}_bist_pins.txt.",
             "",
             f"{'pin':<12} {'dir':<6} {'width':>5}  " + " ".join(f"{mode:<8}" for mode in MODES) + "  use"]
    for name, values, use in PINS:
        direction, width = ports[name]
        lines.append(f"{name:<12} {direction:<6} {width:>5}  " + " ".join(f"{value:<8}" for value in values) + f"  {use}")
    lines += ["", f"{'clock gates':<12} test pin scan_en: the register banks ({len(test_pins['scan_en'])} instances in "
              f"the RTL text of {len(set(test_pins['scan_en']))} modules, copied by region in the layout); "
              "test pin test_mode: the BIST controller's gate"]
    lines += ["", f"{'spare flops':<12} {len(unused_spares)} unused spare flops of {len(spares)}, held with CLK, D, SI and SE "
              "on their cluster's tie-low net: never clocked, on no chain and not in the chain file. A spare in use",
              f"{'':<12} is an ordinary scan flop of the chain file."]
    lines += [f"{'spare':<12} {name}" for name in unused_spares]
    in_use = sorted(name for name, unused in spares.items() if not unused)
    if in_use:
        if "--chains" not in sys.argv:
            fail(f"{len(in_use)} spare flops are in use and --chains names no chain file for their positions")
            return 1
        positions = {}
        for line in Path(sys.argv[sys.argv.index("--chains") + 1]).read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain":
                for position, name in enumerate(words[3:]):
                    positions[name.replace("\\", "")] = (int(words[1]), position, int(words[2]))
        lines += ["", f"{'spares used':<12} {len(in_use)} spare flops that the ECO uses, by chain and position from "
                  "scan_in (0 first)"]
        for name in in_use:
            if name not in positions:
                fail(f"spare flop {name} is in use and on no chain of the chain file")
                return 1
            chain, position, length = positions[name]
            lines.append(f"{'spare used':<12} {name:<20} chain {chain:<3} position {position} of {length}")
    test_out.write_text("\n".join(lines) + "\n")

    # BIST PINS
    bist_sdc = root / "constraints" / "bist.sdc"
    held = case_values(bist_sdc)
    period = re.search(r"create_clock\s.*-period\s+([\d.]+)", bist_sdc.read_text())
    register_pins = [name for name in ports if name.startswith("reg_")]
    lines = [f"# {TOP} memory BIST pins and registers, written by scripts/test_pins.py from the RTL, the",
             "# bist constraints and the interface document. Write 1 to START, poll BIST_DONE, then read",
             f"# BIST_FAIL. The test takes {cycles} cycles from the acknowledge of the start.",
             "",
             f"{'pin':<12} {'dir':<6} {'width':>5}  {'bist':<8}  use"]
    clock = f"{1e3 / float(period.group(1)):.1f} GHz" if period else "none"
    for name in ["clk", *sorted(held), *register_pins]:
        direction, width = ports[name]
        value = clock if name == "clk" else held.get(name, "data")
        lines.append(f"{name:<12} {direction:<6} {width:>5}  {value:<8}  {uses.get(name, '').replace('``', '')}")
    lines += ["", f"{'register':<12} {'address':<8} {'access':<7} {'bits':<6} {'field':<13} use"]
    for key in ("START", "BUSY", "DONE", "REFUSED", "FAIL"):
        register, msb, lsb = fields[key]
        names = [name for name, span in field_bits(rows[register][3]).items() if span == (msb, lsb)]
        field = register if key == "FAIL" else names[0]
        span = f"{msb}" if msb == lsb else f"{msb}:{lsb}"
        lines.append(f"{register:<12} {rows[register][0]:<8} {rows[register][2]:<7} {span:<6} {field:<13} {FIELD_USES[key]}")
    lines += ["", f"{'BIST_FAIL':<12} {'instance':<20} {'macro cell':<28} master"]
    for bit, name, cell, macro in bits:
        lines.append(f"bit {bit:<8} {name:<20} {cell:<28} {macro}")
    bist_out.write_text("\n".join(lines) + "\n")
    print(f"test_pins: {len(PINS)} pins and {len(unused_spares)} unused spare flops in {test_out}; {len(register_pins) + len(held) + 1} pins, "
          f"{len(fields)} fields and {len(bits)} BIST_FAIL bits in {bist_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
