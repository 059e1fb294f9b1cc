#!/usr/bin/env python3
"""Cells and flops of each unit, from the cell report of the synthesis run that keeps every module."""
import re
import sys

from netlist_graph import Netlist

# UNITS
# Instance paths below the top, with the plan's name for each. What is not listed counts with its parent.
UNITS = [
    ("u_input", "sample link input"),
    ("u_side", "side-information input"),
    ("u_window.u_sequencer", "CTU sequencer"),
    ("u_window.u_deblock.u_bs", "boundary strength"),
    ("u_window.u_deblock.u_linebuf", "line-buffer ports"),
    ("u_window.u_deblock.u_edge", "edge-filter lanes"),
    ("u_window.u_deblock", "working window"),
    ("u_window.u_offset", "SAO"),
    ("u_window", "window control"),
    ("u_output", "output link"),
    ("u_regs", "register port"),
    ("u_bist", "BIST controller"),
    ("u_reset", "reset copies"),
    ("u_lbuf_*, u_edge_params, u_colstore_*", "BIST collars (21)"),
    ("", "top-level glue"),
]
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_report(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"^=== (.*) ===$", line)
        if header:
            current = None if header.group(1) == "design hierarchy" else header.group(1)
            if current:
                modules[current] = {"cells": 0, "flops": 0, "children": []}
            continue
        if current is None:
            continue
        child = re.match(r"^\s+(\d+)\s+-\s{3}(\S+)$", line)
        if child:
            modules[current]["children"] += [child.group(2)] * int(child.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if cell and CELL.search(cell.group(2)):
            modules[current]["cells"] += int(cell.group(1))
            if cell.group(2).startswith("DFF"):
                modules[current]["flops"] += int(cell.group(1))
    return modules


def unit_of(path):
    """The plan's unit of an instance path: the longest listed path that holds it."""
    owner = None
    for pattern, label in UNITS:
        for item in (p.strip() for p in pattern.split(",")):
            if item and re.fullmatch(item.replace(".", r"\.").replace("*", r"\w*") + r"(\..*)?", path):
                if owner is None or len(item) > len(owner[0]):
                    owner = (item, label)
    return owner[1] if owner else "top-level glue"


def gated_by_unit(path):
    """Clock gates and the flops behind them in the flat netlist, by unit of each."""
    netlist = Netlist(path)
    gates, gated = {}, {}
    for name, (cell, pins) in netlist.cells.items():
        if not cell.startswith("ICG"):
            continue
        label = unit_of(name)
        gates[label] = gates.get(label, 0) + 1
        for load, pin in netlist.loads.get(pins["GCLK"], []):
            if netlist.is_flop(load):
                gated[unit_of(load)] = gated.get(unit_of(load), 0) + 1
    return gates, gated


def main():
    flat = None
    flat_netlist = None
    arguments = sys.argv[1:]
    if arguments[0] == "--flat":
        flat, arguments = arguments[1], arguments[2:]
    if arguments[0] == "--netlist":
        flat_netlist, arguments = arguments[1], arguments[2:]
    modules = read_report(arguments[0])
    if "bigfork_ilf" not in modules:
        sys.exit("unit_counts: no module bigfork_ilf in the report")

    # Instance names come from the RTL; the report gives module names only, so instances are matched
    # through the RTL's instantiation lines.
    instances = {}
    for path in arguments[1:]:
        text = open(path).read()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        if not header:
            continue
        owner = header.group(1)
        for module, name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M | re.S):
            instances.setdefault(owner, []).append((module, name))

    totals = {}

    def walk(module, path, rtl_module):
        record = modules[module]
        cells, flops = record["cells"], record["flops"]
        totals[path] = [cells, flops]
        # Variants are written as NAME, NAME$1 .. or NAME__HASH; each child is matched to an instance of
        # its RTL module in order of appearance.
        # An instance in a generate loop stands once in the text and several times in the netlist.
        written = instances.get(rtl_module, [])
        pending = list(written)
        for child in record["children"]:
            base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
            match = next((item for item in pending if item[0] == base), None)
            if match is None:
                match = next((item for item in written if item[0] == base), None)
            else:
                pending.remove(match)
            if match is None:
                sys.exit(f"unit_counts: no instance of {base} in {rtl_module}")
            name = f"{path}.{match[1]}" if path else match[1]
            copy = 0
            while name + (f"[{copy}]" if copy else "") in totals:
                copy += 1
            walk(child, name + (f"[{copy}]" if copy else ""), base)

    walk("bigfork_ilf", "", "bigfork_ilf")

    # Each unit takes its own cells plus those of every path below it that no other unit claims.
    claimed = {}
    for path, (cells, flops) in totals.items():
        label = unit_of(path)
        entry = claimed.setdefault(label, [0, 0])
        entry[0] += cells
        entry[1] += flops

    all_cells = sum(cells for cells, _ in totals.values())
    all_flops = sum(flops for _, flops in totals.values())
    gates, gated = gated_by_unit(flat_netlist) if flat_netlist else ({}, {})
    print(f"{'unit':28s} {'cells':>8s} {'flops':>8s} {'gated':>8s} {'gates':>6s} {'share':>6s}")
    for _, label in UNITS:
        cells, flops = claimed.get(label, [0, 0])
        print(f"{label:28s} {cells:8d} {flops:8d} {gated.get(label, 0):8d} {gates.get(label, 0):6d} "
              f"{100 * cells / all_cells:5.1f}%")
    print(f"{'total':28s} {all_cells:8d} {all_flops:8d} {sum(gated.values()):8d} {sum(gates.values()):6d}")

    # The grouped run must be the flat netlist, cell for cell, or the split means nothing.
    if flat:
        counts = dict(line.split() for line in open(flat) if line.strip())
        if (int(counts["total"]), int(counts["flops"])) != (all_cells, all_flops):
            print(f"FAIL the flat netlist has {counts['total']} cells and {counts['flops']} flops")
            return 1
        print(f"the flat netlist has the same {all_cells} cells and {all_flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
