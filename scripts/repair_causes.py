#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist_graph import Netlist

REPAIR = re.compile(r"^(rebuffer|load_slew|wire)\d+$")
REPEATERS = ("BUF", "INV", "HB")
# A tree of repeaters over this many sinks splits a load, and one over this span carries a long wire.
FANOUT = 16
SPAN = 80.0
CAUSES = ["scan links", "macro inputs", "fanout and load", "wire length", "setup"]


def positions(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body, re.M):
        found[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    if not found:
        sys.exit(f"repair_causes: {path} places no component")
    return found


def stage_lists(items):
    made = {}
    for item in items:
        label, path = item.split("=", 1)
        with open(path) as file:
            for line in file:
                name = line.split()[0].replace("\\", "")
                made.setdefault(name, label)
    return made


def main():
    parser = argparse.ArgumentParser(description="Repair buffers of the final netlist by stage and by what they serve")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("stages", nargs="+", help="STAGE=LIST, the cell lists of the stage databases in flow order")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = positions(args.def_file)
    made = stage_lists(args.stages)

    def is_repeater(name):
        return netlist.cells[name][0].startswith(REPEATERS)

    def root_net(name):
        net = netlist.cells[name][1]["A"]
        while True:
            source = netlist.driver.get(net)
            if not source or not is_repeater(source[0]):
                return net, source
            net = netlist.cells[source[0]][1]["A"]

    def sinks(net):
        found, pending = [], [net]
        while pending:
            current = pending.pop()
            for load, pin in netlist.loads.get(current, []):
                if is_repeater(load) and pin == "A":
                    pending.append(netlist.cells[load][1]["Y"])
                else:
                    found.append((load, pin))
        return found

    table = defaultdict(Counter)
    trees = {}
    for name, (master, pins) in netlist.cells.items():
        if not REPAIR.match(name):
            continue
        if "Y" not in pins or "A" not in pins:
            sys.exit(f"repair_causes: {name} ({master}) is no repeater")
        below = sinks(pins["Y"])
        root, source = root_net(name)
        if root == "scan_en" or any(net == "scan_en" for net in [root]):
            cause = "scan-enable net"
        elif below and all(pin == "SI" for load, pin in below):
            cause = "scan links"
        elif below and all(netlist.cells[load][0].startswith("fakeram") for load, pin in below):
            cause = "macro inputs"
        else:
            if root not in trees:
                points = [places[load] for load, pin in sinks(root) if load in places]
                if source and source[0] in places:
                    points.append(places[source[0]])
                span = (max(x for x, y in points) - min(x for x, y in points) + max(y for x, y in points)
                        - min(y for x, y in points)) if points else 0.0
                trees[root] = (len(sinks(root)), span)
            count, span = trees[root]
            cause = "fanout and load" if count >= FANOUT else "wire length" if span >= SPAN else "setup"
        table[made.get(name, "unknown")][cause] += 1

    stages = [item.split("=", 1)[0] for item in args.stages]
    columns = CAUSES + ["scan-enable net"]
    print(f"{'stage':16}" + "".join(f"{column:>17}" for column in columns) + f"{'total':>8}")
    totals = Counter()
    for stage in stages + ["unknown"]:
        if stage not in table:
            continue
        row = table[stage]
        totals.update(row)
        print(f"{stage:16}" + "".join(f"{row.get(column, 0):17d}" for column in columns) + f"{sum(row.values()):8d}")
    print(f"{'total':16}" + "".join(f"{totals.get(column, 0):17d}" for column in columns) + f"{sum(totals.values()):8d}")
    print(f"rules: a buffer whose sinks are all SI pins serves scan links, all macro pins macro inputs; otherwise its")
    print(f"tree (from the first driver that is no repeater) over {FANOUT} sinks or more splits a load, over {SPAN:.0f} um")
    print(f"of half perimeter carries a long wire, and any other serves setup; trees of scan_en are counted apart")
    if "unknown" in table:
        print("FAIL repair buffers in no stage list")
        sys.exit(1)


if __name__ == "__main__":
    main()
