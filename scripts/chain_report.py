#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# PIN OFFSETS
def pin_offsets(lefs, master):
    for lef in lefs:
        text = open(lef).read()
        found = re.search(rf"^MACRO {master}\n(.*?)^END {master}", text, re.M | re.S)
        if not found:
            continue
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(1))
        pins = {}
        for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", found.group(1), re.M | re.S):
            rects = re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
            boxes = [[float(v) for v in rect] for rect in rects]
            if boxes:
                pins[name] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        return (float(size.group(1)), float(size.group(2))), pins
    fail(f"no LEF of {master} in FLOW_LEFS")


def place(offset, origin, orient, size):
    (px, py), (x, y), (w, h) = offset, origin, size
    turned = {"N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
              "W": (h - py, px), "E": (py, w - px), "FW": (py, px), "FE": (h - py, w - px)}
    dx, dy = turned[orient]
    return x + dx, y + dy


# DEF
# Placed cells, pin positions and the nets on each cell pin. Only the connection part of a net is read.
def read_def(path):
    cells, ports, pin_net = {}, {}, {}
    section = None
    dbu = None
    pending = None
    net = None
    reading = False
    port_text = []
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.lstrip()
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pending = (unescape(words[1]), words[2])
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and pending:
                    cells[pending[0]] = (pending[1], int(found.group(1)), int(found.group(2)), found.group(3))
                    pending = None
            elif section == "PINS":
                port_text.append(line)
            elif section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    rest = words[2] if len(words) > 2 else ""
                    reading = True
                else:
                    rest = stripped
                if reading:
                    head, plus, _ = rest.partition("+")
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        pin_net[(unescape(inst), unescape(pin))] = net
                    if plus or ";" in rest:
                        reading = False
    if dbu is None or not cells or not pin_net:
        fail(f"{path} has no units, components or nets")
    for found in re.finditer(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", "".join(port_text), re.S):
        ports[unescape(found.group(1))] = (int(found.group(2)) / dbu, int(found.group(3)) / dbu)
    cells = {name: (master, x / dbu, y / dbu, orient) for name, (master, x, y, orient) in cells.items()}
    return cells, ports, pin_net


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) < 3 or words[0] != "chain":
            continue
        members = [unescape(word) for word in words[3:]]
        if int(words[2]) != len(members):
            fail(f"chain {words[1]} in {path} lists {len(members)} flops, not {words[2]}")
        chains[int(words[1])] = members
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chains in {path} are missing or not numbered from 0")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()
    if "FLOW_LEFS" not in os.environ:
        fail("FLOW_LEFS is not set")

    cells, ports, pin_net = read_def(args.def_file)
    chains = read_chains(args.chains)
    size, offsets = pin_offsets(os.environ["FLOW_LEFS"].split(), SCAN_FLOP)

    def pin(name, terminal):
        master, x, y, orient = cells[name]
        return place(offsets[terminal], (x, y), orient, size)

    # The leaf of a flop is the net on its clock pin, so the placed layout counts its gate outputs.
    lines = []
    totals = Counter()
    header = (f"{'chain':>5} {'flops':>6} {'leaves':>6} {'crossings':>9} {'reentries':>9} {'wire um':>9} "
              f"{'longest':>8} {'in um':>6} {'out um':>6}")
    for index, members in sorted(chains.items()):
        missing = [name for name in members if name not in cells or cells[name][0] != SCAN_FLOP]
        if missing:
            fail(f"chain {index}: {len(missing)} flops not in {args.def_file}, first {missing[0]}")
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in ports:
                fail(f"no port {port} in {args.def_file}")
        leaves = [pin_net.get((name, "CLK")) for name in members]
        if None in leaves:
            fail(f"chain {index}: a flop without a clock net")
        runs = Counter(leaf for position, leaf in enumerate(leaves) if position == 0 or leaves[position - 1] != leaf)
        hops = []
        point = ports[f"scan_in[{index}]"]
        for name in members:
            x, y = pin(name, "SI")
            hops.append(abs(x - point[0]) + abs(y - point[1]))
            point = pin(name, "QN")
        out = ports[f"scan_out[{index}]"]
        hops.append(abs(out[0] - point[0]) + abs(out[1] - point[1]))
        inner = hops[1:-1]
        row = dict(flops=len(members), leaves=len(runs), crossings=sum(runs.values()) - 1,
                   reentries=sum(runs.values()) - len(runs), wire=sum(hops))
        totals.update(row)
        lines.append(f"{index:>5} {row['flops']:>6} {row['leaves']:>6} {row['crossings']:>9} {row['reentries']:>9} "
                     f"{row['wire']:>9.0f} {max(inner, default=0):>8.1f} {hops[0]:>6.1f} {hops[-1]:>6.1f}")
    lines.append(f"{'all':>5} {totals['flops']:>6} {totals['leaves']:>6} {totals['crossings']:>9} "
                 f"{totals['reentries']:>9} {totals['wire']:>9.0f}")
    text = "\n".join([f"{args.def_file} with {args.chains}", header] + lines)
    print(text)
    if args.out:
        open(args.out, "w").write(text + "\n")


if __name__ == "__main__":
    main()
