#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from ilf_model import (  # noqa: E402
    ALPHA, BETA, SAO_BAND, SAO_EO_0, SAO_EO_45, Record, Settings,
    chroma_qp, clip3, filter_chroma_line, filter_luma_line, luma_qp, motion_differs, references, sign,
    thresholds,
)


def sign_code(value):
    return {1: 0b01, -1: 0b11, 0: 0b00}[value]


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# GRADING AND THRESHOLDS

def settings_of(cfg):
    return Settings(width=cfg["width"], height=cfg["height"], bit_depth=8 if cfg["bit8"] else 10,
                    alpha_offset=cfg["alpha_offset"], beta_offset=cfg["beta_offset"],
                    cb_delta=cfg["cb_delta"], cr_delta=cfg["cr_delta"])


def motion_compare(p, q):
    """Returns whether the motion differs and which list pairing decided it."""
    p_record = Record(**p)
    q_record = Record(**q)
    p_refs = references(p_record)
    q_refs = references(q_record)
    if p_refs == q_refs:
        pairing = "straight"
    elif p_refs == (q_refs[1], q_refs[0]):
        pairing = "crossed"
    else:
        pairing = "other"
    return motion_differs(p_record, q_record), pairing


def grade(p, q, horizontal, use_top_motion, edge_exists, chroma_grid, cfg):
    settings = settings_of(cfg)
    cu = q["top_cu"] if horizontal else q["left_cu"]
    tu = q["top_tu"] if horizontal else q["left_tu"]
    if use_top_motion:
        differs = bool(q["top_motion"])
    else:
        differs = motion_compare(p, q)[0]
    active = edge_exists and (p["intra"] or q["intra"] or differs)
    luma_on = 0
    chroma_on = 0
    for half in range(2):
        field_bit = 1 - half                    # field bit 1 is the upper or left half
        cu_half = (cu >> field_bit) & 1
        tu_half = (tu >> field_bit) & 1
        if active and (cu_half or tu_half):
            luma_on |= 1 << half
        if active and cu_half and chroma_grid:
            chroma_on |= 1 << half
    result = {"luma_on": luma_on, "chroma_on": chroma_on}
    result["alpha_y"], result["beta_y"] = thresholds(luma_qp(p["qp"], q["qp"], settings), settings)
    for name, delta in (("cb", cfg["cb_delta"]), ("cr", cfg["cr_delta"])):
        qp_c = chroma_qp(p["qp"], q["qp"], delta, settings)
        result["alpha_" + name], result["beta_" + name] = thresholds(qp_c, settings)
    return result


RECORD_FIELDS = [("intra", 1), ("l0_used", 1), ("l0_id", 4), ("l1_used", 1), ("l1_id", 4),
                 ("mv0_x", 16), ("mv0_y", 16), ("mv1_x", 16), ("mv1_y", 16), ("qp", 7),
                 ("left_cu", 2), ("left_tu", 2), ("top_cu", 2), ("top_tu", 2),
                 ("top_motion", 1), ("cbf", 3)]
CFG_FIELDS = [("width", 13), ("height", 13), ("bit8", 1), ("alpha_offset", 5),
              ("beta_offset", 5), ("cb_delta", 6), ("cr_delta", 6)]


def pack(fields, values):
    word = 0
    for name, bits in fields:
        word = (word << bits) | to_unsigned(values[name], bits)
    return word


# DEBLOCKING

def chroma_line(line, alpha, beta):
    """The lanes carry eight positions, and a chroma line uses the middle six."""
    inner, kind = filter_chroma_line(line[1:7], alpha, beta)
    return [line[0]] + inner + [line[7]], kind


# SAO

def sao(bit8, param, edge_ok, p, a, b, a_sign, b_sign):
    """a_sign and b_sign are None or the sign to use in place of sign(p - a)."""
    bit_depth = 8 if bit8 else 10
    max_value = (1 << bit_depth) - 1
    kind = param["kind"]
    if kind == SAO_BAND:
        band = p >> (bit_depth - 5)
        for k in range(4):
            if band == (param["band"] + k) % 32:
                return clip3(0, max_value, p + param["offset"][k]), "band"
        return p, "band_miss"
    if SAO_EO_0 <= kind <= SAO_EO_45:
        if not edge_ok:
            return p, "edge_outside"
        sa = sign(p - a) if a_sign is None else a_sign
        sb = sign(p - b) if b_sign is None else b_sign
        e = sa + sb
        if e == 0:
            return p, "edge_flat"
        index = {-2: 0, -1: 1, 1: 2, 2: 3}[e]
        return clip3(0, max_value, p + param["offset"][index]), "edge_%d" % e
    return p, "off"


