#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from netlist_graph import Netlist

TOP = "bigfork_ilf"
MODES = ["func", "bist", "shift"]
CORNERS = {"ss": "PVT_0P63V_100C", "ff": "PVT_0P77V_0C"}  # the kit's operating conditions
TEST_INPUTS = {"scan_en", "test_mode", "scan_in"}
TEST_OUTPUTS = {"scan_out"}
CONSTRAINTS = Path(__file__).resolve().parents[1] / "constraints"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")

failures = []


def check(name, ok, detail=""):
    print(f"{'pass' if ok else 'FAIL'} {name:<24} {detail}")
    if not ok:
        failures.append(name)


def present(name, path):
    size = path.stat().st_size if path.is_file() else 0
    check(f"{name}/file", size > 0, f"{path.name}, {size} bytes" if path.is_file() else f"{path.name} missing")
    return size > 0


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


def compare(ports, found):
    """Port bits missing from a view, extra in it, and of another direction."""
    expected = dict(bits(ports))
    missing = [name for name in expected if name not in found]
    extra = [name for name in found if name not in expected]
    turned = [name for name, direction in expected.items() if name in found and found[name] != direction]
    return missing, extra, turned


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


def liberty_view(path):
    """Ports as (direction, width), the clk arcs and worst clock-to-output of every bit, and the
    library's name and conditions."""
    text = path.read_text()
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text, re.S)}
    ports = {}
    arcs = {}
    delays = {}
    for kind, name, body in liberty_groups(text):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
            ports[name] = (direction.group(1) if direction else None, widths.get(bus_type.group(1), 0) if bus_type else 0)
            continue
        arcs[name] = {timing_type for related, timing_type in
                      re.findall(r'timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*(\w+)', body)
                      if related == "clk"}
        values = [float(value) for table in re.findall(r"cell_rise\s*\(\w*\)\s*\{\s*values\(([^)]*)\)", body)
                  for value in re.findall(r"-?[\d.]+", table)]
        if values and direction and direction.group(1) == "output":
            delays[name] = max(values)
        if "[" not in name:
            ports[name] = (direction.group(1) if direction else None, 1)
    header = text[:text.find("lu_table_template")]
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    group = re.search(r"operating_conditions\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", header)
    conditions = {
        "library": library.group(1) if library else None,
        "name": group.group(1) if group else None,
        "default": (re.findall(r"default_operating_conditions\s*:\s*\"?(\w+)", header) or [None])[0],
    }
    for key in ("voltage", "temperature"):
        nominal = re.search(rf"nom_{key}\s*:\s*(-?[\d.]+)", header)
        stated = group and re.search(rf"\b{key}\s*:\s*(-?[\d.]+)", group.group(2))
        conditions[key] = float(nominal.group(1)) if nominal else None
        conditions[f"group_{key}"] = float(stated.group(1)) if stated else None
    return ports, arcs, delays, conditions


def timed_ports(ports, mode):
    """Port names that a mode times against clk: the functional ports in func and bist, the chains in shift."""
    if mode == "shift":
        return [name for name in ports if name == "scan_in"], [name for name in ports if name == "scan_out"]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name != "clk" and name not in TEST_INPUTS]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output" and name not in TEST_OUTPUTS]
    return inputs, outputs


# PARASITICS
def spef_ports(path):
    """Design name and the port bits of the *PORTS section, read up to the first net."""
    design = None
    names = {}
    ports = {}
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                break
            elif line.startswith("*"):
                head = line.split()[0]
                if head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif section == "*NAME_MAP" and head[1:].isdigit():
                    names[head] = line.split()[1]
                elif section == "*PORTS":
                    fields = line.split()
                    ports[names.get(fields[0], fields[0])] = fields[1]
                else:
                    section = None
            elif section == "*PORTS" and line.strip():
                fields = line.split()
                ports[fields[0]] = fields[1]
    return design, {name: {"I": "input", "O": "output", "B": "inout"}.get(direction) for name, direction in ports.items()}


