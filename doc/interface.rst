pibc interface
==============

This document specifies what is seen at the ports and registers of
``pibc``. It is complete enough to build a testbench and a reference model
from. The superblock watermark (section Superblock watermark) comes with the
watermark ECO, which the layout built from this repository does not carry.
Sizes are in samples unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asynchronous assertion, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 4.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, asynchronous assertion, active low
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor and index stream handshake
   * - ``desc_kind``
     - in
     - 3
     - ``clk``
     - beat kind (see Descriptor stream)
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - beat payload
   * - ``resid_valid``, ``resid_ready``
     - in, out
     - 1, 1
     - ``clk``
     - residual stream handshake
   * - ``resid_data``
     - in
     - 128
     - ``clk``
     - eight signed 16-bit residuals, lane i in bits ``16i+15:16i``
   * - ``sample_valid``, ``sample_ready``
     - out, in
     - 1, 1
     - ``clk``
     - sample stream handshake
   * - ``sample_data``
     - out
     - 80
     - ``clk``
     - eight 10-bit samples, lane i in bits ``10i+9:10i``
   * - ``sample_plane``
     - out
     - 2
     - ``clk``
     - plane of the beat: 0 Y, 1 U, 2 V
   * - ``sample_last``
     - out
     - 1
     - ``clk``
     - last beat of a block, 0 while ``sample_valid`` is 0
   * - ``m_axi_aw*``
     - out, in
     -
     - ``clk``
     - ``awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``
   * - ``m_axi_w*``
     - out, in
     -
     - ``clk``
     - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready``
   * - ``m_axi_b*``
     - in, out
     -
     - ``clk``
     - ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``m_axi_ar*``
     - out, in
     -
     - ``clk``
     - ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid``, ``arready``
   * - ``m_axi_r*``
     - in, out
     -
     - ``clk``
     - ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``pclk``
     - write data and byte strobes
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - read data, ready, error
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - shift clock
     - scan enable and the eight chains

Every handshake follows the AXI4-Stream rule: a beat moves on a rising edge of
``clk`` at which valid and ready are both 1, and a valid beat holds its payload
until it moves. Every output of the block comes from a register.

Frame geometry
--------------

A frame is ``width`` by ``height`` luma samples (1 to 8192 each) in 4:2:0, with
10-bit samples. The standard's mode-info grid rounds the frame up to a multiple
of 8, so the coded size is ``coded_w = 8 * ceil(width / 8)`` and
``coded_h = 8 * ceil(height / 8)``. The chroma planes are ``coded_w / 2`` by
``coded_h / 2``. Superblocks are 64x64 luma samples. A tile is a rectangle of
whole superblocks given by a TILE beat.

Blocks and transform blocks
---------------------------

A block has a position ``(mi_row, mi_col)`` in units of 4 luma samples and a
size of ``4 << w_log`` by ``4 << h_log`` (4 to 64). Blocks arrive in the
standard's decode order. Its kind is one of:

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - prediction
   * - pass-through
     - 0
     - zero. The residual stream carries the reconstructed samples
   * - palette
     - 1
     - palette colors looked up by the color index maps
   * - copy
     - 2
     - samples of the current frame at the block vector, read from frame memory

Every sample is the prediction plus the residual, clipped to 0..1023.

The luma block covers ``x0 = 4 * mi_col`` to ``x0 + bw - 1``. A block with
``has_chroma = 1`` has a chroma block of ``bw / 2`` by ``bh / 2`` at
``(x0 / 2, y0 / 2)``. Where a luma dimension is 4, the chroma block covers the
blocks that share its 8x8 luma area: it is 4 wide (or high) and starts at
``(x0 - 4) / 2`` (or ``(y0 - 4) / 2``), so for a 4x4 block both rules apply.
Only the last block of such a group carries chroma, as the standard's
HasChroma gives.

