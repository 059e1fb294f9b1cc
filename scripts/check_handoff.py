#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOP = "bigfork_ilf"
TEST_INPUTS = {"scan_en", "test_mode", "scan_in"}
TEST_OUTPUTS = {"scan_out"}
VIEWS = {"ss": "func", "ff": "func", "shift_ss": "shift", "shift_ff": "shift"}

failures = []


def check(name, ok, detail=""):
    print(f"{'pass' if ok else 'FAIL'} {name:<24} {detail}")
    if not ok:
        failures.append(name)


# NETLIST PORTS
def netlist_ports(text):
    body = text[text.index(";", text.index(f"module {TOP}")):]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def bits(ports):
    for name, (direction, width) in ports.items():
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


# ABSTRACT
def lef_pins(path):
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", path.read_text(), re.M | re.S):
        found = re.search(r"DIRECTION (\w+)", block)
        pins[name] = found.group(1).lower() if found else None
    return pins


# TIMING VIEWS
def liberty_groups(text):
    for match in re.finditer(r'^\s*(pin|bus)\("?([\w\[\]]+)"?\)\s*\{', text, re.M):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                raise ValueError(f"unbalanced group {match.group(2)}")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), match.group(2), text[match.end():position]


def liberty_ports(path):
    """Ports as (direction, width) and the clk arcs of every bit."""
    text = path.read_text()
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text, re.S)}
    ports = {}
    arcs = {}
    for kind, name, body in liberty_groups(text):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
            ports[name] = (direction.group(1) if direction else None, widths.get(bus_type.group(1), 0) if bus_type else 0)
            continue
        arcs[name] = {timing_type for related, timing_type in
                      re.findall(r'timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*(\w+)', body)
                      if related == "clk"}
        if "[" not in name:
            ports[name] = (direction.group(1) if direction else None, 1)
    return ports, arcs


def main():
    folder = Path(sys.argv[1])
    proven = Path(sys.argv[sys.argv.index("--proven") + 1]) if "--proven" in sys.argv else None
    netlist = folder / f"{TOP}.v"
    check("netlist/file", netlist.is_file(), str(netlist))
    if not netlist.is_file():
        sys.exit(1)
    text = netlist.read_text()

    # The handed-off netlist is the one that the final equivalence check proved.
    if proven:
        same = proven.is_file() and proven.read_text() == text
        check("netlist/proven", same, f"identical to {proven}" if same else f"differs from {proven}")
    ports = netlist_ports(text)
    check("netlist/ports", len(ports) > 10 and "clk" in ports, f"{len(ports)} ports, {sum(w for _, w in ports.values())} bits")

    # Inputs that no cell reads have no arcs.
    unread = {name for name, direction in bits(ports) if direction == "input"
              and not re.search(r"\(\s*" + re.escape(name) + r"\s*\)", text)}
    print(f"note {'netlist/unread':<24} {len(unread)} inputs read by no cell: {sorted(unread)[:8]}")

    lef = folder / f"{TOP}.lef"
    pins = lef_pins(lef) if lef.is_file() else {}
    missing = [name for name, _ in bits(ports) if name not in pins]
    turned = [name for name, direction in bits(ports) if name in pins and pins[name] != direction]
    check("lef/ports", lef.is_file() and not missing and not turned,
          f"{len(pins)} pins; missing {missing[:4]}; wrong direction {turned[:4]}")
    check("lef/supply", {"VDD", "VSS"} <= set(pins), "VDD and VSS pins")

    for suffix, mode in VIEWS.items():
        path = folder / f"{TOP}_{suffix}.lib"
        if not path.is_file():
            check(f"lib_{suffix}/file", False, str(path))
            continue
        view, arcs = liberty_ports(path)
        wrong = [name for name, shape in ports.items() if view.get(name) != shape]
        check(f"lib_{suffix}/ports", not wrong, f"{len(view)} pins and buses; missing or unlike {wrong[:4]}")
        if mode == "func":
            timed_inputs = [n for n, (d, _) in ports.items() if d == "input" and n != "clk" and n not in TEST_INPUTS]
            timed_outputs = [n for n, (d, _) in ports.items() if d == "output" and n not in TEST_OUTPUTS]
        else:
            timed_inputs = [n for n in ports if n == "scan_in"]
            timed_outputs = [n for n in ports if n == "scan_out"]
        timed_bits = {name: direction for name, direction in bits(ports)
                      if re.sub(r"\[\d+\]$", "", name) in timed_inputs + timed_outputs}
        untimed = [name for name, direction in timed_bits.items()
                   if not ({"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}) <= arcs.get(name, set())
                   and name not in unread]
        check(f"lib_{suffix}/arcs", not untimed and timed_inputs and timed_outputs,
              f"{len(timed_bits)} port bits with setup and hold or an arc from clk; without {untimed[:4]}")

    gds = folder / f"{TOP}.gds"
    check("gds/file", gds.is_file() and gds.stat().st_size > 1_000_000, f"{gds.stat().st_size if gds.is_file() else 0} bytes")

    chains_path = folder / f"{TOP}_scan_chains.txt"
    chains = []
    if chains_path.is_file():
        for line in chains_path.read_text().splitlines():
            fields = line.split()
            chains.append((int(fields[1]), int(fields[2]), len(fields) - 3))
    counted = all(count == listed for _, count, listed in chains)
    check("chains/file", len(chains) == 12 and counted and sorted(c[0] for c in chains) == list(range(12)),
          f"{len(chains)} chains, {sum(c[1] for c in chains)} flops")

    # SCAN PATTERNS
    patterns = folder / f"{TOP}_scan_patterns"
    listed_patterns = []
    if (patterns / "patterns.txt").is_file():
        listed_patterns = [line.split()[0] for line in (patterns / "patterns.txt").read_text().splitlines() if line.strip()]
    absent_patterns = [name for name in listed_patterns if not (patterns / name).is_file()]
    check("patterns/files", listed_patterns and not absent_patterns and (patterns / "README.rst").is_file(),
          f"{len(listed_patterns)} patterns; missing {absent_patterns[:4]}")

    # TEST PINS
    # Every listed pin is a port of the netlist with its direction and width, every test port is listed,
    # and each BIST_FAIL bit names a macro instance of the netlist.
    pins_path = folder / f"{TOP}_test_pins.txt"
    listed = {}
    fail_bits = {}
    if pins_path.is_file():
        for line in pins_path.read_text().splitlines():
            fields = line.split()
            if len(fields) > 3 and fields[1] in ("input", "output") and fields[2].isdigit():
                listed[fields[0]] = (fields[1], int(fields[2]))
            elif len(fields) == 4 and fields[0] == "bit" and fields[1].isdigit():
                fail_bits[int(fields[1])] = fields[2]
    unlike = [name for name, shape in listed.items() if ports.get(name) != shape]
    unlisted = [name for name in ("clk", "rst_n", *TEST_INPUTS, *TEST_OUTPUTS) if name not in listed]
    check("pins/ports", pins_path.is_file() and listed and not unlike and not unlisted,
          f"{len(listed)} pins; unlike the netlist {unlike[:4]}; test ports not listed {unlisted[:4]}")
    absent = [name for name in fail_bits.values() if not re.search(r"^\s*fakeram\w*\s+\\?" + re.escape(name) + r"\.u_macro\b", text, re.M)]
    check("pins/bist_fail", sorted(fail_bits) == list(range(21)) and not absent,
          f"{len(fail_bits)} BIST_FAIL bits; instances without a macro in the netlist {absent[:4]}")

    print(f"check_handoff: {len(failures)} failed" if failures else "check_handoff: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
