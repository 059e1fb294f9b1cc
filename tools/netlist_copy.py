#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_]\w*)([ \t]+)(\\\S+[ \t]|[A-Za-z_]\w*)(\s*\()(.*?)\);", re.S | re.M)
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

# Cells whose twin has the same pins and another function.
TWINS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "NOR2x1": "NAND2x1",
         "NAND2x1": "NOR2x1"}
for size in ("x1", "x2", "x3", "x4", "x5", "x6", "x8", "x11", "x13"):
    TWINS[f"INV{size}"] = "BUFx2"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def drop_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist_copy: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_copy: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^([ \t]*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
        text = declaration.sub("" if wire else r"\1wire\2", text, count=1)
    return text


def change_gate(text, driven=None):
    output = re.compile(r"\.Y\(\s*" + re.escape(driven) + r"\s*\)") if driven else None
    for match in INSTANCE.finditer(text):
        cell = match.group(2)
        base, _, corner = cell.partition("_ASAP7_")
        if output and not output.search(match.group(6)):
            continue
        if base in TWINS:
            twin = f"{TWINS[base]}_ASAP7_{corner}"
            print(f"netlist_copy: {match.group(4).strip()} changed from {cell} to {twin}")
            return text[:match.start(2)] + twin + text[match.end(2):]
    sys.exit(f"netlist_copy: no gate to change{' drives ' + driven if driven else ''}")


def swap_scan_inputs(text, report, chain, first, second):
    members = None
    for line in open(report):
        words = line.split()
        if len(words) > 2 and words[0] == "chain" and int(words[1]) == chain:
            members = [word.replace("\\", "") for word in words[3:]]
    if not members or max(first, second) >= len(members):
        sys.exit(f"netlist_copy: chain {chain} has no flops {first} and {second} in {report}")
    wanted = {verilog_name(members[first]).strip(): None, verilog_name(members[second]).strip(): None}
    spans = {}
    for match in INSTANCE.finditer(text):
        name = match.group(4).strip()
        if match.group(2) == SCAN_FLOP and name in wanted:
            pin = re.search(r"\.SI\((\s*\\\S+\s|[^)]*)\)", match.group(6))
            offset = match.start(6)
            spans[name] = (offset + pin.start(1), offset + pin.end(1))
    if len(spans) != 2:
        sys.exit("netlist_copy: scan flops to swap not found in the netlist")
    (a_start, a_end), (b_start, b_end) = sorted(spans.values())
    a_net, b_net = text[a_start:a_end], text[b_start:b_end]
    print(f"netlist_copy: SI of chain {chain} flops {first} and {second} swapped ({a_net.strip()}, {b_net.strip()})")
    return text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]


def tie_output(text, flop, value):
    instance = None
    for match in INSTANCE.finditer(text):
        name = match.group(4).strip().lstrip("\\")
        if match.group(2) == SCAN_FLOP and flop in (name, name.split("$")[0]):
            instance = match
    if not instance:
        sys.exit(f"netlist_copy: no scan flop {flop}")
    output = re.search(r"\.QN\(\s*([A-Za-z_]\w*)\s*\)", instance.group(6))
    if not output:
        sys.exit(f"netlist_copy: {flop} has no plain QN net")
    net = output.group(1)

    # The scan path keeps the net, so the chain still shifts through the flop.
    pin = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
    pieces = []
    last = 0
    tied = 0
    for match in INSTANCE.finditer(text):
        if match.start() == instance.start():
            continue
        for connection in pin.finditer(match.group(6)):
            if match.group(2) == SCAN_FLOP and connection.group(1) == "SI":
                continue
            start = match.start(6) + connection.start()
            pieces += [text[last:start], f".{connection.group(1)}(1'b{value})"]
            last = match.start(6) + connection.end()
            tied += 1
    if not tied:
        sys.exit(f"netlist_copy: {net} of {flop} has no load outside the scan path")
    print(f"netlist_copy: {tied} loads of {net} ({flop} QN) tied to {value}")
    return "".join(pieces) + text[last:]


