#!/usr/bin/env python3
"""Splits the sign-off power check's instance table into classes of cells."""
import argparse
import csv
import json
import sys

from netlist_graph import Netlist

CLASSES = ["macros", "flops", "clock tree with gates", "buffers and inverters", "other logic", "hold muxes"]

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--netlist", required=True, help="the netlist that the power check read")
parser.add_argument("--json", help="writes the classes here too")
args = parser.parse_args()

netlist = Netlist(args.netlist)
tree = netlist.clock_tree()
muxes = netlist.hold_muxes()
figures = json.load(open(args.report))["figures"]
for key in ("power_mw", "macro_power_mw"):
    if key not in figures:
        sys.exit(f"FAIL: {args.report} has no {key}")

# CLASSES
power = dict.fromkeys(CLASSES, 0.0)
count = dict.fromkeys(CLASSES, 0)
liberty_macros = 0.0
rows = 0
with open(args.instances) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        rows += 1
        name, cell, watts = row["instance"], row["cell"], float(row["total_w"])
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            if watts:
                sys.exit(f"FAIL: fill cell {name} draws {watts} W")
            continue
        if cell.startswith("fakeram"):
            group = "macros"
            liberty_macros += watts * 1e3
        elif name in tree:
            group = "clock tree with gates"
        elif cell.startswith(("DFF", "SDF")):
            group = "flops"
        elif name in muxes:
            group = "hold muxes"
        elif cell.startswith(("BUF", "INV", "HB")):
            group = "buffers and inverters"
        else:
            group = "other logic"
        if name not in netlist.cells and group != "macros":
            sys.exit(f"FAIL: {name} is in the power table but not in {args.netlist}")
        power[group] += watts * 1e3
        count[group] += 1
if not rows:
    sys.exit(f"FAIL: {args.instances} has no rows")

# The configuration adds power to the macros beyond their Liberty, so the class takes the
# check's own macro figure.
configured = figures["macro_power_mw"] - liberty_macros
power["macros"] = figures["macro_power_mw"]
total = sum(power.values())
if abs(total - figures["power_mw"]) > 0.01:
    sys.exit(f"FAIL: the classes add up to {total:.3f} mW, the check gives {figures['power_mw']:.3f} mW")

print(f"{'class':24s} {'cells':>8s} {'mW':>8s}")
for group in CLASSES:
    print(f"{group:24s} {count[group]:8d} {power[group]:8.2f}")
print(f"{'total':24s} {sum(count.values()):8d} {total:8.2f}")
print(f"macros: {liberty_macros:.2f} mW from Liberty, {configured:.2f} mW configured")
print(f"logic (all but macros): {total - power['macros']:.2f} mW")
if args.json:
    json.dump({"power_mw": power, "cells": count, "total_mw": total}, open(args.json, "w"), indent=1)
