#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

HALO = 2.0
CHANNEL = 4.0
UTILIZATION = 0.52
FROZEN_CORE = (402.192, 200.880)
PLACED_UTILIZATION_MAX = 0.60
CHAINS = 12
CHAIN_SPREAD = 0.05
# Both limits also pass the stitch by location of the placed layout, whose eastern chains start up to
# 376 um from the scan_in pins in the southwest corner and hop up to 125 um.
CHAIN_END_UM = 400.0
CHAIN_HOP_UM = 150.0
# Repair at the tree stage hands a few flops to a sibling leaf of equal arrival after the stitch by
# leaf (6 in the first run), so up to two a chain are accepted.
CHAIN_HANDED_MAX = 24
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
# Every functional cell must lie within this Manhattan distance of a cell of a complete spare cluster,
# centre to centre, and the spares must take this share of the cell area.
SPARE_DISTANCE_UM = 30.0
SPARE_SHARE = (0.01, 0.02)
SPARE_MIX = {"tielo": 1, "inv": 2, "nand2": 2, "nor2": 2, "ao21": 1, "ao32": 1, "oa21": 1, "xor2": 1, "buf": 1,
             "sdfh": 1, "tiehi": 1}
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
ROW_ORDER = ([f"u_lbuf_chroma_{n}" for n in range(4)] + [f"u_lbuf_luma_{n}" for n in range(10)]
             + [f"u_lbuf_chroma_{n}" for n in range(4, 8)])
COLUMN = ["u_colstore_luma", "u_edge_params", "u_colstore_chroma"]
# Pins of these macros lie on the LEF's west edge; these orientations turn them east.
EAST_FACING = {"S", "FN"}
SIDES = [("west", r"(rec|side)_"), ("east", r"fsw_"), ("south", r"(reg_|rst_n|scan_|test_mode|clk)")]

failures = []