def rename_instances(text, path):
    names = {}
    for line in open(path):
        if line.strip():
            old, new = line.split()
            names[old] = new
    found = set()

    def renamed(match):
        name = match.group(4).strip().lstrip("\\")
        if name not in names:
            return match.group(0)
        found.add(name)
        return match.group(1) + match.group(2) + match.group(3) + verilog_name(names[name]) + match.group(0)[match.end(4) - match.start():]

    text = INSTANCE.sub(renamed, text)
    missing = sorted(set(names) - found)
    if missing:
        sys.exit(f"netlist_copy: no instance {' '.join(missing)} to rename")
    print(f"netlist_copy: {len(found)} instances renamed")
    return text


def ideal_clock(text, port):
    buffers = {}
    roots = [port]
    for match in INSTANCE.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([A-Za-z_][\w\[\]]*)\s*\)", match.group(6)))
        if match.group(2).startswith(("BUF", "CKBUF", "INV", "CKINV")) and "A" in pins and "Y" in pins:
            buffers.setdefault(pins["A"], []).append((match.group(2), pins["Y"]))
        if match.group(2).startswith("ICG") and "GCLK" in pins:
            roots.append(pins["GCLK"])

    # A clock gate's output is a root of its own, so the gate stays in the path.
    root_of = {}
    for root in roots:
        stack = [root]
        while stack:
            for cell, net in buffers.get(stack.pop(), []):
                if "INV" in cell:
                    sys.exit(f"netlist_copy: the tree of {root} has an inverter, {cell}")
                if net not in root_of:
                    root_of[net] = root
                    stack.append(net)
    if port not in root_of.values():
        sys.exit(f"netlist_copy: no buffer is driven from {port}")
    # The tree buffers keep their outputs and are left without loads.
    pin = re.compile(r"(\.(?!Y\()\w+\(\s*)([A-Za-z_][\w\[\]]*)(\s*\))")
    text = pin.sub(lambda m: m.group(1) + root_of.get(m.group(2), m.group(2)) + m.group(3), text)
    print(f"netlist_copy: {len(root_of)} buffered clock nets under {len(roots)} roots taken out")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--top", default="bigfork_ilf")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--change-gate", action="store_true", help="give one gate another function")
    parser.add_argument("--change-driver", metavar="NET", help="give the gate that drives NET another function")
    parser.add_argument("--swap-scan-inputs", nargs=4, metavar=("REPORT", "CHAIN", "FIRST", "SECOND"))
    parser.add_argument("--tie-output", nargs=2, metavar=("FLOP", "VALUE"),
                        help="tie the loads of a scan flop's QN, apart from the next SI, to 0 or 1")
    parser.add_argument("--ideal-clock", metavar="PORT", help="connect the clock tree's loads straight to PORT")
    parser.add_argument("--rvt-models", action="store_true", help="name LVT and SLVT cells by their RVT twins")
    parser.add_argument("--rename", metavar="FILE", help="instances to rename, one 'old new' pair a line")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.drop_port:
        text = drop_ports(text, args.top, args.drop_port)
    if args.change_gate or args.change_driver:
        text = change_gate(text, args.change_driver)
    if args.swap_scan_inputs:
        report, chain, first, second = args.swap_scan_inputs
        text = swap_scan_inputs(text, report, int(chain), int(first), int(second))
    if args.tie_output:
        flop, value = args.tie_output
        if value not in ("0", "1"):
            sys.exit("netlist_copy: --tie-output takes 0 or 1")
        text = tie_output(text, flop, value)
    if args.rename:
        text = rename_instances(text, args.rename)
    if args.ideal_clock:
        text = ideal_clock(text, args.ideal_clock)
    # The kit ships behavioural models for the RVT cells only. LVT and SLVT cells have the same function.
    if args.rvt_models:
        text = re.sub(r"^([ \t]*\w+)_ASAP7_75t_S?L(?=[ \t])", r"\1_ASAP7_75t_R", text, flags=re.M)
    with open(args.copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
