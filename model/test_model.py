import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ilf_model import (  # noqa: E402
    SAO_BAND, SAO_EO_0, SAO_EO_90, SAO_EO_135, SAO_EO_45, SAO_OFF,
    Picture, Record, SaoParam, Settings,
    chroma_qp, deblock, edge_grade, filter_chroma_line, filter_luma_line, filter_picture,
    luma_qp, motion_differs, offset_sample, parameter_ctu, thresholds,
)
import streams  # noqa: E402
from content import make_picture  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")


# LUMA LINES, ALPHA 8, BETA 8
def test_luma_lines():
    cases = [
        ("fs4 flat step 4", [10, 10, 10, 10, 14, 14, 14, 14], 4, [10, 11, 11, 11, 13, 13, 14, 14]),
        ("fs3 step over alpha", [10, 10, 10, 10, 20, 20, 20, 20], 3, [10, 10, 11, 13, 17, 19, 20, 20]),
        ("fs3 from sum 5", [10, 10, 10, 10, 14, 14, 30, 30], 3, [10, 10, 10, 11, 14, 17, 30, 30]),
        ("fs2 from sum 5", [10, 10, 10, 10, 14, 15, 30, 30], 2, [10, 10, 10, 11, 13, 15, 30, 30]),
        ("fs2 from sum 4", [30, 30, 12, 10, 14, 15, 30, 30], 2, [30, 30, 12, 11, 13, 15, 30, 30]),
        ("fs1 from sum 4", [10, 10, 10, 10, 14, 24, 16, 16], 1, [10, 10, 10, 11, 13, 24, 16, 16]),
        ("fs1 from sum 3", [10, 10, 10, 10, 14, 5, 30, 30], 1, [10, 10, 10, 11, 13, 5, 30, 30]),
        ("fs0 from sum 3", [10, 10, 10, 10, 14, 0, 30, 30], 0, [10, 10, 10, 10, 14, 0, 30, 30]),
        ("fs0 texture", [10, 40, 10, 40, 10, 40, 10, 40], 0, [10, 40, 10, 40, 10, 40, 10, 40]),
    ]
    for name, line, fs, expected in cases:
        out, got_fs = filter_luma_line(line, 8, 8)
        check(name + " strength", got_fs, fs)
        check(name + " samples", out, expected)

    # L0' and R0' sums land exactly on a multiple of 32 here
    out, fs = filter_luma_line([10, 10, 10, 10, 26, 26, 26, 26], 20, 20)
    check("fs4 exact rounding", (fs, out), (4, [10, 12, 13, 16, 21, 23, 24, 26]))


# CHROMA LINES, ALPHA 8, BETA 8
def test_chroma_lines():
    cases = [
        ("chroma strong", [10, 10, 10, 14, 14, 14], 2, [10, 11, 11, 13, 14, 14]),
        ("chroma normal", [10, 10, 10, 20, 20, 20], 1, [10, 10, 12, 18, 20, 20]),
        ("chroma none", [10, 0, 10, 14, 14, 14], 0, [10, 0, 10, 14, 14, 14]),
    ]
    for name, line, branch, expected in cases:
        out, got = filter_chroma_line(line, 8, 8)
        check(name + " branch", got, branch)
        check(name + " samples", out, expected)


# THRESHOLDS
def test_thresholds():
    s8 = Settings(64, 64, 8)
    s10 = Settings(64, 64, 10)
    check("luma qp 8-bit", luma_qp(30, 33, s8), 32)
    check("luma thresholds 8-bit", thresholds(32, s8), (4, 4))
    check("alpha offset", thresholds(32, Settings(64, 64, 8, alpha_offset=3)), (5, 4))
    check("luma thresholds 10-bit", thresholds(luma_qp(46, 49, s10), s10), (16, 16))
    check("luma qp negative", luma_qp(0, 3, s10), -14)
    check("luma thresholds clipped", thresholds(-14, s10), (0, 0))
    check("chroma qp 10-bit table", chroma_qp(70, 70, 2, s10), 48)
    check("chroma thresholds 10-bit", thresholds(48, s10), (64, 60))
    check("chroma qp 8-bit delta", chroma_qp(45, 45, -3, s8), 42)
    check("chroma qp 8-bit mixed", chroma_qp(45, 51, 0, s8), 45)
    check("chroma qp below zero", chroma_qp(5, 5, -16, s10), -16)


