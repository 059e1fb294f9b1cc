import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import streams  # noqa: E402
from content import CodingUnit, Layout, make_picture  # noqa: E402
from ilf_model import (  # noqa: E402
    CTU_SIZE, SAO_BAND, SAO_EO_0, SAO_EO_90, SAO_EO_135, SAO_EO_45, SAO_OFF,
    SaoParam, Settings, filter_picture,
)

ALL_TYPES = (SAO_OFF, SAO_BAND, SAO_EO_0, SAO_EO_90, SAO_EO_135, SAO_EO_45, 6, 7)


# SAO HELPERS
def set_kind(picture, column, row, comp, kind, band=None):
    triple = list(picture.sao[row][column])
    old = triple[comp]
    triple[comp] = SaoParam(kind, old.band if band is None else band, old.offsets)
    picture.sao[row][column] = tuple(triple)


def ensure_all_types(picture):
    """Places every SAO type in every component at least once, on CTUs picked by the picture seed."""
    s = picture.settings
    ctus = [(c, r) for r in range(s.ctus_down) for c in range(s.ctus_across)]
    for comp in range(3):
        present = {picture.sao[r][c][comp].kind for c, r in ctus}
        for kind in ALL_TYPES:
            if kind not in present:
                column, row = picture.rng.choice(ctus)
                set_kind(picture, column, row, comp, kind)
                present = {picture.sao[r][c][comp].kind for c, r in ctus}


# CASES
def case_workload():
    picture = make_picture(1001, Settings(640, 384, 10, cb_delta=1, cr_delta=-1))
    ensure_all_types(picture)
    return [picture]


def case_sizes():
    first = make_picture(1101, Settings(200, 136, 10, alpha_offset=1, beta_offset=1))
    second = make_picture(1102, Settings(256, 128, 8, alpha_offset=-2, beta_offset=2, cb_delta=3))
    for picture in (first, second):
        ensure_all_types(picture)
    return [first, second]


def case_wide():
    picture = make_picture(1201, Settings(7680, 16, 10))
    for column in range(picture.settings.ctus_across):
        for comp in range(3):
            set_kind(picture, column, 0, comp, ALL_TYPES[(column + 3 * comp) % len(ALL_TYPES)])
    return [picture]


def case_two_pict():
    first = make_picture(1301, Settings(256, 216, 10))
    second = make_picture(1302, Settings(256, 216, 8, alpha_offset=4, beta_offset=-3, cb_delta=-6, cr_delta=5))
    for picture in (first, second):
        ensure_all_types(picture)
    return [first, second]


