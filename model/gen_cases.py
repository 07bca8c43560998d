#!/usr/bin/env python3
# Bench case generator

import argparse
import random
import sys
import tempfile
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pibc import beats
from pibc.casefiles import case_files, write_case
from pibc.copy import reference_footprint, reference_rect, vector_fault
from pibc.geometry import (KIND_COPY, KIND_PALETTE, KIND_PASS, PLANE_Y, SB_SIZE, Block,
                           Tile, block_beats, chroma_presence, chroma_tx_size, coded_size,
                           halving_sizes, legal_tx_sizes, log2_of, raster_order, transform_blocks,
                           tree_order)
from pibc.palette import map_dimensions, wavefront_segments
from pibc.unit import FrameConfig, Unit, run

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SMALL_SUPERBLOCKS = 8

# Coded height of the short frames of the overhang case, whose lowest transform blocks reach
# past it to the superblock's last row
OVERHANG_ROW = 40

KIND_LETTERS = {"p": KIND_PALETTE, "c": KIND_COPY, "t": KIND_PASS}
KIND_NAMES = {KIND_PASS: "pass", KIND_PALETTE: "palette", KIND_COPY: "copy"}
VALID_STYLES = ("aligned", "unaligned_x", "unaligned_y", "unaligned_xy", "odd_x", "odd_y",
                "odd_xy", "edge_left", "edge_top", "edge_right", "edge_bottom", "tile_left",
                "cross4k", "wait", "pair_edge", "overhang", "overhang_top",
                "overhang_bottom", "any")
INVALID_STYLES = ("undecoded", "delay", "outside", "chroma_edge")
PALETTE_STYLES = ("no_y", "no_uv")


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


@dataclass
class Leaf:
    partition: str
    kinds: str
    tx: tuple
    styles: list


@dataclass
class CopyBlock:
    frame: int
    block: Block
    style: str
    fault: object
    crossing: bool
    reordered: bool
    skipped: bool


@dataclass
class Placement:
    x: int
    y: int
    width: int
    height: int
    kind: int
    tx: tuple
    style: str


def parse_leaf(token):
    # Read a leaf such as "H.pc@8x8#no_uv,odd_x": the partition (N, H, V, H4 or V4), one
    # letter a block (p palette, c copy, t pass-through), an optional transform size or
    # "lossless" and the styles of its palette and copy blocks in turn. A split is ("S",
    # four quadrants), None outside the frame.
    styles = []
    if "#" in token:
        token, text = token.split("#")
        styles = text.split(",")
    tx = None
    if "@" in token:
        token, text = token.split("@")
        tx = text if text == "lossless" else tuple(int(part) for part in text.split("x"))
    partition, kinds = token.split(".")
    return Leaf(partition, kinds, tx, styles)


def partition_blocks(coded_w, coded_h, x, y, size, recipe, out):
    # Follow the standard's decode_partition, which forces splits at the frame edges
    if x >= coded_w or y >= coded_h:
        return
    half = size // 2
    has_rows = y + half < coded_h
    has_cols = x + half < coded_w
    if recipe is None:
        raise CaseError(f"no recipe for the {size}x{size} node at ({x}, {y})")
    if isinstance(recipe, tuple):
        partition = "S"
    else:
        leaf = parse_leaf(recipe)
        partition = leaf.partition
    if size == 4:
        allowed = {"N"}
    elif has_rows and has_cols:
        allowed = {"N", "H", "V", "S"} | ({"H4", "V4"} if size >= 16 else set())
    elif has_cols:
        allowed = {"H", "S"}
    elif has_rows:
        allowed = {"V", "S"}
    else:
        allowed = {"S"}
    if partition not in allowed:
        raise CaseError(f"partition {partition} of the {size}x{size} node at ({x}, {y}) "
                        f"is not allowed here ({sorted(allowed)})")

    # Recurse into the quadrants of a split
    if partition == "S":
        require(len(recipe) == 5 and recipe[0] == "S", f"bad split recipe {recipe}")
        corners = [(x, y), (x + half, y), (x, y + half), (x + half, y + half)]
        for (child_x, child_y), child in zip(corners, recipe[1:]):
            partition_blocks(coded_w, coded_h, child_x, child_y, half, child, out)
        return

    # List the blocks that the partition decodes
    quarter = size // 4
    if partition == "N":
        rects = [(x, y, size, size)]
    elif partition == "H":
        rects = [(x, y, size, half)] + ([(x, y + half, size, half)] if has_rows else [])
    elif partition == "V":
        rects = [(x, y, half, size)] + ([(x + half, y, half, size)] if has_cols else [])
    elif partition == "H4":
        rects = [(x, y + quarter * index, size, quarter) for index in range(4)
                 if index < 3 or y + quarter * index < coded_h]
    else:
        rects = [(x + quarter * index, y, quarter, size) for index in range(4)
                 if index < 3 or x + quarter * index < coded_w]
    require(len(rects) == len(leaf.kinds),
            f"leaf {recipe} at ({x}, {y}) decodes {len(rects)} blocks")
    styles = list(leaf.styles)
    for rect, letter in zip(rects, leaf.kinds):
        style = styles.pop(0) if letter in "pc" and styles else None
        out.append(Placement(*rect, KIND_LETTERS[letter], leaf.tx, style))


def crosses_4k(block, config):
    luma, chroma = reference_footprint(block, config.width, config.height)
    x_first, y_first, x_last, y_last = luma
    for y in range(y_first, y_last + 1):
        row = config.luma_base + y * config.luma_stride
        if (row + 2 * x_first) // 4096 != (row + 2 * x_last + 1) // 4096:
            return True
    if chroma:
        x_first, y_first, x_last, y_last = chroma
        for y in range(y_first, y_last + 1):
            row = config.uv_base + y * config.uv_stride
            if (row + 4 * x_first) // 4096 != (row + 4 * x_last + 3) // 4096:
                return True
    return False