Each plane of a block is divided into transform blocks of one size:
``4 << txw_log`` by ``4 << txh_log`` for luma, ``4 << ctxw_log`` by
``4 << ctxh_log`` for chroma. A transform block is reconstructed only if its
first sample lies inside the coded plane (x below ``coded_w``, or
``coded_w / 2`` for chroma, and the same for y). All of its samples are then
reconstructed, including those past the coded size. A block whose transform
tree is not uniform is sent as several blocks of the same kind and vector, one
for each region of uniform transform size.

Sample order
~~~~~~~~~~~~

Samples are produced in transform-block order, which is also the order of
residuals:

1. the Y plane, then U, then V (U and V only if ``has_chroma``);
2. within a plane, the reconstructed transform blocks in raster order, except
   the luma plane of a copy block that is not lossless, whose transform blocks follow the
   standard's transform_tree (the block is halved across its longer side, or
   quartered when square, until the halves have the transform size, and the
   halves are taken left before right and top before bottom);
3. within a transform block, samples in raster order, in beats of eight.

The luma transform size of a copy block must be one that this halving
reaches from the block size. The standard reconstructs intra block copy as an
inter block, so its luma transform blocks come from transform_tree, while
palette and pass-through blocks and every chroma plane use the raster loop of
the residual syntax (AV1 Bitstream and Decoding Process Specification, residual
syntax). A lossless block uses the raster loop in every plane.

A transform block 4 wide gives beats of two rows of four samples: lanes 0 to 3
hold row r and lanes 4 to 7 row r + 1. Every other transform block gives beats
of eight consecutive samples of one row. ``sample_last`` is 1 on the last beat
of the block. Each sample beat consumes exactly one residual beat.

The unit is built with 4 or 8 lanes (``LANES``, see the *pibc plan*, section
Throughput). The ports, the beat formats and the sample order are the same in
both builds, and only the rate differs. With 8 lanes the sample port can give
a beat and the residual port take one in every cycle. With 4 lanes each beat
is reconstructed in two halves, lanes 0 to 3 first, so the sample port gives
at most one beat every second cycle, and the residual port takes at most one
beat every second cycle. The index write side takes up to eight indices a
cycle in both builds.

Descriptor stream
-----------------

``desc_kind`` gives the beat kind. Bits not listed are 0 and are ignored.

.. list-table:: FRAME beat (kind 0)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``sb128``: the stream uses 128x128 superblocks

A FRAME beat opens a frame. The frame starts once the previous frame is
completely written back, every sample beat of it (those past the coded size
included) has left the sample port, and a committed configuration (see
Registers) has been captured that no earlier frame used. The beat itself can
be accepted earlier and wait inside the block, so ``desc_ready`` does not
show that wait. If ``sb128`` is 1, STATUS.UNSUPPORTED is set and the frame is
processed by the rules below on the 64x64 grid.

.. list-table:: TILE beat (kind 1)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - ``col_start``, in 4-sample units
   * - 27:16
     - ``col_end``, exclusive
   * - 43:32
     - ``row_start``
   * - 59:48
     - ``row_end``, exclusive

A TILE beat precedes the first block of each tile. Tile bounds are multiples
of 16 (whole superblocks), except that ``col_end`` and ``row_end`` of the last
tile are ``coded_w / 4`` and ``coded_h / 4``.

.. list-table:: BLOCK beat (kind 2)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - ``mi_col``
   * - 23:12
     - ``mi_row``
   * - 26:24
     - ``w_log``: width ``4 << w_log``
   * - 29:27
     - ``h_log``
   * - 31:30
     - ``kind``
   * - 34:32
     - ``txw_log``, luma transform width
   * - 37:35
     - ``txh_log``
   * - 40:38
     - ``ctxw_log``, chroma transform width
   * - 43:41
     - ``ctxh_log``
   * - 44
     - ``has_chroma``
   * - 51:48
     - ``pal_size_y``: 0, or 2 to 8 colors
   * - 55:52
     - ``pal_size_uv``: 0, or 2 to 8 colors
   * - 71:56
     - ``cache_mask_y``: bit i set uses entry i of the Y palette cache
   * - 87:72
     - ``cache_mask_u``: the same for U
   * - 103:88
     - ``bv_row``, signed, luma samples
   * - 119:104
     - ``bv_col``, signed, luma samples
   * - 120
     - ``lossless``: the block is coded losslessly (every transform is 4x4).
       A lossless block carries 0 in ``txw_log``, ``txh_log``, ``ctxw_log``
       and ``ctxh_log``