def pack_sao_param(param):
    word = (param["kind"] << 25) | (param["band"] << 20)
    for k in range(4):
        word |= to_unsigned(param["offset"][k], 5) << (5 * k)
    return word


# VECTOR GENERATION

def random_mv(rng):
    choice = rng.random()
    if choice < 0.3:
        return rng.randint(-8, 8)
    if choice < 0.4:
        return rng.choice([-32768, 32767, -32765, 32764])
    return rng.randint(-32768, 32767)


def random_record(rng, like=None):
    record = {name: rng.getrandbits(bits) for name, bits in RECORD_FIELDS}
    for name in ("mv0_x", "mv0_y", "mv1_x", "mv1_y"):
        record[name] = random_mv(rng)
    record["intra"] = int(rng.random() < 0.2)
    record["qp"] = rng.choice([rng.randint(0, 79), rng.randint(0, 127), 0, 63, 79, 127])
    if like is not None and rng.random() < 0.7:
        # Near copies of the neighbour reach the motion-vector comparisons.
        for name in ("l0_used", "l0_id", "l1_used", "l1_id"):
            record[name] = like[name]
        if rng.random() < 0.3:
            record["l0_used"], record["l1_used"] = like["l1_used"], like["l0_used"]
            record["l0_id"], record["l1_id"] = like["l1_id"], like["l0_id"]
            pairs = [("mv0_x", "mv1_x"), ("mv0_y", "mv1_y"), ("mv1_x", "mv0_x"), ("mv1_y", "mv0_y")]
        else:
            pairs = [(name, name) for name in ("mv0_x", "mv0_y", "mv1_x", "mv1_y")]
        for mine, theirs in pairs:
            step = rng.choice([0, 1, -1, 3, -3, 4, -4, 5, -5, rng.randint(-40, 40)])
            record[mine] = clip3(-32768, 32767, like[theirs] + step)
        if rng.random() < 0.2:
            record["l0_id"] = rng.getrandbits(4)
    return record


def random_cfg(rng):
    cfg = {"width": rng.getrandbits(13), "height": rng.getrandbits(13), "bit8": rng.getrandbits(1)}
    if rng.random() < 0.8:
        cfg["alpha_offset"] = rng.randint(-8, 8)
        cfg["beta_offset"] = rng.randint(-8, 8)
        cfg["cb_delta"] = rng.randint(-16, 16)
        cfg["cr_delta"] = rng.randint(-16, 16)
    else:
        cfg["alpha_offset"] = rng.randint(-16, 15)
        cfg["beta_offset"] = rng.randint(-16, 15)
        cfg["cb_delta"] = rng.randint(-32, 31)
        cfg["cr_delta"] = rng.randint(-32, 31)
    return cfg


def write_bs(path, rng, count, stats):
    with open(path, "w") as handle:
        for number in range(count):
            p = random_record(rng)
            q = random_record(rng, like=p)
            cfg = random_cfg(rng)
            horizontal = rng.getrandbits(1)
            use_top_motion = int(rng.random() < 0.15)
            edge_exists = int(rng.random() < 0.9)
            chroma_grid = rng.getrandbits(1)
            if number < 256:
                # Sweep the QP pair and the offsets at both depths.
                p["qp"] = number % 128
                q["qp"] = (number * 37) % 128
            result = grade(p, q, horizontal, use_top_motion, edge_exists, chroma_grid, cfg)
            stats["bs luma_on=%d" % result["luma_on"]] += 1
            stats["bs chroma_on=%d" % result["chroma_on"]] += 1
            if not use_top_motion and not p["intra"] and not q["intra"]:
                differs, pairing = motion_compare(p, q)
                stats["bs motion %s differs=%d" % (pairing, differs)] += 1
            handle.write("%024x %024x %x %x %x %x %013x %x %x %02x %02x %02x %02x %02x %02x\n" % (
                pack(RECORD_FIELDS, p), pack(RECORD_FIELDS, q), horizontal, use_top_motion,
                edge_exists, chroma_grid, pack(CFG_FIELDS, cfg),
                result["luma_on"], result["chroma_on"],
                result["alpha_y"], result["beta_y"], result["alpha_cb"], result["beta_cb"],
                result["alpha_cr"], result["beta_cr"]))


def random_line(rng, max_value, spread):
    base = rng.randint(0, max_value)
    shape = rng.random()
    if shape < 0.25:
        step = rng.randint(-spread, spread)
        return [clip3(0, max_value, base + rng.randint(-2, 2)) if i < 4
                else clip3(0, max_value, base + step + rng.randint(-2, 2)) for i in range(8)]
    if shape < 0.35:
        return [base] * 8
    if shape < 0.45:
        return [rng.choice([0, max_value]) for _ in range(8)]
    return [clip3(0, max_value, base + rng.randint(-spread, spread)) for _ in range(8)]


