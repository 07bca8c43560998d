# Beat formats of the ports

from .geometry import Block, Tile

DESC_FRAME = 0
DESC_TILE = 1
DESC_BLOCK = 2
DESC_PALETTE = 3
DESC_INDEX = 4

BLOCK_FIELDS = [
    ("mi_col", 0, 12, False),
    ("mi_row", 12, 12, False),
    ("w_log", 24, 3, False),
    ("h_log", 27, 3, False),
    ("kind", 30, 2, False),
    ("txw_log", 32, 3, False),
    ("txh_log", 35, 3, False),
    ("ctxw_log", 38, 3, False),
    ("ctxh_log", 41, 3, False),
    ("has_chroma", 44, 1, False),
    ("pal_size_y", 48, 4, False),
    ("pal_size_uv", 52, 4, False),
    ("cache_mask_y", 56, 16, False),
    ("cache_mask_u", 72, 16, False),
    ("bv_row", 88, 16, True),
    ("bv_col", 104, 16, True),
    ("lossless", 120, 1, False),
]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def put(value, low, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return (value & ((1 << width) - 1)) << low


def frame_beat(sb128):
    return DESC_FRAME, int(bool(sb128))


def tile_beat(tile):
    data = put(tile.col_start, 0, 12) | put(tile.col_end, 16, 12)
    data |= put(tile.row_start, 32, 12) | put(tile.row_end, 48, 12)
    return DESC_TILE, data


def decode_tile(data):
    return Tile(field(data, 0, 12), field(data, 16, 12), field(data, 32, 12), field(data, 48, 12))


def block_beat(block):
    data = 0
    for name, low, width, is_signed in BLOCK_FIELDS:
        value = getattr(block, name)
        if not is_signed and value < 0:
            raise ValueError(f"{name} is negative")
        data |= put(value, low, width)
    return DESC_BLOCK, data


def decode_block(data):
    values = {}
    for name, low, width, is_signed in BLOCK_FIELDS:
        value = field(data, low, width)
        values[name] = signed(value, width) if is_signed else value
    return Block(**values)


def palette_beat(plane, colors):
    if len(colors) > 8:
        raise ValueError("a PALETTE beat holds at most 8 colors")
    data = put(plane, 0, 2) | put(len(colors), 4, 4)
    for index, color in enumerate(colors):
        data |= put(color, 16 + 10 * index, 10)
    return DESC_PALETTE, data


def decode_palette(data):
    count = field(data, 4, 4)
    colors = [field(data, 16 + 10 * index, 10) for index in range(count)]
    return field(data, 0, 2), colors


def index_beat(uv_map, row, col, indices):
    if not 1 <= len(indices) <= 8:
        raise ValueError("an INDEX beat holds 1 to 8 indices")
    data = put(int(uv_map), 0, 1) | put(len(indices) - 1, 4, 4)
    data |= put(row, 8, 6) | put(col, 16, 6)
    for index, value in enumerate(indices):
        data |= put(value, 24 + 3 * index, 3)
    return DESC_INDEX, data


def decode_index(data):
    count = field(data, 4, 4) + 1
    indices = [field(data, 24 + 3 * index, 3) for index in range(count)]
    return field(data, 0, 1), field(data, 8, 6), field(data, 16, 6), indices


def residual_beat(values):
    data = 0
    for lane, value in enumerate(values):
        data |= put(value, 16 * lane, 16)
    return data


def decode_residual(data):
    return [signed(field(data, 16 * lane, 16), 16) for lane in range(8)]


def sample_word(plane, last, lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= put(value, 10 * lane, 10)
    return (plane << 81) | (int(last) << 80) | data


def write_word(address, strobe, data):
    return (address << 288) | (strobe << 256) | data
