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
    ("repair buffers", r"^(rebuffer|load_slew)\d+$"),
    ("rebuilt logic", r"^remap\d+$"),
]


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


def classify(name, master, tree, synthesis):
    if name in synthesis:
        return "synthesis cells kept"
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

    table = defaultdict(Counter)
    for name, (master, tree) in kept.items():
        group = classify(name, master, tree, synthesis)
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
    order = ["synthesis cells kept"] + [label for label, pattern in CLASSES] + ["scan-enable trunk", "cloned cells", "other"]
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
    lines.append("           reached from scan_en through buffers and inverters; cloned cells: a synthesis name with _N")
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
