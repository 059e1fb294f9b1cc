#!/usr/bin/env python3
import argparse
import re
import sys

from eco_def import net_entries, read_touched, section_bounds

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def via_names(lines):
    start, end = section_bounds(lines, "VIAS")
    if start is None:
        return set()
    return {line.split()[1] for line in lines[start + 1:end] if line.lstrip().startswith("- ")}


def lef_vias(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(line.split()[1] for line in lef if line.startswith("VIA "))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit_def")
    parser.add_argument("route_def")
    parser.add_argument("touched")
    parser.add_argument("spliced_def")
    parser.add_argument("--nets", required=True, help="the touched nets' entries alone, for the final session")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL eco_splice: {message}", file=sys.stderr)
        sys.exit(1)

    touched = read_touched(args.touched, fail)
    with open(args.edit_def) as source:
        edit = source.readlines()
    with open(args.route_def) as source:
        route = source.readlines()

    # ROUTED ENTRIES
    start, end = section_bounds(route, "NETS")
    if start is None:
        fail(f"{args.route_def} has no NETS section")
    routed = {entry.name: entry for entry in net_entries(route, start, end, fail)}
    if set(routed) != touched:
        fail(f"the routed nets differ from the touched list: {' '.join(sorted(set(routed) ^ touched)[:10])}")
    known = via_names(edit) | lef_vias(args.lef)
    for entry in routed.values():
        if not entry.routing and entry.needs_wiring():
            fail(f"touched net {entry.name} has no wiring after routing")
        for text in entry.routing:
            for word in text.split():
                if word.startswith("VIA") and word not in known:
                    fail(f"net {entry.name} uses via {word}, which neither the DEF nor the LEF defines")

    # SPLICE
    start, end = section_bounds(edit, "NETS")
    if start is None:
        fail(f"{args.edit_def} has no NETS section")
    out = edit[:start + 1]
    replaced = 0
    for entry in net_entries(edit, start, end, fail):
        if entry.name not in touched:
            out.extend(entry.lines)
            continue
        new = routed[entry.name]
        before = " ".join(entry.header)
        after = " ".join(new.header)
        if sorted(CONNECTION.findall(before)) != sorted(CONNECTION.findall(after)) or entry.rule != new.rule:
            fail(f"net {entry.name} has other pins or another rule after routing")
        if entry.routing:
            fail(f"touched net {entry.name} has wiring in the edited DEF")
        out.extend(new.lines)
        replaced += 1
    out.extend(edit[end:])
    with open(args.spliced_def, "w") as target:
        target.writelines(out)
    with open(args.nets, "w") as target:
        for name in sorted(routed):
            target.writelines(routed[name].lines)
    print(f"eco_splice: wiring of {replaced} nets spliced, {len(out)} lines")


if __name__ == "__main__":
    main()