def grading_layout(settings):
    """Hand-placed CUs exercising the grading rules."""
    layout = Layout(settings)
    qp = settings.qp_offset

    # CTU 0, top: 64x64 intra with one transform, coded 64x64 inter with 16x16 transforms
    layout.add(CodingUnit(0, 0, 64, 64, intra=1, qp=qp + 34, l0=(1, 9, 100, -70), cbf=7))
    layout.add(CodingUnit(64, 0, 64, 64, qp=qp + 40, l0=(1, 2, 8, -4), l1=(0, 5, 0, 0),
                          tu_width=16, tu_height=16, cbf=1))

    # CTU 0, bottom: 16x16 low-delay B CUs naming picture 3 in both lists, steps of 3 and 4
    steps = (0, 3, 7, 10, 14, 17, 21, 24)
    column_qp = (36, 36, 42, 42, 30, 31, 45, 38)
    for j in range(4):
        for i in range(8):
            mv = (steps[i] - 8, steps[j] + 2)
            far = (mv[0] + 20, mv[1])
            l0, l1 = (1, 3) + mv, (1, 3) + (far if j >= 2 else mv)
            if j == 3 and i % 2:
                l0, l1 = l1, l0
            intra = 1 if (i, j) == (1, 1) else 0
            layout.add(CodingUnit(16 * i, 64 + 16 * j, 16, 16, intra=intra, qp=qp + column_qp[i] + j,
                                  l0=l0, l1=l1, cbf=intra * 7))

    # CTU 1, top: 32x32 CUs with QP steps, intra and inter alternating
    for j in range(2):
        for i in range(4):
            intra = (i + j) % 3 == 0
            layout.add(CodingUnit(128 + 32 * i, 32 * j, 32, 32, intra=int(intra), qp=qp + 28 + 6 * ((i + j) % 3),
                                  l0=(1, 1, 4 * i, 3 * j), tu_width=16 if i == 2 else 0,
                                  tu_height=16 if i == 2 else 0))

    # CTU 1, bottom: 8x8 single-list CUs, list choice flipping, mv steps of 3 and 4
    for j in range(8):
        for i in range(16):
            mv = (3 * i + (i // 2), 4 * j - (j // 2))
            reference = (1, 1) + mv
            unused = (0, (i * 5 + j) % 16, 0, 0)
            l0, l1 = (reference, unused) if (i // 3 + j) % 2 == 0 else (unused, reference)
            layout.add(CodingUnit(128 + 8 * i, 64 + 8 * j, 8, 8, qp=qp + 33 + 5 * ((i // 4) % 2) - 2 * (j % 2),
                                  l0=l0, l1=l1))
    return layout


def case_grading():
    settings = Settings(256, 128, 10)
    profile = {"styles": {"flat": 4, "gradient": 3, "noise": 1}}
    picture = make_picture(1401, settings, profile=profile, layout=grading_layout(settings))
    ensure_all_types(picture)
    return [picture]


def case_sao_rows():
    settings = Settings(384, 384, 10)
    profile = {"styles": {"flat": 3, "gradient": 3, "texture": 2, "noise": 2, "dark": 2, "bright": 1}}
    picture = make_picture(1501, settings, profile=profile)

    # types per CTU column, top to bottom, that change between every pair of vertical neighbors
    plan = (
        ((SAO_EO_90, SAO_EO_135, SAO_BAND), (SAO_BAND, SAO_EO_0, SAO_EO_45), (SAO_EO_45, 7, SAO_EO_90)),
        ((SAO_EO_0, SAO_BAND, SAO_EO_135), (SAO_EO_90, SAO_EO_135, SAO_EO_0), (SAO_BAND, SAO_EO_45, SAO_OFF)),
        ((SAO_EO_135, SAO_EO_45, SAO_EO_90), (SAO_OFF, SAO_BAND, SAO_EO_135), (SAO_EO_90, SAO_EO_135, SAO_BAND)),
    )
    band_starts = iter((29, 30, 31, 29, 30, 31))
    for comp, columns in enumerate(plan):
        for column, kinds in enumerate(columns):
            for row, kind in enumerate(kinds):
                band = next(band_starts) if kind == SAO_BAND else None
                set_kind(picture, column, row, comp, kind, band)
    return [picture]


def ctu_edge_boundaries(width):
    return [CTU_SIZE * n - offset for n in range(1, width // CTU_SIZE + 1) for offset in (8, 16)]


def case_ctu_edges():
    settings = Settings(384, 256, 10)
    boundaries = ctu_edge_boundaries(settings.width)

    def must_split(x, y, width, height):
        return any(x < b < x + width for b in boundaries)

    def edit_layout(rng, layout):
        for cu in layout.cus:
            column = cu.x % CTU_SIZE
            if column == CTU_SIZE - 8:
                cu.intra = 0 if (cu.y // 8) % 3 == 2 else 1
                cu.l0 = (1, 6, 200, -150)
                cu.qp = layout.qp_base + settings.qp_offset + rng.choice((-9, -6, 6, 9))
            elif column == CTU_SIZE - 16:
                cu.intra = 1 if (cu.y // 8) % 4 == 1 else 0
                cu.l0, cu.l1 = (1, 2, -10, 4), (0, 0, 0, 0)
                cu.qp = layout.qp_base + settings.qp_offset

    profile = {"intra": 0.1}
    picture = make_picture(1601, settings, profile=profile, must_split=must_split, edit_layout=edit_layout)

    # stripes with horizontal edges over columns 120 to 127 of every CTU
    rng = picture.rng
    shift = settings.shift
    for comp, plane in enumerate(picture.planes):
        scale = 1 if comp == 0 else 2
        for ctu_x in range(0, settings.width, CTU_SIZE):
            for top in range(0, settings.height // scale, 16):
                amplitude = rng.choice((3, 6, 60, 160))
                low = rng.randint(20, 255 - amplitude - 20)
                period = rng.choice((5, 6, 7))
                for y in range(top, top + 16):
                    level = low + amplitude * ((y // period) % 2)
                    for x in range((ctu_x + 120) // scale, (ctu_x + 128) // scale):
                        plane[y, x] = (level << shift) + ((x + y) % 2) * (1 << shift) // 2

    for row in range(settings.ctus_down):
        for column in range(settings.ctus_across):
            kind = SAO_EO_0 if row == 0 else SAO_EO_135
            for comp in range(3):
                set_kind(picture, column, row, comp, kind)
    return [picture]


def case_small():
    first = make_picture(1701, Settings(64, 64, 8))
    # offsets and deltas beyond the documented range take effect as written
    second = make_picture(1702, Settings(128, 8, 10, alpha_offset=11, beta_offset=-12, cb_delta=20, cr_delta=-24))
    for picture in (first, second):
        ensure_all_types(picture)
    return [first, second]


def case_corners():
    """Every pair of vertically adjacent SAO types at every CTU column modulo 3, near SAO neighbourhood corners."""
    first = make_picture(1901, Settings(520, 264, 10), profile={"intra": 0.5})
    kinds = (SAO_EO_0, SAO_EO_90, SAO_EO_135, SAO_EO_45, SAO_BAND)
    s = first.settings
    for row in range(s.ctus_down):
        for column in range(s.ctus_across):
            for comp in range(3):
                set_kind(first, column, row, comp, kinds[(column + 2 * row + comp) % len(kinds)])
    second = make_picture(1902, Settings(8, 8, 10))
    third = make_picture(1903, Settings(136, 136, 8), profile={"intra": 0.5})
    for picture in (second, third):
        ensure_all_types(picture)
    return [first, second, third]


def case_hd1080():
    picture = make_picture(1801, Settings(1920, 1080, 10))
    ensure_all_types(picture)
    return [picture]


CASES = {
    "workload": case_workload,
    "sizes": case_sizes,
    "wide": case_wide,
    "two_pict": case_two_pict,
    "grading": case_grading,
    "sao_rows": case_sao_rows,
    "ctu_edges": case_ctu_edges,
    "small": case_small,
    "corners": case_corners,
}
EXTRA_CASES = {"hd1080": case_hd1080}


# OUTPUT
def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, pictures):
    folder.mkdir(parents=True, exist_ok=True)
    samples, sides, outputs, meta = [], [], [], []
    stats = {}
    for picture in pictures:
        meta += [len(sides), len(samples), *streams.register_values(picture.settings)]
        sides += streams.side_beats(picture)
        samples += streams.sample_beats(picture)
        filtered = filter_picture(picture, stats)
        outputs += [tag << 160 | data for tag, data in streams.output_beats(filtered, picture.settings)]

    write_lines(folder / "meta.memh", [len(samples), len(sides), len(outputs), len(pictures)] + meta, 8)
    write_lines(folder / "rec.memh", samples, 40)
    write_lines(folder / "side.memh", sides, 24)
    write_lines(folder / "out.memh", outputs, 47)
    size = sum(path.stat().st_size for path in folder.glob("*.memh"))
    return len(samples), len(sides), len(outputs), size, stats


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench case folders.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--only", choices=sorted(CASES) + sorted(EXTRA_CASES))
    args = parser.parse_args()

    names = [args.only] if args.only else list(CASES)
    builders = dict(CASES, **EXTRA_CASES)
    total = 0
    for name in names:
        samples, sides, outputs, size, stats = write_case(args.out / name, builders[name]())
        total += size
        strengths = " ".join(f"{key}={stats.get(key, 0)}" for key in
                             ("fs0", "fs1", "fs2", "fs3", "fs4", "chroma1", "chroma2"))
        print(f"{name:10s} rec {samples:6d} side {sides:6d} out {outputs:6d} {size:9d} bytes  {strengths}")
    print(f"total {total} bytes")


if __name__ == "__main__":
    main()