# SAO CATEGORIES
def test_sao_categories():
    s8 = Settings(64, 64, 8)
    s10 = Settings(64, 64, 10)
    offsets = (-5, -3, 2, 7)
    row = [[12, 10, 12, 10, 10, 12, 12, 14, 8, 12, 14, 16]]
    eo = SaoParam(SAO_EO_0, 0, offsets)
    check("eo valley", offset_sample(row, 1, 0, eo, s8)[0], 5)
    check("eo half valley", offset_sample(row, 3, 0, eo, s8)[0], 7)
    check("eo half peak", offset_sample(row, 5, 0, eo, s8)[0], 14)
    check("eo peak", offset_sample(row, 7, 0, eo, s8)[0], 21)
    check("eo slope", offset_sample(row, 10, 0, eo, s8)[0], 14)
    check("eo left edge", offset_sample(row, 0, 0, eo, s8)[0], 12)
    check("eo 90 top edge", offset_sample(row, 1, 0, SaoParam(SAO_EO_90, 0, offsets), s8)[0], 10)

    square = [[9, 0, 9], [0, 5, 0], [1, 0, 9]]
    check("eo 135 valley", offset_sample(square, 1, 1, SaoParam(SAO_EO_135, 0, offsets), s8)[0], 0)
    check("eo 45 same square", offset_sample(square, 1, 1, SaoParam(SAO_EO_45, 0, offsets), s8)[0], 5)
    check("eo 45 half", offset_sample([[0, 0, 5], [0, 5, 0], [9, 0, 0]], 1, 1, SaoParam(SAO_EO_45, 0, offsets), s8)[0], 2)

    check("band hit 8-bit", offset_sample([[200]], 0, 0, SaoParam(SAO_BAND, 23, offsets), s8)[0], 202)
    check("band miss 8-bit", offset_sample([[200]], 0, 0, SaoParam(SAO_BAND, 29, offsets), s8)[0], 200)
    check("band wrap", offset_sample([[5]], 0, 0, SaoParam(SAO_BAND, 30, offsets), s8)[0], 7)
    check("band wrap clip", offset_sample([[2]], 0, 0, SaoParam(SAO_BAND, 31, offsets), s8)[0], 0)
    check("band 10-bit", offset_sample([[1000]], 0, 0, SaoParam(SAO_BAND, 29, offsets), s10)[0], 1002)
    check("band clip high", offset_sample([[1020]], 0, 0, SaoParam(SAO_BAND, 28, offsets), s10)[0], 1023)
    check("type 6 off", offset_sample([[200]], 0, 0, SaoParam(6, 23, offsets), s8)[0], 200)
    check("off", offset_sample(row, 1, 0, SaoParam(SAO_OFF, 0, offsets), s8)[0], 10)


# GRADING
def inter(l0=None, l1=None, **fields):
    record = Record(**fields)
    if l0:
        record.l0_used, record.l0_id, record.mv0_x, record.mv0_y = 1, *l0
    if l1:
        record.l1_used, record.l1_id, record.mv1_x, record.mv1_y = 1, *l1
    return record


def test_motion():
    base = inter(l0=(2, 10, -6))
    check("same motion", motion_differs(base, inter(l0=(2, 10, -6))), False)
    check("mv x 3 apart", motion_differs(base, inter(l0=(2, 13, -6))), False)
    check("mv x 4 apart", motion_differs(base, inter(l0=(2, 14, -6))), True)
    check("mv y 3 apart", motion_differs(base, inter(l0=(2, 10, -9))), False)
    check("mv y 4 apart", motion_differs(base, inter(l0=(2, 10, -2))), True)
    check("other picture", motion_differs(base, inter(l0=(3, 10, -6))), True)
    check("other list", motion_differs(base, inter(l1=(2, 10, -6))), False)
    check("unused identity ignored", motion_differs(
        inter(l0=(2, 10, -6), l1_id=9), inter(l0=(2, 10, -6), l1_id=4)), False)

    crossed_p = inter(l0=(1, 0, 0), l1=(5, 40, 8))
    crossed_q = inter(l0=(5, 42, 8), l1=(1, 3, -3))
    check("lists swapped", motion_differs(crossed_p, crossed_q), False)
    check("lists swapped far", motion_differs(crossed_p, inter(l0=(5, 44, 8), l1=(1, 3, -3))), True)

    # one picture in both lists compares list by list only
    both_p = inter(l0=(7, 0, 0), l1=(7, 20, 0))
    check("one picture, straight", motion_differs(both_p, inter(l0=(7, 3, 0), l1=(7, 17, 0))), False)
    check("one picture, crossed", motion_differs(both_p, inter(l0=(7, 20, 0), l1=(7, 0, 0))), True)