A palette block is followed by its PALETTE beats (Y if ``pal_size_y`` is
nonzero, then U and V if ``pal_size_uv`` is nonzero) and then its INDEX beats
(the Y map, then the UV map). A block of another kind is followed directly by
the next beat. Palette blocks are 8x8 to 64x64, 4x16 and 16x4, and have a
Y palette, a UV palette or both.

.. list-table:: PALETTE beat (kind 3)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - plane: 0 Y, 1 U, 2 V
   * - 7:4
     - ``count``
   * - 16+10i+9:16+10i
     - color i, i = 0 to 7

For Y and U the beat holds the colors that the stream codes directly (the
literal and the delta-coded ones, resolved to values), in ascending order, and
``count`` is their number. For V it holds all ``pal_size_uv`` colors in palette
order, and ``count`` is ignored.

.. list-table:: INDEX beat (kind 4)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - map: 0 Y, 1 UV
   * - 7:4
     - ``count`` less 1 (1 to 8 indices)
   * - 13:8
     - row of the first index in the block's map
   * - 21:16
     - column of the first index
   * - 24+3i+2:24+3i
     - index i, i = 0 to 7

Index i of a beat is at ``(row + i, col - i)``. Indices arrive in the standard's
wavefront order (the order of palette_tokens in the AV1 Bitstream and Decoding
Process Specification, palette tokens syntax): anti-diagonal by anti-diagonal, and
within one anti-diagonal from the highest column down. An anti-diagonal is cut
into beats of at most eight. Only the onscreen part of each map is sent:
``onscreen_w = min(bw, coded_w - x0)`` and ``onscreen_h`` alike for Y, and for
UV these halved, each widened by 2 where the chroma block is narrower than 4
(4x16 and 16x4 blocks), as the standard gives.

Palette function
----------------

The unit keeps the sorted Y and U palettes of the blocks above and to the left
as the get_palette_cache function of the AV1 Bitstream and Decoding Process
Specification (palette mode info semantics) needs them. Every block records
its palette sizes and colors, with size 0 if it is not a palette block or has
no chroma.

For each palette block and each of Y and U:

1. The above palette is that of the block covering luma ``(y0 - 1, x0)``. It
   is used only if ``y0`` is not a multiple of 64 (not on a superblock's top
   row). The left palette is that of the block covering ``(y0, x0 - 1)``. It is
   used only if ``mi_col`` is not the tile's ``col_start``.
2. The cache is the merge of the two sorted palettes in ascending order with
   equal neighbours removed, as get_palette_cache gives (up to 16 colors).
3. The entries i with bit i of the cache mask set are taken in order, at most
   ``pal_size`` of them. Mask bits at or above the cache size are ignored. The
   PALETTE beat's colors make up the rest.
4. The palette is the two ascending lists merged, sorted ascending. It is
   recorded for later blocks.

