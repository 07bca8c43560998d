# Palette cache, assembly and color index maps

from .geometry import chroma_size

MAX_INDICES_PER_BEAT = 8


def palette_cache(above, left):
    cache = []

    def add(color):
        if not cache or cache[-1] != color:
            cache.append(color)

    # Merge the two ascending lists, dropping a color equal to the last one taken
    above_index = 0
    left_index = 0
    while above_index < len(above) and left_index < len(left):
        above_color = above[above_index]
        left_color = left[left_index]
        if left_color < above_color:
            add(left_color)
            left_index += 1
        else:
            add(above_color)
            above_index += 1
            if left_color == above_color:
                left_index += 1
    for color in above[above_index:]:
        add(color)
    for color in left[left_index:]:
        add(color)
    return cache


def cache_entries_used(cache, mask, size):
    used = [color for index, color in enumerate(cache) if (mask >> index) & 1]
    return used[:size]


def assemble_palette(cache, mask, size, literals):
    used = cache_entries_used(cache, mask, size)
    if len(used) + len(literals) != size:
        raise ValueError(f"palette of {size} colors from {len(used)} cache entries "
                         f"and {len(literals)} literals")
    return sorted(used + list(literals))


def map_dimensions(block, uv_map, coded_w, coded_h):
    onscreen_w = min(block.width, coded_w - block.x0)
    onscreen_h = min(block.height, coded_h - block.y0)
    if not uv_map:
        return block.width, block.height, onscreen_w, onscreen_h

    # Halve for 4:2:0 and widen by 2 where the chroma block would be narrower than 4
    block_w = block.width >> 1
    block_h = block.height >> 1
    onscreen_w >>= 1
    onscreen_h >>= 1
    if block_w < 4:
        block_w += 2
        onscreen_w += 2
    if block_h < 4:
        block_h += 2
        onscreen_h += 2
    assert (block_w, block_h) == chroma_size(block)
    return block_w, block_h, onscreen_w, onscreen_h


def wavefront(width, height):
    order = []
    for diagonal in range(width + height - 1):
        for col in range(min(diagonal, width - 1), max(0, diagonal - height + 1) - 1, -1):
            order.append((diagonal - col, col))
    return order


def wavefront_segments(width, height):
    segments = []
    for diagonal in range(width + height - 1):
        cells = [(diagonal - col, col)
                 for col in range(min(diagonal, width - 1), max(0, diagonal - height + 1) - 1, -1)]
        for start in range(0, len(cells), MAX_INDICES_PER_BEAT):
            segments.append(cells[start:start + MAX_INDICES_PER_BEAT])
    return segments


def extend_map(onscreen, block_w, block_h, onscreen_w, onscreen_h):
    full = [[0] * block_w for _ in range(block_h)]
    for row in range(onscreen_h):
        for col in range(onscreen_w):
            full[row][col] = onscreen[row][col]

    # Repeat the last onscreen column, then the last onscreen row
    for row in range(onscreen_h):
        for col in range(onscreen_w, block_w):
            full[row][col] = full[row][onscreen_w - 1]
    for row in range(onscreen_h, block_h):
        full[row] = list(full[onscreen_h - 1])
    return full
