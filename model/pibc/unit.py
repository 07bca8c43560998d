# Reference model of the unit

from collections import deque
from dataclasses import dataclass, field

from . import beats
from .copy import chroma_prediction, luma_prediction, vector_fault
from .geometry import (KIND_COPY, KIND_PALETTE, KIND_PASS, MI_SIZE, PLANE_U, PLANE_V,
                       PLANE_Y, SB_SIZE, block_beats, chroma_presence, coded_size,
                       halving_sizes, superblock_of)
from .palette import (assemble_palette, extend_map, map_dimensions, palette_cache,
                      wavefront_segments)

STATUS_FRAME_DONE = 1
STATUS_AXI_ERROR = 2
STATUS_BV_ERROR = 4
STATUS_UNSUPPORTED = 8


class ModelError(Exception):
    pass


@dataclass
class FrameConfig:
    width: int
    height: int
    luma_base: int
    uv_base: int
    luma_stride: int
    uv_stride: int

    def registers(self):
        return [
            self.width | (self.height << 16),
            self.luma_base & 0xFFFFFF80,
            self.luma_base >> 32,
            self.uv_base & 0xFFFFFF80,
            self.uv_base >> 32,
            self.luma_stride,
            self.uv_stride,
        ]

    @classmethod
    def from_registers(cls, values):
        size, luma_lo, luma_hi, uv_lo, uv_hi, luma_stride, uv_stride = values
        return cls(size & 0x3FFF, (size >> 16) & 0x3FFF,
                   ((luma_hi & 0xFF) << 32) | (luma_lo & 0xFFFFFF80),
                   ((uv_hi & 0xFF) << 32) | (uv_lo & 0xFFFFFF80),
                   luma_stride & 0xFFF80, uv_stride & 0xFFF80)

    def check(self):
        coded_w = coded_size(self.width)
        coded_h = coded_size(self.height)
        for name in ("luma_base", "uv_base", "luma_stride", "uv_stride"):
            if getattr(self, name) % 128:
                raise ModelError(f"{name} is not a multiple of 128 bytes")
        if self.luma_stride < 2 * coded_w or self.uv_stride < 2 * coded_w:
            raise ModelError("a stride does not cover the coded width")
        luma_end = self.luma_base + self.luma_stride * coded_h
        uv_end = self.uv_base + self.uv_stride * coded_h // 2
        if self.luma_base < uv_end and self.uv_base < luma_end:
            raise ModelError("the luma and UV planes overlap")
        if max(luma_end, uv_end) > 1 << 40:
            raise ModelError("a plane passes the 40-bit address space")


@dataclass
class SampleBeat:
    plane: int
    last: bool
    lanes: list

    def word(self):
        return beats.sample_word(self.plane, self.last, self.lanes)


@dataclass
class WriteBeat:
    address: int
    strobe: int
    data: int
    frame: int
    done: int

    def word(self):
        return beats.write_word(self.address, self.strobe, self.data)


@dataclass
class BlockRecord:
    frame: int
    block: object
    first_beat: int
    beat_count: int
    fault: object = None
    palette: dict = field(default_factory=dict)