A plane whose palette size is 0 (Y with ``pal_size_y = 0``, or U and V with
``pal_size_uv = 0`` in a block with chroma) is predicted as zero, as in a
pass-through block, since the standard predicts it by intra prediction outside
this unit. The V palette is taken as sent. A color index map gives, for each sample, an
index into the palette. Positions past the onscreen part take the index of the
last onscreen column of their row, then rows past the onscreen part copy the
last onscreen row (the standard's map extension). The UV map serves both U and
V.

Copy function
-------------

A copy block predicts luma sample ``(x, y)`` from the current frame's
reconstructed sample ``(x + bv_col, y + bv_row)``. Chroma uses the vector
halved: with ``dx = bv_col >> 1`` and ``fx = bv_col & 1`` (arithmetic shift, so
-301 gives -151 and 1), and ``dy``, ``fy`` alike, the chroma prediction at
``(cx, cy)`` is ``S(cx + dx, cy + dy)`` averaged as the standard's bilinear
filter gives for intra block copy:

.. list-table::
   :header-rows: 1

   * - fx, fy
     - prediction
   * - 0, 0
     - ``a``
   * - 1, 0
     - ``(a + b + 1) >> 1``
   * - 0, 1
     - ``(a + c + 1) >> 1``
   * - 1, 1
     - ``(a + b + c + d + 2) >> 2``

with ``a = S(p, q)``, ``b = S(p + 1, q)``, ``c = S(p, q + 1)`` and
``d = S(p + 1, q + 1)``. Reference positions are clamped to the frame
(``0..width - 1`` for luma, ``0..ceil(width / 2) - 1`` for chroma, and the same
for y), as the standard's block_inter_prediction does.

A vector is valid when all of these hold (the conformance rules of the AV1
specification, section 6.10.25, with ``INTRABC_DELAY_SB64 = 4``):

1. the luma reference block lies inside the tile, and for a chroma block that
   covers a pair, the reference's left (or top) edge lies at least 4 luma
   samples inside the tile;
2. with ``sb`` the superblock of a position, the reference's bottom-right
   superblock row is not below the block's, and its superblock index in the
   tile's raster, ``src = row * tile_sb_cols + col``, is below
   ``active - 4`` for the block's own index ``active``, where
   ``tile_sb_cols = ((col_end - col_start - 1) >> 4) + 1`` counts a partial
   last superblock column;
3. the wavefront rule: the reference's superblock column is below
   ``active_col - 4 + 5 * (active_row - src_row)``;
4. the vector's rows and columns are whole samples (always, since the stream
   carries integers);
5. each of ``bv_row`` and ``bv_col`` is above -2,048 and below 2,048.

A copy block with an invalid vector is rejected. It issues no reference reads,
uses a zero prediction, consumes its residuals, outputs and writes back every
sample, and sets STATUS.BV_ERROR. The blocks after it are unaffected.

A valid copy block waits until the write-back pointer covers its reference:
every superblock that the reference touches (one chroma row and column more
for a half-sample vector) has been written and its B responses received.

Frame memory
------------

Samples are stored in 16-bit containers, value in bits 9:0, bits 15:10 zero.
The unit writes bits 15:10 as zero and ignores them on reads.

.. list-table::
   :header-rows: 1

   * - plane
     - byte address of sample (x, y)
   * - luma
     - ``LUMA_BASE + y * LUMA_STRIDE + 2 * x``
   * - chroma U
     - ``UV_BASE + y * UV_STRIDE + 4 * x``
   * - chroma V
     - ``UV_BASE + y * UV_STRIDE + 4 * x + 2``

Bases and strides are multiples of 128 bytes. A stride must cover
``coded_w`` samples. The unit writes every sample of the coded planes exactly
once for each frame, and no byte outside them. Reference reads stay inside the
frame.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - data width
     - 256 bits, ``awsize`` and ``arsize`` 5, ``awburst`` and ``arburst`` INCR
   * - IDs
     - ``arid`` 0, ``awid`` 1. Responses of one ID return in order
   * - writes
     - single-beat bursts (``awlen`` 0, ``wlast`` 1), 32-byte aligned, with ``wstrb`` set for
       the coded samples in the beat only. A beat holds 16 luma samples or 8 U
       and V pairs. A beat that the right edge of the coded plane cuts in half
       is written with the strobes of its first half
   * - reads
     - bursts of 1 to 16 beats of one reference row, 32-byte aligned, never
       crossing a 4 KB boundary (a row that would is split in two)
   * - outstanding
     - at most 16 read bursts and 64 writes; AW and W may arrive in either order
   * - errors
     - SLVERR or DECERR on R: the data is used as returned and STATUS.AXI_ERROR
       is set. On B: STATUS.AXI_ERROR is set and the write counts as complete
   * - ordering
     - a write-back beat is written once its 16 samples (8 pairs) are
       reconstructed, in that completion order. The write-back pointer advances
       over a superblock when B responses for all of its beats have returned