def write_edge(path, rng, count, stats):
    with open(path, "w") as handle:
        for _ in range(count):
            bit8 = rng.getrandbits(1)
            max_value = 255 if bit8 else 1023
            shift = 0 if bit8 else 2
            chroma = rng.getrandbits(1)
            on = int(rng.random() < 0.85)
            index = rng.randint(0, 63)
            alpha = ALPHA[index] << shift
            beta = BETA[index] << shift
            if rng.random() < 0.15:
                alpha = rng.randint(0, 255)
                beta = rng.randint(0, 127)
            spread = max(1, beta // rng.choice([1, 2, 4, 8]))
            line = random_line(rng, max_value, spread)
            if rng.random() < 0.2:
                # Put differences on the thresholds themselves.
                edge = rng.choice([beta, beta - 1, beta >> 2, (beta >> 2) + 1, alpha, alpha - 1])
                position = rng.choice([1, 2, 5, 6])
                reference = 3 if position < 4 else 4
                line[position] = clip3(0, max_value, line[reference] + rng.choice([edge, -edge]))
            if chroma:
                out, kind = chroma_line(line, alpha, beta)
                stats["edge chroma kind=%d" % kind] += on
            else:
                out, fs = filter_luma_line(line, alpha, beta)
                stats["edge luma fs=%d" % fs] += on
            if not on:
                out = list(line)
                stats["edge off"] += 1
            handle.write("%x %x %s %02x %02x %s\n" % (
                chroma, on, " ".join("%03x" % v for v in line), alpha, beta,
                " ".join("%03x" % v for v in out)))


def random_sao_param(rng):
    kind = rng.choice([0, 1, 1, 2, 3, 4, 5, 2, 3, 4, 5, 6, 7])
    offsets = [rng.choice([rng.randint(-16, 15), -16, 15]) for _ in range(4)]
    return {"kind": kind, "band": rng.choice([rng.randint(0, 31), 0, 29, 30, 31]), "offset": offsets}


def write_sao(path, rng, count, stats):
    group = 60                                  # bit8 is shared by every lane, and 60 divides by 3 to 6
    with open(path, "w") as handle:
        for number in range(count):
            if number % group == 0:
                bit8 = rng.getrandbits(1)
            max_value = 255 if bit8 else 1023
            param = random_sao_param(rng)
            p = rng.choice([rng.randint(0, max_value), 0, max_value, rng.randint(0, 20),
                            max_value - rng.randint(0, 20)])
            a = clip3(0, max_value, p + rng.choice([0, 1, -1, rng.randint(-50, 50)]))
            b = clip3(0, max_value, p + rng.choice([0, 1, -1, rng.randint(-50, 50)]))
            if param["kind"] == SAO_BAND and rng.random() < 0.5:
                band = (param["band"] + rng.randint(-1, 4)) % 32
                p = (band << (3 if bit8 else 5)) | rng.getrandbits(3 if bit8 else 5)
            edge_ok = int(rng.random() < 0.9)
            a_is_sign = int(rng.random() < 0.3)
            b_is_sign = int(rng.random() < 0.3)
            a_sign = rng.choice([-1, 0, 1]) if a_is_sign else None
            b_sign = rng.choice([-1, 0, 1]) if b_is_sign else None
            q, kind = sao(bit8, param, edge_ok, p, a, b, a_sign, b_sign)
            stats["sao " + kind] += 1
            if q in (0, max_value) and q != p:
                stats["sao clipped or at rail"] += 1
            handle.write("%x %07x %x %03x %03x %03x %x %x %x %x %03x\n" % (
                bit8, pack_sao_param(param), edge_ok, p, a, b,
                a_is_sign, sign_code(a_sign) if a_is_sign else rng.choice([0, 1, 3]),
                b_is_sign, sign_code(b_sign) if b_is_sign else rng.choice([0, 1, 3]), q))


def main():
    parser = argparse.ArgumentParser(description="Writes lane test vectors.")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000, help="vectors per module")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    stats = collections.Counter()
    count = args.count - args.count % 60
    write_bs(os.path.join(args.out, "bs.vec"), rng, count, stats)
    write_edge(os.path.join(args.out, "edge.vec"), rng, count, stats)
    write_sao(os.path.join(args.out, "sao.vec"), rng, count, stats)
    for name in sorted(stats):
        print("  %-28s %d" % (name, stats[name]))


if __name__ == "__main__":
    main()
