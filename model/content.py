import math
import random
from dataclasses import dataclass, field

import numpy as np

from ilf_model import (
    CTU_SIZE,
    UNIT_SIZE,
    Picture,
    Record,
    SaoParam,
    Settings,
    motion_differs,
)

DEFAULT_PROFILE = {
    "split": {128: 0.95, 64: 0.75, 32: 0.55, 16: 0.4},
    "binary": 0.3,  # share of splits that are binary instead of quad
    "intra": 0.25,
    "qp_base": (26, 40),  # 8-bit QP, raised by 8*(bd-8)
    "qp_delta": 4,
    "qp_wild": 0.06,  # share of CUs with a QP anywhere in range
    "inherit": 0.7,  # inter CU takes the references of a neighbor
    "coded": 0.6,
    "styles": {"flat": 3, "gradient": 3, "texture": 2, "noise": 2, "dark": 0.3, "bright": 0.3},
    "step": 6,  # largest blocking step, 8-bit units
    "sao": {0: 1, 1: 2, 2: 1, 3: 1, 4: 1, 5: 1, 6: 0.2, 7: 0.2},
    "band_near": 0.7,
}


# CODING UNITS
@dataclass
class CodingUnit:
    x: int
    y: int
    width: int
    height: int
    intra: int = 0
    qp: int = 32
    l0: tuple = (0, 0, 0, 0)  # used, identity, mv x, mv y
    l1: tuple = (0, 0, 0, 0)
    tu_width: int = 0  # 0: one transform for the CU
    tu_height: int = 0
    cbf: int = 0


