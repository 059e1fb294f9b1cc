#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# ASAP7 masters end in _ASAP7_75t_ and a flavour tag.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(netlist):
    flavours = Counter()
    for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", netlist, re.M):
        if not PHYSICAL.match(match.group(1)):
            flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    with open(args.netlist) as file:
        flavours = count(file.read())
    total = sum(flavours.values())
    if not total:
        sys.exit(f"check_vt: no ASAP7 cells in {args.netlist}")
    share = 100.0 * flavours["SLVT"] / total
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:5} {flavours[name]:7d} {100.0 * flavours[name] / total:5.1f}%")
    passed = share <= args.max_slvt
    print(f"{'pass' if passed else 'FAIL'} SLVT {share:.1f}% of {total} cells (limit {args.max_slvt:g}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
