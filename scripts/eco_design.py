#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source", help="folder of the patched copy")
parser.add_argument("out")
parser.add_argument("--run", action="append", default=[], help="further bench plusargs")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]


def moved(path):
    copy = os.path.join(args.source, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing")
    return copy


design["files"] = [moved(path) for path in design["files"]]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
cases = f"+cases={moved('tests/cases')}"
bench["plusargs"] = [f"{run} {cases}" for run in bench["plusargs"] + args.run]
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco_design: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs in {args.out}")
