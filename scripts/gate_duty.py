#!/usr/bin/env python3
"""Enable duty of every clock gate in the sign-off power check's workload, by RTL gate."""
import argparse
import re
import sys
from collections import defaultdict

from netlist_graph import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True, help="activity.tcl of the power check")
parser.add_argument("--netlist", required=True, help="the netlist that the power check ran")
parser.add_argument("--top", type=int, default=20, help="banks listed, busiest first")
args = parser.parse_args()

# ACTIVITY
# Each pin has its toggle rate per second and the share of time at 1.
activity = {}
for line in open(args.activity):
    match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if "clk" not in activity:
    sys.exit(f"FAIL: {args.activity} has no activity for clk")
clock_rate = activity["clk"][0]

# GATES
# The layout copies each RTL gate by region, and repair may buffer the enable on the way to the
# copies, so the copies are grouped by the RTL gate's instance name.
netlist = Netlist(args.netlist)
banks = defaultdict(lambda: {"gates": 0, "flops": 0, "duty": 0.0})
for name, (cell, pins) in netlist.cells.items():
    if not cell.startswith("ICG"):
        continue
    key = f"{name}.GCLK"
    if key not in activity:
        sys.exit(f"FAIL: no activity for {key}")
    flops = netlist.flops_below(name)
    duty = activity[key][0] / clock_rate
    bank = banks[re.sub(r"\.u_cell(_copy\d+)?$", "", name)]
    bank["gates"] += 1
    bank["flops"] += flops
    bank["duty"] += duty * flops
if not banks:
    sys.exit(f"FAIL: {args.netlist} has no clock gates")

rows = []
for enable, bank in banks.items():
    duty = bank["duty"] / bank["flops"] if bank["flops"] else 0.0
    rows.append((duty, enable, bank["gates"], bank["flops"]))
rows.sort(reverse=True)
flops = sum(row[3] for row in rows)
mean = sum(row[0] * row[3] for row in rows) / flops
print(f"{len(rows)} RTL gates, {sum(row[2] for row in rows)} gates in the layout, {flops} gated flops")
print(f"mean enable duty {100 * mean:.2f}% of cycles, weighted by flops")
print(f"{'duty':>7s} {'gates':>6s} {'flops':>6s}  RTL gate")
for duty, enable, gates, count in rows[:args.top]:
    print(f"{100 * duty:6.2f}% {gates:6d} {count:6d}  {enable}")
