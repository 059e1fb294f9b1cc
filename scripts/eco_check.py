#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from eco_def import net_entries, read_touched, section_bounds


def read_sections(path, fail):
    """The DEF split into its NETS entries and the text of everything else, section by section."""
    with open(path) as source:
        lines = source.readlines()
    start, end = section_bounds(lines, "NETS")
    if start is None:
        fail(f"{path} has no NETS section")
    nets = {entry.name: entry for entry in net_entries(lines, start, end, fail)}
    sections = {}
    name = "HEAD"
    for line in lines[:start] + lines[end + 1:]:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
            name = words[0]
        sections.setdefault(name, []).append(line)
        if words[:2] == ["END", name]:
            name = "HEAD"
    return sections, nets


def component_names(lines):
    return {line.split()[1]: line for line in lines if line.startswith("    - ")}


def read_shapes(path, fail):
    shapes = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 6:
                fail(f"{path} line {number}: unparsed: {line.strip()}")
            shapes.setdefault(words[0], Counter())[" ".join(words[1:])] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("touched")
    parser.add_argument("--held-shapes", help="shapes of the held nets in the router's session")
    parser.add_argument("--final-shapes", help="shapes of the same nets in the final database")
    args = parser.parse_args()
    failures = []

    def fail(message):
        print(f"FAIL {message}")
        sys.exit(1)

    touched = read_touched(args.touched, fail)
    base_sections, base_nets = read_sections(args.base_def, fail)
    final_sections, final_nets = read_sections(args.final_def, fail)

    # COMPONENTS
    base_cells = component_names(base_sections.get("COMPONENTS", []))
    final_cells = component_names(final_sections.get("COMPONENTS", []))
    if not base_cells:
        fail(f"{args.base_def} has no components")
    added = sorted(set(final_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(final_cells))
    changed = sorted(name for name in set(base_cells) & set(final_cells) if base_cells[name] != final_cells[name])
    print(f"components: {len(final_cells)}, {len(added)} added, {len(removed)} removed, {len(changed)} moved or resized")
    for label, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
        if names:
            failures.append(f"components/{label} {len(names)}: {' '.join(names[:10])}")

    # OTHER SECTIONS
    for name in sorted(set(base_sections) | set(final_sections)):
        if name == "COMPONENTS":
            continue
        if base_sections.get(name) != final_sections.get(name):
            failures.append(f"section/{name} differs from the base")
        else:
            print(f"section {name}: as in the base")

    # NETS
    missing = sorted(touched - set(final_nets))
    if missing:
        failures.append(f"nets/touched_missing {' '.join(missing[:10])}")
    rewired = []
    reconnected = []
    created = []
    for name in sorted(set(base_nets) | set(final_nets)):
        before, after = base_nets.get(name), final_nets.get(name)
        if after is None:
            failures.append(f"nets/removed {name}")
            continue
        if name in touched and not after.routing and after.needs_wiring():
            failures.append(f"nets/unrouted {name}")
        if before is None:
            if name in touched:
                created.append(name)
            else:
                failures.append(f"nets/added {name} (not touched)")
            continue
        if before.routing != after.routing:
            rewired.append(name)
        if before.header != after.header:
            reconnected.append(name)
    print(f"nets: {len(final_nets)}, {len(created)} new, wiring differs on {len(rewired)} others, pins differ on "
          f"{len(reconnected)}, {len(touched)} touched")
    for name in created:
        print(f"new {name}")
    for name in rewired:
        print(f"rewired {name}{'' if name in touched else ' (not touched)'}")
    outside = sorted((set(rewired) | set(reconnected)) - touched)
    if outside:
        failures.append(f"nets/outside_touched {len(outside)}: {' '.join(outside[:10])}")
    unchanged = sorted(touched - set(rewired) - set(created))
    if unchanged:
        print(f"touched nets with their old wiring: {' '.join(unchanged)}")

    # HELD SHAPES
    if args.held_shapes or args.final_shapes:
        if not (args.held_shapes and args.final_shapes):
            fail("--held-shapes and --final-shapes go together")
        held = read_shapes(args.held_shapes, fail)
        final = read_shapes(args.final_shapes, fail)
        untouched = {name for name in final if name not in touched}
        differ = sorted(name for name in untouched | set(held) if held.get(name) != final.get(name))
        print(f"held shapes: {sum(map(sum, (c.values() for c in held.values())))} on {len(held)} nets, "
              f"{len(differ)} nets differ from their final wiring")
        if differ:
            failures.append(f"shapes/held_differ {len(differ)}: {' '.join(differ[:10])}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS eco_check: only the touched nets have new wiring")


if __name__ == "__main__":
    main()
