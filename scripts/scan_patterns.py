#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

import netlist_graph

LINEBUF = "u_window.u_deblock.u_linebuf."
DEBLOCK = "u_window.u_deblock."
LUMA_MACROS = 10
CHROMA_MACROS = 8
SLOTS = 4
LUMA_BITS = 126
CHROMA_BITS = 128
ROUNDS = ("a", "b")

# Registers that may reach a macro write in the second capture clock. Their loaded zeros keep
# lbl_we and lbc_we at 0 after the first capture clock.
WRITE_SOURCES = (DEBLOCK + "lbuf_writing", DEBLOCK + "lbuf_write", DEBLOCK + "storing")

# Registers that every pattern needs in the chains. Unused capture bits may have been removed.
CONTROLS = ("lbl_", "lbc_", "luma_wdata", "chroma_wdata", "select_4", "chroma_select_4", "read_4", "read_5")


def register_bit(name):
    return name.replace("\\", "").split("$")[0]


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) < 3 or words[0] != "chain":
            continue
        index, length, members = int(words[1]), int(words[2]), [register_bit(word) for word in words[3:]]
        if length != len(members):
            sys.exit(f"scan_patterns: chain {index} lists {len(members)} flops, not {length}")
        chains[index] = members
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan_patterns: chains in {path} are not numbered 0 .. {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


def bits(label, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.sha256(f"{label} {counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "big") & ((1 << width) - 1)


def put(values, register, value, width):
    for bit in range(width):
        values[f"{register}[{bit}]"] = (value >> bit) & 1


# WORDS AND ADDRESSES
# Round b holds the complement of round a at the complement address, so every bit of every
# mux path is seen at 0 and at 1, and round b's writes would show in round a's reads if an
# address bit were lost.
def luma_word(round_name, macro):
    word = bits(f"luma word {macro}", LUMA_BITS)
    return word if round_name == "a" else word ^ ((1 << LUMA_BITS) - 1)


def chroma_word(round_name, macro):
    word = bits(f"chroma word {macro}", CHROMA_BITS)
    return word if round_name == "a" else word ^ ((1 << CHROMA_BITS) - 1)


def luma_address(round_name, macro):
    address = (37 * macro + 11) & 0xFF
    return address if round_name == "a" else address ^ 0xFF


def chroma_address(round_name, macro):
    address = (53 * macro + 90) & 0xFF
    return address if round_name == "a" else address ^ 0xFF


def chroma_columns(word):
    columns = {}
    for component in range(2):
        columns[(component, 0)] = (word >> (64 * component)) & 0xFFFFFFFF
        columns[(component, 1)] = (word >> (64 * component + 32)) & 0xFFFFFFFF
    return columns


# PATTERN CONTENTS
# Every flop is loaded with 0 unless named here. That leaves the BIST controller idle with its
# collar select at 0, the register block without a request and the filter core without a step.
def common_load(load, expect):
    load["u_reset.rst_n_port"] = 1
    load["u_reset.rst"] = 0
    for name in WRITE_SOURCES:
        load[name] = 0
    expect["u_reset.rst_n_port"] = 1
    expect["u_reset.rst"] = 0
    expect["u_bist.sel"] = 0


def write_pattern(round_name, macro):
    load, expect = {}, {}
    common_load(load, expect)
    label = f"write {round_name} {macro}"

    put(load, LINEBUF + "lbl_ce", 1 << macro, LUMA_MACROS)
    put(load, LINEBUF + "lbl_we", 1 << macro, LUMA_MACROS)
    put(load, LINEBUF + "lbl_addr", luma_address(round_name, macro) << (8 * macro), 8 * LUMA_MACROS)
    put(load, LINEBUF + "luma_wdata", luma_word(round_name, macro), LUMA_BITS)
    if macro < CHROMA_MACROS:
        put(load, LINEBUF + "lbc_ce", 1 << macro, CHROMA_MACROS)
        put(load, LINEBUF + "lbc_we", 1 << macro, CHROMA_MACROS)
        put(load, LINEBUF + "lbc_addr", chroma_address(round_name, macro) << (8 * macro), 8 * CHROMA_MACROS)
        put(load, LINEBUF + "chroma_wdata", chroma_word(round_name, macro), CHROMA_BITS)

    # Pipeline moves by one stage, and read_5 at 0 holds the mux outputs.
    selects = sum(((macro + 3 * slot) % LUMA_MACROS) << (4 * slot) for slot in range(SLOTS))
    chroma_selects = sum(((macro + 5 * slot) % CHROMA_MACROS) << (3 * slot) for slot in range(SLOTS))
    read_4 = macro & 1
    offset = macro % 3
    slot_fill = bits(label + " luma slots", SLOTS * LUMA_BITS)
    column_fill = bits(label + " chroma columns", 512)
    offset_6 = (macro + 1) % 3
    put(load, LINEBUF + "select_4", selects, 16)
    put(load, LINEBUF + "chroma_select_4", chroma_selects, 12)
    put(load, LINEBUF + "offset_4", offset, 2)
    load[LINEBUF + "read_4"] = read_4
    load[LINEBUF + "read_5"] = 0
    put(load, LINEBUF + "luma_slot", slot_fill, SLOTS * LUMA_BITS)
    put(load, LINEBUF + "chroma_column", column_fill, 512)
    put(load, LINEBUF + "offset_6", offset_6, 2)

    put(expect, LINEBUF + "select_5", selects, 16)
    put(expect, LINEBUF + "chroma_select_5", chroma_selects, 12)
    put(expect, LINEBUF + "offset_5", offset, 2)
    expect[LINEBUF + "read_5"] = read_4
    put(expect, LINEBUF + "luma_slot", slot_fill, SLOTS * LUMA_BITS)
    put(expect, LINEBUF + "chroma_column", column_fill, 512)
    put(expect, LINEBUF + "offset_6", offset_6, 2)
    return load, expect, 1


def read_pattern(round_name, rotation):
    load, expect = {}, {}
    common_load(load, expect)

    # First clock: every line-buffer macro reads its word of the round
    put(load, LINEBUF + "lbl_ce", (1 << LUMA_MACROS) - 1, LUMA_MACROS)
    put(load, LINEBUF + "lbc_ce", (1 << CHROMA_MACROS) - 1, CHROMA_MACROS)
    put(load, LINEBUF + "lbl_addr", sum(luma_address(round_name, m) << (8 * m) for m in range(LUMA_MACROS)),
        8 * LUMA_MACROS)
    put(load, LINEBUF + "lbc_addr", sum(chroma_address(round_name, m) << (8 * m) for m in range(CHROMA_MACROS)),
        8 * CHROMA_MACROS)

    # Second clock: select_5 and read_5 take the loaded select_4 and read_4
    luma_macros = [(rotation + slot) % LUMA_MACROS for slot in range(SLOTS)]
    chroma_macros = [(rotation + slot) % CHROMA_MACROS for slot in range(SLOTS)]
    offset = rotation % 3
    put(load, LINEBUF + "select_4", sum(m << (4 * slot) for slot, m in enumerate(luma_macros)), 16)
    put(load, LINEBUF + "chroma_select_4", sum(m << (3 * slot) for slot, m in enumerate(chroma_macros)), 12)
    put(load, LINEBUF + "offset_4", offset, 2)
    load[LINEBUF + "read_4"] = 1
    load[LINEBUF + "read_5"] = 0

    slots = sum(luma_word(round_name, m) << (LUMA_BITS * slot) for slot, m in enumerate(luma_macros))
    columns = 0
    for slot, m in enumerate(chroma_macros):
        for (component, half), value in chroma_columns(chroma_word(round_name, m)).items():
            columns |= value << (256 * component + 32 * (2 * slot + half))

    # The capture registers start from the complement, so a missed capture cannot pass.
    put(load, LINEBUF + "luma_slot", ~slots, SLOTS * LUMA_BITS)
    put(load, LINEBUF + "chroma_column", ~columns, 512)
    put(load, LINEBUF + "offset_6", offset ^ 3, 2)
    put(expect, LINEBUF + "luma_slot", slots, SLOTS * LUMA_BITS)
    put(expect, LINEBUF + "chroma_column", columns, 512)
    put(expect, LINEBUF + "offset_6", offset, 2)
    return load, expect, 2


def patterns():
    listed = []
    for round_name in ROUNDS:
        for macro in range(LUMA_MACROS):
            listed.append((f"write_{round_name}_{macro}", *write_pattern(round_name, macro)))
    for round_name in ROUNDS:
        for rotation in range(LUMA_MACROS):
            listed.append((f"read_{round_name}_{rotation}", *read_pattern(round_name, rotation)))
    return listed


# DISTINCT WORDS
# A wrong select must change at least one bit that a flop of the netlist holds.
def check_distinct(present):
    for round_name in ROUNDS:
        for slot in range(SLOTS):
            seen = [b for b in range(LUMA_BITS) if f"{LINEBUF}luma_slot[{LUMA_BITS * slot + b}]" in present]
            views = {tuple((luma_word(round_name, m) >> b) & 1 for b in seen) for m in range(LUMA_MACROS)}
            if len(views) != LUMA_MACROS:
                sys.exit(f"scan_patterns: luma slot {slot} cannot tell the round {round_name} words apart")
            views = set()
            for m in range(CHROMA_MACROS):
                view = []
                for (component, half), value in sorted(chroma_columns(chroma_word(round_name, m)).items()):
                    base = 256 * component + 32 * (2 * slot + half)
                    view += [(value >> b) & 1 for b in range(32) if f"{LINEBUF}chroma_column[{base + b}]" in present]
                views.add(tuple(view))
            if len(views) != CHROMA_MACROS:
                sys.exit(f"scan_patterns: chroma slot {slot} cannot tell the round {round_name} words apart")


# NETLIST CHECKS
# Each stage must invert exactly once (the flop's QN) and the chain order must be the listed one.
def read_netlist(path):
    cells, driver = netlist_graph.read_netlist(path)
    return {name: (cell.split("_ASAP7")[0], pins) for name, (cell, pins) in cells.items()}, driver


def trace_back(cells, driver, net):
    inversions = 0
    while net in driver:
        name, pin = driver[net]
        cell, pins = cells[name]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        else:
            return (name, pin), inversions
    return (net, None), inversions


def check_stitching(cells, driver, chains, flop_of):
    for index, members in enumerate(chains):
        source = (f"scan_in[{index}]", None)
        for position, member in enumerate(members):
            found, inversions = trace_back(cells, driver, cells[flop_of[member]][1]["SI"])
            if found != source or inversions % 2:
                sys.exit(f"scan_patterns: chain {index} flop {position} ({member}) has SI from {found[0]} "
                         f"through {inversions} inverters, not from {source[0]} through an even number")
            source = (flop_of[member], "QN")
        found, inversions = trace_back(cells, driver, f"scan_out[{index}]")
        if found != source or inversions % 2:
            sys.exit(f"scan_patterns: scan_out[{index}] comes from {found[0]} through {inversions} inverters")


def macro_fed(cells, driver):
    fed = {}
    reached = {}

    def macros_behind(net):
        found, stack, seen = set(), [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in reached:
                found |= reached[net]
                continue
            if net not in driver:
                continue
            name, _ = driver[net]
            cell, pins = cells[name]
            if cell.startswith("fakeram"):
                found.add(name.rsplit(".u_macro", 1)[0])
            elif not cell.startswith(("SDFH", "ICG")):
                stack += [value for pin, value in pins.items() if pin.split("[")[0] not in netlist_graph.OUTPUT_PINS]
        return found

    for name, (cell, pins) in cells.items():
        if cell.startswith("SDFH"):
            found = macros_behind(pins["D"])
            reached[pins["D"]] = found
            if found:
                fed[register_bit(name)] = found
    return fed


# The bank-mux captures are the exception. A read pattern fills them from words it wrote, and a write
# pattern holds them with read_5 at 0.
def check_masks(listed, fed):
    captures = (LINEBUF + "luma_slot[", LINEBUF + "chroma_column[")
    for name, _, expect, _ in listed:
        for flop in expect:
            if flop in fed and not flop.startswith(captures):
                sys.exit(f"scan_patterns: {name} compares {flop}, which a macro output reaches")


def summarize(fed):
    registers = {}
    for flop, macros in fed.items():
        register = re.sub(r"\[\d+\]$", "", flop)
        count, sources = registers.get(register, (0, set()))
        registers[register] = (count + 1, sources | macros)
    for register, (count, sources) in sorted(registers.items()):
        kinds = sorted({re.sub(r"_\d+$", "", source) for source in sources})
        print(f"macro fed: {count:4d} {register} <- {' '.join(kinds)}")


# CHAIN VECTORS
# A bit shifted in at cycle i lands in flop L-1-i of a chain of L flops after L cycles and passes
# one QN per flop on its way, so it arrives inverted at odd positions. Unload cycle i sees flop
# Lc-1-i after i further inversions and that flop's own QN.
def vectors(chains, load, expect):
    shift_cycles = max(len(members) for members in chains)
    lines = []
    for cycle in range(shift_cycles):
        words = [0, 0, 0]
        for index, members in enumerate(chains):
            length = len(members)
            position = shift_cycles - 1 - cycle
            if position < length:
                words[0] |= (load.get(members[position], 0) ^ (position & 1)) << index
            position = length - 1 - cycle
            if position >= 0 and members[position] in expect:
                words[1] |= (expect[members[position]] ^ (cycle & 1) ^ 1) << index
                words[2] |= 1 << index
        lines.append(" ".join(f"{word:03x}" for word in words))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the stitch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="check the stitching and the masks against this netlist")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    present = {member for members in chains for member in members}
    if len(present) != sum(len(members) for members in chains):
        sys.exit("scan_patterns: a flop is listed twice")
    check_distinct(present)
    listed = patterns()

    controls = tuple(LINEBUF + register for register in CONTROLS)
    for name, load, _, _ in listed:
        missing = [flop for flop in load if flop.startswith(controls) and flop not in present]
        missing += [flop for flop in WRITE_SOURCES + ("u_reset.rst_n_port", "u_reset.rst") if flop not in present]
        if missing:
            sys.exit(f"scan_patterns: {name} loads {missing[0]}, which no chain holds")

    if args.netlist:
        cells, driver = read_netlist(args.netlist)
        # Unused spare flops, with CLK, D, SI and SE on their cluster's tie net, are on no chain.
        held = {name for name, (cell, pins) in cells.items() if cell.startswith("SDFH") and re.match(r"spare_\d+_", name)
                and all(pins.get(pin) == re.sub(r"^(spare_\d+)_.*", r"\1_tie0", name) for pin in ("CLK", "D", "SI", "SE"))}
        flop_of = {register_bit(name): name for name, (cell, _) in cells.items() if cell.startswith("SDFH") and name not in held}
        if set(flop_of) != present:
            sys.exit("scan_patterns: the netlist's scan flops are not the chains' flops")
        check_stitching(cells, driver, chains, flop_of)
        fed = macro_fed(cells, driver)
        check_masks(listed, fed)
        summarize(fed)
        print(f"stitching: {len(chains)} chains as listed, one inversion per flop")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patterns.txt"), "w") as index:
        for number, (name, load, expect, captures) in enumerate(listed):
            file_name = f"{number:02d}_{name}.hex"
            with open(os.path.join(args.out, file_name), "w") as out:
                out.write("\n".join(vectors(chains, load, expect)) + "\n")
            compared = sum(1 for flop in expect if flop in present)
            index.write(f"{file_name} {captures} {compared}\n")
    print(f"scan_patterns: {len(listed)} patterns in {args.out}")


if __name__ == "__main__":
    main()
