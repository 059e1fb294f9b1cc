#!/usr/bin/env python3
import argparse
import re
import sys

from eco_def import net_entries, read_touched, section_bounds

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
PATCH = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
STATEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+)( TAPER)? (.*?)\s*;?\s*$")


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and routing and layer not in widths and words[2:3] == [";"]:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def rule_widths(lines):
    start, end = section_bounds(lines, "NONDEFAULTRULES")
    rules = {}
    name = None
    for line in lines[start + 1:end] if start is not None else []:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def special_shapes(name, statements, width, fail):
    """The special wiring of one net, box for box the same metal as its regular wiring."""
    shapes = []
    for text in statements:
        match = STATEMENT.match(text)
        if not match:
            fail(f"net {name}: unparsed wiring: {text.strip()}")
        layer, taper, rest = match.groups()
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        if any(point[2] for point in points):
            fail(f"net {name}: extension values are not handled: {text.strip()}")
        w = width(layer, bool(taper))
        x, y = int(points[0][0]), int(points[0][1])
        if len(points) == 2 and not tail:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            # A regular wire runs half its width past each end, a special one stops at its points.
            if y2 == y:
                a, b = sorted((x, x2))
                shapes.append(f"{layer} {w} ( {a - w // 2} {y} ) ( {b + w // 2} {y} )")
            elif x2 == x:
                a, b = sorted((y, y2))
                shapes.append(f"{layer} {w} ( {x} {a - w // 2} ) ( {x} {b + w // 2} )")
            else:
                fail(f"net {name}: diagonal wire: {text.strip()}")
        elif len(points) == 1 and len(tail) == 1 and tail[0].startswith("VIA"):
            shapes.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
        elif len(points) == 1 and PATCH.fullmatch(" ".join(tail)):
            x1, y1, x2, y2 = (int(value) for value in PATCH.fullmatch(" ".join(tail)).groups())
            # A patch becomes a path along its even side, so that its centre line stays on the grid.
            if (y1 + y2) % 2 == 0:
                shapes.append(f"{layer} {y2 - y1} ( {x + x1} {y + (y1 + y2) // 2} ) ( {x + x2} {y + (y1 + y2) // 2} )")
            elif (x1 + x2) % 2 == 0:
                shapes.append(f"{layer} {x2 - x1} ( {x + (x1 + x2) // 2} {y + y1} ) ( {x + (x1 + x2) // 2} {y + y2} )")
            else:
                fail(f"net {name}: patch with no even side: {text.strip()}")
        else:
            fail(f"net {name}: unparsed wiring: {text.strip()}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit_def")
    parser.add_argument("touched")
    parser.add_argument("held_def")
    parser.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL eco_hold: {message}", file=sys.stderr)
        sys.exit(1)

    with open(args.edit_def) as source:
        lines = source.readlines()
    touched = read_touched(args.touched, fail)
    widths = layer_widths(args.lef)
    rules = rule_widths(lines)
    if not widths:
        fail(f"no routing layer widths in {args.lef}")

    # NETS
    special_start, special_end = section_bounds(lines, "SPECIALNETS")
    nets_start, nets_end = section_bounds(lines, "NETS")
    if special_start is None or nets_start is None:
        fail("the DEF has no SPECIALNETS or no NETS section")
    entries = net_entries(lines, nets_start, nets_end, fail)
    held = []
    kept = []
    seen = set()
    for entry in entries:
        name = entry.name
        if name in touched:
            if entry.routing:
                fail(f"touched net {name} still has wiring")
            kept.extend(entry.lines)
            seen.add(name)
            continue
        rule = rules.get(entry.rule) if entry.rule else None
        if entry.rule and rule is None:
            fail(f"net {name}: rule {entry.rule} is not defined")

        def width(layer, taper):
            source = widths if taper or rule is None else rule
            if layer not in source:
                fail(f"net {name}: no width for layer {layer}")
            return source[layer]

        shapes = special_shapes(name, entry.routing, width, fail)
        header = " ".join(entry.header).replace(f" + NONDEFAULTRULE {entry.rule}", "") if entry.rule else " ".join(entry.header)
        text = [f"    {header}\n"]
        for index, shape in enumerate(shapes):
            text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {shape}\n")
        text.append("    ;\n")
        held.append(text)
    missing = sorted(touched - seen)
    if missing:
        fail(f"touched nets not in the DEF: {' '.join(missing[:10])}")

    # HELD DEF
    special_count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count + len(held)} ;\n")
    out.extend(lines[special_start + 1:special_end])
    for text in held:
        out.extend(text)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(seen)} ;\n")
    out.extend(kept)
    out.extend(lines[nets_end:])
    with open(args.held_def, "w") as target:
        target.writelines(out)
    print(f"eco_hold: {len(held)} nets held as special wiring, {len(seen)} touched nets left to route")


if __name__ == "__main__":
    main()
