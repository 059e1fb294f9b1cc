#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")

# Usage over capacity, upper bound of each band, and its colour.
BANDS = [
    (0.50, (20, 24, 40)),
    (0.70, (30, 60, 120)),
    (0.80, (30, 120, 170)),
    (0.90, (40, 170, 120)),
    (0.95, (170, 200, 40)),
    (1.00, (240, 170, 30)),
    (1.05, (230, 70, 30)),
    (9.99, (200, 0, 200)),
]
OUTLINE = (150, 150, 150)
MACRO = (235, 235, 235)
MARK = (255, 255, 255)
BACKGROUND = (0, 0, 0)

# Digits and the percent sign for the legend, 3 by 5 pixels each.
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", " ": "000000000000000",
}


def read_map(path):
    grid = {}
    layers = {}
    macros = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "grid":
                grid["x"] = np.array(words[1].split(","), dtype=float)
                grid["y"] = np.array(words[2].split(","), dtype=float)
            elif words[0] in ("core", "die"):
                grid[words[0]] = [float(value) for value in words[1:5]]
            elif words[0] == "macro":
                macros.append((words[1], *[float(value) for value in words[2:6]]))
            elif words[0] == "layer":
                name, row = words[1], int(words[3])
                capacity = np.array(words[4].split(","), dtype=float)
                usage = np.array(words[5].split(","), dtype=float)
                layers.setdefault(name, {})[row] = (capacity, usage)
    arrays = {}
    for name, rows in layers.items():
        order = sorted(rows)
        arrays[name] = (np.array([rows[row][0] for row in order]), np.array([rows[row][1] for row in order]))
    return grid, arrays, macros


def ratio(arrays, names):
    capacity = sum(arrays[name][0] for name in names)
    usage = sum(arrays[name][1] for name in names)
    return np.where(capacity > 0, usage / np.maximum(capacity, 1), 0.0), capacity, usage


def window_sums(values, size):
    padded = np.pad(values, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    return padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]


# WIRES FROM THE DEF
# Distinct tracks and wire length per layer inside the box, from the routed segments of every net.
def def_wires(path, box):
    x0, y0, x1, y1 = box
    tracks = defaultdict(set)
    length = defaultdict(float)
    nets = defaultdict(set)
    scale = 1000.0
    inside = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                inside = line.startswith("NETS")
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] in ("+", "NEW") and "(" in line:
                layer = words[2] if words[0] == "+" else words[1]
                if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER"):
                    continue
                if "RECT" in words or "VIRTUAL" in words:
                    continue
                points = []
                last = (None, None)
                for px, py in point.findall(line):
                    x = last[0] if px == "*" else float(px) / scale
                    y = last[1] if py == "*" else float(py) / scale
                    last = (x, y)
                    points.append(last)
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if ay == by and y0 <= ay <= y1:
                        low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
                        if high > low:
                            tracks[layer].add(round(ay, 4))
                            length[layer] += high - low
                            nets[layer].add(net)
                    elif ax == bx and x0 <= ax <= x1:
                        low, high = max(min(ay, by), y0), min(max(ay, by), y1)
                        if high > low:
                            tracks[layer].add(round(ax, 4))
                            length[layer] += high - low
                            nets[layer].add(net)
    return tracks, length, nets


def write_png(path, image):
    # Indexed colour keeps the file small: the map has only a few colours.
    flat = image.reshape(-1, 3)
    keys = flat[:, 0].astype(np.uint32) << 16 | flat[:, 1].astype(np.uint32) << 8 | flat[:, 2]
    palette, index = np.unique(keys, return_inverse=True)
    if len(palette) > 256:
        sys.exit("congestion_picture: more than 256 colours")
    height, width = image.shape[:2]
    rows = index.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)
    plte = b"".join(struct.pack(">BBB", key >> 16 & 255, key >> 8 & 255, key & 255) for key in palette.tolist())

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", plte))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def text(image, x, y, words, colour, size):
    for character in words:
        glyph = GLYPHS[character]
        for bit, value in enumerate(glyph):
            if value == "1":
                row, column = divmod(bit, 3)
                image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 4 * size


