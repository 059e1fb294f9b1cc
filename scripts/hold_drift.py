#!/usr/bin/env python3
import argparse
import sys

import numpy


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_drift: {path}:{number}: expected 'pin slack'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_drift: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Change of each endpoint's hold slack from one estimate to the next")
    parser.add_argument("pairs", nargs="+", help="FROM=LIST:TO=LIST, the estimate after a repair and the next one")
    parser.add_argument("--near", type=float, default=40.0, help="only ends whose first slack is under this, ps")
    args = parser.parse_args()
    print(f"hold slack change at the ends whose first slack is under {args.near:g} ps, in ps (later less earlier)")

    print(f"{'from':18} {'to':18} {'ends':>6} {'median':>7} {'1%':>7} {'0.1%':>7} {'worst':>7} "
          f"{'under 0':>8} {'fell by 5+':>10}")
    for pair in args.pairs:
        try:
            before, after = pair.split(":", 1)
            before_label, before_path = before.split("=", 1)
            after_label, after_path = after.split("=", 1)
        except ValueError:
            sys.exit(f"hold_drift: cannot read the pair '{pair}'")
        earlier = read(before_path)
        later = read(after_path)
        shared = set(earlier) & set(later)
        if len(shared) < 0.5 * min(len(earlier), len(later)):
            sys.exit(f"hold_drift: {before_label} and {after_label} share only {len(shared)} endpoints")
        common = sorted(name for name in shared if earlier[name] < args.near)
        if not common:
            sys.exit(f"hold_drift: no end of {before_label} is under {args.near:g} ps")
        drift = numpy.array([later[name] - earlier[name] for name in common])
        under = sum(1 for name in common if earlier[name] >= 0 and later[name] < 0)
        fell = int((drift <= -5.0).sum())
        print(f"{before_label:18} {after_label:18} {len(common):6d} {numpy.median(drift):7.2f} "
              f"{numpy.percentile(drift, 1):7.2f} {numpy.percentile(drift, 0.1):7.2f} {drift.min():7.2f} "
              f"{under:8d} {fell:10d}")


if __name__ == "__main__":
    main()
