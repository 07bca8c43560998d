# Block vector rules and copy prediction

from .geometry import SB_SIZE, chroma_origin, chroma_size

INTRABC_DELAY_SB64 = 4


def reference_rect(block):
    left = block.x0 + block.bv_col
    top = block.y0 + block.bv_row
    return left, top, left + block.width, top + block.height


def vector_fault(block, tile):
    # Return None for a valid vector, else the name of the rule it breaks
    left, top, right, bottom = reference_rect(block)
    inside = (left >= tile.left and top >= tile.top
              and right <= tile.right and bottom <= tile.bottom)
    if not inside:
        return "tile"

    # Keep the chroma of a 4-wide or 4-high pair inside the tile
    if block.has_chroma and block.width < 8 and left - 4 < tile.left:
        return "chroma_edge"
    if block.has_chroma and block.height < 8 and top - 4 < tile.top:
        return "chroma_edge"

    # Count superblocks in the tile's raster for the delay and the wavefront
    active_row = (block.y0 - tile.top) // SB_SIZE
    active_col = (block.x0 - tile.left) // SB_SIZE
    source_row = (bottom - 1 - tile.top) // SB_SIZE
    source_col = (right - 1 - tile.left) // SB_SIZE
    active = active_row * tile.sb_cols + active_col
    source = source_row * tile.sb_cols + source_col
    if source >= active - INTRABC_DELAY_SB64:
        return "delay"
    if source_row > active_row:
        return "row"
    gradient = INTRABC_DELAY_SB64 + 1
    if source_col >= active_col - INTRABC_DELAY_SB64 + gradient * (active_row - source_row):
        return "wavefront"
    return None


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def chroma_limits(width, height):
    return (width + 1) // 2 - 1, (height + 1) // 2 - 1


def luma_prediction(sample, block, x, y, width, height):
    return sample(clamp(x + block.bv_col, 0, width - 1), clamp(y + block.bv_row, 0, height - 1))


def chroma_prediction(sample, block, x, y, width, height):
    last_x, last_y = chroma_limits(width, height)
    p = x + (block.bv_col >> 1)
    q = y + (block.bv_row >> 1)
    fx = block.bv_col & 1
    fy = block.bv_row & 1

    def at(col, row):
        return sample(clamp(col, 0, last_x), clamp(row, 0, last_y))

    # Apply the bilinear filter at half-sample offsets, which reduces to a rounded mean
    a = at(p, q)
    if not fx and not fy:
        return a
    if fx and not fy:
        return (a + at(p + 1, q) + 1) >> 1
    if fy and not fx:
        return (a + at(p, q + 1) + 1) >> 1
    return (a + at(p + 1, q) + at(p, q + 1) + at(p + 1, q + 1) + 2) >> 2


def reference_footprint(block, width, height):
    # Give the luma and chroma rectangles that the prediction reads, clamped and inclusive
    left, top, right, bottom = reference_rect(block)
    luma = (clamp(left, 0, width - 1), clamp(top, 0, height - 1),
            clamp(right - 1, 0, width - 1), clamp(bottom - 1, 0, height - 1))
    if not block.has_chroma:
        return luma, None
    origin_x, origin_y = chroma_origin(block)
    chroma_w, chroma_h = chroma_size(block)
    last_x, last_y = chroma_limits(width, height)
    first_col = origin_x + (block.bv_col >> 1)
    first_row = origin_y + (block.bv_row >> 1)
    last_col = first_col + chroma_w - 1 + (block.bv_col & 1)
    last_row = first_row + chroma_h - 1 + (block.bv_row & 1)
    chroma = (clamp(first_col, 0, last_x), clamp(first_row, 0, last_y),
              clamp(last_col, 0, last_x), clamp(last_row, 0, last_y))
    return luma, chroma
