from dataclasses import dataclass, field

import numpy as np

# TABLES
ALPHA = (
    0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 4,
    4, 4, 5, 5, 6, 6, 7, 7, 8, 9, 10, 10, 11, 12, 13, 15,
    16, 17, 19, 21, 23, 25, 27, 29, 32, 35, 38, 41, 45, 49, 54, 59,
)
BETA = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3,
    4, 4, 5, 5, 5, 6, 6, 7, 8, 8, 9, 10, 11, 12, 13, 14,
    15, 16, 17, 18, 19, 20, 21, 22, 23, 23, 24, 24, 25, 25, 26, 27,
)
CHROMA_QP = tuple(range(42)) + (
    42, 42, 43, 43, 44, 44, 45, 45, 46, 46, 47, 47,
    48, 48, 48, 49, 49, 49, 50, 50, 50, 51,
)

# SAO TYPES
SAO_OFF = 0
SAO_BAND = 1
SAO_EO_0 = 2
SAO_EO_90 = 3
SAO_EO_135 = 4
SAO_EO_45 = 5

EO_NEIGHBORS = {
    SAO_EO_0: ((-1, 0), (1, 0)),
    SAO_EO_90: ((0, -1), (0, 1)),
    SAO_EO_135: ((-1, -1), (1, 1)),
    SAO_EO_45: ((1, -1), (-1, 1)),
}

CTU_SIZE = 128
UNIT_SIZE = 8


