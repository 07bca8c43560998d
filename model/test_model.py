# Self-checks of the reference model

import random

import pytest

from pibc import beats
from pibc.copy import chroma_prediction, luma_prediction, vector_fault
from pibc.geometry import (KIND_COPY, KIND_PALETTE, KIND_PASS, Block, Tile, block_beats,
                           chroma_presence, halving_sizes, legal_tx_sizes, raster_order,
                           tree_order)
from pibc.palette import (assemble_palette, extend_map, map_dimensions, palette_cache,
                          wavefront, wavefront_segments)
from pibc.unit import FrameConfig, ModelError, Unit


def pass_block(x, y, width, height, tx_log=1):
    return Block(mi_col=x // 4, mi_row=y // 4, w_log=(width // 4).bit_length() - 1,
                 h_log=(height // 4).bit_length() - 1, kind=KIND_PASS, txw_log=tx_log,
                 txh_log=tx_log, has_chroma=1)


def feed_block(unit, block, value, extra=()):
    frame = unit.frame
    words = [beats.residual_beat([value(plane, x, y) for x, y in lanes])
             for plane, lanes in block_beats(block, frame.coded_w, frame.coded_h)]
    unit.add_residuals(words)
    unit.feed(*beats.block_beat(block))
    for beat in extra:
        unit.feed(*beat)


def tiny_frame(blocks):
    unit = Unit([FrameConfig(24, 8, 0x1000, 0x2000, 128, 128)])
    unit.feed(*beats.frame_beat(False))
    unit.feed(*beats.tile_beat(Tile(0, 6, 0, 2)))
    for block in blocks:
        feed_block(unit, block, lambda plane, x, y: 100 * plane + 10 * y + x)
    return unit


def test_palette_cache_merges_above_and_left():
    assert palette_cache([100, 200, 300], [50, 200, 250, 400]) == [50, 100, 200, 250, 300, 400]
    assert palette_cache([5, 9, 9], [9]) == [5, 9]
    assert palette_cache([], [7, 8]) == [7, 8]


def test_palette_takes_at_most_its_size_from_the_cache():
    assert assemble_palette([50, 100, 200], 0b101, 4, [75, 300]) == [50, 75, 200, 300]
    assert assemble_palette([50, 100, 200], 0b111, 2, []) == [50, 100]
    with pytest.raises(ValueError):
        assemble_palette([50, 100, 200], 0b001, 3, [75])

    # Ignore mask bits at or above the cache size
    assert assemble_palette([50, 100], 0b1110, 3, [75, 300]) == [75, 100, 300]
    assert assemble_palette([], 0x8001, 2, [1, 2]) == [1, 2]


def test_transform_order_of_a_4x16_block():
    block = Block(mi_col=3, mi_row=4, w_log=0, h_log=2, kind=KIND_PALETTE, txw_log=0,
                  txh_log=1, ctxw_log=0, ctxh_log=1, has_chroma=1)
    walk = block_beats(block, 64, 64)
    assert [plane for plane, _ in walk] == [0] * 8 + [1] * 4 + [2] * 4
    assert walk[0][1] == [(12, 16), (13, 16), (14, 16), (15, 16),
                          (12, 17), (13, 17), (14, 17), (15, 17)]
    assert walk[4][1][0] == (12, 24)
    assert walk[8][1][:4] == [(4, 8), (5, 8), (6, 8), (7, 8)]


def test_transform_blocks_outside_the_coded_plane_are_skipped():
    block = pass_block(192, 64, 64, 64, tx_log=2)
    block.ctxw_log = block.ctxh_log = 2
    walk = block_beats(block, 232, 104)
    assert len(walk) == 9 * 32 + 2 * 4 * 32
    luma = [x for plane, lanes in walk if plane == 0 for x, _ in lanes]
    assert max(luma) == 239
    rows = [y for plane, lanes in walk if plane == 0 for _, y in lanes]
    assert max(rows) == 111


def test_copy_luma_follows_the_transform_tree():
    block = Block(mi_col=0, mi_row=0, w_log=4, h_log=3, kind=KIND_COPY, txw_log=2,
                  txh_log=2, ctxw_log=1, ctxh_log=1, has_chroma=1)
    walk = block_beats(block, 256, 256)
    luma = [lanes[0] for plane, lanes in walk if plane == 0][::32]
    assert luma == [(0, 0), (16, 0), (0, 16), (16, 16), (32, 0), (48, 0), (32, 16), (48, 16)]
    chroma = [lanes[0] for plane, lanes in walk if plane == 1][::8]
    assert chroma == [(0, 0), (8, 0), (16, 0), (24, 0), (0, 8), (8, 8), (16, 8), (24, 8)]

    # Skip the column past the coded width inside the tree
    block.mi_col = 48
    block.mi_row = 16
    walk = block_beats(block, 232, 104)
    luma = [lanes[0] for plane, lanes in walk if plane == 0][::32]
    assert luma == [(192, 64), (208, 64), (192, 80), (208, 80), (224, 64), (224, 80)]


def test_a_copy_transform_off_the_tree_is_refused():
    unit = Unit([FrameConfig(64, 64, 0x10000, 0x20000, 128, 128)])
    unit.feed(*beats.frame_beat(False))
    unit.feed(*beats.tile_beat(Tile(0, 16, 0, 16)))
    block = Block(mi_col=0, mi_row=0, w_log=3, h_log=3, kind=KIND_COPY, txw_log=3,
                  txh_log=2, ctxw_log=2, ctxh_log=2, has_chroma=1)
    with pytest.raises(ModelError, match="transform_tree"):
        unit.feed(*beats.block_beat(block))


def test_chroma_of_a_4x4_group():
    group = [Block(mi_col=2 + col, mi_row=row, w_log=0, h_log=0, kind=KIND_PASS,
                   has_chroma=chroma_presence(2 + col, row, 4, 4))
             for row in range(2) for col in range(2)]
    assert [block.has_chroma for block in group] == [0, 0, 0, 1]
    walk = block_beats(group[3], 24, 8)
    assert [plane for plane, _ in walk] == [0, 0, 1, 1, 2, 2]
    assert walk[0][1][0] == (12, 4)
    assert walk[2][1] == [(4, 0), (5, 0), (6, 0), (7, 0), (4, 1), (5, 1), (6, 1), (7, 1)]

    # Cover the frame with the group and two 8x8 blocks
    unit = tiny_frame(group + [pass_block(0, 0, 8, 8), pass_block(16, 0, 8, 8)])
    unit.finish()
    assert unit.status == 1


def test_standard_tree_order_against_raster():
    assert tree_order(64, 64, 16, 16)[:5] == [(0, 0), (16, 0), (0, 16), (16, 16), (32, 0)]
    assert tree_order(64, 64, 16, 16) != raster_order(64, 64, 16, 16)
    assert tree_order(64, 16, 16, 16) == raster_order(64, 16, 16, 16)
    assert tree_order(16, 32, 8, 8) == raster_order(16, 32, 8, 8)
    assert legal_tx_sizes(64, 16) == [(64, 16), (32, 16), (16, 16)]
    assert legal_tx_sizes(8, 8) == [(8, 8), (4, 4)]
    assert halving_sizes(64, 16) == [(64, 16), (32, 16), (16, 16), (8, 8), (4, 4)]
    assert halving_sizes(4, 16) == [(4, 16), (4, 8), (4, 4)]


def test_wavefront_order_and_beats():
    assert wavefront(3, 2) == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (1, 2)]
    segments = wavefront_segments(16, 16)
    assert sum(len(segment) for segment in segments) == 256
    longest = [segment for segment in segments if segment[0][0] + segment[0][1] == 15]
    assert [segment[0] for segment in longest] == [(0, 15), (8, 7)]