# CONSTRAINTS
def clock_and_cases(text):
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text)
    cases = dict((port, value) for value, port in
                 re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
    return float(period.group(1)) if period else None, cases


# SCAN CHAINS
def driver_through_buffers(netlist, net):
    """The cell and pin that drive a net through buffers and inverters, and the inverters passed. A net
    without a driver is a port and comes back as its own name."""
    inverters = 0
    for _ in range(100):
        driver = netlist.driver.get(net)
        if not driver:
            return net, None, inverters
        name, pin = driver
        master, pins = netlist.cells[name]
        if not master.startswith(BUFFERS + INVERTERS) or "A" not in pins:
            return name, pin, inverters
        inverters += master.startswith(INVERTERS)
        net = pins["A"]
    return net, None, inverters


def main():
    folder = Path(sys.argv[1])
    proven = Path(sys.argv[sys.argv.index("--proven") + 1]) if "--proven" in sys.argv else None

    # NETLIST
    netlist_path = folder / f"{TOP}.v"
    if not present("netlist", netlist_path):
        sys.exit(1)
    text = netlist_path.read_text()

    # The handed-off netlist is the one that the final equivalence check proved.
    if proven:
        same = proven.is_file() and proven.read_text() == text
        check("netlist/proven", same, f"identical to {proven}" if same else f"differs from {proven}")
    ports = netlist_ports(text)
    check("netlist/ports", len(ports) > 10 and "clk" in ports, f"{len(ports)} ports, {sum(w for _, w in ports.values())} bits")
    netlist = Netlist(netlist_path)

    # Inputs that no cell reads have no arcs.
    unread = {name for name, direction in bits(ports) if direction == "input"
              and not re.search(r"\(\s*" + re.escape(name) + r"\s*\)", text)}
    print(f"note {'netlist/unread':<24} {len(unread)} inputs read by no cell: {sorted(unread)[:8]}")

    # ABSTRACT
    lef = folder / f"{TOP}.lef"
    pins = lef_pins(lef) if present("lef", lef) else {}
    missing, extra, turned = compare(ports, {name: direction for name, direction in pins.items() if name not in ("VDD", "VSS")})
    check("lef/ports", pins and not missing and not extra and not turned,
          f"{len(pins)} pins; missing {missing[:4]}; extra {extra[:4]}; wrong direction {turned[:4]}")
    check("lef/supply", {"VDD", "VSS"} <= set(pins), "VDD and VSS pins")

    # TIMING VIEWS
    delays_by_view = {}
    for mode in MODES:
        for corner, conditions_name in CORNERS.items():
            name = f"lib_{mode}_{corner}"
            path = folder / f"{TOP}_{mode}_{corner}.lib"
            if not present(name, path):
                continue
            try:
                view, arcs, delays, conditions = liberty_view(path)
            except ValueError as error:
                check(f"{name}/ports", False, f"unreadable: {error}")
                continue
            delays_by_view[mode, corner] = delays
            wrong = [port for port, shape in ports.items() if view.get(port) != shape]
            extra = [port for port in view if port not in ports]
            check(f"{name}/ports", view and not wrong and not extra,
                  f"{len(view)} pins and buses; missing or unlike {wrong[:4]}; extra {extra[:4]}")

            same = conditions["name"] == conditions["default"] == conditions_name \
                and conditions["library"] == path.stem and conditions["voltage"] is not None \
                and conditions["voltage"] == conditions["group_voltage"] \
                and conditions["temperature"] == conditions["group_temperature"]
            check(f"{name}/conditions", same,
                  f"library {conditions['library']}, operating conditions {conditions['name']} "
                  f"(default {conditions['default']}, expected {conditions_name}), "
                  f"nominal {conditions['voltage']} V {conditions['temperature']} C")

            timed_inputs, timed_outputs = timed_ports(ports, mode)
            timed_bits = {bit: direction for bit, direction in bits(ports)
                          if re.sub(r"\[\d+\]$", "", bit) in timed_inputs + timed_outputs}
            untimed = [bit for bit, direction in timed_bits.items()
                       if not ({"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}) <= arcs.get(bit, set())
                       and bit not in unread]
            check(f"{name}/arcs", not untimed and timed_inputs and timed_outputs,
                  f"{len(timed_bits)} port bits with setup and hold or an arc from clk; without {untimed[:4]}")

        # Each corner in a session of its own, so the fast view must be faster at every output.
        slow, fast = delays_by_view.get((mode, "ss")), delays_by_view.get((mode, "ff"))
        slower = [bit for bit in (slow or {}) if fast and bit in fast and fast[bit] >= slow[bit]]
        check(f"lib_{mode}/corners", bool(slow and fast) and not slower,
              f"clock-to-output at FF below SS at {len(fast or {})} outputs; not below at {slower[:4]}"
              if slow and fast else "needs both corners' views")

    # PARASITICS
    for corner in CORNERS:
        path = folder / f"{TOP}_{corner}.spef"
        design, found = spef_ports(path) if present(f"spef_{corner}", path) else (None, {})
        missing, extra, turned = compare(ports, found)
        check(f"spef_{corner}/ports", design == TOP and found and not missing and not extra and not turned,
              f"design {design}, {len(found)} ports; missing {missing[:4]}; extra {extra[:4]}; wrong direction {turned[:4]}")

    # CONSTRAINTS BY MODE
    for mode in MODES:
        path = folder / f"{TOP}_{mode}.sdc"
        period, cases = clock_and_cases(path.read_text()) if present(f"sdc_{mode}", path) else (None, {})
        source_period, source_cases = clock_and_cases((CONSTRAINTS / f"{mode}.sdc").read_text())
        check(f"sdc_{mode}/clock", period is not None and period == source_period and cases == source_cases,
              f"clk {period} ps, case analysis {cases}; constraints/{mode}.sdc: {source_period} ps, {source_cases}")

    # LAYOUT
    gds = folder / f"{TOP}.gds"
    if present("gds", gds):
        check("gds/size", gds.stat().st_size > 1_000_000, f"{gds.stat().st_size} bytes")

    # SCAN CHAINS
    # Every flop of a chain is a scan flop of the netlist, and its SI comes from the QN of the flop before
    # it, or from its scan_in port, through buffers and pairs of inverters.
    chains_path = folder / f"{TOP}_scan_chains.txt"
    chains = []
    if present("chains", chains_path):
        for line in chains_path.read_text().splitlines():
            fields = line.split()
            chains.append((int(fields[1]), int(fields[2]), [name.replace("\\", "") for name in fields[3:]]))
    counted = all(count == len(names) for _, count, names in chains)
    check("chains/count", len(chains) == 12 and counted and sorted(chain for chain, _, _ in chains) == list(range(12)),
          f"{len(chains)} chains, {sum(count for _, count, _ in chains)} flops, "
          f"{min((count for _, count, _ in chains), default=0)} to {max((count for _, count, _ in chains), default=0)} a chain")
    listed = [name for _, _, names in chains for name in names]
    # An unused spare flop, with CLK, D, SI and SE on its cluster's tie net, is held there and no scan
    # flop. A spare in use must be on a chain like any flop.
    def held(name, pins):
        cluster = re.match(r"spare_(\d+)_", name)
        return bool(cluster) and all(pins.get(pin) == f"spare_{cluster.group(1)}_tie0" for pin in ("CLK", "D", "SI", "SE"))

    scan_flops = {name for name, (master, pins) in netlist.cells.items() if master.startswith("SDF") and not held(name, pins)}
    spare_flops = {name for name, (master, pins) in netlist.cells.items() if master.startswith("SDF") and held(name, pins)}
    strangers = [name for name in listed if name not in scan_flops]
    check("chains/cells", listed and not strangers and len(set(listed)) == len(listed) == len(scan_flops),
          f"{len(set(listed))} of {len(scan_flops)} scan flops of the netlist; not a scan flop {strangers[:4]}")
    broken = []
    for chain, _, names in chains:
        if not names or any(name not in scan_flops for name in names):
            broken.append(f"chain {chain}")
            continue
        expected = [(f"scan_in[{chain}]", None)] + [(name, "QN") for name in names[:-1]]
        for (source, pin), name in zip(expected, names):
            driver, driver_pin, inverters = driver_through_buffers(netlist, netlist.cells[name][1].get("SI"))
            if (driver, driver_pin) != (source, pin) or inverters % 2:
                broken.append(f"{name}/SI")
        driver, driver_pin, inverters = driver_through_buffers(netlist, f"scan_out[{chain}]")
        if (driver, driver_pin) != (names[-1], "QN") or inverters % 2:
            broken.append(f"scan_out[{chain}]")
    check("chains/order", chains and not broken, f"chains traced from scan_in to scan_out in the netlist; broken at {broken[:4]}")

    # SCAN PATTERNS
    patterns = folder / f"{TOP}_scan_patterns"
    listed_patterns = []
    if present("patterns", patterns / "patterns.txt"):
        listed_patterns = [line.split()[0] for line in (patterns / "patterns.txt").read_text().splitlines() if line.strip()]
    absent_patterns = [name for name in listed_patterns if not (patterns / name).is_file()]
    check("patterns/files", listed_patterns and not absent_patterns and (patterns / "README.rst").is_file(),
          f"{len(listed_patterns)} patterns; missing {absent_patterns[:4]}")

    # PIN LISTS
    # Every listed pin is a port of the netlist with its direction and width, every test port is in the
    # test pin list, and every register port pin in the BIST pin list.
    listed_pins = {}
    for kind, required in (("test_pins", ("clk", "rst_n", *TEST_INPUTS, *TEST_OUTPUTS)),
                           ("bist_pins", ("clk", *[name for name in ports if name.startswith("reg_")]))):
        path = folder / f"{TOP}_{kind}.txt"
        lines = path.read_text().splitlines() if present(kind, path) else []
        listed = {}
        for line in lines:
            fields = line.split()
            if len(fields) > 3 and fields[1] in ("input", "output") and fields[2].isdigit():
                listed[fields[0]] = (fields[1], int(fields[2]))
        unlike = [name for name, shape in listed.items() if ports.get(name) != shape]
        unlisted = [name for name in required if name not in listed]
        check(f"{kind}/ports", listed and not unlike and not unlisted,
              f"{len(listed)} pins; unlike the netlist {unlike[:4]}; not listed {unlisted[:4]}")
        listed_pins[kind] = lines

    # Each BIST_FAIL bit names a macro cell of the netlist with its master, and the list gives the
    # register fields that start the test and read its state.
    fail_bits = {}
    fields = set()
    for line in listed_pins["bist_pins"]:
        columns = line.split()
        if len(columns) == 5 and columns[0] == "bit" and columns[1].isdigit():
            fail_bits[int(columns[1])] = (columns[3], columns[4])
        elif len(columns) > 4 and re.fullmatch(r"0x[0-9A-F]{3}", columns[1]):
            fields.add(columns[4])
    absent = [cell for cell, master in fail_bits.values() if netlist.cells.get(cell, ("",))[0] != master]
    check("bist_pins/macros", sorted(fail_bits) == list(range(21)) and not absent,
          f"{len(fail_bits)} BIST_FAIL bits; without that macro in the netlist {absent[:4]}")
    named = {line.split()[1] for line in listed_pins["test_pins"] if len(line.split()) == 2 and line.split()[0] == "spare"}
    check("test_pins/spares", spare_flops and named == spare_flops,
          f"{len(named)} spare flops named, {len(spare_flops)} unused in the netlist; "
          f"not named {sorted(spare_flops - named)[:2]}; named but not unused {sorted(named - spare_flops)[:2]}")
    wanted = {"START", "BIST_BUSY", "BIST_DONE", "BIST_REFUSED", "BIST_FAIL"}
    check("bist_pins/fields", wanted <= fields, f"{len(fields)} fields; missing {sorted(wanted - fields)}")

    print(f"check_handoff: {len(failures)} failed" if failures else "check_handoff: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
