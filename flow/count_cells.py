#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# Counted cells follow scripts/check_vt.py: ASAP7 standard cells, without taps, fill and decap.
STANDARD = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+(\S+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ASAP7 = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Classes of the cells that synthesis did not make, by name first, then by master or by net.
CLASSES = [
    ("clock tree", r"^(clkbuf_|clock_spine_|clock_macro_|clock_gated|clock_standin_|clock_leaf_|clock_tap_)"),
    ("clock gate copies", r"^.*\.u_cell_copy\d+$"),
    ("port buffers", r"^port_"),
    ("scan-out buffers", r"^scan_out_buffer_"),
    ("scan-enable tree", r"^scan_en_(trunk|branch|leaf|inverter)_"),
    ("hold buffers", r"^hold\d+$"),
    ("repair buffers", r"^(rebuffer|load_slew|wire)\d+$"),
    ("rebuilt logic", r"^remap\d+$"),
]


# Spare cells by the name prefix of the spare stage, with the inputs that the stage ties low.
SPARE = re.compile(r"^spare_(\d+)_[a-z0-9]+_\d+$")
SPARE_INPUTS = {"INVx1": "A", "NAND2x1": "A B", "NOR2x1": "A B", "AO21x1": "A1 A2 B", "AO32x1": "A1 A2 A3 B1 B2",
                "OA21x2": "A1 A2 B", "XOR2x2": "A B", "BUFx4": "A", "SDFHx1": "CLK D SE SI", "TIELOx1": "",
                "TIEHIx1": ""}
INSTANCE = re.compile(r"^\s*(\w+)\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)


def spare_states(path):
    """Each spare of the netlist as unused (every input on its cluster's tie net, outputs open), used
    (rewired), or floating (an input on no net)."""
    states = {}
    with open(path) as file:
        for master, name, body in INSTANCE.findall(file.read()):
            match = SPARE.match(name)
            if not match:
                continue
            tie = f"spare_{match.group(1)}_tie0"
            pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", body))
            inputs = SPARE_INPUTS.get(master.split("_ASAP7_")[0], "").split()
            if master.startswith("TIELO"):
                pins = {pin: net for pin, net in pins.items() if not (pin == "L" and net == tie)}
            if any(not pins.get(pin) for pin in inputs):
                states[name] = "floating"
            elif all(net == tie for pin, net in pins.items() if pin in inputs) and set(pins) <= set(inputs):
                states[name] = "unused"
            else:
                states[name] = "used"
    return states


def netlist(path):
    cells = {}
    matches = 0
    with open(path) as file:
        for master, name in STANDARD.findall(file.read()):
            if PHYSICAL.match(master):
                continue
            matches += 1
            cells[name.lstrip("\\")] = master
    if matches != len(cells):
        sys.exit(f"count_cells: {path} names {matches - len(cells)} instances twice")
    return cells


def stage_list(path):
    cells = {}
    with open(path) as file:
        for line in file:
            name, master, tree = line.split()
            cells[name.replace("\\", "")] = (master, tree == "scan_en")
    return cells


def counted(master):
    return bool(ASAP7.search(master)) and not PHYSICAL.match(master)


def classify(name, master, tree, synthesis, spares):
    if name in synthesis:
        return "synthesis cells kept"
    if name in spares:
        return "spare cells" if spares[name] == "unused" else "spares in use"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            if label == "repair buffers" and tree:
                return "scan-enable trunk"
            return label
    if tree:
        return "scan-enable trunk"
    clone = re.match(r"^(.*)_\d+$", name)
    if clone and clone.group(1) in synthesis:
        return "cloned cells"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Account for the cells between synthesis and the final database")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="netlist written with the final database")
    parser.add_argument("stages", nargs="+", help="STAGE=LIST, cell lists of the stage databases in flow order, the final last")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", required=True, help="the spare stage's list of the spare cells it placed")
    parser.add_argument("--max", action="append", default=[], metavar="GROUP=COUNT",
                        help="most cells of a group: routed (all final cells), hold (hold buffers) or scan-enable (its classes)")
    args = parser.parse_args()
    limits = {}
    for item in args.max:
        group, _, count = item.partition("=")
        if group not in ("routed", "hold", "scan-enable") or not count.isdigit():
            sys.exit(f"count_cells: cannot read the limit '{item}'")
        limits[group] = int(count)

    synthesis = netlist(args.synth)
    written = netlist(args.netlist)
    stages = []
    for item in args.stages:
        label, path = item.split("=", 1)
        stages.append((label, stage_list(path)))
    final_label, final = stages[-1]
    kept = {name: value for name, value in final.items() if counted(value[0])}

    placed_spares = [line.split()[0] for line in open(args.spares) if line.strip()]
    spares = spare_states(args.netlist)

    failures = []
    if set(kept) != set(written):
        missing = sorted(set(written) - set(kept))[:3]
        extra = sorted(set(kept) - set(written))[:3]
        failures.append(f"database and netlist differ: {len(kept)} against {len(written)} cells, "
                        f"only in the netlist {missing}, only in the database {extra}")

    # The stage that made a cell is the first one that holds it, and the stage that removed a
    # synthesis cell is the first one without it.
    def made_in(name):
        for label, cells in stages:
            if name in cells:
                return label
        return final_label

    def removed_in(name):
        for label, cells in stages:
            if name not in cells:
                return label
        return "-"

    # Every spare that the spare stage placed must reach the final database, and none may float.
    missing = [name for name in placed_spares if name not in kept]
    if not placed_spares or missing:
        failures.append(f"spares: {len(missing)} of {len(placed_spares)} spare cells of {args.spares} missing from "
                        f"the final database {missing[:3]}")
    floating = sorted(name for name, state in spares.items() if state == "floating")
    if floating:
        failures.append(f"spares: {len(floating)} spare cells with an input on no net {floating[:3]}")

    table = defaultdict(Counter)
    for name, (master, tree) in kept.items():
        group = classify(name, master, tree, synthesis, spares)
        table[group]["synthesis" if group == "synthesis cells kept" else made_in(name)] += 1

    removed = Counter(removed_in(name) for name in synthesis if name not in kept)
    changed = Counter()
    for name, (master, tree) in kept.items():
        if name in synthesis and synthesis[name] != master:
            before = synthesis[name]
            kind = "scan swap" if before.startswith("DFF") and master.startswith("SDF") else "resized or Vt"
            changed[kind] += 1
    physical = Counter()
    for master, tree in final.values():
        if PHYSICAL.match(master):
            physical[re.sub(r"(x\w+)?_ASAP7.*", "", master)] += 1
    macros = sum(1 for master, tree in final.values() if not ASAP7.search(master))

    added = sum(count for group, stages_of in table.items() if group != "synthesis cells kept" for count in stages_of.values())
    total = sum(sum(stages_of.values()) for stages_of in table.values())
    if len(synthesis) - sum(removed.values()) + added != total or total != len(kept):
        failures.append("classes do not add up")
    if table.get("other"):
        failures.append(f"{sum(table['other'].values())} cells in no class")

    labels = [label for label, cells in stages]
    lines = []
    lines.append(f"synthesis  {args.synth}: {len(synthesis)} cells")
    lines.append(f"final      {final_label} database: {len(kept)} cells, {args.netlist}: {len(written)} cells")
    lines.append(f"macros     {macros}, not counted")
    for group, count in sorted(physical.items()):
        lines.append(f"{group:10} {count}, not counted")
    if "DECAP" not in physical:
        lines.append("DECAP      0")
    lines.append("")
    width = max(len(label) for label in labels) + 1
    header = f"{'class':22}" + "".join(f"{label:>{width}}" for label in ["synthesis"] + labels) + f"{'total':>9}"
    lines.append(header)
    lines.append("-" * len(header))
    order = (["synthesis cells kept"] + [label for label, pattern in CLASSES]
             + ["scan-enable trunk", "cloned cells", "spare cells", "spares in use", "other"])
    # The scan-enable rows stay in the table at zero, since repair on that net is what they watch for.
    for group in order:
        if group not in table and not group.startswith("scan-enable"):
            continue
        row = f"{group:22}"
        for label in ["synthesis"] + labels:
            row += f"{table[group].get(label, 0) or '-':>{width}}"
        row += f"{sum(table[group].values()):>9}"
        lines.append(row)
    row = f"{'synthesis cells gone':22}" + f"{'-':>{width}}"
    for label in labels:
        row += f"{-removed.get(label, 0) or '-':>{width}}"
    lines.append(row + f"{-sum(removed.values()):>9}")
    lines.append("-" * len(header))
    lines.append(f"{len(synthesis)} synthesis cells - {sum(removed.values())} gone + {added} added = {total} final cells")
    lines.append(f"synthesis cells kept with another master: {changed['scan swap']} scan swaps, {changed['resized or Vt']} resized or Vt")
    gates = sum(1 for name, (master, tree) in kept.items() if name in synthesis and master.startswith("ICG"))
    lines.append(f"clock gates (ICG) among the synthesis cells kept: {gates}")
    lines.append("")
    lines.append("patterns   " + "; ".join(f"{label} {pattern}" for label, pattern in CLASSES))
    lines.append("           synthesis cells kept: name in the synthesized netlist; scan-enable trunk: buffer or inverter")
    lines.append("           reached from scan_en through buffers and inverters; cloned cells: a synthesis name with _N;")
    lines.append("           spare cells: spare_ with every input on its cluster's tie net; spares in use: spare_ rewired")
    used = sum(1 for state in spares.values() if state == "used")
    lines.append(f"spares     {len(placed_spares)} placed by the spare stage, {len(placed_spares) - len(missing)} in the final "
                 f"database, {used} in use")
    counts = {"routed": total, "hold": sum(table.get("hold buffers", {}).values()),
              "scan-enable": sum(sum(stages_of.values()) for group, stages_of in table.items() if group.startswith("scan-enable"))}
    for group, most in limits.items():
        lines.append(f"limit      {group} {counts[group]} of at most {most}")
        if counts[group] > most:
            failures.append(f"{group}: {counts[group]} cells, over the limit of {most}")
    for text in failures:
        lines.append(f"FAIL {text}")
    lines.append("FAIL" if failures else "pass")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