@dataclass
class Layout:
    settings: Settings
    units: list = field(default_factory=list)  # [unit row][unit column] -> CU index
    cus: list = field(default_factory=list)
    qp_base: int = 32  # 8-bit QP around which CU QPs are drawn

    def __post_init__(self):
        s = self.settings
        self.units = [[None] * s.units_across for _ in range(s.units_down)]

    def cu_at(self, ux, uy):
        index = self.units[uy][ux]
        return None if index is None else self.cus[index]

    def add(self, cu):
        self.cus.append(cu)
        index = len(self.cus) - 1
        for uy in range(cu.y // 8, (cu.y + cu.height) // 8):
            for ux in range(cu.x // 8, (cu.x + cu.width) // 8):
                self.units[uy][ux] = index
        return cu


def qp_limit(settings):
    return 63 if settings.bit_depth == 8 else 79


def random_mv(rng, spread):
    return rng.randint(-spread, spread), rng.randint(-spread, spread)


def nearby_mv(rng, mv):
    """A motion vector close to or far from mv, with exact differences of 3 and 4 well represented."""
    result = []
    for component in mv:
        pick = rng.random()
        if pick < 0.3:
            delta = 0
        elif pick < 0.55:
            delta = rng.choice((-3, -2, -1, 1, 2, 3))
        elif pick < 0.75:
            delta = rng.choice((-4, 4))
        else:
            delta = rng.choice((-1, 1)) * rng.randint(5, 80)
        result.append(component + delta)
    return tuple(result)


def fill_cu(rng, layout, cu, profile):
    s = layout.settings
    limit = qp_limit(s)
    if rng.random() < profile["qp_wild"]:
        cu.qp = rng.randint(0, limit)
    else:
        cu.qp = min(limit, max(0, layout.qp_base + s.qp_offset + rng.randint(-profile["qp_delta"], profile["qp_delta"])))

    cu.intra = 1 if rng.random() < profile["intra"] else 0
    if cu.intra:
        # Intra motion fields carry junk to show that the filter ignores them.
        cu.l0 = (rng.randint(0, 1), rng.randint(0, 15)) + random_mv(rng, 300)
        cu.l1 = (rng.randint(0, 1), rng.randint(0, 15)) + random_mv(rng, 300)
        cu.tu_width, cu.tu_height = (0, 0) if rng.random() < 0.5 else (cu.width // 2, cu.height // 2)
        cu.cbf = rng.randint(0, 7)
    else:
        fill_motion(rng, layout, cu, profile)
        if rng.random() < profile["coded"]:
            cu.cbf = rng.randint(1, 7)
            divisor = rng.choice((1, 2, 2, 4))
            cu.tu_width = max(8, cu.width // divisor)
            cu.tu_height = max(8, cu.height // divisor)
            if cu.tu_width == cu.width and cu.tu_height == cu.height:
                cu.tu_width = cu.tu_height = 0
        else:
            cu.cbf = 0
            cu.tu_width = cu.tu_height = 0
    if cu.tu_width and cu.tu_width < 8:
        cu.tu_width = cu.tu_height = 0


def fill_motion(rng, layout, cu, profile):
    neighbors = []
    if cu.x > 0:
        neighbors.append(layout.cu_at(cu.x // 8 - 1, cu.y // 8))
    if cu.y > 0:
        neighbors.append(layout.cu_at(cu.x // 8, cu.y // 8 - 1))
    neighbors = [n for n in neighbors if n is not None and not n.intra]
    if neighbors and rng.random() < profile["inherit"]:
        source = rng.choice(neighbors)
        l0, l1 = source.l0, source.l1
        if rng.random() < 0.15:
            l0, l1 = l1, l0  # same pictures, lists swapped
        cu.l0 = l0[:2] + nearby_mv(rng, l0[2:])
        cu.l1 = l1[:2] + nearby_mv(rng, l1[2:])
        if not (cu.l0[0] or cu.l1[0]):
            cu.l0 = (1,) + cu.l0[1:]
        return

    pick = rng.random()
    if pick < 0.4:
        used = (1, 0)
    elif pick < 0.6:
        used = (0, 1)
    else:
        used = (1, 1)
    l0_id = rng.randint(0, 3)
    l1_id = l0_id if rng.random() < 0.3 else rng.randint(4, 7)
    cu.l0 = (used[0], l0_id if used[0] or rng.random() < 0.5 else rng.randint(0, 15)) + random_mv(rng, 200)
    cu.l1 = (used[1], l1_id if used[1] or rng.random() < 0.5 else rng.randint(0, 15)) + random_mv(rng, 200)


# PARTITION
def partition(rng, layout, x, y, width, height, profile, must_split=None):
    s = layout.settings
    if x >= s.width or y >= s.height:
        return
    crosses = x + width > s.width or y + height > s.height
    forced = crosses or (must_split is not None and must_split(x, y, width, height))
    size = max(width, height)
    split = forced or (size > 8 and rng.random() < profile["split"].get(size, 0.0))
    if not split or (width == 8 and height == 8):
        fill_cu(rng, layout, layout.add(CodingUnit(x, y, width, height)), profile)
        return

    can_quad = width >= 16 and height >= 16
    if forced and crosses:
        binary = not can_quad
    else:
        binary = not can_quad or rng.random() < profile["binary"]
    if binary:
        if width >= 16 and (height < 16 or rng.random() < 0.5 or (crosses and x + width > s.width)):
            halves = ((x, y, width // 2, height), (x + width // 2, y, width // 2, height))
        else:
            halves = ((x, y, width, height // 2), (x, y + height // 2, width, height // 2))
        for part in halves:
            partition(rng, layout, *part, profile, must_split)
        return
    half_w, half_h = width // 2, height // 2
    for dy in (0, half_h):
        for dx in (0, half_w):
            partition(rng, layout, x + dx, y + dy, half_w, half_h, profile, must_split)


def random_layout(rng, settings, profile, must_split=None):
    layout = Layout(settings)
    layout.qp_base = rng.randint(*profile["qp_base"])
    for row in range(settings.ctus_down):
        for column in range(settings.ctus_across):
            partition(rng, layout, column * CTU_SIZE, row * CTU_SIZE, CTU_SIZE, CTU_SIZE, profile, must_split)
    return layout


# RECORDS
def transform_of(cu, ux, uy):
    x, y = ux * 8 - cu.x, uy * 8 - cu.y
    if not cu.tu_width:
        return (0, 0)
    return (x // cu.tu_width, y // cu.tu_height)


def edge_flags(rng, cu_boundary, tu_boundary):
    """CU and TU flags of the two halves of one unit edge."""
    cu = [cu_boundary, cu_boundary]
    if cu_boundary:
        tu = [rng.random() < 0.5] * 2
        if rng.random() < 0.04:
            cu[rng.randint(0, 1)] = 0
    else:
        tu = [tu_boundary, tu_boundary]
        if tu_boundary and rng.random() < 0.12:
            tu[rng.randint(0, 1)] = 0
        elif not tu_boundary and rng.random() < 0.03:
            tu[rng.randint(0, 1)] = 1
    return tuple(int(v) for v in cu), tuple(int(v) for v in tu)


def build_records(rng, layout):
    s = layout.settings
    records = []
    for uy in range(s.units_down):
        row = []
        for ux in range(s.units_across):
            index = layout.units[uy][ux]
            cu = layout.cus[index]
            tu = transform_of(cu, ux, uy)
            record = Record(
                intra=cu.intra, qp=cu.qp, cbf=cu.cbf,
                l0_used=cu.l0[0], l0_id=cu.l0[1], mv0_x=cu.l0[2], mv0_y=cu.l0[3],
                l1_used=cu.l1[0], l1_id=cu.l1[1], mv1_x=cu.l1[2], mv1_y=cu.l1[3],
            )
            if ux == 0:
                record.left_cu, record.left_tu = (1, 1), (0, 0)
            else:
                left = layout.units[uy][ux - 1]
                left_tu = transform_of(layout.cus[left], ux - 1, uy)
                record.left_cu, record.left_tu = edge_flags(rng, left != index, left == index and left_tu != tu)
            if uy == 0:
                record.top_cu, record.top_tu = (1, 1), (0, 0)
            else:
                above = layout.units[uy - 1][ux]
                above_tu = transform_of(layout.cus[above], ux, uy - 1)
                record.top_cu, record.top_tu = edge_flags(rng, above != index, above == index and above_tu != tu)
            row.append(record)
        records.append(row)
    set_top_motion(records)
    return records


def set_top_motion(records):
    per_ctu = CTU_SIZE // UNIT_SIZE
    for uy, row in enumerate(records):
        for ux, record in enumerate(row):
            if uy > 0 and uy % per_ctu == 0:
                record.top_motion = int(motion_differs(records[uy - 1][ux], record))
            else:
                record.top_motion = 0


# SAMPLES
def smooth_field(rng, width, height, mean, amplitude):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    value = np.full((height, width), float(mean))
    for _ in range(3):
        period_x = rng.uniform(60.0, 600.0) * rng.choice((-1, 1))
        period_y = rng.uniform(60.0, 600.0) * rng.choice((-1, 1))
        phase = rng.uniform(0.0, 2 * math.pi)
        value += amplitude / 3 * np.sin(2 * math.pi * (x / period_x + y / period_y) + phase)
    return value


def style_map(rng, settings, profile):
    names = list(profile["styles"])
    weights = [profile["styles"][n] for n in names]
    rows = -(-settings.height // 16)
    columns = -(-settings.width // 16)
    return [[rng.choices(names, weights)[0] for _ in range(columns)] for _ in range(rows)]


def make_plane(rng, noise, settings, layout, styles, step, chroma):
    """One component in 8-bit units, before scaling to the bit depth."""
    scale = 2 if chroma else 1
    width, height = settings.width // scale, settings.height // scale
    unit = UNIT_SIZE // scale
    base = smooth_field(rng, width, height, 128, 70 if not chroma else 40)

    plane = base.copy()
    fine = np.zeros((height, width), dtype=bool)
    offsets = {}
    for uy in range(settings.units_down):
        for ux in range(settings.units_across):
            cu = layout.cu_at(ux, uy)
            key = (layout.units[uy][ux],) + transform_of(cu, ux, uy)
            if key not in offsets:
                offsets[key] = rng.randint(-step, step) / (2 if chroma else 1)
            x0, y0 = ux * unit, uy * unit
            style = styles[(uy * UNIT_SIZE) // 16][(ux * UNIT_SIZE) // 16]
            block = np.s_[y0:y0 + unit, x0:x0 + unit]
            if style == "flat":
                plane[block] = round(base[y0 + unit // 2 - 1, x0 + unit // 2 - 1]) + round(offsets[key])
            elif style == "gradient":
                plane[block] = base[block] + offsets[key]
                fine[block] = True
            elif style == "texture":
                fx, fy = rng.uniform(0.3, 2.5), rng.uniform(0.3, 2.5)
                amplitude = rng.uniform(6, 40)
                yy, xx = np.mgrid[y0:y0 + unit, x0:x0 + unit]
                plane[block] = base[block] + amplitude * np.sin(fx * xx + fy * yy + rng.uniform(0, 6.3))
                fine[block] = True
            elif style == "noise":
                spread = rng.choice((1, 2, 3, 6, 12, 24))
                plane[block] = base[block] + offsets[key] + noise.uniform(-spread, spread, (unit, unit))
                fine[block] = True
            elif style == "dark":
                plane[block] = rng.randint(0, 14) + rng.randint(-2, 2) * (ux % 2)
            elif style == "bright":
                plane[block] = 255 - rng.randint(0, 10) + rng.randint(-2, 2) * (uy % 2)
    return plane, fine


def finish_plane(plane, fine, noise, settings):
    """Scales to the bit depth, adds sub-8-bit detail outside the flat blocks and clips."""
    shift = settings.shift
    value = np.round(plane) * (1 << shift)
    if shift:
        value = value + fine * noise.randint(0, 1 << shift, plane.shape)
    return np.clip(value, 0, settings.max_value).astype(np.int64)


def make_planes(rng, settings, layout, profile):
    noise = np.random.RandomState(rng.randint(0, 2**31 - 1))
    styles = style_map(rng, settings, profile)
    planes = []
    for comp in range(3):
        plane, fine = make_plane(rng, noise, settings, layout, styles, profile["step"], comp > 0)
        planes.append(finish_plane(plane, fine, noise, settings))
    return planes


# SAO PARAMETERS
def random_sao(rng, plane_block, settings, profile, kind=None):
    names = list(profile["sao"])
    if kind is None:
        kind = rng.choices(names, [profile["sao"][n] for n in names])[0]
    offsets = tuple(rng.randint(-16, 15) for _ in range(4))
    if rng.random() < profile["band_near"] and plane_block.size:
        band = (int(np.median(plane_block)) >> (settings.bit_depth - 5)) - rng.randint(0, 3)
    else:
        band = rng.randint(0, 31)
    return SaoParam(kind, band % 32, offsets)


def make_sao(rng, settings, planes, profile):
    sao = []
    for row in range(settings.ctus_down):
        params = []
        for column in range(settings.ctus_across):
            triple = []
            for comp, plane in enumerate(planes):
                size = CTU_SIZE if comp == 0 else CTU_SIZE // 2
                block = plane[row * size:(row + 1) * size, column * size:(column + 1) * size]
                triple.append(random_sao(rng, block, settings, profile))
            params.append(tuple(triple))
        sao.append(params)
    return sao


# PICTURES
def make_picture(seed, settings, profile=None, must_split=None, edit_layout=None, layout=None):
    """A seeded random picture. edit_layout may change CU attributes before records and samples are made."""
    rng = random.Random(seed)
    profile = dict(DEFAULT_PROFILE, **(profile or {}))
    if layout is None:
        layout = random_layout(rng, settings, profile, must_split)
    if edit_layout is not None:
        edit_layout(rng, layout)
    records = build_records(rng, layout)
    planes = make_planes(rng, settings, layout, profile)
    sao = make_sao(rng, settings, planes, profile)
    picture = Picture(settings, planes, records, sao)
    picture.layout = layout
    picture.rng = rng
    return picture