class FrameState:
    def __init__(self, number, config, sb128):
        config.check()
        self.number = number
        self.config = config
        self.sb128 = sb128
        self.coded_w = coded_size(config.width)
        self.coded_h = coded_size(config.height)
        self.mi_cols = self.coded_w // MI_SIZE
        self.mi_rows = self.coded_h // MI_SIZE
        self.planes = [
            [[-1] * self.coded_w for _ in range(self.coded_h)],
            [[-1] * (self.coded_w // 2) for _ in range(self.coded_h // 2)],
            [[-1] * (self.coded_w // 2) for _ in range(self.coded_h // 2)],
        ]
        self.records = [[[() for _ in range(self.mi_cols)] for _ in range(self.mi_rows)]
                        for _ in range(2)]
        self.pending = {}
        self.tile = None
        self.superblocks = []

    def beat_needs(self, group, beat_x):
        if group == 0:
            return min(16, self.coded_w - 16 * beat_x)
        return 2 * min(8, self.coded_w // 2 - 8 * beat_x)


class Unit:
    def __init__(self, configs=None):
        self.configs = list(configs or [])
        self.status = 0
        self.samples = []
        self.writes = []
        self.sb_first = []
        self.blocks = []
        self.frame = None
        self.frame_count = 0
        self.residuals = deque()
        self.waiting = None

    # Stream input

    def add_residuals(self, words):
        self.residuals.extend(words)

    def feed(self, kind, data):
        if self.waiting is not None:
            self.waiting.take(kind, data)
            self.release_palette_block()
            return
        if kind == beats.DESC_FRAME:
            self.start_frame(bool(data & 1))
        elif kind == beats.DESC_TILE:
            self.require_frame()
            self.frame.tile = beats.decode_tile(data)
        elif kind == beats.DESC_BLOCK:
            self.require_frame()
            block = beats.decode_block(data)
            self.check_block(block)
            if block.kind == KIND_PALETTE:
                self.waiting = PaletteBeats(self, block)
                self.release_palette_block()
            else:
                self.reconstruct(block, None, None)
        else:
            raise ModelError(f"beat kind {kind} outside a palette block")

    def release_palette_block(self):
        # Reconstruct once the last PALETTE or INDEX beat is in
        if self.waiting.complete():
            pending = self.waiting
            self.waiting = None
            self.reconstruct(pending.block, pending.palettes, pending.maps)

    def finish(self):
        if self.waiting is not None:
            raise ModelError("the stream ends inside a palette block")
        self.end_frame()
        if self.residuals:
            raise ModelError(f"{len(self.residuals)} residual beats left over")

    # Frames

    def start_frame(self, sb128):
        self.end_frame()
        if self.frame_count >= len(self.configs):
            raise ModelError("a FRAME beat without a committed configuration")
        self.frame = FrameState(self.frame_count, self.configs[self.frame_count], sb128)
        self.frame_count += 1
        if sb128:
            self.status |= STATUS_UNSUPPORTED

    def require_frame(self):
        if self.frame is None:
            raise ModelError("a beat before the first FRAME beat")

    def end_frame(self):
        frame = self.frame
        if frame is None:
            return
        for plane, rows in enumerate(frame.planes):
            for y, row in enumerate(rows):
                if -1 in row:
                    raise ModelError(f"frame {frame.number} plane {plane} row {y} "
                                     f"is not completely reconstructed")
        if frame.pending:
            raise ModelError(f"frame {frame.number} has write-back beats left")
        expected = -(-frame.coded_w // SB_SIZE) * -(-frame.coded_h // SB_SIZE)
        if len(frame.superblocks) != expected:
            raise ModelError(f"frame {frame.number} has {len(frame.superblocks)} superblocks, "
                             f"{expected} expected")
        self.status |= STATUS_FRAME_DONE
        self.frame = None

    # Blocks

    def check_block(self, block):
        frame = self.frame
        tile = frame.tile
        if tile is None:
            raise ModelError("a BLOCK beat before the first TILE beat")
        if not (tile.col_start <= block.mi_col < tile.col_end
                and tile.row_start <= block.mi_row < tile.row_end):
            raise ModelError(f"block at mi ({block.mi_row}, {block.mi_col}) is outside its tile")
        if block.has_chroma != chroma_presence(block.mi_col, block.mi_row,
                                                block.width, block.height):
            raise ModelError(f"block at mi ({block.mi_row}, {block.mi_col}) has a wrong "
                             f"has_chroma")
        if block.kind not in (KIND_PASS, KIND_PALETTE, KIND_COPY):
            raise ModelError(f"block kind {block.kind}")
        if block.kind == KIND_COPY:
            tx_size = (4 << block.txw_log, 4 << block.txh_log)
            if tx_size not in halving_sizes(block.width, block.height):
                raise ModelError(f"copy block at mi ({block.mi_row}, {block.mi_col}) has a "
                                 f"{tx_size[0]}x{tx_size[1]} luma transform, which "
                                 f"transform_tree does not reach from "
                                 f"{block.width}x{block.height}")
        if block.kind == KIND_PALETTE:
            if not (block.width >= 8 and block.height >= 8
                    or (block.width, block.height) in ((4, 16), (16, 4))):
                raise ModelError(f"palette block of {block.width}x{block.height}")
            if block.pal_size_y == 0 and (block.pal_size_uv == 0 or not block.has_chroma):
                raise ModelError(f"palette block at mi ({block.mi_row}, {block.mi_col}) has "
                                 f"no palette")
            for size in (block.pal_size_y, block.pal_size_uv):
                if size == 1 or size > 8:
                    raise ModelError(f"palette size {size}, not 0 or 2 to 8")
            if block.pal_size_uv and not block.has_chroma:
                raise ModelError("a UV palette on a block without chroma")

    def palette_cache(self, mi_row, mi_col, uv):
        # Take above records only below a superblock's top row, left ones inside the tile
        frame = self.frame
        records = frame.records[uv]
        above = records[mi_row - 1][mi_col] if (mi_row * MI_SIZE) % 64 else ()
        left = records[mi_row][mi_col - 1] if mi_col > frame.tile.col_start else ()
        return palette_cache(list(above), list(left))

    def vector_fault(self, block):
        return vector_fault(block, self.frame.tile)

    def reconstruct(self, block, palettes, maps):
        frame = self.frame
        record = BlockRecord(frame.number, block, len(self.samples), 0)

        # Open a new superblock entry when the block enters one
        key = superblock_of(block)
        if not frame.superblocks or frame.superblocks[-1] != key:
            if key in frame.superblocks:
                raise ModelError(f"superblock {key} of frame {frame.number} is entered twice")
            frame.superblocks.append(key)
            self.sb_first.append(len(self.samples))

        # Pick the prediction of each plane
        if block.kind == KIND_PALETTE:
            record.palette = palettes
            predict = self.palette_predictor(block, palettes, maps)
        elif block.kind == KIND_COPY:
            record.fault = self.vector_fault(block)
            if record.fault is not None:
                self.status |= STATUS_BV_ERROR
                predict = zero_prediction
            else:
                predict = self.copy_predictor(block)
        else:
            predict = zero_prediction

        # Reconstruct beat by beat in transform-block order
        walk = block_beats(block, frame.coded_w, frame.coded_h)
        if not walk:
            raise ModelError(f"block at mi ({block.mi_row}, {block.mi_col}) has no samples")
        for number, (plane, lanes) in enumerate(walk):
            if not self.residuals:
                raise ModelError("the residual stream runs out")
            residual = beats.decode_residual(self.residuals.popleft())
            values = []
            for (x, y), delta in zip(lanes, residual):
                value = predict(plane, x, y) + delta
                values.append(0 if value < 0 else 1023 if value > 1023 else value)
            self.samples.append(SampleBeat(plane, number == len(walk) - 1, values))
            for (x, y), value in zip(lanes, values):
                self.store(plane, x, y, value)
        record.beat_count = len(walk)
        self.blocks.append(record)
        self.write_records(block, palettes)

    def palette_predictor(self, block, palettes, maps):
        def predict(plane, x, y):
            palette = palettes[plane]
            if not palette:
                return 0
            if plane == PLANE_Y:
                return palette[maps[0][y - block.y0][x - block.x0]]
            origin_x = (block.x0 - 4) // 2 if block.width == 4 else block.x0 // 2
            origin_y = (block.y0 - 4) // 2 if block.height == 4 else block.y0 // 2
            return palette[maps[1][y - origin_y][x - origin_x]]
        return predict

    def copy_predictor(self, block):
        frame = self.frame
        width = frame.config.width
        height = frame.config.height

        def sampler(plane):
            rows = frame.planes[plane]

            def sample(x, y):
                value = rows[y][x]
                if value < 0:
                    raise ModelError(f"copy at mi ({block.mi_row}, {block.mi_col}) reads "
                                     f"plane {plane} ({x}, {y}) before it is reconstructed")
                return value
            return sample

        samplers = [sampler(plane) for plane in (PLANE_Y, PLANE_U, PLANE_V)]

        def predict(plane, x, y):
            if plane == PLANE_Y:
                return luma_prediction(samplers[0], block, x, y, width, height)
            return chroma_prediction(samplers[plane], block, x, y, width, height)
        return predict

    def write_records(self, block, palettes):
        frame = self.frame
        colors_y = tuple(palettes[PLANE_Y]) if palettes else ()
        colors_u = tuple(palettes[PLANE_U]) if palettes else ()
        rows = range(block.mi_row, min(block.mi_row + block.height // MI_SIZE, frame.mi_rows))
        cols = range(block.mi_col, min(block.mi_col + block.width // MI_SIZE, frame.mi_cols))
        for row in rows:
            for col in cols:
                frame.records[0][row][col] = colors_y
                frame.records[1][row][col] = colors_u

    # Write-back

    def store(self, plane, x, y, value):
        frame = self.frame
        rows = frame.planes[plane]
        if y >= len(rows) or x >= len(rows[0]):
            return
        if rows[y][x] >= 0:
            raise ModelError(f"plane {plane} ({x}, {y}) is reconstructed twice")
        rows[y][x] = value
        group = 0 if plane == PLANE_Y else 1
        beat_x = x // 16 if group == 0 else x // 8
        key = (group, y, beat_x)
        remaining = frame.pending.get(key, frame.beat_needs(group, beat_x)) - 1
        if remaining:
            frame.pending[key] = remaining
            return
        frame.pending.pop(key, None)
        self.writes.append(self.write_beat(group, y, beat_x))

    def write_beat(self, group, y, beat_x):
        frame = self.frame
        config = frame.config
        data = 0
        if group == 0:
            count = frame.beat_needs(0, beat_x)
            row = frame.planes[PLANE_Y][y]
            for index in range(count):
                data |= row[16 * beat_x + index] << (16 * index)
            address = config.luma_base + y * config.luma_stride + 32 * beat_x
            return WriteBeat(address, (1 << (2 * count)) - 1, data, frame.number,
                             len(self.samples))
        count = frame.beat_needs(1, beat_x) // 2
        row_u = frame.planes[PLANE_U][y]
        row_v = frame.planes[PLANE_V][y]
        for index in range(count):
            data |= row_u[8 * beat_x + index] << (32 * index)
            data |= row_v[8 * beat_x + index] << (32 * index + 16)
        address = config.uv_base + y * config.uv_stride + 32 * beat_x
        return WriteBeat(address, (1 << (4 * count)) - 1, data, frame.number,
                         len(self.samples))


def zero_prediction(plane, x, y):
    return 0


class PaletteBeats:
    # Collect the PALETTE and INDEX beats that follow a palette BLOCK beat

    def __init__(self, unit, block):
        self.unit = unit
        self.block = block
        frame = unit.frame
        self.expected = []
        if block.pal_size_y:
            self.expected.append(PLANE_Y)
        if block.pal_size_uv:
            self.expected += [PLANE_U, PLANE_V]
        self.palettes = {PLANE_Y: [], PLANE_U: [], PLANE_V: []}
        self.maps = [None, None]
        self.segments = []
        self.map_order = []
        for uv_map, size in ((0, block.pal_size_y), (1, block.pal_size_uv)):
            if not size:
                continue
            block_w, block_h, onscreen_w, onscreen_h = map_dimensions(
                block, uv_map, frame.coded_w, frame.coded_h)
            self.map_order.append((uv_map, block_w, block_h, onscreen_w, onscreen_h))
        self.map_step = 0
        self.onscreen = None
        self.caches = {PLANE_Y: unit.palette_cache(block.mi_row, block.mi_col, 0),
                       PLANE_U: unit.palette_cache(block.mi_row, block.mi_col, 1)}
        self.start_map()

    def start_map(self):
        if self.map_step >= len(self.map_order):
            self.segments = []
            return
        onscreen_w, onscreen_h = self.map_order[self.map_step][3:]
        self.onscreen = [[None] * onscreen_w for _ in range(onscreen_h)]
        self.segments = wavefront_segments(onscreen_w, onscreen_h)

    def take(self, kind, data):
        block = self.block
        if self.expected:
            if kind != beats.DESC_PALETTE:
                raise ModelError(f"palette block at mi ({block.mi_row}, {block.mi_col}) "
                                 f"misses a PALETTE beat")
            plane, colors = beats.decode_palette(data)
            if plane != self.expected[0]:
                raise ModelError(f"PALETTE beat of plane {plane}, plane "
                                 f"{self.expected[0]} expected")
            self.expected.pop(0)
            self.palettes[plane] = self.build(plane, colors)
            return
        if kind != beats.DESC_INDEX:
            raise ModelError(f"palette block at mi ({block.mi_row}, {block.mi_col}) "
                             f"misses INDEX beats")
        uv_map, row, col, indices = beats.decode_index(data)
        expected_map = self.map_order[self.map_step][0]
        segment = self.segments.pop(0)
        cells = [(row + index, col - index) for index in range(len(indices))]
        if uv_map != expected_map or cells != segment:
            raise ModelError(f"INDEX beat at ({row}, {col}) of map {uv_map} is out of "
                             f"wavefront order")
        size = block.pal_size_uv if uv_map else block.pal_size_y
        for (cell_row, cell_col), value in zip(cells, indices):
            if value >= size:
                raise ModelError(f"index {value} past a palette of {size}")
            self.onscreen[cell_row][cell_col] = value
        if not self.segments:
            _, block_w, block_h, onscreen_w, onscreen_h = self.map_order[self.map_step]
            self.maps[uv_map] = extend_map(self.onscreen, block_w, block_h,
                                           onscreen_w, onscreen_h)
            self.map_step += 1
            self.start_map()

    def build(self, plane, colors):
        block = self.block
        if plane == PLANE_V:
            if len(colors) != block.pal_size_uv:
                raise ModelError("the V PALETTE beat must hold every color")
            return list(colors)
        size = block.pal_size_y if plane == PLANE_Y else block.pal_size_uv
        mask = block.cache_mask_y if plane == PLANE_Y else block.cache_mask_u
        cache = self.caches[plane]
        if colors != sorted(colors):
            raise ModelError(f"PALETTE beat of plane {plane} is not ascending")
        try:
            return assemble_palette(cache, mask, size, colors)
        except ValueError as error:
            raise ModelError(str(error)) from None

    def complete(self):
        return not self.expected and self.map_step >= len(self.map_order)


def run(configs, desc_words, resid_words):
    unit = Unit(configs)
    unit.add_residuals(resid_words)
    for kind, data in desc_words:
        unit.feed(kind, data)
    unit.finish()
    return unit