def main():
    parser = argparse.ArgumentParser(description="Picture of the gcell congestion after global routing")
    parser.add_argument("map", help="gcell map written by flow/congestion_map.tcl")
    parser.add_argument("picture")
    parser.add_argument("--box", nargs=4, type=float, required=True, help="hot spot x0 y0 x1 y1 in um")
    parser.add_argument("--def", dest="routed", help="routed DEF whose wires are counted in the box")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    grid, arrays, macros = read_map(args.map)
    missing = [name for name in HORIZONTAL + VERTICAL if name not in arrays]
    if missing:
        sys.exit(f"congestion_picture: no gcell data for {missing}")
    horizontal, capacity_h, usage_h = ratio(arrays, HORIZONTAL)
    vertical, capacity_v, usage_v = ratio(arrays, VERTICAL)
    worst = np.maximum(horizontal, vertical)
    if not capacity_h.any() or not usage_h.any():
        sys.exit("congestion_picture: the database holds no gcell usage; was it globally routed?")

    # PICTURE
    # North up: gcell row 0 is at the bottom of the die.
    step = float(grid["x"][1] - grid["x"][0])
    scale = args.scale
    bands = np.digitize(worst, [upper for upper, colour in BANDS[:-1]], right=True)
    colours = np.array([colour for upper, colour in BANDS], dtype=np.uint8)
    cells = colours[bands][::-1]
    image = np.repeat(np.repeat(cells, scale, axis=0), scale, axis=1)
    legend = 40
    height, width = image.shape[:2]
    image = np.concatenate([image, np.zeros((legend, width, 3), dtype=np.uint8)])

    def pixel(x, y):
        return int(round(x / step * scale)), int(round(height - y / step * scale))

    def rectangle(x0, y0, x1, y1, colour, thickness=1):
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        image[top:top + thickness, left:right + 1] = colour
        image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
        image[top:bottom + 1, left:left + thickness] = colour
        image[top:bottom + 1, right - thickness + 1:right + 1] = colour

    rectangle(*grid["core"], OUTLINE)
    for name, *box in macros:
        rectangle(*box, MACRO)
    x0, y0, x1, y1 = args.box
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    rectangle(middle_x - 6, middle_y - 6, middle_x + 6, middle_y + 6, MARK, 2)

    # Legend: each band's colour with its lower bound in percent.
    x = 10
    lower = 0
    for upper, colour in BANDS:
        image[height + 8:height + 20, x:x + 40] = colour
        text(image, x, height + 24, f"{int(round(lower * 100))}%", (200, 200, 200), 2)
        lower = upper
        x += 70
    write_png(args.picture, image)

    # FIGURES
    lines = []
    over = {name: int((arrays[name][1] > arrays[name][0]).sum()) for name in HORIZONTAL + VERTICAL}
    lines.append(f"gcells {worst.shape[1]} x {worst.shape[0]} of {step:.2f} um; "
                 f"layer edges with usage over capacity {sum(over.values())}: "
                 + ", ".join(f"{name} {count}" for name, count in over.items()))
    shares = np.histogram(worst[capacity_h + capacity_v > 0], bins=[0] + [upper for upper, colour in BANDS])[0]
    total = shares.sum()
    lower = 0
    for (upper, colour), count in zip(BANDS, shares):
        band = f"{lower * 100:4.0f}% to {upper * 100:4.0f}%" if upper < 9 else f"{lower * 100:4.0f}% and over"
        lines.append(f"  {band:14}  {count:7d} gcells  {100 * count / total:5.2f}%")
        lower = upper

    # Windows of 4 by 4 gcells, the size of the router's tightest area.
    size = 4
    for label, usage, capacity in (("horizontal", usage_h, capacity_h), ("vertical", usage_v, capacity_v)):
        share = window_sums(usage, size) / np.maximum(window_sums(capacity, size), 1)
        for flat in np.argsort(share, axis=None)[::-1][:3]:
            row, column = divmod(int(flat), share.shape[1])
            lines.append(f"tightest {label} 4x4 window at ({column * step:.1f}, {row * step:.1f}) um: {100 * share[row, column]:.1f}%")

    columns = slice(int(round(x0 / step)), int(round(x1 / step)))
    rows = slice(int(round(y0 / step)), int(round(y1 / step)))
    lines.append(f"box ({x0}, {y0}) ({x1}, {y1}) um, gcell columns {columns.start}-{columns.stop - 1}, rows {rows.start}-{rows.stop - 1}")
    for name in HORIZONTAL + VERTICAL:
        capacity, usage = arrays[name][0][rows, columns], arrays[name][1][rows, columns]
        lines.append(f"  {name}  usage {int(usage.sum()):4d} of capacity {int(capacity.sum()):4d}  {100 * usage.sum() / max(capacity.sum(), 1):5.1f}%")
    for label, usage, capacity in (("horizontal", usage_h, capacity_h), ("vertical", usage_v, capacity_v)):
        lines.append(f"  {label:10}  {100 * usage[rows, columns].sum() / max(capacity[rows, columns].sum(), 1):5.1f}%")

    if args.routed:
        tracks, length, nets = def_wires(args.routed, args.box)
        lines.append(f"routed wires in the box from {args.routed}")
        for name in HORIZONTAL + VERTICAL:
            across = (x1 - x0) if name in HORIZONTAL else (y1 - y0)
            capacity = arrays[name][0][rows, columns]
            offered = capacity[:, 0].sum() if name in HORIZONTAL else capacity[0, :].sum()
            lines.append(f"  {name}  {len(tracks[name]):3d} tracks used of {int(offered):3d} crossing the box, "
                         f"{length[name]:6.1f} um of wire ({100 * length[name] / max(offered * across, 1e-9):5.1f}% of those tracks), "
                         f"{len(nets[name])} nets")

    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
