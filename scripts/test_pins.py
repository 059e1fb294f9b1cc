#!/usr/bin/env python3
"""Writes the test pin list of the hand-off from the RTL, the constraints and the interface document."""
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
    ("scan_en", ["0", "0", "1", "0"], "1 shifts the chains, opens every register-bank gate and blocks every SRAM write"),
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
MACROS = {"sram_256x128": "fakeram_256x128", "sram_256x64": "fakeram_256x64", "sram_128x64": "fakeram7_128x64"}

failures = []


def fail(text):
    print(f"test_pins: {text}", file=sys.stderr)
    failures.append(text)


def case_values(sdc):
    values = {}
    for value, port in re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", sdc.read_text(), re.M):
        values[port] = value
    return values


def register_rows(interface):
    """Register table rows of the interface document: address, name, access and fields."""
    rows = {}
    current = None
    for line in interface.read_text().splitlines():
        row = re.match(r"^(0x[0-9A-F]{3})\s+(\w+)\s+(\S+)\s+(.*?)\s{2,}(\S+)\s*$", line)
        if row:
            current = row.group(2)
            rows[current] = [int(row.group(1), 16), row.group(3), row.group(4)]
        elif current and re.match(r"^\s{20,}\S", line):
            rows[current][2] += " " + line.strip()
        else:
            current = None
    return rows


def main():
    root = Path(sys.argv[1])
    out = Path(sys.argv[2])
    top = (root / "rtl" / f"{TOP}.sv").read_text()
    regs = (root / "rtl" / "ilf_regs.sv").read_text()

    # Ports of the RTL, for directions and widths.
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", top, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)

    # Mode values against the constraints.
    for mode, column in (("func", 0), ("bist", 1), ("shift", 2)):
        sdc = case_values(root / "constraints" / f"{mode}.sdc")
        for name, values, _ in PINS:
            if name in sdc and sdc[name] != values[column]:
                fail(f"{name} is {values[column]} in {mode} here and {sdc[name]} in its constraints")
        for name in ("scan_en", "test_mode"):
            if name not in sdc:
                fail(f"the {mode} constraints hold no value of {name}")

    # Register addresses: the interface's table against the RTL's decode.
    rows = register_rows(root / "doc" / "interface.rst")
    for name in REGISTERS:
        decoded = re.search(r"ADDR_" + name + r"\s*=\s*10'h([0-9a-fA-F]+)", regs)
        if name not in rows or not decoded:
            fail(f"{name} is missing from the interface table or the register decode")
        elif rows[name][0] != int(decoded.group(1), 16):
            fail(f"{name} is at 0x{rows[name][0]:03X} in the interface and 0x{decoded.group(1)} in the RTL")

    # BIST_FAIL bit of each macro instance, as the RTL wires it.
    instances = []
    for module, name, body in re.findall(r"^\s*(sram_\w+)\s+(u_\w+)\s*\((.*?)\);", top, re.M | re.S):
        bit = re.search(r"\.bist_fail\s*\(\s*bist_fail_in\[(\d+)\]\s*\)", body)
        if not bit:
            fail(f"{name} has no BIST_FAIL bit")
            continue
        instances.append((int(bit.group(1)), name, MACROS[module]))
    instances.sort()
    interface = (root / "doc" / "interface.rst").read_text()
    for bit, name, _ in instances:
        if name not in interface and not re.search(re.sub(r"_\d+$", "", name) + r"_0``", interface):
            fail(f"{name} (BIST_FAIL bit {bit}) is not in the interface document")
    if [bit for bit, _, _ in instances] != list(range(21)):
        fail(f"BIST_FAIL bits are {[bit for bit, _, _ in instances]}, not 0 to 20 once each")

    # Test pins of the clock gates: scan_en on the register banks, test_mode on the BIST controller.
    test_pins = {}
    for path in sorted((root / "rtl").glob("*.sv")):
        for body in re.findall(r"^\s*clock_gate\s+u_\w+\s*\((.*?)\);", path.read_text(), re.M | re.S):
            pin = re.search(r"\.test_en\s*\(\s*(\w+)\s*\)", body)
            test_pins.setdefault(pin.group(1) if pin else "none", []).append(path.stem)
    if set(test_pins) - {"scan_en", "test_mode"} or test_pins.get("test_mode") != ["ilf_bist"]:
        found = {pin: sorted(set(modules)) for pin, modules in test_pins.items()}
        fail(f"clock gate test pins by module are {found}, not scan_en on the banks and test_mode on ilf_bist")

    listed = {name for name, _, _ in PINS}
    for name, (direction, _) in ports.items():
        if name not in listed and name in ("scan_en", "test_mode", "scan_in", "scan_out", "clk", "rst_n"):
            fail(f"test port {name} is not listed")
    unknown = listed - set(ports)
    if unknown:
        fail(f"listed pins without a port: {sorted(unknown)}")
    if failures:
        return 1

    lines = [f"# {TOP} test pins and BIST registers, written by scripts/test_pins.py from the RTL,",
             "# the constraints of each mode and the interface document. capture: scan_en 0, test_mode 1.",
             "",
             f"{'pin':<12} {'dir':<6} {'width':>5}  " + " ".join(f"{mode:<8}" for mode in MODES) + "  use"]
    for name, values, use in PINS:
        direction, width = ports[name]
        lines.append(f"{name:<12} {direction:<6} {width:>5}  " + " ".join(f"{value:<8}" for value in values) + f"  {use}")
    lines += ["", f"{'clock gates':<12} test pin scan_en: the register banks ({len(test_pins['scan_en'])} instances in "
              f"the RTL text of {len(set(test_pins['scan_en']))} modules, copied by region in the layout); "
              "test pin test_mode: the BIST controller's gate"]
    lines += ["", f"{'register':<12} {'address':<8} {'access':<7} fields"]
    for name in REGISTERS:
        address, access, fields = rows[name]
        lines.append(f"{name:<12} 0x{address:03X}    {access:<7} {fields}")
    lines += ["", f"{'BIST_FAIL':<12} {'instance':<20} macro"]
    for bit, name, macro in instances:
        lines.append(f"bit {bit:<8} {name:<20} {macro}")
    out.write_text("\n".join(lines) + "\n")
    print(f"test_pins: {len(PINS)} pins, {len(REGISTERS)} registers, {len(instances)} BIST_FAIL bits in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
