#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from shrink_png import write_png  # noqa: E402

COLOURS = {
    "background": (24, 24, 24),
    "core": (60, 60, 60),
    "macro": (120, 150, 110),
    "logic": (150, 150, 150),
    "spare": (60, 140, 255),
    "used": (255, 70, 40),
}


def sizes(lefs):
    found = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                found[macro] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="file whose first word a line names a spare in use")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cell_size = sizes(args.lef)
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip()}

    width, height = int(die[2] * args.scale) + 1, int(die[3] * args.scale) + 1
    pixels = np.zeros((height, width, 3), dtype=np.uint8)
    pixels[:, :] = COLOURS["background"]
    counts = {"macro": 0, "logic": 0, "spare": 0, "used": 0}
    placed = re.compile(r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    layers = {"macro": [], "logic": [], "spare": [], "used": []}
    for name, master, x, y, orient in placed.findall(text):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in cell_size:
            sys.exit(f"spare_picture: no LEF size for {master}")
        w, h = cell_size[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if name.startswith("spare_"):
            kind = "used" if name in used else "spare"
        elif master.startswith("fakeram"):
            kind = "macro"
        else:
            kind = "logic"
        layers[kind].append((int(x) / units, int(y) / units, w, h))
        counts[kind] += 1
    if not counts["spare"] and not counts["used"]:
        sys.exit("spare_picture: the layout has no spare cells")
    missing = used - {name for name, *_ in placed.findall(text)}
    if missing:
        sys.exit(f"spare_picture: spares in use not in the layout: {sorted(missing)[:3]}")

    # Spares are drawn last and at least two pixels wide, so that a cluster shows at any scale,
    # and a used spare as a square of seven pixels.
    for kind in ("macro", "logic", "spare", "used"):
        least = {"spare": 2, "used": 7}.get(kind, 1)
        for x, y, w, h in layers[kind]:
            left = int(x * args.scale) - (3 if kind == "used" else 0)
            right = max(left + least, int((x + w) * args.scale))
            top = height - max(int((y + h) * args.scale), int(y * args.scale) + least)
            bottom = height - int(y * args.scale) + (3 if kind == "used" else 0)
            pixels[max(top, 0):min(bottom, height), max(left, 0):right] = COLOURS[kind]
    write_png(args.png, pixels)
    print(f"spare_picture: {counts['spare']} unused and {counts['used']} used spare cells, "
          f"{counts['logic']} other cells, {counts['macro']} macros in {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