# PICTURE DESCRIPTION
@dataclass
class Settings:
    width: int
    height: int
    bit_depth: int = 10
    alpha_offset: int = 0
    beta_offset: int = 0
    cb_delta: int = 0
    cr_delta: int = 0

    @property
    def shift(self):
        return self.bit_depth - 8

    @property
    def qp_offset(self):
        return 8 * (self.bit_depth - 8)

    @property
    def max_value(self):
        return (1 << self.bit_depth) - 1

    @property
    def units_across(self):
        return self.width // UNIT_SIZE

    @property
    def units_down(self):
        return self.height // UNIT_SIZE

    @property
    def ctus_across(self):
        return -(-self.width // CTU_SIZE)

    @property
    def ctus_down(self):
        return -(-self.height // CTU_SIZE)


@dataclass
class Record:
    intra: int = 0
    l0_used: int = 0
    l0_id: int = 0
    l1_used: int = 0
    l1_id: int = 0
    mv0_x: int = 0
    mv0_y: int = 0
    mv1_x: int = 0
    mv1_y: int = 0
    qp: int = 0
    left_cu: tuple = (0, 0)  # upper, lower half
    left_tu: tuple = (0, 0)
    top_cu: tuple = (0, 0)  # left, right half
    top_tu: tuple = (0, 0)
    top_motion: int = 0
    cbf: int = 0


@dataclass
class SaoParam:
    kind: int = SAO_OFF
    band: int = 0
    offsets: tuple = (0, 0, 0, 0)


@dataclass
class Picture:
    settings: Settings
    planes: list  # Y, Cb, Cr, numpy arrays indexed [y, x]
    records: list  # [unit row][unit column]
    sao: list  # [CTU row][CTU column] -> (Y, Cb, Cr)
    stats: dict = field(default_factory=dict)


def clip3(low, high, value):
    return max(low, min(high, value))


# THRESHOLDS
def thresholds(qp, settings):
    alpha = ALPHA[clip3(0, 63, qp + settings.alpha_offset)] << settings.shift
    beta = BETA[clip3(0, 63, qp + settings.beta_offset)] << settings.shift
    return alpha, beta


def luma_qp(qp_p, qp_q, settings):
    return (qp_p + qp_q + 1 - 2 * settings.qp_offset) >> 1


def chroma_qp(qp_p, qp_q, delta, settings):
    qp_offset = settings.qp_offset

    def mapped(qp):
        c = qp + delta - qp_offset
        if c >= 0:
            c = CHROMA_QP[min(63, c)]
        return max(0, c + qp_offset)

    return ((mapped(qp_p) + mapped(qp_q) + 1) >> 1) - qp_offset


# LINE FILTERS
def luma_strength(line, alpha, beta):
    l3, l2, l1, l0, r0, r1, r2, r3 = line
    fl = (2 if abs(l1 - l0) < beta else 0) + (1 if abs(l2 - l0) < beta else 0)
    fr = (2 if abs(r0 - r1) < beta else 0) + (1 if abs(r0 - r2) < beta else 0)
    total = fl + fr
    if total == 6:
        quarter = beta >> 2
        if abs(r0 - r1) <= quarter and abs(l0 - l1) <= quarter and abs(r0 - l0) < alpha:
            return 4
        return 3
    if total == 5:
        return 3 if (r1 == r0 and l0 == l1) else 2
    if total == 4:
        return 2 if fl == 2 else 1
    if total == 3:
        return 1 if abs(l1 - r1) < beta else 0
    return 0


def filter_luma_line(line, alpha, beta):
    """Returns the filtered eight samples L3..L0, R0..R3 and the strength."""
    l3, l2, l1, l0, r0, r1, r2, r3 = line
    fs = luma_strength(line, alpha, beta)
    out = list(line)
    if fs == 4:
        out[1] = ((l3 + l2 + l1) * 2 + l0 + r0 + 4) >> 3
        out[2] = ((l2 + l0 + l1) * 4 + l1 + r0 * 3 + 8) >> 4
        out[3] = ((l2 + r1) * 3 + (l1 + l0 + r0) * 8 + l0 * 2 + 16) >> 5
        out[4] = ((r2 + l1) * 3 + (r1 + r0 + l0) * 8 + r0 * 2 + 16) >> 5
        out[5] = ((r2 + r1 + r0) * 4 + r1 + l0 * 3 + 8) >> 4
        out[6] = ((r3 + r2 + r1) * 2 + r0 + l0 + 4) >> 3
    elif fs == 3:
        out[2] = (l2 * 3 + l1 * 8 + l0 * 4 + r0 + 8) >> 4
        out[3] = (l2 + l1 * 4 + l0 * 6 + r0 * 4 + r1 + 8) >> 4
        out[4] = (l1 + l0 * 4 + r0 * 6 + r1 * 4 + r2 + 8) >> 4
        out[5] = (r2 * 3 + r1 * 8 + r0 * 4 + l0 + 8) >> 4
    elif fs == 2:
        out[3] = (l1 * 3 + l0 * 10 + r0 * 3 + 8) >> 4
        out[4] = (l0 * 3 + r0 * 10 + r1 * 3 + 8) >> 4
    elif fs == 1:
        out[3] = (l0 * 3 + r0 + 2) >> 2
        out[4] = (r0 * 3 + l0 + 2) >> 2
    return out, fs


def filter_chroma_line(line, alpha, beta):
    """Returns the filtered six samples L2..L0, R0..R2 and the branch taken (0 none, 1 L0/R0, 2 also L1/R1)."""
    l2, l1, l0, r0, r1, r2 = line
    dl = abs(l1 - l0)
    dr = abs(r0 - r1)
    dm = abs(r0 - l0)
    out = list(line)
    if not (dl < beta and dr < beta):
        return out, 0
    out[2] = (l1 * 3 + l0 * 10 + r0 * 3 + 8) >> 4
    out[3] = (r1 * 3 + r0 * 10 + l0 * 3 + 8) >> 4
    quarter = beta >> 2
    if abs(l2 - l0) < beta and abs(r2 - r0) < beta and dr <= quarter and dl <= quarter and dm < alpha:
        out[1] = (l2 * 3 + l1 * 8 + l0 * 3 + r0 * 2 + 8) >> 4
        out[4] = (r2 * 3 + r1 * 8 + r0 * 3 + l0 * 2 + 8) >> 4
        return out, 2
    return out, 1


# EDGE DECISION
def references(record):
    return (
        (1, record.l0_id) if record.l0_used else (0, 0),
        (1, record.l1_id) if record.l1_used else (0, 0),
    )


def motion_differs(p, q):
    p_refs = references(p)
    q_refs = references(q)
    p_mv = ((p.mv0_x, p.mv0_y), (p.mv1_x, p.mv1_y))
    q_mv = ((q.mv0_x, q.mv0_y), (q.mv1_x, q.mv1_y))
    p_used = (p.l0_used, p.l1_used)
    if p_refs == q_refs:
        pairing = (0, 1)
    elif p_refs == (q_refs[1], q_refs[0]):
        pairing = (1, 0)
    else:
        return True
    for lst in (0, 1):
        if not p_used[lst]:
            continue
        mp = p_mv[lst]
        mq = q_mv[pairing[lst]]
        if abs(mp[0] - mq[0]) >= 4 or abs(mp[1] - mq[1]) >= 4:
            return True
    return False


def edge_grade(picture, vertical, ux, uy, half):
    """Decides one 4-sample half of the left (vertical) or top edge of unit (ux, uy)."""
    records = picture.records
    q = records[uy][ux]
    if vertical:
        p = records[uy][ux - 1]
        cu = q.left_cu[half]
        tu = q.left_tu[half]
        position = ux * UNIT_SIZE
        differs = motion_differs(p, q)
    else:
        p = records[uy - 1][ux]
        cu = q.top_cu[half]
        tu = q.top_tu[half]
        position = uy * UNIT_SIZE
        # The unit above belongs to the previous CTU row, whose motion is not kept.
        if position % CTU_SIZE == 0:
            differs = bool(q.top_motion)
        else:
            differs = motion_differs(p, q)
    active = bool(p.intra or q.intra or differs)
    luma = bool(cu or tu) and active
    chroma = bool(cu) and active and position % 16 == 0
    return luma, chroma, p, q


# DEBLOCKING
def read_line(plane, vertical, x, y, before, after):
    if vertical:
        return [plane[y][x + k] for k in range(-before, after)]
    return [plane[y + k][x] for k in range(-before, after)]


def write_line(plane, vertical, x, y, before, values):
    for k, value in enumerate(values):
        if vertical:
            plane[y][x + k - before] = value
        else:
            plane[y + k - before][x] = value


def edge_pass(picture, planes, vertical, stats):
    s = picture.settings
    source = [[list(row) for row in plane] for plane in planes]
    deltas = (None, s.cb_delta, s.cr_delta)
    for uy in range(s.units_down):
        for ux in range(s.units_across):
            if (vertical and ux == 0) or (not vertical and uy == 0):
                continue
            for half in (0, 1):
                luma_on, chroma_on, p, q = edge_grade(picture, vertical, ux, uy, half)

                # luma, four lines
                if luma_on:
                    alpha, beta = thresholds(luma_qp(p.qp, q.qp, s), s)
                    for k in range(4):
                        if vertical:
                            x, y = ux * 8, uy * 8 + half * 4 + k
                        else:
                            x, y = ux * 8 + half * 4 + k, uy * 8
                        line = read_line(source[0], vertical, x, y, 4, 4)
                        out, fs = filter_luma_line(line, alpha, beta)
                        write_line(planes[0], vertical, x, y, 4, out)
                        stats[f"fs{fs}"] = stats.get(f"fs{fs}", 0) + 1

                # chroma, two lines per component
                if chroma_on:
                    for comp in (1, 2):
                        alpha, beta = thresholds(chroma_qp(p.qp, q.qp, deltas[comp], s), s)
                        for k in range(2):
                            if vertical:
                                x, y = ux * 4, uy * 4 + half * 2 + k
                            else:
                                x, y = ux * 4 + half * 2 + k, uy * 4
                            line = read_line(source[comp], vertical, x, y, 3, 3)
                            out, branch = filter_chroma_line(line, alpha, beta)
                            write_line(planes[comp], vertical, x, y, 3, out)
                            stats[f"chroma{branch}"] = stats.get(f"chroma{branch}", 0) + 1


def deblock(picture, stats=None):
    if stats is None:
        stats = {}
    planes = [plane.tolist() for plane in picture.planes]
    edge_pass(picture, planes, True, stats)
    edge_pass(picture, planes, False, stats)
    return planes


# SAO
def parameter_ctu(x, y, ctu_size, width, height):
    """CTU (column, row) whose parameters offset the sample at (x, y)."""
    last_column = (width - 1) // ctu_size
    last_row = (height - 1) // ctu_size
    column = last_column if x + 4 >= width else (x + 4) // ctu_size
    row = last_row if y + 4 >= height else (y + 4) // ctu_size
    return column, row


def sign(value):
    return (value > 0) - (value < 0)


def offset_sample(plane, x, y, param, settings):
    height = len(plane)
    width = len(plane[0])
    value = plane[y][x]
    kind = param.kind
    if kind == SAO_BAND:
        band = value >> (settings.bit_depth - 5)
        for k in range(4):
            if band == (param.band + k) % 32:
                return clip3(0, settings.max_value, value + param.offsets[k]), "band"
        return value, "band_miss"
    if kind in EO_NEIGHBORS:
        (ax, ay), (bx, by) = EO_NEIGHBORS[kind]
        ax, ay, bx, by = x + ax, y + ay, x + bx, y + by
        if not (0 <= ax < width and 0 <= ay < height and 0 <= bx < width and 0 <= by < height):
            return value, "eo_outside"
        edge = sign(value - plane[ay][ax]) + sign(value - plane[by][bx])
        if edge == 0:
            return value, "eo_flat"
        offset = {-2: param.offsets[0], -1: param.offsets[1], 1: param.offsets[2], 2: param.offsets[3]}[edge]
        return clip3(0, settings.max_value, value + offset), f"eo{edge:+d}"
    return value, "off"


def sao(picture, deblocked, stats=None):
    if stats is None:
        stats = {}
    s = picture.settings
    result = []
    for comp, plane in enumerate(deblocked):
        ctu_size = CTU_SIZE if comp == 0 else CTU_SIZE // 2
        height = len(plane)
        width = len(plane[0])
        out = [list(row) for row in plane]
        for y in range(height):
            for x in range(width):
                column, row = parameter_ctu(x, y, ctu_size, width, height)
                param = picture.sao[row][column][comp]
                out[y][x], category = offset_sample(plane, x, y, param, s)
                stats[category] = stats.get(category, 0) + 1
        result.append(out)
    return result


def filter_picture(picture, stats=None):
    """Deblocks and offsets a picture, returning the Y, Cb and Cr planes as numpy arrays."""
    if stats is None:
        stats = {}
    deblocked = deblock(picture, stats)
    offset = sao(picture, deblocked, stats)
    return [np.array(plane, dtype=np.int64) for plane in offset]
