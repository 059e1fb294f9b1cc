from ilf_model import CTU_SIZE, UNIT_SIZE

KIND_RECORD = 0b00
KIND_BELOW = 0b10
KIND_HEADER = 0b11

COMP_Y = 0


# FIELD PACKING
def pack_sao(param):
    word = (param.kind & 7) << 25 | (param.band & 31) << 20
    for k, offset in enumerate(param.offsets):
        word |= (offset & 31) << (5 * k)
    return word


def pack_sao_set(params):
    luma, cb, cr = params
    return pack_sao(luma) << 65 | pack_sao(cb) << 37 | pack_sao(cr) << 9


def pack_halves(pair):
    return (pair[0] & 1) << 1 | (pair[1] & 1)


def pack_record(record):
    word = KIND_RECORD << 94
    word |= (record.intra & 1) << 93
    word |= (record.l0_used & 1) << 92 | (record.l0_id & 15) << 88
    word |= (record.l1_used & 1) << 87 | (record.l1_id & 15) << 83
    word |= (record.mv0_x & 0xFFFF) << 67 | (record.mv0_y & 0xFFFF) << 51
    word |= (record.mv1_x & 0xFFFF) << 35 | (record.mv1_y & 0xFFFF) << 19
    word |= (record.qp & 0x7F) << 12
    word |= pack_halves(record.left_cu) << 10 | pack_halves(record.left_tu) << 8
    word |= pack_halves(record.top_cu) << 6 | pack_halves(record.top_tu) << 4
    word |= (record.top_motion & 1) << 3 | (record.cbf & 7)
    return word


# REGISTERS
def register_values(settings):
    pic_size = settings.width | settings.height << 16
    pic_cfg = (1 if settings.bit_depth == 8 else 0) | (settings.alpha_offset & 31) << 8
    pic_cfg |= (settings.beta_offset & 31) << 16
    pic_chroma = (settings.cb_delta & 63) | (settings.cr_delta & 63) << 8
    return pic_size, pic_cfg, pic_chroma


# INPUT LINKS
def ctu_units(settings, column, row):
    """Units of one CTU that lie inside the picture, in raster order."""
    per_ctu = CTU_SIZE // UNIT_SIZE
    units = []
    for uy in range(row * per_ctu, min((row + 1) * per_ctu, settings.units_down)):
        for ux in range(column * per_ctu, min((column + 1) * per_ctu, settings.units_across)):
            units.append((ux, uy))
    return units


def ctu_order(settings):
    for row in range(settings.ctus_down):
        for column in range(settings.ctus_across):
            yield column, row


def side_beats(picture):
    s = picture.settings
    beats = []
    for column, row in ctu_order(s):
        first = 1 if (column, row) == (0, 0) else 0
        beats.append(KIND_HEADER << 94 | first << 93 | pack_sao_set(picture.sao[row][column]))
        below = pack_sao_set(picture.sao[row + 1][column]) if row + 1 < s.ctus_down else 0
        beats.append(KIND_BELOW << 94 | below)
        for ux, uy in ctu_units(s, column, row):
            beats.append(pack_record(picture.records[uy][ux]))
    return beats


def pack_block(plane, x, y, width=4, height=4):
    word = 0
    for r in range(height):
        for c in range(width):
            word |= int(plane[y + r][x + c]) << (10 * (4 * r + c))
    return word


def sample_beats(picture):
    s = picture.settings
    luma, cb, cr = picture.planes
    beats = []
    for column, row in ctu_order(s):
        for ux, uy in ctu_units(s, column, row):
            x, y = ux * 8, uy * 8
            beats.append(pack_block(luma, x, y))
            beats.append(pack_block(luma, x + 4, y))
            beats.append(pack_block(luma, x, y + 4))
            beats.append(pack_block(luma, x + 4, y + 4))
            beats.append(pack_block(cb, x // 2, y // 2))
            beats.append(pack_block(cr, x // 2, y // 2))
    return beats


# OUTPUT LINK
def cell_starts(origin, size):
    """Cell start positions along one axis of a grid with cells at origin + 4i, cut at 0 and size."""
    starts = [0] if origin else []
    starts += list(range(origin, size, 4))
    return starts


def output_cells(comp, width, height):
    """(x, y, cell width, cell height) of every cell of one component, in raster order."""
    origin_x, origin_y = (3, 0) if comp == COMP_Y else (0, 1)
    xs = cell_starts(origin_x, width)
    ys = cell_starts(origin_y, height)
    cells = []
    for j, y in enumerate(ys):
        cell_height = (ys[j + 1] if j + 1 < len(ys) else height) - y
        for i, x in enumerate(xs):
            cell_width = (xs[i + 1] if i + 1 < len(xs) else width) - x
            cells.append((x, y, cell_width, cell_height))
    return cells


def make_tag(comp, x, y):
    return comp << 26 | x << 13 | y


def output_beats(planes, settings):
    """Expected output beats as (tag, data) for every cell of Y, Cb and Cr."""
    beats = []
    for comp, plane in enumerate(planes):
        height = settings.height if comp == COMP_Y else settings.height // 2
        width = settings.width if comp == COMP_Y else settings.width // 2
        for x, y, cell_width, cell_height in output_cells(comp, width, height):
            beats.append((make_tag(comp, x, y), pack_block(plane, x, y, cell_width, cell_height)))
    return beats
