#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

EXITS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}

# Findings of the reference after which an x of the RTL has to be read as a free choice.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    open_values = []
    if args.settled:
        # Netlists of two syntheses, whose registers were merged differently: registers are free and
        # the designs must agree once a few ticks have passed.
        golden = "in/gold.v"
        claim = ["mode: settled", "golden_x: free"]
    elif args.paired:
        # Two netlists of one flow, register by register. The router's copies of a clock gate share
        # its enable and test pins, and cloned_gates lets a paired register sit behind such a copy.
        golden = "in/gold.v"
        claim = ["registers: paired", "golden_x: free", "cloned_gates: allow"]
    else:
        kinds = set()
        for line in open(os.path.join(args.folder, "in", "ref.findings")):
            if line.strip():
                kinds.add(line.split()[0])
        open_values = sorted(kinds & OPEN_VALUES)
        golden = "in/ref.v"
        claim = ["mode: replace", f"golden_x: {'dont_care' if open_values else 'free'}", "coarse_cells: true"]

    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        *claim,
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}",
    ]
    if not args.paired:
        hints = [path for path in ("in/stages",) if os.path.isdir(os.path.join(args.folder, path))]
        if hints:
            lines.append(f"hints: {quoted(hints)}")
        else:
            print("equiv: no stages from synthesis, so the search has no hints")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    if open_values:
        print(f"equiv: the reference has {', '.join(open_values)}, so its x values are taken as free choices")


def run_job(args):
    # eqcheck refuses paths through a symbolic link, and build/ is one.
    folder = os.path.realpath(args.folder)
    start = time.monotonic()
    with open(os.path.join(folder, "eqcheck.out"), "w") as out:
        status = subprocess.call([args.eqcheck, "--config", "job.yaml"], cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = open(os.path.join(folder, "eqcheck.out")).read()
    verdicts = re.findall(r"Verdict: (.*)", text)
    verdict = verdicts[-1] if verdicts else "no verdict"
    meaning = EXITS.get(status, "unknown exit")

    wanted = 1 if args.expect_difference else 0
    passed = status == wanted
    # Under cloned_gates a difference is found and named, but the verdict stays open (exit 2), since
    # the gate copies have no partner once the registers differ. The refusal then asks that the named
    # point is the changed one.
    if args.expect_difference and args.differs_at and status == 2:
        points = re.findall(r"diagnosis: points that differ[^:]*: (.*)", text)
        passed = bool(points) and args.differs_at in [item.strip() for item in points[0].split(",")]
    if status != 0:
        try:
            print(f"  {json.load(open(os.path.join(folder, 'report.json')))['why']}")
        except (OSError, ValueError, KeyError):
            pass
        for line in re.findall(r"diagnosis: (.*)", text)[:4]:
            print(f"  {line[:160]}")
    print(f"  {verdict}")
    print(f"{args.name}: {'PASS' if passed else 'FAIL'} (exit {status}, {meaning}, {seconds:.0f} s, {args.folder})")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("folder")
    write.add_argument("--top", required=True)
    write.add_argument("--lib", nargs="+", required=True)
    write.add_argument("--clock", action="append", required=True)
    write.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    write.add_argument("--threads", type=int, default=8)
    write.add_argument("--budget", type=int, required=True, help="wall seconds")
    write.add_argument("--paired", action="store_true", help="in/gold.v is a netlist of the same flow")
    write.add_argument("--settled", action="store_true", help="in/gold.v is a netlist of another synthesis")

    run = commands.add_parser("run")
    run.add_argument("folder")
    run.add_argument("--name", required=True)
    run.add_argument("--eqcheck", default="eqcheck")
    run.add_argument("--expect-difference", action="store_true")
    run.add_argument("--differs-at", metavar="POINT", help="with --expect-difference, an open verdict that names this point")

    args = parser.parse_args()
    if args.command == "write":
        write_job(args)
        return 0
    return run_job(args)


if __name__ == "__main__":
    sys.exit(main())