Registers
---------

APB accesses complete with ``apb_pready`` 1 in the access phase (no wait
states). An address not listed reads 0 and returns ``apb_pslverr`` 1. Bits not
listed read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 31:0 = 0x50494243
   * - 0x004
     - STATUS
     - RO and W1C
     - 0 FRAME_DONE, 1 AXI_ERROR, 2 BV_ERROR, 3 UNSUPPORTED, 4 SB_WATERMARK
       with the watermark ECO (W1C); 8 BUSY, 9 COMMIT_PENDING (RO)
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 4:0, one bit for each W1C bit of STATUS, bit 4 with the watermark ECO
   * - 0x00C
     - FRAME_SIZE
     - RW
     - 13:0 width, 29:16 height, in luma samples
   * - 0x010
     - LUMA_BASE_LO
     - RW
     - 31:7 address bits 31:7
   * - 0x014
     - LUMA_BASE_HI
     - RW
     - 7:0 address bits 39:32
   * - 0x018
     - UV_BASE_LO
     - RW
     - 31:7
   * - 0x01C
     - UV_BASE_HI
     - RW
     - 7:0
   * - 0x020
     - LUMA_STRIDE
     - RW
     - 19:7, bytes
   * - 0x024
     - UV_STRIDE
     - RW
     - 19:7, bytes
   * - 0x028
     - COMMIT
     - WO
     - writing 1 to bit 0 commits the set
   * - 0x02C
     - SB_DONE
     - RO
     - 15:0, superblocks of the current frame written back
   * - 0x030
     - FILL_STALLS
     - RO
     - 31:0, cycles in which ``ref_align`` had a beat to give but its reference
       row was not filled yet, counted from the frame's start
   * - 0x034
     - STAGING_STALLS
     - RO
     - 31:0, cycles in which ``recon`` had a beat but the staging position was
       not free, counted from the frame's start
   * - 0x038
     - SB_WATERMARK (watermark ECO)
     - RW
     - 15:0, count of written-back superblocks at which STATUS.SB_WATERMARK
       is set, 0 for none

``apb_pstrb`` masks the bytes written. ``apb_irq`` is 1 while any STATUS bit
0 to 4 is set with its IRQ_ENABLE bit.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

The registers FRAME_SIZE to UV_STRIDE, and SB_WATERMARK with the watermark
ECO, form the configuration set. A write to COMMIT copies the set and passes
it to the core by a four-phase handshake; COMMIT_PENDING is 1 until the core
has captured it. A COMMIT while COMMIT_PENDING is 1 returns ``apb_pslverr``
and is ignored. Writes to the set's registers while a commit is pending change
the registers, not the set in flight.

The core holds at most one captured set that no frame has used yet. It
acknowledges a commit only when that slot is empty, so COMMIT_PENDING stays 1
while a captured set waits for its FRAME beat. Each FRAME beat takes the
captured set, which then stays the frame's configuration to its end.

Status returns from the core by a second four-phase handshake: frame done,
AXI and vector errors, the unsupported flag, the watermark event, SB_DONE and
the stall counts arrive in STATUS a few ``pclk`` cycles after the event (see
Superblock watermark for the figures). BUSY is 1 from the frame's start
until the frame is completely written back.

Superblock watermark
~~~~~~~~~~~~~~~~~~~~

SB_WATERMARK sets STATUS bit 4 once a programmed number of a frame's
superblocks have been written back, so that a display path can start reading
the frame before it is done. The watermark ECO's patch (eco/) adds it. The
layout built from this repository and release 1.2 have no watermark: there
0x038 returns ``apb_pslverr``, and STATUS bit 4 and IRQ_ENABLE bit 4 read 0.

You write SB_WATERMARK with the frame's other settings, and COMMIT passes it
to the core with them. The FRAME beat that takes the captured set also takes
its watermark, so each frame is compared with its own. A read of
SB_WATERMARK returns the register, not the watermark of the frame in
progress, and a write reaches only the sets committed after it.