def test_map_extension_and_dimensions():
    assert extend_map([[1, 2], [3, 4]], 4, 3, 2, 2) == [[1, 2, 2, 2], [3, 4, 4, 4], [3, 4, 4, 4]]
    block = Block(mi_col=48, mi_row=0, w_log=4, h_log=4, kind=KIND_PALETTE, has_chroma=1)
    assert map_dimensions(block, 0, 232, 104) == (64, 64, 40, 64)
    assert map_dimensions(block, 1, 232, 104) == (32, 32, 20, 32)
    pair = Block(mi_col=3, mi_row=4, w_log=0, h_log=2, kind=KIND_PALETTE, has_chroma=1)
    assert map_dimensions(pair, 1, 64, 64) == (4, 8, 4, 8)


def test_vector_rules():
    tile = Tile(0, 128, 0, 32)

    def fault(x, y, width, height, bv_row, bv_col, has_chroma=1, within=tile):
        block = Block(mi_col=x // 4, mi_row=y // 4, w_log=(width // 4).bit_length() - 1,
                      h_log=(height // 4).bit_length() - 1, kind=KIND_COPY,
                      has_chroma=has_chroma, bv_row=bv_row, bv_col=bv_col)
        return vector_fault(block, within)

    assert fault(320, 0, 16, 16, 0, -320) is None
    assert fault(320, 0, 16, 16, 0, -256) == "delay"
    assert fault(320, 0, 16, 16, 64, -320) == "delay"
    assert fault(0, 64, 16, 16, -64, 0) is None
    assert fault(0, 64, 16, 16, -64, 64) == "wavefront"
    assert fault(0, 64, 16, 16, 0, -8) == "tile"
    assert fault(324, 0, 4, 16, 0, -324) == "chroma_edge"
    assert fault(324, 0, 4, 16, 0, -320) is None
    assert fault(320, 0, 4, 16, 0, -320, has_chroma=0) is None

    # Count a partial last superblock column in the tile's raster
    partial = Tile(0, 72, 0, 32)
    assert partial.sb_cols == 5
    assert fault(0, 64, 16, 16, -64, 0, within=partial) is None
    assert fault(0, 64, 16, 16, -64, 64, within=partial) == "delay"


def standard_vector_valid(block, tile):
    # Transcribe is_mv_valid with frame-absolute superblock columns, as the standard has it
    top = block.y0 + block.bv_row
    left = block.x0 + block.bv_col
    bottom = top + block.height
    right = left + block.width
    if block.has_chroma and block.width < 8:
        left -= 4
    if block.has_chroma and block.height < 8:
        top -= 4
    if top < tile.top or left < tile.left or bottom > tile.bottom or right > tile.right:
        return False
    active_row = block.y0 // 64
    active_col = block.x0 >> 6
    source_row = (bottom - 1) // 64
    source_col = (right - 1) >> 6
    per_row = ((tile.col_end - tile.col_start - 1) >> 4) + 1
    if source_row * per_row + source_col >= active_row * per_row + active_col - 4:
        return False
    return source_row <= active_row and source_col < active_col - 4 + 5 * (active_row - source_row)


def test_vector_rules_match_the_standard_formulation():
    rng = random.Random(7)
    tile = Tile(16, 140, 16, 40)
    agreed = 0
    for _ in range(20000):
        width = rng.choice([4, 8, 16, 32, 64])
        height = rng.choice([4, 8, 16, 32, 64])
        x = tile.left + rng.randrange(0, tile.right - tile.left - 3, 4)
        y = tile.top + rng.randrange(0, tile.bottom - tile.top - 3, 4)
        block = Block(mi_col=x // 4, mi_row=y // 4, w_log=(width // 4).bit_length() - 1,
                      h_log=(height // 4).bit_length() - 1, kind=KIND_COPY,
                      has_chroma=rng.randint(0, 1), bv_row=rng.randint(-160, 40),
                      bv_col=rng.randint(-400, 100))
        assert (vector_fault(block, tile) is None) == standard_vector_valid(block, tile)
        agreed += vector_fault(block, tile) is None
    assert agreed > 300


def test_chroma_of_half_sample_vectors():
    def sample(x, y):
        return 3 * x + 7 * y

    block = Block(mi_col=80, mi_row=16, w_log=2, h_log=2, kind=KIND_COPY, has_chroma=1,
                  bv_row=-64, bv_col=-301)
    assert (block.bv_col >> 1, block.bv_col & 1) == (-151, 1)
    assert chroma_prediction(sample, block, 160, 32, 512, 128) == (27 + 30 + 1) >> 1
    block.bv_row = -63
    assert chroma_prediction(sample, block, 160, 32, 512, 128) == (27 + 30 + 34 + 37 + 2) >> 2


def test_reference_clamp():
    def sample(x, y):
        return 1000 * y + x

    block = Block(mi_col=0, mi_row=0, w_log=2, h_log=2, kind=KIND_COPY, bv_row=3, bv_col=5)
    assert luma_prediction(sample, block, 247, 96, 250, 100) == 1000 * 99 + 249
    block.bv_row = 2
    block.bv_col = 1
    assert chroma_prediction(sample, block, 124, 10, 250, 100) == 11000 + 124
    assert chroma_prediction(sample, block, 122, 49, 250, 100) == 49000 + 123


def test_partial_write_back_beats():
    unit = tiny_frame([pass_block(x, 0, 8, 8) for x in (0, 8, 16)])
    unit.finish()
    assert len(unit.writes) == 8 * 2 + 4 * 2
    first = unit.writes[0]
    assert (first.address, first.strobe) == (0x1000, (1 << 32) - 1)
    half = [beat for beat in unit.writes if beat.address == 0x1000 + 3 * 128 + 32][0]
    assert half.strobe == 0xFFFF
    assert half.data == sum((30 + 16 + index) << (16 * index) for index in range(8))
    uv_half = [beat for beat in unit.writes if beat.address == 0x2000 + 2 * 128 + 32][0]
    assert uv_half.strobe == 0xFFFF
    assert uv_half.data & 0xFFFFFFFF == (100 + 20 + 8) | ((200 + 20 + 8) << 16)
    assert unit.status == 1
    assert unit.sb_first == [0]


def test_a_write_back_beat_completes_with_its_last_sample():
    blocks = [pass_block(x, 0, 8, 8, tx_log=0) for x in (0, 8, 16)]
    unit = tiny_frame(blocks)
    unit.finish()

    # Number the sample beats, then find the last one that each write-back beat holds
    beat_of = {}
    for block in blocks:
        for plane, lanes in block_beats(block, 24, 8):
            for x, y in lanes:
                beat_of[(plane, x, y)] = len(beat_of) // 8
    for beat in unit.writes:
        column = (beat.address % 128) // 32
        if beat.address < 0x2000:
            y = (beat.address - 0x1000) // 128
            samples = [(0, 16 * column + i, y) for i in range(min(16, 24 - 16 * column))]
        else:
            y = (beat.address - 0x2000) // 128
            samples = [(plane, 8 * column + i, y) for plane in (1, 2)
                       for i in range(min(8, 12 - 8 * column))]
        assert beat.done == 1 + max(beat_of[sample] for sample in samples)
    assert [beat.done for beat in unit.writes] == sorted(beat.done for beat in unit.writes)


def test_a_missing_block_fails_the_frame():
    unit = tiny_frame([pass_block(x, 0, 8, 8) for x in (0, 8)])
    with pytest.raises(ModelError):
        unit.finish()


def test_a_pass_through_block_clears_the_palette_record():
    unit = Unit([FrameConfig(64, 64, 0x10000, 0x20000, 128, 128)])
    unit.feed(*beats.frame_beat(False))
    unit.feed(*beats.tile_beat(Tile(0, 16, 0, 16)))
    upper = Block(mi_col=0, mi_row=0, w_log=3, h_log=2, kind=KIND_PALETTE, txw_log=2,
                  txh_log=2, ctxw_log=2, ctxh_log=1, has_chroma=1, pal_size_y=2, pal_size_uv=2)
    extra = [beats.palette_beat(0, [100, 200]), beats.palette_beat(1, [300, 400]),
             beats.palette_beat(2, [5, 6])]
    for uv_map, (width, height) in ((0, (32, 16)), (1, (16, 8))):
        for segment in wavefront_segments(width, height):
            extra.append(beats.index_beat(uv_map, *segment[0], [1] * len(segment)))
    feed_block(unit, upper, lambda plane, x, y: 0, extra)
    assert unit.palette_cache(4, 0, 0) == [100, 200]
    assert unit.samples[0].lanes == [200] * 8
    feed_block(unit, pass_block(0, 16, 32, 16), lambda plane, x, y: 7)
    assert unit.palette_cache(8, 0, 0) == []
    assert unit.palette_cache(8, 0, 1) == []


def test_a_palette_plane_of_size_0_is_predicted_as_zero():
    unit = Unit([FrameConfig(64, 64, 0x10000, 0x20000, 128, 128)])
    unit.feed(*beats.frame_beat(False))
    unit.feed(*beats.tile_beat(Tile(0, 16, 0, 16)))
    upper = Block(mi_col=0, mi_row=0, w_log=2, h_log=2, kind=KIND_PALETTE, txw_log=2,
                  txh_log=2, ctxw_log=1, ctxh_log=1, has_chroma=1, pal_size_uv=2)
    extra = [beats.palette_beat(1, [300, 400]), beats.palette_beat(2, [5, 6])]
    for segment in wavefront_segments(8, 8):
        extra.append(beats.index_beat(1, *segment[0], [1] * len(segment)))
    feed_block(unit, upper, lambda plane, x, y: 3, extra)
    values = {plane: {value for beat in unit.samples if beat.plane == plane
                      for value in beat.lanes} for plane in range(3)}
    assert values == {0: {3}, 1: {403}, 2: {9}}
    assert unit.palette_cache(4, 0, 0) == []
    assert unit.palette_cache(4, 0, 1) == [300, 400]

    # Refuse a palette block without any palette
    lower = Block(mi_col=0, mi_row=4, w_log=2, h_log=2, kind=KIND_PALETTE, txw_log=2,
                  txh_log=2, ctxw_log=1, ctxh_log=1, has_chroma=1)
    with pytest.raises(ModelError):
        feed_block(unit, lower, lambda plane, x, y: 4)


def test_beat_formats_round_trip():
    block = Block(mi_col=4095, mi_row=17, w_log=4, h_log=0, kind=KIND_COPY, txw_log=2,
                  has_chroma=1, bv_row=-301, bv_col=-32768)
    kind, data = beats.block_beat(block)
    assert kind == beats.DESC_BLOCK
    assert beats.decode_block(data) == block
    assert beats.decode_residual(beats.residual_beat([-1, 2, -3, 4, 1023, -1024, 0, 7])) \
        == [-1, 2, -3, 4, 1023, -1024, 0, 7]
    assert beats.sample_word(2, True, [1023] + [0] * 7) == (2 << 81) | (1 << 80) | 1023
    assert beats.decode_index(beats.index_beat(1, 3, 9, [7, 6, 5])[1]) == (1, 3, 9, [7, 6, 5])