def grid_picture(width, height, records, bit_depth=8):
    s = Settings(width, height, bit_depth)
    planes = [np.zeros((height, width), dtype=np.int64), np.zeros((height // 2, width // 2), dtype=np.int64),
              np.zeros((height // 2, width // 2), dtype=np.int64)]
    sao = [[(SaoParam(),) * 3 for _ in range(s.ctus_across)] for _ in range(s.ctus_down)]
    return Picture(s, planes, records, sao)


def test_grading():
    def unit(**fields):
        fields.setdefault("qp", 40)
        fields.setdefault("left_cu", (1, 1))
        fields.setdefault("top_cu", (1, 1))
        return inter(l0=(1, 0, 0), **fields)

    records = [[unit() for _ in range(4)] for _ in range(32)]
    picture = grid_picture(32, 256, records)

    records[0][1] = unit(intra=1)
    check("intra Q", edge_grade(picture, True, 1, 0, 0)[:2], (True, False))
    check("intra P", edge_grade(picture, True, 2, 0, 1)[:2], (True, True))
    check("same motion inter", edge_grade(picture, True, 3, 0, 0)[:2], (False, False))

    records[1][1] = unit(intra=1, left_cu=(0, 0), left_tu=(1, 0))
    check("TU upper half", edge_grade(picture, True, 1, 1, 0)[:2], (True, False))
    check("TU lower half", edge_grade(picture, True, 1, 1, 1)[:2], (False, False))

    records[2][2] = inter(l0=(1, 4, 0), left_cu=(1, 1), top_cu=(1, 1), qp=40)
    records[2][3] = inter(l0=(1, 1, 0), left_cu=(1, 1), top_cu=(1, 1), qp=40)
    check("mv 4 apart", edge_grade(picture, True, 2, 2, 0)[:2], (True, True))
    check("mv 3 apart", edge_grade(picture, True, 3, 2, 0)[:2], (False, False))

    records[3][2] = unit(intra=1, left_cu=(0, 0))
    check("no flag", edge_grade(picture, True, 2, 3, 0)[:2], (False, False))

    # top edge of a CTU below the first row uses TOP_MOTION
    records[16][0] = inter(l0=(1, 50, 0), top_cu=(1, 1), left_cu=(1, 1), qp=40)
    check("CTU top, flag clear", edge_grade(picture, False, 0, 16, 0)[:2], (False, False))
    records[16][0].top_motion = 1
    check("CTU top, flag set", edge_grade(picture, False, 0, 16, 1)[:2], (True, True))
    records[15][1] = unit(intra=1)
    check("CTU top, intra above", edge_grade(picture, False, 1, 16, 0)[:2], (True, True))
    records[8][1] = inter(l0=(1, 50, 0), top_cu=(1, 1), left_cu=(1, 1), top_motion=0, qp=40)
    check("inside CTU ignores flag", edge_grade(picture, False, 1, 8, 0)[:2], (True, True))
    records[9][2] = unit(top_motion=1)
    check("inside CTU, flag set, same motion", edge_grade(picture, False, 2, 9, 0)[:2], (False, False))

    # a filtered edge reaches the samples, an unflagged one does not
    luma = picture.planes[0]
    luma[:, :8] = 100
    luma[:, 8:] = 104
    planes = deblock(picture)
    check("deblocked row", planes[0][0][4:12], [100, 101, 101, 101, 103, 103, 104, 104])
    check("unflagged row", planes[0][24][4:12], [100, 100, 100, 100, 104, 104, 104, 104])


# PARAMETER CTU
def test_parameter_ctu():
    check("luma x 123", parameter_ctu(123, 0, 128, 384, 256), (0, 0))
    check("luma x 124", parameter_ctu(124, 0, 128, 384, 256), (1, 0))
    check("luma right edge", parameter_ctu(380, 0, 128, 384, 256), (2, 0))
    check("luma y 123", parameter_ctu(0, 123, 128, 384, 256), (0, 0))
    check("luma y 124", parameter_ctu(0, 124, 128, 384, 256), (0, 1))
    check("luma bottom of 216", parameter_ctu(0, 212, 128, 256, 216), (0, 1))
    check("partial CTU 200", parameter_ctu(196, 0, 128, 200, 136), (1, 0))
    check("chroma x 59", parameter_ctu(59, 0, 64, 192, 128), (0, 0))
    check("chroma x 60", parameter_ctu(60, 61, 64, 192, 128), (1, 1))

    # whole picture: CTU 0 adds 5 everywhere, CTU 1 is off
    records = [[Record(qp=0, left_cu=(1, 1), top_cu=(1, 1)) for _ in range(32)] for _ in range(16)]
    picture = grid_picture(256, 128, records)
    for plane in picture.planes:
        plane[:] = 100
    plus_five = SaoParam(SAO_BAND, 100 >> 3, (5, 5, 5, 5))
    picture.sao = [[(plus_five,) * 3, (SaoParam(),) * 3]]
    luma, cb, _ = filter_picture(picture)
    check("luma offset region", [int(luma[0, x]) for x in (0, 123, 124, 255)], [105, 105, 100, 100])
    check("chroma offset region", [int(cb[60, x]) for x in (0, 59, 60, 127)], [105, 105, 100, 100])


# OUTPUT GRID
def test_output_grid():
    for width, height in ((200, 136), (64, 64), (128, 8)):
        settings = Settings(width, height, 10)
        planes = [np.arange(width * height).reshape(height, width) % 1000 + 1,
                  np.arange(width * height // 4).reshape(height // 2, width // 2) % 1000 + 1,
                  np.arange(width * height // 4).reshape(height // 2, width // 2) % 1000 + 1]
        seen = [np.zeros(plane.shape, dtype=np.int64) for plane in planes]
        good = True
        for tag, data in streams.output_beats(planes, settings):
            comp, x, y = tag >> 26, (tag >> 13) & 0x1FFF, tag & 0x1FFF
            plane = planes[comp]
            for lane in range(16):
                r, c = divmod(lane, 4)
                value = (data >> (10 * lane)) & 0x3FF
                if value == 0:
                    continue
                if y + r >= plane.shape[0] or x + c >= plane.shape[1] or plane[y + r, x + c] != value:
                    good = False
                    continue
                seen[comp][y + r, x + c] += 1
        check(f"output grid {width}x{height}", good and all(bool((s == 1).all()) for s in seen), True)
    cells = streams.output_cells(0, 16, 8)
    check("luma cell widths", [c[2] for c in cells[:5]], [3, 4, 4, 4, 1])
    cells = streams.output_cells(1, 8, 8)
    check("chroma cell heights", [c[3] for c in cells[::2]], [1, 4, 3])


# STREAMS
def test_streams():
    picture = make_picture(5, Settings(136, 136, 8))
    sides = streams.side_beats(picture)
    check("side beat count", len(sides), 4 * 2 + 17 * 17)
    check("first header", sides[0] >> 93, 0b111)
    check("below header", sides[1] >> 94, 0b10)
    check("second CTU header", sides[2 + 256] >> 93, 0b110)
    check("last row below is zero", sides[-2], 2 << 94)
    check("sample beat count", len(streams.sample_beats(picture)), 6 * 17 * 17)
    record = Record(intra=1, mv0_x=-1, qp=79, left_cu=(1, 0), top_tu=(0, 1), top_motion=1, cbf=5)
    check("record packing", hex(streams.pack_record(record)),
          hex(1 << 93 | 0xFFFF << 67 | 79 << 12 | 1 << 11 | 1 << 4 | 1 << 3 | 5))
    param = SaoParam(SAO_EO_135, 30, (-16, 15, -1, 0))
    check("sao packing", streams.pack_sao(param), 4 << 25 | 30 << 20 | 0 << 15 | 31 << 10 | 15 << 5 | 16)


# CONTENT
def test_top_motion():
    picture = make_picture(9, Settings(128, 256, 10))
    records = picture.records
    wrong = [ux for ux in range(16) if records[16][ux].top_motion != motion_differs(records[15][ux], records[16][ux])]
    check("top motion from unit above", wrong, [])


def main():
    for test in (test_luma_lines, test_chroma_lines, test_thresholds, test_sao_categories, test_motion,
                 test_grading, test_parameter_ctu, test_output_grid, test_streams, test_top_motion):
        test()
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