def tree_walk_shape(block, coded_w, coded_h):
    # Tell whether a copy's luma walk leaves raster order and whether it skips a block
    walk = transform_blocks(block, PLANE_Y, coded_w, coded_h)
    raster = sorted(walk, key=lambda corner: (corner[1], corner[0]))
    full = raster_order(block.width, block.height, 4 << block.txw_log, 4 << block.txh_log)
    return walk != raster, len(walk) < len(full)


def source_index(block, tile):
    _, _, right, bottom = reference_rect(block)
    return ((bottom - 1 - tile.top) // SB_SIZE) * tile.sb_cols + (right - 1 - tile.left) // SB_SIZE


def active_index(block, tile):
    return ((block.y0 - tile.top) // SB_SIZE) * tile.sb_cols + (block.x0 - tile.left) // SB_SIZE


class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.configs = []
        self.desc = []
        self.resid = []
        self.unit = Unit()
        self.copies = []
        self.tx_used = Counter()
        self.palette_sizes = set()
        self.palette_planes = Counter()
        self.cache_hits = {}
        self.ignored_mask_bits = 0
        self.open_u_bits = Counter()
        self.previous_kind = None
        self.style_queue = []
        self.tx_rule = "random"
        self.palette_rule = "random"

    # Stream assembly

    def emit(self, beat):
        self.desc.append(beat)
        self.unit.feed(*beat)

    def frame(self, config, tiles, recipes, sb128=False, styles=None, tx_rule="random",
              palette_rule="random"):
        print(f"  {self.name}: frame {len(self.configs)} of {config.width}x{config.height}, "
              f"{len(tiles)} tile(s)")
        self.configs.append(config)
        self.unit.configs.append(config)
        self.style_queue = list(styles or ["any"])
        self.tx_rule = tx_rule
        self.palette_rule = palette_rule
        self.emit(beats.frame_beat(sb128))
        coded_w = coded_size(config.width)
        coded_h = coded_size(config.height)
        for tile in tiles:
            self.emit(beats.tile_beat(tile))
            self.previous_kind = None
            for sb_row in range(tile.row_start // 16, -(-tile.row_end // 16)):
                for sb_col in range(tile.col_start // 16, -(-tile.col_end // 16)):
                    recipe = recipes[(sb_row, sb_col)]
                    placements = []
                    partition_blocks(coded_w, coded_h, sb_col * SB_SIZE, sb_row * SB_SIZE,
                                     SB_SIZE, recipe, placements)
                    for placement in placements:
                        self.add_block(placement)

    def add_block(self, placement):
        frame = self.unit.frame
        block = Block(mi_col=placement.x // 4, mi_row=placement.y // 4,
                      w_log=log2_of(placement.width // 4), h_log=log2_of(placement.height // 4),
                      kind=placement.kind)
        block.has_chroma = chroma_presence(block.mi_col, block.mi_row, block.width, block.height)

        # Choose the transform sizes. A copy named with its size may halve past the
        # standard's two splits, since the interface takes any size that the halving reaches.
        block.lossless = int(placement.tx == "lossless")
        if block.lossless:
            tx_w, tx_h = 4, 4
        else:
            tx_w, tx_h = placement.tx or self.choose_tx(block)
        sizes = legal_tx_sizes(block.width, block.height)
        if block.kind == KIND_COPY and placement.tx:
            sizes = halving_sizes(block.width, block.height)
        require((tx_w, tx_h) in sizes,
                f"{tx_w}x{tx_h} is not a transform size of a {block.width}x{block.height} block")
        block.txw_log = log2_of(tx_w // 4)
        block.txh_log = log2_of(tx_h // 4)
        self.tx_used[(tx_w, tx_h)] += 1
        if block.has_chroma:
            chroma_w, chroma_h = (4, 4) if block.lossless else chroma_tx_size(block)
            block.ctxw_log = log2_of(chroma_w // 4)
            block.ctxh_log = log2_of(chroma_h // 4)

        # Fill in the kind's fields
        extra = []
        if block.kind == KIND_PALETTE:
            extra = self.fill_palette(block, placement.style)
        elif block.kind == KIND_COPY:
            self.fill_vector(block, placement.style)

        # Queue one residual beat per sample beat
        walk = block_beats(block, frame.coded_w, frame.coded_h)
        words = [beats.residual_beat(self.residual_values(block.kind)) for _ in walk]
        self.resid += words
        self.unit.add_residuals(words)
        self.emit(beats.block_beat(block))
        for beat in extra:
            self.emit(beat)
        self.previous_kind = block.kind

    def choose_tx(self, block):
        sizes = legal_tx_sizes(block.width, block.height)
        if self.tx_rule == "cover":
            for size in sizes:
                if not self.tx_used[size]:
                    return size
        return self.rng.choice(sizes)

    def residual_values(self, kind):
        rng = self.rng
        values = []
        for _ in range(8):
            if kind == KIND_PASS:
                value = rng.randint(0, 1023)
                if rng.random() < 1 / 32:
                    value = rng.choice([rng.randint(-300, -1), rng.randint(1024, 1400)])
            else:
                value = rng.randint(-12, 12)
                if rng.random() < 1 / 40:
                    value = rng.choice([-1, 1]) * rng.randint(300, 1100)
            values.append(value)
        return values

    # Palette blocks

    def pick_colors(self, count, exclude):
        chosen = set()
        while len(chosen) < count:
            color = self.rng.randint(0, 1023)
            if color not in exclude:
                chosen.add(color)
        return sorted(chosen)

    def choose_mask(self, cache, size):
        rng = self.rng
        mask = 0
        picked = []
        if cache:
            most = size - 1 if self.palette_rule == "large" else size
            count = rng.randint(1, min(len(cache), most))
            picked = sorted(rng.sample(range(len(cache)), count))
            mask = sum(1 << index for index in picked)

            # Set a bit past the palette size now and then, which must be ignored
            if count == size and count < len(cache) and rng.random() < 0.3:
                spare = [index for index in range(picked[-1] + 1, len(cache))]
                if spare:
                    mask |= 1 << rng.choice(spare)

        # Set a bit at or above the cache size now and then, which must be ignored too
        if len(cache) < 16 and rng.random() < 0.2:
            mask |= 1 << rng.randrange(len(cache), 16)
            self.ignored_mask_bits += 1
        return mask, [cache[index] for index in picked]

    def fill_palette(self, block, style):
        rng = self.rng
        frame = self.unit.frame
        require(style is None or style in PALETTE_STYLES, f"unknown palette style {style}")
        fewest = 6 if self.palette_rule == "large" else 2
        block.pal_size_y = rng.randint(fewest, 8)
        block.pal_size_uv = rng.randint(fewest, 8) if block.has_chroma else 0

        # Leave a plane without a palette where the style asks for it
        if style == "no_y":
            block.pal_size_y = 0
        if style == "no_uv":
            require(block.has_chroma, f"{style} palette block at ({block.x0}, {block.y0}) "
                                      f"has no chroma")
            block.pal_size_uv = 0
        self.palette_sizes.add((block.width, block.height, block.has_chroma))
        self.palette_planes[(bool(block.pal_size_y), bool(block.pal_size_uv),
                             block.has_chroma)] += 1

        # Take cache entries, then code the rest of each palette directly
        extra = []
        used_y = []
        used_u = []
        if block.pal_size_y:
            cache_y = self.unit.palette_cache(block.mi_row, block.mi_col, 0)
            block.cache_mask_y, used_y = self.choose_mask(cache_y, block.pal_size_y)
            literals_y = self.pick_colors(block.pal_size_y - len(used_y), used_y)
            extra.append(beats.palette_beat(0, literals_y))
        if block.pal_size_uv:
            cache_u = self.unit.palette_cache(block.mi_row, block.mi_col, 1)
            block.cache_mask_u, used_u = self.choose_mask(cache_u, block.pal_size_uv)
            literals_u = self.pick_colors(block.pal_size_uv - len(used_u), used_u)
            colors_v = [rng.randint(0, 1023) for _ in range(block.pal_size_uv)]
            extra += [beats.palette_beat(1, literals_u), beats.palette_beat(2, colors_v)]
            self.count_open_bits(cache_u, block.cache_mask_u, block.pal_size_uv)
        self.cache_hits[(len(self.configs) - 1, block.x0, block.y0)] = (len(used_y), len(used_u))

        # Send the onscreen part of each map in wavefront order
        for uv_map, size in ((0, block.pal_size_y), (1, block.pal_size_uv)):
            if not size:
                continue
            _, _, onscreen_w, onscreen_h = map_dimensions(block, uv_map, frame.coded_w,
                                                          frame.coded_h)
            index_map = [[0] * onscreen_w for _ in range(onscreen_h)]
            for row in range(onscreen_h):
                for col in range(onscreen_w):
                    if col and rng.random() < 0.6:
                        index_map[row][col] = index_map[row][col - 1]
                    else:
                        index_map[row][col] = rng.randrange(size)
            for segment in wavefront_segments(onscreen_w, onscreen_h):
                row, col = segment[0]
                extra.append(beats.index_beat(uv_map, row, col,
                                              [index_map[r][c] for r, c in segment]))
        return extra

    def count_open_bits(self, cache, mask, size):
        # Count the clear U mask bits that would change the palette if set, in blocks whose
        # BLOCK beat comes right after a pass-through block's
        if self.previous_kind != KIND_PASS:
            return
        for index in range(len(cache)):
            taken = bin(mask & ((1 << index) - 1)).count("1")
            if not (mask >> index) & 1 and taken < size:
                self.open_u_bits[(len(self.configs) - 1, index)] += 1

    # Copy blocks

    def fill_vector(self, block, style):
        if style is None:
            style = self.style_queue.pop(0)
            self.style_queue.append(style)
        parts = style.split("+")
        for part in parts:
            require(part in VALID_STYLES or part in INVALID_STYLES, f"unknown style {part}")
        found = self.search_vector(block, parts)
        if found is None and style in self.style_queue:
            for fallback in self.style_queue:
                found = self.search_vector(block, fallback.split("+"))
                if found is not None:
                    style = fallback
                    break
        require(found is not None,
                f"{self.name}: no {style} vector for the {block.width}x{block.height} block "
                f"at ({block.x0}, {block.y0})")
        block.bv_row, block.bv_col = found
        frame = self.unit.frame
        fault = vector_fault(block, frame.tile)
        reordered, skipped = tree_walk_shape(block, frame.coded_w, frame.coded_h)
        self.copies.append(CopyBlock(len(self.configs) - 1, block, style, fault,
                                     crosses_4k(block, frame.config), reordered, skipped))

    def search_vector(self, block, parts):
        rng = self.rng
        frame = self.unit.frame
        config = frame.config
        tile = frame.tile
        width = block.width
        height = block.height
        invalid = any(part in INVALID_STYLES for part in parts)

        # Sample reference positions in the window that suits the style
        left_range = (tile.left, tile.right - width)
        top_range = (tile.top, tile.bottom - height)
        if invalid:
            left_range = (0, frame.coded_w - width)
            top_range = (0, frame.coded_h - height)
        if "edge_right" in parts:
            left_range = (max(tile.left, config.width - width + 1), tile.right - width)
        if "edge_bottom" in parts:
            top_range = (max(tile.top, config.height - height + 1), tile.bottom - height)
        if "edge_left" in parts:
            left_range = (0, 0)
        if "edge_top" in parts:
            top_range = (0, 0)
        if "pair_edge" in parts or "chroma_edge" in parts:
            left_range = (tile.left, tile.left + 4)
        if "tile_left" in parts:
            left_range = (tile.left, tile.left)
        if any(part.startswith("overhang") for part in parts):
            left_range = (tile.left, tile.left + SB_SIZE - width)
            top_range = (tile.top + OVERHANG_ROW, tile.top + SB_SIZE - height)
        if "overhang_top" in parts:
            top_range = (tile.top + OVERHANG_ROW, tile.top + OVERHANG_ROW)
        if "overhang_bottom" in parts:
            top_range = (tile.top + SB_SIZE - height, tile.top + SB_SIZE - height)
        if left_range[0] > left_range[1] or top_range[0] > top_range[1]:
            return None

        best = None
        for _ in range(6000):
            left = rng.randint(*left_range)
            top = rng.randint(*top_range)
            block.bv_col = left - block.x0
            block.bv_row = top - block.y0
            fault = vector_fault(block, tile)
            if invalid == (fault is None):
                continue
            if all(self.style_holds(part, block, fault) for part in parts):
                if "wait" not in parts:
                    return block.bv_row, block.bv_col
                score = source_index(block, tile)
                if best is None or score > best[0]:
                    best = (score, block.bv_row, block.bv_col)
        return best[1:] if best else None

    def style_holds(self, part, block, fault):
        frame = self.unit.frame
        config = frame.config
        tile = frame.tile
        left, top, right, bottom = reference_rect(block)
        even = block.bv_col % 2 == 0 and block.bv_row % 2 == 0
        overhang = (top >= tile.top + OVERHANG_ROW and right <= tile.left + SB_SIZE
                    and bottom <= tile.top + SB_SIZE)
        checks = {
            "aligned": even and left % 16 == 0 and top % 8 == 0,
            "unaligned_x": even and left % 8 != 0 and top % 8 == 0,
            "unaligned_y": even and left % 16 == 0 and top % 8 != 0,
            "unaligned_xy": even and left % 8 != 0 and top % 8 != 0,
            "odd_x": block.bv_col % 2 == 1 and block.bv_row % 2 == 0,
            "odd_y": block.bv_col % 2 == 0 and block.bv_row % 2 == 1,
            "odd_xy": block.bv_col % 2 == 1 and block.bv_row % 2 == 1,
            "edge_left": left == 0,
            "edge_top": top == 0,
            "edge_right": right > config.width,
            "edge_bottom": bottom > config.height,
            "tile_left": left == tile.left,
            "cross4k": fault is None and crosses_4k(block, config),
            "wait": True,
            "pair_edge": block.has_chroma and block.width == 4 and left == tile.left + 4,
            "overhang": overhang,
            "overhang_top": overhang and top == tile.top + OVERHANG_ROW,
            "overhang_bottom": overhang and bottom == tile.top + SB_SIZE,
            "any": True,
            "undecoded": fault == "delay"
                         and source_index(block, tile) >= active_index(block, tile),
            "delay": fault in ("delay", "wavefront")
                     and source_index(block, tile) < active_index(block, tile),
            "outside": fault == "tile",
            "chroma_edge": fault == "chroma_edge",
        }
        return checks[part]

    # Output

    def finish(self, folder):
        unit = self.unit
        unit.finish()

        # Run a fresh model on the encoded stream, which must agree with the incremental one
        again = run(self.configs, self.desc, self.resid)
        first = case_files(self.configs, self.desc, self.resid, unit)
        second = case_files(self.configs, self.desc, self.resid, again)
        require(first == second, f"{self.name}: the model disagrees with itself on the stream")
        write_case(folder, first)
        return unit

    def summary(self, unit):
        kinds = Counter(KIND_NAMES[record.block.kind] for record in unit.blocks)
        invalid = sum(1 for copy in self.copies if copy.fault is not None)
        partial = sum(1 for beat in unit.writes
                      if beat.strobe != (1 << 32) - 1)
        return (f"{len(self.configs)} frame(s), {len(unit.sb_first)} superblocks, "
                f"{len(self.desc)} descriptor beats, {len(self.resid)} residual beats, "
                f"{len(unit.samples)} sample beats, {len(unit.writes)} write-back beats "
                f"({partial} partial), blocks {dict(kinds)}, {invalid} invalid vector(s), "
                f"STATUS {unit.status:#x}")


# Frame configurations

def config(width, height, luma_base, uv_base, stride=None):
    coded_w = coded_size(width)
    stride = stride or 128 * -(-2 * coded_w // 128)
    return FrameConfig(width, height, luma_base, uv_base, stride, stride)


def single_tile(width, height):
    return [Tile(0, coded_size(width) // 4, 0, coded_size(height) // 4)]


def band_recipe(leaves):
    # Place four 16x8 blocks along an 8-row band at the frame's bottom edge
    return ("S", ("S", leaves[0], leaves[1], None, None),
            ("S", leaves[2], leaves[3], None, None), None, None)


# Cases

def palette_case(folder):
    case = CaseBuilder("palette", 1)
    recipes = {
        (0, 0): ("S", "N.p", "V4.pppp", "H4.pppp", ("S", "V4.pppp", "H4.pppp", "N.p", "N.p")),
        (0, 1): ("S", "V.pp", "H.pp",
                 ("S", "N.p#no_uv", "V.pp", "H.pp",
                  ("S", "N.p", "H.tt", "V.tt", ("S", "N.t", "N.t", "N.t", "N.t"))),
                 "N.p"),
        (0, 2): "V4.pppp",
        (0, 3): "V.pp#no_uv,no_y",
        (1, 0): "H.pp",
        (1, 1): "H4.ppp",
        (1, 2): ("S", ("S", "N.p", "V4.pppp", "H4.pppp", "N.p"), "H.pt", "H.p", "H.p"),
        (1, 3): "N.p",
    }
    tiles = [Tile(0, 32, 0, 26), Tile(32, 58, 0, 26)]
    case.frame(config(232, 104, 0x00_1000_0000, 0x00_1008_0000), tiles, recipes)

    # Mix 8x8, 16x16, 4x16 and 16x4 palette blocks in random order inside 32x32 quadrants
    rng = random.Random(60)
    choices = ["N.p", "V4.pppp", "H4.pppp", ("S", "N.p", "N.p", "N.p", "N.p")]
    mixed = {}
    for sb_col in range(3):
        quads = [("S",) + tuple(rng.choice(choices) for _ in range(4)) for _ in range(4)]
        mixed[(0, sb_col)] = ("S",) + tuple(quads)
    case.frame(config(192, 64, 0x00_0100_0000, 0x00_0101_0000), single_tile(192, 64), mixed)

    # Put a pass-through block, which has no beats of its own, right before palette blocks
    # with large U caches. Their BLOCK beats then arrive while the pass-through block waits
    # for room behind a stalled sample port. The blocks without a Y palette send few index
    # beats, so the stream keeps ahead of reconstruction.
    sixteen = ("S", "N.p#no_y", "N.t", "N.p", "N.p#no_y")
    quad = ("S",) + (sixteen,) * 4
    behind = {(0, sb_col): ("S",) + (quad,) * 4 for sb_col in range(3)}
    case.frame(config(192, 64, 0x00_0200_0000, 0x00_0201_0000), single_tile(192, 64), behind,
               palette_rule="large")
    unit = case.finish(folder)

    # Check the coverage that the case exists for
    sizes = {(width, height) for width, height, _ in case.palette_sizes}
    wanted = {(8, 8), (8, 16), (16, 8), (16, 16), (16, 32), (32, 16), (32, 32), (32, 64),
              (64, 32), (64, 64), (4, 16), (16, 4), (8, 32), (32, 8), (16, 64), (64, 16)}
    require(wanted <= sizes, f"palette sizes missing: {sorted(wanted - sizes)}")
    require((4, 16, 1) in case.palette_sizes and (16, 4, 1) in case.palette_sizes,
            "no 4x16 or 16x4 palette block with chroma")
    stack = [record.block for record in unit.blocks
             if record.block.x0 == 160 and record.block.y0 in (64, 80, 96)]
    require([block.kind for block in stack] == [KIND_PALETTE, KIND_PASS, KIND_PALETTE],
            "the palette, pass-through, palette stack is missing")
    require(all(case.cache_hits[(0, stack[2].x0, stack[2].y0)]),
            "the lower palette block of the stack uses no cache entry")
    for planes, text in (((False, True, 1), "without a Y palette"),
                         ((True, False, 1), "with chroma but without a UV palette")):
        require(case.palette_planes[planes], f"palette case has no block {text}")
    require(case.ignored_mask_bits, "palette case sets no mask bit at or above the cache size")
    open_bits = [case.open_u_bits[(2, index)] for index in range(14)]
    require(min(open_bits) >= 10,
            f"palette frame 2 leaves U mask bits 0 to 13 open in too few blocks: {open_bits}")
    return case, unit


def copy_case(folder):
    case = CaseBuilder("copy", 2)
    row0 = {
        (0, 0): ("S", "N.t", "N.p", "H.tt", "V.pt"),
        (0, 1): ("S", "N.t", ("S", "N.t", "N.p", "N.t", "N.t"), "N.p", "H.tt"),
        (0, 2): ("S", "N.p", "N.t", "N.t", "N.p"),
        (0, 3): ("S", "N.t", "N.t", "N.p", "N.t"),
        (0, 4): ("S", "N.t", "N.p", "N.t", "N.t"),
        (0, 5): ("S", "N.p", "N.t", "N.t", "N.t"),
        (0, 6): ("S",
                 ("S", "N.c#wait", "N.c@4x4#aligned", "N.c#unaligned_x", "N.c#undecoded"),
                 "V.c#odd_x",
                 ("S", ("S", "N.c@4x4#odd_xy", "N.c#delay", "V.cc#any,chroma_edge",
                        "V.cc#any,pair_edge"),
                  "N.c#unaligned_y", "N.c#odd_y", "H.cc#unaligned_xy,edge_top"),
                 "V.c#tile_left"),
    }
    row1 = {
        (1, 0): band_recipe(["H.t", "H.c#outside", "H.p", "H.t"]),
        (1, 1): band_recipe(["H.t", "H.c", "H.t", "H.p"]),
        (1, 2): band_recipe(["H.c", "H.c#outside", "H.p", "H.c"]),
        (1, 3): band_recipe(["H.c", "H.p", "H.t", "H.c"]),
        (1, 4): ("S", ("S", "H.c", ("S", "N.c@4x4", ("S", "N.c", "N.c", "N.c", "N.c"), None,
                                   None), None, None),
                 "H.c", None, None),
        (1, 5): band_recipe(["H.c", "H.t", "H.c", "H.c"]),
        (1, 6): ("S",
                 ("S", ("S", "N.c#edge_bottom", "N.c#edge_bottom+odd_xy", None, None),
                  ("S", "N.c#edge_right", "N.c#edge_bottom+odd_x", None, None), None, None),
                 ("S", ("S", "N.c#edge_right+odd_x", "N.c#edge_right+odd_y", None, None),
                  None, None, None),
                 None, None),
    }
    recipes = {**row0, **row1}
    tiles = [Tile(0, 16, 0, 18), Tile(16, 108, 0, 18)]
    styles = ["cross4k", "odd_x", "unaligned_x", "cross4k+odd_xy", "odd_y", "unaligned_xy",
              "aligned"]
    case.frame(config(426, 68, 0x01_2345_6000, 0x01_2348_0000, stride=896), tiles, recipes,
               styles=styles)

    # Follow a rejected copy with a 64x64 one, and walk copies deeper than the standard goes
    second = {
        (0, 0): "N.t",
        (0, 1): "N.p",
        (0, 2): ("S", "N.t", "N.p", "N.t", "N.t"),
        (0, 3): "H.tt",
        (1, 0): "V.tp",
        (1, 1): ("S", "N.c@lossless#odd_xy", "N.c@4x4#unaligned_x", "N.t", "N.c#undecoded"),
        (1, 2): "N.c@8x8#odd_x",
        (1, 3): "N.c@4x4#unaligned_x",
    }
    case.frame(config(256, 128, 0x00_6000_0000, 0x00_6001_0000), single_tile(256, 128), second)
    unit = case.finish(folder)

    # Check that every kind of vector the case exists for is there
    seen = Counter()
    for copy in case.copies:
        for part in copy.style.split("+"):
            seen[part] += 1
        seen["fault " + str(copy.fault)] += 1
        if copy.crossing and copy.fault is None:
            seen["crossing 4 KB"] += 1
    for part in ("aligned", "unaligned_x", "unaligned_y", "unaligned_xy", "odd_x", "odd_y",
                 "odd_xy", "tile_left", "edge_top", "edge_right", "edge_bottom", "wait",
                 "undecoded", "delay", "outside", "chroma_edge", "pair_edge", "crossing 4 KB"):
        require(seen[part], f"copy case has no {part} vector")
    four_wide = [copy.block for copy in case.copies
                 if copy.fault is None and copy.block.txw_log == 0 and copy.block.bv_col % 2]
    require(four_wide, "copy case has no 4-wide transform with an odd vector")
    require(any(copy.fault is None and copy.reordered for copy in case.copies),
            "copy case has no valid copy whose luma leaves raster order")
    require(any(copy.fault is None and copy.block.width == copy.block.height == 4
                and copy.block.has_chroma for copy in case.copies),
            "copy case has no valid 4x4 copy with the chroma of its group")

    # Check the second frame's tree walks, lossless copy and release after a rejection
    tree_counts = {(copy.block.width >> (copy.block.txw_log + 2))
                   * (copy.block.height >> (copy.block.txh_log + 2))
                   for copy in case.copies
                   if copy.fault is None and copy.reordered and not copy.block.lossless}
    for count in (64, 256):
        require(count in tree_counts, f"copy case has no valid copy of {count} tree-order "
                                      f"luma transforms")
    require(any(copy.fault is None and copy.block.lossless
                and tree_order(copy.block.width, copy.block.height, 4, 4)
                != raster_order(copy.block.width, copy.block.height, 4, 4)
                for copy in case.copies),
            "copy case has no valid lossless copy whose raster order differs from the tree")
    require(any(rejected.frame == following.frame and rejected.fault is not None
                and following.fault is None
                and following.block.width == following.block.height == 64
                for rejected, following in zip(case.copies, case.copies[1:])),
            "copy case has no rejected copy followed by a valid 64x64 copy")
    return case, unit


def pass_case(folder):
    case = CaseBuilder("pass", 3)
    recipes = {
        (0, 0): "N.t",
        (0, 1): "V.tt",
        (0, 2): "V4.ttt",
        (1, 0): "H4.ttt",
        (1, 1): ("S", "V4.tttt", "H4.tttt", "H.t", "H.t"),
        (1, 2): ("S", "N.t", "V.t", "H.t", ("S", ("S", "N.t", None, None, None), None, None, None)),
    }
    case.frame(config(168, 100, 0x00_0020_0000, 0x00_0030_0000), single_tile(168, 100),
               recipes, tx_rule="cover")

    # Build the 1366-wide frame from a few patterns of 16-row superblocks
    rng = random.Random(30)
    sixteen = ["N.t", "H.tt", "V.tt", "H4.tttt", "V4.tttt",
               ("S", "N.t", "H.tt", "V.tt", ("S", "N.t", "N.t", "N.t", "N.t"))]
    wide = {}
    for sb_col in range(21):
        halves = []
        for _ in range(2):
            if rng.random() < 0.3:
                halves.append("H.t")
            else:
                halves.append(("S", rng.choice(sixteen), rng.choice(sixteen), None, None))
        wide[(0, sb_col)] = ("S", halves[0], halves[1], None, None)
    wide[(0, 3)] = "H.t"
    wide[(0, 21)] = ("S", ("S", "H.tt", ("S", "N.t@8x8", None, "N.t@4x4", None), None, None),
                     None, None, None)
    case.frame(config(1366, 14, 0x02_0000_0080, 0x02_0001_0000), single_tile(1366, 14), wide,
               tx_rule="cover")
    unit = case.finish(folder)

    every = {(4 << w, 4 << h) for w in range(5) for h in range(5) if abs(w - h) <= 2}
    require(every <= set(case.tx_used), f"transform sizes missing: "
                                        f"{sorted(every - set(case.tx_used))}")
    edge = [record.block for record in unit.blocks
            if record.frame == 1 and record.block.x0 == 1360]
    require({4 << block.txw_log for block in edge} == {4, 8},
            "the 1366-wide frame lacks 4-wide or 8-wide transforms at the right edge")
    require(any(beat.frame == 1 and beat.strobe == 0xFFFF for beat in unit.writes),
            "the 1366-wide frame has no partial write-back beat")
    return case, unit


def mixed_case(folder):
    case = CaseBuilder("mixed", 4)
    first = {
        (0, 0): ("S", "N.p", ("S", "N.t", "N.c#undecoded", "N.p", "N.t"), "H.t", "H.p"),
        (0, 1): ("S", "N.t", "V.pt", "H.p", "H.t"),
    }
    case.frame(config(120, 36, 0x00_8000_0000, 0x00_8001_0000), single_tile(120, 36), first)
    second = {(0, col): ("S", ("S", "N.p", "H.tt", None, None), "H.t", None, None)
              for col in range(5)}
    second[(0, 5)] = ("S", ("S", "H.cc", "H.cc", None, None), "H.c@8x8", None, None)
    case.frame(config(376, 16, 0x07_0000_0000, 0x07_0001_0000), single_tile(376, 16), second,
               sb128=True, styles=["odd_xy", "unaligned_x", "edge_left+odd_y", "odd_y", "any"])
    unit = case.finish(folder)
    require(unit.status == 0xD, f"mixed case STATUS {unit.status:#x}, 0xd expected")
    require(any(copy.fault is None and copy.reordered and copy.skipped
                for copy in case.copies),
            "mixed case has no valid copy at the right edge whose tree walk skips a block")
    return case, unit


def workload_case(folder):
    case = CaseBuilder("workload", 5)
    quad_palette = ("S", "N.p", "N.p", "N.p", "N.p")
    quad_copy = ("S", "N.c", "N.c", "N.c", "N.c")
    recipes = {
        (0, 0): "N.p", (0, 1): quad_palette, (0, 2): "N.p", (0, 3): quad_palette,
        (0, 4): "N.p", (0, 5): ("S", "N.c@8x8", "N.c", "N.c@8x8", "N.c"), (0, 6): "N.c@16x16",
        (0, 7): quad_copy,
        (1, 0): "N.p", (1, 1): quad_copy, (1, 2): "N.c",
        (1, 3): ("S", "N.p", "N.c", "N.c", "N.p"), (1, 4): "N.p", (1, 5): "H.cc@16x16",
        (1, 6): ("S", "N.c", "N.p", "N.p", "N.c"), (1, 7): "N.c",
    }
    styles = ["unaligned_x", "odd_x", "unaligned_xy", "odd_xy", "unaligned_y", "odd_y"]
    case.frame(config(512, 128, 0x00_4000_0000, 0x00_4002_0000), single_tile(512, 128),
               recipes, styles=styles)
    unit = case.finish(folder)

    area = Counter()
    for record in unit.blocks:
        area[record.block.kind] += record.block.width * record.block.height
    require(area[KIND_PALETTE] == area[KIND_COPY] == 8 * 4096,
            f"workload area is not half palette and half copy: {dict(area)}")
    blocks = [copy.block for copy in case.copies]
    require(all(copy.fault is None for copy in case.copies), "workload has an invalid vector")
    require(any(block.bv_col % 2 or block.bv_row % 2 for block in blocks),
            "workload has no odd vector")
    require(all((block.x0 + block.bv_col) % 8 or (block.y0 + block.bv_row) % 8
                for block in blocks),
            "workload has an aligned vector")

    # Check the copies whose luma follows the tree out of raster order
    reordered = {(copy.block.width, copy.block.height, 4 << copy.block.txw_log,
                  4 << copy.block.txh_log) for copy in case.copies if copy.reordered}
    for shape in ((64, 64, 16, 16), (32, 32, 8, 8), (64, 32, 16, 16)):
        require(shape in reordered,
                "workload has no {}x{} copy walked with {}x{} transforms".format(*shape))
    return case, unit


def small_case(folder):
    # The bench measures the first half of the superblocks (8x8 blocks) and the second
    # half (16x16 blocks) apart, so the two halves must hold the same count
    case = CaseBuilder("small", 6)
    split_sixteen = ("S", "N.p", "N.p", "N.p", "N.p")
    recipes = {}
    for sb_col in range(SMALL_SUPERBLOCKS):
        sixteen = split_sixteen if sb_col < SMALL_SUPERBLOCKS // 2 else "N.p"
        recipes[(0, sb_col)] = ("S",) + (("S",) + (sixteen,) * 4,) * 4
    case.frame(config(64 * SMALL_SUPERBLOCKS, 64, 0x00_0100_0000, 0x00_0101_0000),
               single_tile(64 * SMALL_SUPERBLOCKS, 64), recipes)
    unit = case.finish(folder)
    for record in unit.blocks:
        wanted = 8 if record.block.x0 < 32 * SMALL_SUPERBLOCKS else 16
        require(record.block.kind == KIND_PALETTE
                and record.block.width == record.block.height == wanted,
                f"small case block at ({record.block.x0}, {record.block.y0}) is not a "
                f"{wanted}x{wanted} palette block")
    require(len(unit.sb_first) == SMALL_SUPERBLOCKS, "small case superblock count")
    return case, unit


def staging_case(folder):
    # One row of 8-row superblocks, alternating a single 64x32 block with 8x8 blocks, so
    # that the first beats of each superblock fall in the bands that the last items of the
    # one before still hold
    case = CaseBuilder("staging", 8)
    eighths = ("S", "N.t", "N.t", None, None)
    small = ("S", ("S", eighths, eighths, None, None), ("S", eighths, eighths, None, None),
             None, None)
    recipes = {(0, col): "H.t@64x32" if col % 2 == 0 else small for col in range(6)}
    case.frame(config(384, 8, 0x00_3000_0000, 0x00_3001_0000), single_tile(384, 8), recipes)
    unit = case.finish(folder)
    require(len(unit.sb_first) == 6, "staging case superblock count")
    return case, unit


def stress_case(folder):
    # A frame small enough for long stalls, with 64x64 copies whose luma and chroma rows
    # outnumber the reference ring
    case = CaseBuilder("stress", 9)
    recipes = {
        (0, 0): "N.p", (0, 1): "N.t", (0, 2): ("S", "N.p", "N.t", "N.t", "N.p"), (0, 3): "N.t",
        (1, 0): "N.t", (1, 1): ("S", "N.c#odd_xy", "N.t", "N.c#unaligned_xy", "N.p"),
        (1, 2): "N.c@8x8#odd_x", (1, 3): "N.c@16x16#wait",
    }
    case.frame(config(256, 128, 0x00_5000_0000, 0x00_5001_0000), single_tile(256, 128), recipes)
    unit = case.finish(folder)
    require(all(copy.fault is None for copy in case.copies), "stress case has an invalid vector")
    require(any(copy.block.width == copy.block.height == 64 and copy.block.bv_col % 2
                for copy in case.copies),
            "stress case has no 64x64 copy with a half-sample vector")
    return case, unit


def overhang_case(folder):
    # Short frames whose one superblock is reconstructed down to row 63, each followed at
    # once by a full-height frame. The second pair reads rows 40 to 63 of superblock 0 by
    # copies, after the short frame has left those rows past its coded plane.
    case = CaseBuilder("overhang", 11)
    case.frame(config(64, OVERHANG_ROW, 0x00_2000_0000, 0x00_2001_0000),
               single_tile(64, OVERHANG_ROW), {(0, 0): "N.t@64x64"})
    case.frame(config(64, 64, 0x00_2100_0000, 0x00_2101_0000), single_tile(64, 64),
               {(0, 0): ("S", "N.p", "N.t", "N.t", "N.p")})
    case.frame(config(64, OVERHANG_ROW, 0x00_2200_0000, 0x00_2201_0000),
               single_tile(64, OVERHANG_ROW), {(0, 0): "N.p@64x64"})
    wide = {
        (0, 0): "N.t@64x64",
        (0, 1): ("S", "N.p", "N.t", "N.t", "N.p"),
        (0, 2): "H.tp",
        (0, 3): "N.p",
        (0, 4): "V.tt",
        (0, 5): ("S", "N.t", "N.p", "H.cc#overhang_top,overhang",
                 "H.cc#overhang,overhang_bottom"),
        (0, 6): "H4.cccc#overhang,overhang_bottom,overhang_top,overhang",
    }
    case.frame(config(448, 64, 0x00_2300_0000, 0x00_2301_0000), single_tile(448, 64), wide)
    unit = case.finish(folder)

    # Check that each short frame reconstructs its superblock whole, V rows 20 to 31 last
    short_beats = (64 * 64 + 2 * 32 * 32) // 8
    ends = unit.sb_first[1:] + [len(unit.samples)]
    for frame in (0, 2):
        first = sum(-(-earlier.width // SB_SIZE) * -(-earlier.height // SB_SIZE)
                    for earlier in case.configs[:frame])
        require(ends[first] - unit.sb_first[first] == short_beats,
                f"overhang frame {frame} does not give {short_beats} sample beats")
        require(unit.samples[ends[first] - 1].plane == 2,
                f"overhang frame {frame} does not end with the V plane")

    # Check that the copies are valid and read every row from 40 to 63 of superblock 0
    rows = set()
    for copy in case.copies:
        require(copy.fault is None, "overhang case has an invalid vector")
        _, top, _, bottom = reference_rect(copy.block)
        rows |= set(range(top, bottom))
    unread = sorted(set(range(OVERHANG_ROW, SB_SIZE)) - rows)
    require(not unread, f"overhang copies leave rows {unread} unread")
    return case, unit


CASE_BUILDERS = {
    "palette": palette_case,
    "copy": copy_case,
    "pass": pass_case,
    "mixed": mixed_case,
    "workload": workload_case,
    "small": small_case,
    "staging": staging_case,
    "stress": stress_case,
    "overhang": overhang_case,
}


def generate(root, names):
    for name in names:
        print(f"generating {name}")
        case, unit = CASE_BUILDERS[name](Path(root) / name)
        print(f"  {name}: {case.summary(unit)}")


def compare(generated, committed, names):
    stale = []
    for name in names:
        for path in sorted((Path(generated) / name).glob("*.hex")):
            other = Path(committed) / name / path.name
            if not other.exists() or other.read_text() != path.read_text():
                print(f"FAIL {other} is not what the generator writes")
                if name not in stale:
                    stale.append(name)
    return stale


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS),
                        help="cases to generate (all by default)")
    parser.add_argument("--out", default=str(CASES), help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {unknown[0]}")
    try:
        if args.check:
            with tempfile.TemporaryDirectory() as scratch:
                generate(scratch, args.names)
                stale = compare(scratch, args.out, args.names)
            print(f"{len(args.names) - len(stale)} passed, {len(stale)} failed")
            return 1 if stale else 0
        generate(args.out, args.names)
    except CaseError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