The core counts the frame's written-back superblocks as SB_DONE does. The
count steps at the ``clk`` edge after the one at which the AXI port accepts
the B response that completes a superblock. In the cycle after the edge at
which the count steps onto the frame's watermark, the core raises the
watermark event, and the status transfer carries it to STATUS bit 4. A
watermark of 0, or one above the frame's superblock count
``ceil(width / 64) * ceil(height / 64)``, never sets the bit. A watermark
equal to the superblock count sets bit 4 in the same status transfer as
FRAME_DONE. You clear the bit by writing 1 to it.

SB_DONE counts superblocks in decode order, tile by tile. Tiles arrive in the
standard's order, tile rows from the top and the tiles of a tile row from the
left, each after its TILE beat, and the superblocks of a tile arrive in raster
order within the tile. Write-back retires superblocks in that order, so a
count of ``k`` means that the first ``k`` superblocks of the order are in
frame memory. In a frame of one tile column this is the frame's raster order,
and frame superblock row ``r`` is complete at a count of
``(r + 1) * sb_cols``, with ``sb_cols = ceil(width / 64)``. In a frame of
several tile columns a row is complete only when the last tile column has
written it. For row ``r`` of a tile row whose first superblock row is ``r0``
and which is ``h`` superblock rows high, the count is::

   sb_cols * r0 + (sb_cols - w_last) * h + (r - r0 + 1) * w_last

where ``w_last`` is the last tile column's width in superblocks (its
``tile_sb_cols``, see Copy function) and ``r0`` is ``row_start / 16`` of the
tile row's TILE beats. The three terms are the superblocks of
the earlier tile rows, all superblocks of the other tile columns of this tile
row, and rows ``r0`` to ``r`` of the last tile column. A 7680x4320 frame has
120 x 68 superblocks. In 2x2 tiles of 60 x 34 superblocks its rows complete
at these counts:

.. list-table::
   :header-rows: 1

   * - frame superblock row
     - ``r0``, ``h``
     - complete at
   * - 0
     - 0, 34
     - 2,100
   * - 16
     - 0, 34
     - 3,060
   * - 33
     - 0, 34
     - 4,080
   * - 34
     - 34, 34
     - 6,180
   * - 67
     - 34, 34
     - 8,160

A raster count for rows 0 to 16 would be 2,040, which this frame reaches when
its left tile is complete and row 0 still lacks its right half.

Status transfers follow one another without a gap, and each carries the
events raised up to its start and the counts of that cycle. Its request
reaches the APB side through two ``pclk`` flops, the APB side captures the
data in the next cycle and updates STATUS in the cycle after, and the
acknowledge returns through two ``clk`` flops. With ``clk`` at 941 ps and
``pclk`` at 4.0 ns a transfer starts every six ``pclk`` cycles (24 ns), and
STATUS changes 13.2 to 14.1 ns after the ``clk`` edge at which a transfer
starts. An event waits for the next start, so STATUS bit 4 is set 14.1 to
38.1 ns (3.5 to 9.5 ``pclk`` cycles) after the edge at which the count steps
onto the watermark. ``apb_irq`` follows one ``pclk`` cycle later. A
synchronizer flop that resolves late adds one cycle of its clock to a
crossing, which these figures leave out.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - back-to-back frames with different watermarks
     - each frame sets bit 4 at its own watermark. The earlier frame's
       count stands still until it returns to 0 at the new frame's start,
       and the new frame takes its watermark in between, so the last count
       of one frame never raises the next frame's event, even when the two
       are equal. If bit 4 is still set from the earlier
       frame, the later event leaves it set
   * - watermark of 0
     - no event in that frame
   * - watermark above the frame's superblock count
     - no event in that frame. The count stops at the superblock count and
       returns to 0 when the next frame starts
   * - COMMIT while a captured set waits for its FRAME beat
     - the new set and its watermark wait in the handshake, with
       COMMIT_PENDING 1, until a FRAME beat takes the waiting set. The
       waiting set keeps its own watermark, and the new set is captured
       next, for the frame after
   * - write to SB_WATERMARK while a frame runs or a commit is pending
     - the frame and the set in flight keep their watermarks. The new value
       goes with the next COMMIT