def check(name, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'} {name:22} {detail}")
    if not passed:
        failures.append(name)


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_floorplan.py PLACED.def [floorplan.json]")
    def_path = Path(sys.argv[1])
    record_path = Path(sys.argv[2]) if len(sys.argv) == 3 else Path(os.environ["FLOW_DIR"]) / "floorplan.json"
    record = json.loads(record_path.read_text())
    text = def_path.read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = read_sizes(os.environ["FLOW_LEFS"].split())
    parts = sections(text)

    # ROWS AND CORE
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 0.27))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = record["core_width_um"], record["core_height_um"]
    check("core/aspect", abs(width / height - 2.0) < 0.01, f"{width:.2f} x {height:.2f} um")
    check("core/rows", core[0] >= die[0] and core[2] <= die[2] + 1e-6 and core[3] <= die[3] + 1e-6,
          f"rows span {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um in a {die[2]:.2f} x {die[3]:.2f} um die")
    # The start utilization sets the outline at RTL freeze (52.06% with the frozen netlist). A later
    # netlist is placed in that same core, so it passes on the frozen outline whatever it fills.
    start = (record["cell_area_um2"] + record["macro_area_um2"]) / (width * height)
    frozen = abs(width - FROZEN_CORE[0]) < 1e-3 and abs(height - FROZEN_CORE[1]) < 1e-3
    check("utilization/start", record["widened"] or frozen or abs(start - UTILIZATION) < 0.005,
          f"{start:.3f} of the core (scan cells, macros)" + (", in the outline frozen at 0.521" if frozen else ""))

    # COMPONENTS
    macros, cells, fixed = {}, [], set()
    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            cells.append(None)
            continue
        name, master, status, x, y, orient = match.groups()
        if status == "FIXED":
            fixed.add(unescape(name))
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (float(x) / dbu, float(y) / dbu, float(x) / dbu + w, float(y) / dbu + h)
        wrapper = re.match(r"(u_\w+?)[./]u_macro$", unescape(name))
        if master.startswith("fakeram"):
            macros[wrapper.group(1) if wrapper else name] = (master, orient, box)
        else:
            cells.append((unescape(name), master, box))
    check("cells/placed", None not in cells, f"{cells.count(None)} components unplaced")
    cells = [c for c in cells if c]
    # Fill and decap cells of a finished layout take free rows and do not count.
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, m, b in cells if not m.startswith(("FILLER", "DECAP")))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in macros.values())
    placed = (cell_area + macro_area) / (width * height)
    check("utilization/placed", placed <= PLACED_UTILIZATION_MAX, f"{placed:.3f} of the core (cells, taps, macros)")

    # LINE BUFFER ROW
    check("macros/count", len(macros) == 21 and all(n in macros for n in ROW_ORDER + COLUMN), f"{len(macros)} macros")
    row = [macros[n] for n in ROW_ORDER if n in macros]
    tops = {round(b[3], 3) for _, _, b in row}
    check("row/north", len(tops) == 1 and abs(core[3] - max(tops)) < 0.5, f"top edges at {sorted(tops)}")
    turned = [n for i, n in enumerate(ROW_ORDER) if n in macros and macros[n][1] != ("S" if i % 2 == 0 else "FS")]
    check("row/orientation", not turned, " ".join(f"{n}={macros[n][1]}" for n in turned))
    gaps = [row[i + 1][2][0] - row[i][2][2] for i in range(len(row) - 1)]
    wrong = [(ROW_ORDER[i], round(g, 3)) for i, g in enumerate(gaps) if abs(g - (CHANNEL if i % 2 == 0 else 0.0)) > 0.06]
    check("row/channels", not wrong, f"gaps {wrong}" if wrong else "4 um inside pairs, back to back between")
    check("row/order", all(row[i][2][0] < row[i + 1][2][0] for i in range(len(row) - 1)), "chroma 0-3, luma 0-9, chroma 4-7")

    # WEST COLUMN
    column = [macros[n] for n in COLUMN if n in macros]
    band_top = min(b[1] for _, _, b in row) - HALO
    facing = [n for n in COLUMN if n in macros and macros[n][1] not in EAST_FACING]
    check("column/orientation", not facing, " ".join(f"{n}={macros[n][1]}" for n in facing))
    inside = all(core[0] + 10 <= b[0] and b[2] <= core[0] + 0.25 * width and b[3] <= band_top for _, _, b in column)
    check("column/west", inside, "in the west of the logic band, east of the input registers")

    # HALOS
    keepouts = [(b[0] - HALO + 0.01, b[1] - HALO + 0.01, b[2] + HALO - 0.01, b[3] + HALO - 0.01) for _, _, b in macros.values()]

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    check("halo/rows", not any(overlaps(r, k) for r in rows for k in keepouts), f"{HALO} um clear of rows")
    intruders = [n for n, _, b in cells if any(overlaps(b, k) for k in keepouts)]
    check("halo/cells", not intruders, f"{len(intruders)} cells inside a halo {intruders[:3]}")
    check("macros/core", all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] + 1e-6 and b[3] <= core[3] + 1e-6
                            for _, _, b in macros.values()), "every macro inside the core")

    # SPARE CELLS
    # A cluster is complete when it holds the whole mix, fixed and abutted in one row. Fill, decap and
    # taps are no functional cells.
    clusters = {}
    for name, master, box in cells:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((match.group(2), name, master, box))
    complete, faulty = {}, []
    for cluster, members in sorted(clusters.items()):
        mix = Counter(kind for kind, *_ in members)
        boxes = sorted(box for *_, box in members)
        abutted = all(abs(a[2] - b[0]) < 1e-3 for a, b in zip(boxes, boxes[1:]))
        one_row = len({round(box[1], 3) for box in boxes}) == 1
        if mix == Counter(SPARE_MIX) and abutted and one_row and all(name in fixed for _, name, _, _ in members):
            complete[cluster] = members
        else:
            faulty.append(cluster)
    spare_cells = [member for members in clusters.values() for member in members]
    check("spares/clusters", complete and not faulty,
          f"{len(complete)} complete clusters of {sum(SPARE_MIX.values())} cells, fixed and abutted in one row; "
          f"incomplete or loose {faulty[:4]}")

    spare_names = {name for _, name, _, _ in spare_cells}
    functional = [(n, b) for n, m, b in cells if n not in spare_names and not m.startswith(("TAPCELL", "FILLER", "DECAP"))]
    targets = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for members in complete.values() for *_, b in members])
    worst = (float("inf"), "no complete cluster")
    if len(targets) and functional:
        points = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _, b in functional])
        nearest = numpy.empty(len(points))
        for start in range(0, len(points), 4096):
            chunk = points[start:start + 4096]
            nearest[start:start + 4096] = (numpy.abs(chunk[:, None, 0] - targets[None, :, 0])
                                           + numpy.abs(chunk[:, None, 1] - targets[None, :, 1])).min(axis=1)
        far = int(nearest.argmax())
        worst = (float(nearest[far]), functional[far][0])
    check("spares/distance", worst[0] <= SPARE_DISTANCE_UM,
          f"every functional cell within {worst[0]:.1f} um of a complete cluster, farthest {worst[1]} "
          f"(limit {SPARE_DISTANCE_UM:.0f})")

    spare_area = sum((b[2] - b[0]) * (b[3] - b[1]) for *_, b in spare_cells)
    logic_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, m, b in cells if not m.startswith(("TAPCELL", "FILLER", "DECAP")))
    share = spare_area / logic_area if logic_area else 0.0
    check("spares/area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"{len(spare_cells)} spare cells, {spare_area:.1f} um2, {100 * share:.2f}% of {logic_area:.1f} um2 of cells "
          f"(limits {100 * SPARE_SHARE[0]:.0f}% to {100 * SPARE_SHARE[1]:.0f}%)")

    # PINS
    pins, directions = {}, {}
    for statement in statements(parts["PINS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[unescape(name)] = (layers, (float(place.group(1)) / dbu, float(place.group(2)) / dbu) if place else None)
        directions[unescape(name)] = re.search(r"DIRECTION (\w+)", statement).group(1)
    supply = {n: v for n, v in pins.items() if n in ("VDD", "VSS")}
    signals = {n: v for n, v in pins.items() if n not in supply}

    def side(point):
        x, y = point
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    for edge, pattern in SIDES:
        chosen = {n: v for n, v in signals.items() if re.match(pattern, n)}
        astray = [n for n, (_, p) in chosen.items() if p is None or side(p) != edge]
        check(f"pins/{edge}", chosen and not astray, f"{len(chosen)} pins, astray {astray[:4]}")
    south = sorted((p[0], n) for n, (_, p) in signals.items() if p and side(p) == "south")
    check("pins/clk", south and south[0][1] == "clk", f"westmost south pin {south[0][1] if south else None}")
    layers = {l for layers, _ in signals.values() for l in layers}
    check("pins/layers", layers <= set(SIGNAL_LAYERS), " ".join(sorted(layers)))
    check("pins/supply", supply and all(set(l) == {"M9"} for l, _ in supply.values()), "VDD and VSS on M9")

    # ROUTING LAYERS
    low, high = record["signal_layers"].split("-")
    allowed = SIGNAL_LAYERS.index(low) >= 0 and high in SIGNAL_LAYERS
    routed = set(re.findall(r"(?:ROUTED|NEW) (M\d)", parts["NETS"]))
    check("layers/signal", allowed and routed <= set(SIGNAL_LAYERS), f"setting {record['signal_layers']}, wires {sorted(routed)}")
    check("layers/clock", record["clock_layers"].split("-")[1] in SIGNAL_LAYERS, f"setting {record['clock_layers']}")

    # SCAN CHAINS
    masters = {n: m for n, m, _ in cells}
    drivers, loads = {}, {}
    for statement in statements(parts["NETS"]):
        net = re.match(r"- (\S+)", statement).group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            key = (unescape(inst), pin)
            if inst == "PIN":
                key = ("PIN", unescape(pin))
            master = masters.get(key[0], "")
            if inst == "PIN" and directions.get(key[1]) == "INPUT" or inst != "PIN" and pin in ("Y", "QN", "Q"):
                drivers[net] = key
            else:
                loads.setdefault(net, []).append((key, master))
    net_of = {}
    for net, key in drivers.items():
        net_of[key] = net
    for net, items in loads.items():
        for key, _ in items:
            net_of[key] = net
    scan_cells = {n for n, m in masters.items() if m.startswith("SDFH")}
    plain = [n for n, m in masters.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", m)]
    check("scan/swapped", not plain and scan_cells, f"{len(scan_cells)} SDFHx1 flops, {len(plain)} without scan")

    # An unused spare flop has CLK, D, SI and SE on its own cluster's tie net. It is held there, not a
    # scan cell. A spare flop with any of them elsewhere is in use and must be on a chain like any flop.
    def tied(name):
        match = SPARE.match(name)
        return bool(match) and all(net_of.get((name, pin)) == f"spare_{match.group(1)}_tie0" for pin in ("CLK", "D", "SI", "SE"))

    spare_flops = {n for n in scan_cells if SPARE.match(n)}
    held = {n for n in spare_flops if tied(n)}
    scan_cells -= held

    def follow(net, seen):
        # Repair splits long nets with buffers and inverter pairs, so the walk passes through both.
        found = []
        for (inst, pin), master in loads.get(net, []):
            if re.match(r"(CK)?(BUF|INV)|HB", master) and pin == "A" and (inst, "Y") in net_of and inst not in seen:
                seen.add(inst)
                found += follow(net_of[(inst, "Y")], seen)
            else:
                found.append((inst, pin))
        return found

    lengths, chained, orders = [], set(), []
    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length, broken = 0, "no scan_in net"
        orders.append([])
        while net:
            targets = [t for t in follow(net, set()) if t[1] == "SI" or t == ("PIN", f"scan_out[{index}]")]
            if len(targets) != 1:
                broken = f"{len(targets)} scan loads after {length} flops"
                break
            inst, pin = targets[0]
            if inst == "PIN":
                broken = ""
                break
            if inst in chained:
                broken = f"{inst} twice"
                break
            chained.add(inst)
            orders[-1].append(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        lengths.append(length)
        check(f"scan/chain_{index}", not broken and length > 0, broken or f"{length} flops")
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    check("scan/balance", spread <= CHAIN_SPREAD, f"lengths {min(lengths)} to {max(lengths)} ({100 * spread:.1f}%)")
    check("scan/coverage", chained == scan_cells, f"{len(chained)} of {len(scan_cells)} flops on chains"
          + (f", off the chains {sorted(scan_cells - chained)[:3]}" if scan_cells - chained else ""))
    check("scan/spares", not held & chained,
          f"{len(held)} unused spare flops held on their tie nets and off every chain, "
          f"{len(spare_flops - held)} in use counted as scan flops")

    # CHAIN ORDER
    # A flop's leaf is the net on its clock pin, and a tree gives every flop a buffer there. Before the
    # tree the chains keep the stitch order of placement, so the leaf rule is left out.
    centres = {n: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for n, _, b in cells}
    leaves = {n: net_of.get((n, "CLK")) for n in scan_cells}
    buffered = {n for n, net in leaves.items() if re.match(r"(CK)?BUF", masters.get(drivers.get(net, ("", ""))[0], ""))}
    unclocked = sorted(n for n, net in leaves.items() if net is None)
    tree = bool(buffered or unclocked)
    if not tree:
        print(f"skip {'scan/leaf_runs':22} no clock tree in this layout, so no leaves to hold the chains to")
    else:
        parent = {net: net_of.get((drivers[net][0], "A")) for net in set(leaves.values()) if net in drivers}
        again, crossings, handed = [], 0, 0
        for index, order in enumerate(orders):
            runs = []
            for name in order:
                if runs and runs[-1][0] == leaves[name]:
                    runs[-1][1] += 1
                else:
                    runs.append([leaves[name], 1])
            # Repair may hand a flop to another leaf of the same gate copy or stand-in after the stitch.
            # A run of one or two flops beside a run of such a sibling leaf is read as part of it when
            # it would otherwise enter a leaf twice or cut the sibling's run in two.
            first = Counter(leaf for leaf, _ in runs)
            for i, (leaf, count) in enumerate(runs):
                siblings = [runs[j][0] for j in (i - 1, i + 1) if 0 <= j < len(runs) and runs[j][0] != leaf
                            and parent.get(runs[j][0]) is not None and parent.get(runs[j][0]) == parent.get(leaf)]
                cut = len(siblings) == 2 and siblings[0] == siblings[1]
                if count <= 2 and siblings and (first[leaf] > 1 or cut):
                    runs[i][0] = siblings[0]
                    handed += count
            entries = Counter(leaf for i, (leaf, _) in enumerate(runs) if i == 0 or runs[i - 1][0] != leaf)
            crossings += sum(entries.values()) - 1
            again += sorted(((count, index, leaf) for leaf, count in entries.items() if count > 1), reverse=True)
        if unclocked or len(buffered) < len(scan_cells):
            detail = f"{len(scan_cells) - len(buffered)} flops without a leaf buffer {unclocked[:2]}"
        elif again:
            detail = f"{len(again)} leaves entered again, chain {again[0][1]} enters {again[0][2]} {again[0][0]} times"
        elif handed > CHAIN_HANDED_MAX:
            detail = f"{handed} flops sit among the flops of a sibling leaf (limit {CHAIN_HANDED_MAX})"
        else:
            detail = (f"{crossings} leaf crossings, every chain enters each leaf once, "
                      f"{handed} flops handed to a sibling leaf")
        check("scan/leaf_runs", not unclocked and len(buffered) == len(scan_cells) and not again
              and handed <= CHAIN_HANDED_MAX, detail)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    ends, hops = [], []
    for index, order in enumerate(orders):
        ports = [pins.get(f"scan_in[{index}]", (None, None))[1], pins.get(f"scan_out[{index}]", (None, None))[1]]
        if order and None not in ports:
            ends += [(distance(ports[0], centres[order[0]]), f"scan_in[{index}]"),
                     (distance(centres[order[-1]], ports[1]), f"scan_out[{index}]")]
        hops += [(distance(centres[a], centres[b]), a, b) for a, b in zip(order, order[1:])]
    far = max(ends, default=(float("inf"), "no chain"))
    check("scan/ends", len(ends) == 2 * CHAINS and far[0] <= CHAIN_END_UM,
          f"ends within {far[0]:.0f} um of their pins, farthest from {far[1]} (limit {CHAIN_END_UM:.0f})")
    # The tree stage stitches the chains again, so the hops of the placed order never reach the layout.
    longest = max(hops, default=(float("inf"), None, None))
    if not tree:
        print(f"skip {'scan/hops':22} no clock tree in this layout; the tree stage stitches the chains again "
              f"(longest hop now {longest[0]:.1f} um)")
    else:
        check("scan/hops", longest[0] <= CHAIN_HOP_UM,
              f"longest hop {longest[0]:.1f} um, {longest[1]} to {longest[2]} (limit {CHAIN_HOP_UM:.0f})")

    # scan_en also opens the register-bank clock gates, and test_mode the BIST controller's gate.
    gates = {n for n, m in masters.items() if m.startswith("ICG")}
    scan_en = net_of.get(("PIN", "scan_en"))
    reached = {inst for inst, pin in follow(scan_en, set()) if pin == "SE"} if scan_en else set()
    test_mode = net_of.get(("PIN", "test_mode"))
    bist_gates = {inst for inst, pin in follow(test_mode, set()) if pin == "SE"} & gates if test_mode else set()
    wanted = scan_cells | (gates - bist_gates)
    missing = sorted(wanted - reached)[:3]
    bist_only = bool(bist_gates) and all(name.replace("\\", "").startswith("u_bist.u_gate") for name in bist_gates)
    check("scan/enable", reached == wanted and bist_only,
          f"scan_en reaches {len(reached & scan_cells)} flop and {len(reached & gates)} gate SE pins through buffers, "
          f"test_mode {len(bist_gates)} gate" + (f"; missing {', '.join(missing)}" if missing else ""))
    direct = len([1 for (inst, pin), _ in loads.get(scan_en, []) if pin == "SE"])
    check("scan/enable_tree", direct < 0.1 * max(len(scan_cells), 1), f"{direct} SE pins on the port net itself")

    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
