#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

import numpy


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def cell_blocks(text):
    for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
        yield match.group(1), match.end()


def table(body, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);", body)
    if not match:
        return None
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = re.findall(r"\"([^\"]+)\"", match.group(3))
    values = numpy.array([[float(value) for value in row.split(",")] for row in rows])
    return numpy.array(slews), numpy.array(loads), values


def lookup(grid, slew, load):
    slews, loads, values = grid
    by_slew = numpy.array([numpy.interp(load, loads, row) for row in values])
    return float(numpy.interp(slew, slews, by_slew))


def main():
    parser = argparse.ArgumentParser(description="Early delay per area of buffers and delay cells")
    parser.add_argument("--slew", type=float, required=True, help="input slew, ps")
    parser.add_argument("--load", type=float, required=True, help="output load, fF")
    parser.add_argument("--cells", required=True, help="regular expression of cell names")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    pattern = re.compile(args.cells)
    rows = []
    units = set()
    for path in args.libraries:
        text = read(path)
        unit = re.search(r'leakage_power_unit : "?([^";]+)"?;', text)
        units.add(unit.group(1) if unit else "?")
        starts = list(cell_blocks(text))
        for index, (name, start) in enumerate(starts):
            if not pattern.fullmatch(name):
                continue
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"area : ([0-9.]+)", body)
            leakage = re.search(r"leakage_power \(\) \{\s*value : ([0-9.]+);\s*related_pg_pin : VDD;\s*\}", body)
            rise = table(body, "cell_rise")
            fall = table(body, "cell_fall")
            if not (area and rise and fall):
                sys.exit(f"hold_cells: {name} in {path} lacks an area or a delay table")
            delay = min(lookup(rise, args.slew, args.load), lookup(fall, args.slew, args.load))
            rows.append((delay / float(area.group(1)), name, float(area.group(1)), delay,
                         float(leakage.group(1)) if leakage else float("nan")))
    if not rows:
        sys.exit("hold_cells: no cell matched")
    print(f"early delay at {args.slew} ps input slew and {args.load} fF load")
    print(f"{'cell':24} {'area um2':>9} {'delay ps':>9} {'ps/um2':>8} {'leakage':>9}  (leakage in {', '.join(sorted(units))})")
    for ratio, name, area, delay, leakage in sorted(rows, reverse=True):
        print(f"{name:24} {area:9.5f} {delay:9.2f} {ratio:8.1f} {leakage:9.1f}")


if __name__ == "__main__":
    main()