Resets
------

Both resets are asynchronous at the pins and act synchronously in their
domain after a two-flop synchronizer. While a domain is in reset, none of its
ports accepts a transfer: ``desc_ready``, ``resid_ready``, ``sample_valid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and
``m_axi_rready`` are 0 in reset of the core, and ``apb_pready`` is 0 in reset of
the APB domain.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n`` alone
     - every core state is cleared: streams, palette records, index and
       reference rings, staging, the write-back pointer and the captured
       configuration. The APB registers keep their values. A commit in flight
       is captured again after the reset (its request is still held), so it is
       not lost. A set captured before the reset is lost: software must commit
       again before the next frame. Assert ``rst_n`` only while
       COMMIT_PENDING reads 0, and commit again after it. ``rst_n`` must be asserted only while the
       AXI port is idle or together with the interconnect's reset of that port.
       A descriptor offered in the first cycle after reset is accepted only
       when ``desc_ready`` is 1, which it is for every beat kind at once. A
       FRAME beat then waits inside until a set is captured.
       The frame in progress loses its watermark with the rest of its
       state, so it raises no watermark event, and an event whose status
       transfer has not completed may be lost. A watermark in a commit in
       flight is captured again with its set, and one in a captured set is
       lost with it. SB_WATERMARK keeps its value, so the next COMMIT sends
       it again
   * - ``presetn`` alone
     - the registers return to their reset values (0, ID aside), pending
       status is cleared and ``apb_irq`` falls. A commit in flight is
       withdrawn: if the core had not captured it, it is lost; if it had, the
       core keeps it. The core's frame in progress continues. An APB access
       that starts in the first ``pclk`` cycle after ``presetn`` rises waits
       with ``apb_pready`` 0 until the reset synchronizer releases (at most
       three cycles) and then completes normally. With the watermark ECO,
       such an access at 0x038 reads 0 or writes the register, with
       ``apb_pslverr`` 0.
       SB_WATERMARK, STATUS bit 4 and IRQ_ENABLE bit 4 return to 0 with the
       other registers, so you write the watermark again before the next
       COMMIT. The core keeps the watermark of the frame in progress and of
       a captured set. An event that has not reached the APB side when the
       reset starts, or that is raised later, sets STATUS bit 4 after the
       reset ends, and ``apb_irq`` stays 0 until you set IRQ_ENABLE bit 4
       again. An event that had reached the APB side is cleared with the
       pending status, and a watermark in a withdrawn commit is lost with
       its set

Shared resources
----------------

Where requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - palette records
     - a block reads its above and left records while the block before it
       writes its own
     - the read sees the earlier block's records: a block's writes complete
       before the next block's reads
   * - index ring
     - the writer fills a slot while the reader reads an earlier one
     - the writer never enters a slot until the reader has released it; the
       reader never reads a slot until its maps are complete
   * - reference ring
     - a fill word and an aligner read meet on one bank
     - the read goes first and the fill waits in the bank's queue; a read never
       sees a row slot before its fill is complete
   * - staging ring
     - a sample of the next superblock meets a beat of the previous one that
       has not drained
     - reconstruction stalls until that beat is written
   * - write-back pointer
     - a copy's reference meets a superblock still being written
     - the copy waits until the pointer passes the reference's last superblock
   * - configuration
     - a commit arrives while a frame runs
     - the running frame keeps its set and its watermark; the new set waits
       for the next FRAME beat
   * - STATUS bits 0 to 4
     - a W1C write clears a bit in the ``pclk`` cycle in which a status
       transfer sets it
     - the bit stays 1, because the new event wins over the clear
   * - AXI reads and writes
     - reference reads and write-back writes to the same address
     - cannot meet, since a copy reads only superblocks whose writes have
       completed
