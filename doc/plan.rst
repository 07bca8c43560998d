pibc plan
=========

``pibc`` reconstructs the palette-coded and intra block-copied blocks of AV1
screen content in one decoder pipe. The entropy decoder sends it block
descriptors, palettes and color indices, and the inverse transform sends it
residuals. For each block the unit either builds the palettes and looks up the
color of each index, or copies samples from an already decoded part of the
same frame. It adds the residual, clips to 10 bits and streams the samples
east to the next stage of the pipe. It also writes each superblock back to
frame memory, because later copy blocks read their references from there.
Blocks of any other mode arrive already reconstructed on the residual stream
and pass through with a zero prediction, so the unit writes back every sample
of the frame.

The block is one flat level on ASAP7 with seven metal layers (M1 to M7),
clocked at 941 ps, with 4 lanes, 136,631 standard cells at synthesis and 17
SRAM macros. What is seen at the ports and registers is specified in the *pibc
interface*, and the streams between the units in the *pibc unit interfaces*.
Figures marked (estimate) rest on a hand calculation, a typical-only SRAM
model or an abstract, and are replaced by measured figures as runs land.

Data flow
---------

``desc_in`` registers each descriptor beat at the port, queues it and sorts it
by kind. FRAME, TILE and BLOCK beats go to ``block_seq``, PALETTE beats to
``pal_build`` and INDEX beats to ``idx_write``. ``block_seq`` tracks the frame,
the tile and the superblock, and offers each block on a separate job stream
to the units that work on it, so a slow unit delays only its path.

On the palette path, ``pal_build`` reads the above and left records from the
palette cache, merges them into the sorted cache, assembles the Y, U and V
palettes and writes the block's records. ``idx_write`` writes each
anti-diagonal segment of up to eight indices into the index banks, one index
to each bank. Once a block's maps are complete, ``idx_read`` reads ``LANES``
indices a cycle in transform-block order and looks up their colors.

On the copy path, ``bv_check`` checks each block vector and holds a valid
block until the write-back pointer covers its reference. ``ref_fetch`` issues
the AXI reads, splits U and V into separate words and fills the reference
banks. ``ref_align`` funnels the words to ``LANES`` samples at the vector's
offset and averages chroma on half-sample vectors. A rejected vector issues no
reads, and ``ref_align`` gives zero prediction beats for its block.

``recon`` adds the residual beat from ``resid_in`` to the palette, copy or
zero prediction, clips it and drives the sample port through a skid buffer.
It passes each beat with its position to ``wb_stage``, which packs it into
the staging banks and writes each 32-byte beat to memory once all of its
samples are there. When all B responses of a superblock have returned, the
write-back pointer advances and ``bv_check`` can release the copies that wait
for it.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - ``desc_in``
     - ``u_desc_in``
     - port register, FIFO and parser of the descriptor stream
   * - ``resid_in``
     - ``u_resid_in``
     - port register and FIFO of the residual stream
   * - ``block_seq``
     - ``u_seq``
     - block order, job streams, superblock count, the captured configuration
       taken at each FRAME beat
   * - ``pal_build``
     - ``u_pal_build``
     - palette cache merge, palette assembly, palette records
   * - ``idx_write``
     - ``u_idx_wr``
     - masked writes of anti-diagonal segments into the index banks
   * - ``idx_read``
     - ``u_idx_rd``
     - index reads in transform-block order, map extension, color lookup
   * - ``bv_check``
     - ``u_bv_check``
     - vector checks, wait on the write-back pointer
   * - ``ref_fetch``
     - ``u_ref_fetch``
     - AXI reads of reference rows, U and V split, bank fills
   * - ``ref_align``
     - ``u_ref_align``
     - funnel to the vector's offset, chroma average
   * - ``recon``
     - ``u_recon``
     - residual add, clip, sample port
   * - ``wb_stage``
     - ``u_wb``
     - staging, AXI writes, B responses, write-back pointer
   * - ``axi_port``
     - ``u_axi``
     - register slices on the five AXI channels
   * - ``apb_regs``
     - ``u_apb``
     - registers, status, interrupt, both clock-domain handshakes

The configuration set crosses from ``pclk`` to ``clk``, and status returns,
by two four-phase level handshakes. A request is held until it is
acknowledged, and both then return to 0. The reset value on each side is
therefore the idle state, and a reset of one side never looks like a request.
The payload is held stable from request to acknowledge, so the crossing check
treats it as qualified data. Each domain has a ``reset_sync``, and each core
unit a ``clock_gate``.

Memories
--------

Each macro has one port, except the index banks, which have one read port and
one masked write port. Only the index banks have a write mask, so the other
macros are always written a whole word at a time.

.. list-table::
   :header-rows: 1

   * - role
     - instances
     - macro
     - words x bits
     - size (um)
     - use per cycle
   * - palette cache
     - ``u_pal_ram``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.80
     - one access
   * - index banks
     - ``u_idx_bank[0..7]``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 8.36 x 33.60
     - one masked write and one read in each bank
   * - reference banks
     - ``u_ref_bank[0..3]``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.00
     - one access in each bank, reads before fills
   * - staging banks
     - ``u_wb_bank[0..3]``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.00
     - one access in each bank

The palette cache holds one record for each 4-sample column of the superblock
(above records) and one for each 4-sample row (left records), 32 of its 64
words. A record (Y and U palettes and their sizes, 168 bits) fits one word.
Each palette block reads two records, and every block writes one record for
each 4 samples of its width and of its height. A 4x4 block without chroma
writes two records in its two output cycles, so a run of such blocks uses the
port in each cycle. Larger blocks leave it idle most of the time.

The index banks take up to eight indices of one anti-diagonal segment a cycle.
An index at column c goes to bank c mod 8, and the eight positions of a
segment lie in eight different columns, so no two of them share a bank. A
word holds sixteen 4-bit indices of one bank, from two or more rows, so the
two rows of a 4-wide transform beat come from one word in each of four banks.
A read of eight samples along a row touches each bank once, and with 4 lanes
a read of four samples touches four banks. Every bank reads the same word
address in a beat, because the column bits of a slot never carry into the
word.

The reference banks hold eight samples a word, with U and V in separate
words, in both builds. The word of column group g in row slot r is placed in
bank (g + 2r) mod 4, where g counts 8-sample groups from the one that holds
the row's first reference sample. Two groups next to each other in a row
then lie in adjacent banks, and the same group in two adjacent rows
lies two banks apart, so the words of one beat lie in different banks (rows 0
and 2 of a three-row beat aside, which read row 0 a cycle ahead).
``ref_fetch`` writes a fill word when its R beat arrives, and in the word
that holds the last frame column it copies that column into the samples to
its right. A bank read therefore returns samples that ``ref_align`` uses as
they are. The bottom edge is clamped by the fetch addresses. An R beat fills
two words (16 luma samples, or eight U and eight V samples), and each bank
has a write queue of three words, so a fill word waits only while its bank
is being read.

A beat reads two words in each row that it uses, the word of its first
sample and the next one. It uses one row, a second row for a vertical
half-sample, and with 8 lanes a third when a two-row beat has a vertical
half-sample. The next word is needed when the phase within the word plus the
horizontal half-sample exceeds 8 - n, where n is the number of samples of
the row in the beat (8, or 4 for a two-row beat and with 4 lanes). The
aligner keeps the words of earlier beats and reads a bank only for a word
that it does not hold. The rates below come from a unit testbench of
``ref_fetch`` and ``ref_align`` with back-to-back copy blocks whose vectors
are odd in x and y, an output that is always ready, and R beats at one a
cycle, 20 cycles after their AR.

.. list-table::
   :header-rows: 1

   * - blocks and transforms
     - beats a cycle, 8 lanes
     - beats a cycle, 4 lanes
   * - 64x64, 64x64 luma and 32x32 chroma transforms
     - 1.00
     - 1.00
   * - 64x64, luma transforms from the halving at random
     - 0.94
     - 1.00
   * - 64x64, 4x4 transforms in every plane
     - 0.76
     - 0.96
   * - 16x16 and 32x32, 4x4 transforms in every plane
     - 0.75
     - 1.00

With 4 lanes the sample port takes one beat every second cycle, that is one
``cpp`` beat a cycle, so the copy path keeps up with every mix above except
large blocks with 4x4 transforms throughout (96%). With 4 lanes the first
beat of each pair in a 4-wide transform waits until the rows of both beats
are filled, so that the second follows in the next cycle. The halves of any
other pair read the same rows, and a row is read only once it is filled, so
a fill never holds a second half back.

The staging banks hold one superblock at 10 bits a sample. ``wb_stage`` writes
one word for each beat of eight samples, and the drain reads 160 bits for each
write-back beat. With 8 lanes that is one write and, averaged over a
superblock, one read a cycle, and with 4 lanes half of each. The layout and
the order of the accesses are given under Staging and drain.

Throughput
----------

Superblock rate
~~~~~~~~~~~~~~~

A 64x64 superblock with 4:2:0 chroma holds 4,096 luma and 2 x 1,024 chroma
samples, 6,144 in all. At eight samples a cycle it takes 768 cycles. The
residual port carries exactly eight samples a beat, so it has no headroom and
sets the rate.

The lane count ``LANES`` (4 or 8) is set by the define ``PIBC_LANES`` of
``pibc_pkg``, and the same RTL builds at both values. With 4 lanes a
superblock takes 1,536 cycles, and the goal is ``sb_cycles * LANES / 8`` at
most 768. The ports keep their widths and formats, and every stream inside
that carries samples carries ``LANES`` of them. With 4 lanes a ``tx_walk``
beat is four consecutive samples of one row, so the 4-lane beats are the
halves of the 8-lane beats in the same order, lanes 0 to 3 first. A
transform block is at least 4x4, so a pair never spans two transform blocks.
``LANES`` is chosen by the cell counts of trial synthesis at both values
(see Lane count under Size).

Index port
~~~~~~~~~~

The index maps arrive along anti-diagonals, each cut into beats of at most
eight, so a map of w by h takes one beat for each anti-diagonal of up to eight
positions and more for longer ones. The UV map serves both U and V, so it is
written once and read twice. A block also takes one BLOCK beat and up to three
PALETTE beats on the same port.

.. list-table::
   :header-rows: 1

   * - palette block
     - Y beats
     - UV beats
     - index write cycles
     - output cycles
     - descriptor beats
     - samples a cycle
   * - 64x64
     - 568
     - 156
     - 724
     - 768
     - 728
     - 8 (output-limited)
   * - 64x32, 32x64
     - 284
     - 78
     - 362
     - 384
     - 366
     - 8 (output-limited)
   * - 64x16, 16x64
     - 142
     - 39
     - 181
     - 192
     - 185
     - 8 (output-limited)
   * - 32x32
     - 156
     - 46
     - 202
     - 192
     - 206
     - 7.5
   * - 32x16, 16x32
     - 78
     - 23
     - 101
     - 96
     - 105
     - 7.3
   * - 32x8, 8x32
     - 39
     - 19
     - 58
     - 48
     - 62
     - 6.2
   * - 16x16
     - 46
     - 15
     - 61
     - 48
     - 65
     - 5.9
   * - 16x8, 8x16
     - 23
     - 11
     - 34
     - 24
     - 38
     - 5.1
   * - 8x8
     - 15
     - 7
     - 22
     - 12
     - 26
     - 3.7
   * - 16x4 or 4x16, with chroma
     - 19
     - 11
     - 30
     - 16
     - 34
     - 3.8
   * - 16x4 or 4x16, without chroma
     - 19
     -
     - 19
     - 8
     - 21
     - 3.0

Descriptor beats are the index write cycles plus one BLOCK beat and three
PALETTE beats (fewer when a block has no chroma palette). The last column is
the index-limited rate, the samples of the block over the larger of its
descriptor beats and output cycles, when a stream holds nothing but blocks of
that size. A superblock of 8x8 palette blocks thus takes 64 x 26 = 1,664
cycles, and one of 16x16 palette blocks 16 x 65 = 1,040 cycles. Palette blocks
with a side of 64 keep ahead (a 64x64 block by 40 cycles). Smaller ones fall
behind, and the writer catches up during copy and pass-through blocks, which
take a single BLOCK beat.

With 4 lanes the index port needs the same descriptor beats, and the output
cycles of every palette block double. Blocks of 16x16 and larger are then
limited by the sample port, and only 8x8 blocks (26 beats for 24 output
cycles), 16x4 and 4x16 blocks with chroma (34 for 32) and without chroma (21
for 16) stay limited by the index port. A superblock of 8x8 palette blocks
thus still takes 1,664 cycles, and one of 16x16 palette blocks takes 1,536.

The index banks form a ring of block slots. A 64x64 block's maps hold 5,120
indices, 40 words in each bank, and a 32x32 block's maps 1,280 indices, 10
words in each bank. The 128 words of a bank hold the maps of three 64x64
blocks or twelve 32x32 blocks at once, including the block being read.

Job queues
~~~~~~~~~~

``desc_in`` delivers the descriptor stream in order through one head, so a
unit that does not take its beat stops the stream for all. The queues below
let the stream run ahead of the readers across the start of a block.

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - reason
   * - ``pb_job``, ``iw_job``, ``cp_job``
     - 2 jobs
     - these units keep up with the stream
   * - ``ir_job``
     - 4 jobs
     - bounds how far the stream runs ahead of the index reader
   * - ``rc_job``
     - 4 jobs
     - ``recon`` is the slowest consumer
   * - ``plt`` (in ``pal_build``)
     - 2 palettes
     - the next palettes are built while two wait for the index reader
   * - PALETTE beats (in ``pal_build``)
     - 3 beats
     - the Y, U and V beats of the next block wait for its job

``block_seq`` takes a BLOCK beat when every queue that gets the block has
room, and places the job in all of them at the same edge. ``idx_write``
allocates a block's ring slot in the cycle that its job arrives if the
writer is free, so it takes the first INDEX beat one cycle after the BLOCK
beat. A job that arrives while the writer is busy waits in one register
until the last index of the current block and until the ring has room.

Every ``tx_walk`` takes the next job while it walks the current one
(``AHEAD``), and its user keeps the next block's fields until the walk
starts, so consecutive blocks follow without a gap.

Palette path
~~~~~~~~~~~~

``idx_read`` gives one ``pp`` beat of ``LANES`` samples a cycle. A beat passes
six registers: the position slice, the bank address, the bank read data, the
slot pick, the lane route and the output slice. The first beat of a block
leaves 9 cycles after ``idx_read`` takes the block's job when nothing else is
in flight. ``idx_read`` starts a block once its job, its palettes and its
complete maps are there, and holds at most two blocks, one for each palette
register. Lanes past the coded width read the last coded column, and rows
past the coded height the last coded row.

Copy path
~~~~~~~~~

``ref_align`` gives one ``cpp`` beat of ``LANES`` samples a cycle from two
stages after the bank read.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registers
   * - 1, launched by the banks
     - each role takes its bank word, the word of another role or its own,
       and each row is shifted to the beat's phase, keeping ``LANES`` + 1
       samples. A rejected beat clears the rows.
     - role words (6 with 8 lanes, 4 with 4 lanes), shifted rows
   * - 2
     - each lane picks its four taps and forms the rounded four-input sum,
       the left or upper sample standing in for a tap that the vector does
       not use
     - output queue entry

The role registers are the banks' read data registers and also hold the
words that later beats reuse. The output queue holds 6 beats and is counted
from the issue, so the funnel never overflows it. ``ref_fetch`` keeps a plan
queue of 2 jobs, and ``ref_align`` a job register, two job contexts (the job
being walked and the one being prepared), a placed-beat slice of 2 and an
issue register.

Reconstruction
~~~~~~~~~~~~~~

``recon`` joins the ``tx_walk`` position, the prediction beat (``pp``,
``cpp``, or zero for any other block) and a residual beat when all three are
valid and its queue has room. The operands are registered at the first edge,
and the residual is added and clipped to 0..1023 on the way into a queue of
four beats, which counts the operand stage as an entry. With 8 lanes the
sample port and ``wb_stage`` take each beat in the same cycle.

With 4 lanes a residual beat serves two 4-sample beats: lanes 0 to 3 go with
the first and lanes 4 to 7 with the second, and the residual beat is taken
with the second. ``wb_stage`` takes the first result on its own and ``recon``
keeps its 40 bits. When ``wb_stage`` takes the second, both enter the sample
port register as one beat of eight, with the plane and last of the second.

.. list-table::
   :header-rows: 1

   * - at most, a cycle
     - 8 lanes
     - 4 lanes
   * - samples reconstructed
     - 8
     - 4
   * - ``tx_walk``, ``pp``, ``cpp`` and ``rb`` beats
     - 1 (8 samples)
     - 1 (4 samples)
   * - residual and sample port beats
     - 1
     - 0.5

AXI channels
~~~~~~~~~~~~

An AXI beat is 32 bytes, 16 luma samples or eight U and V pairs. A reference
row of a 64-wide copy block is 128 bytes, which spans five beats unless it is
aligned. Write-back takes one single-beat write for each 32 bytes of the
superblock.

.. list-table::
   :header-rows: 1

   * - channel
     - transfers a superblock (64x64 copy blocks)
     - load over 768 cycles
   * - AR
     - 96 bursts (64 luma rows, 32 chroma rows), one more for each row split
       at 4 KB
     - 13%
   * - R
     - 480 beats (64 x 5 + 32 x 5), 485 with a vertical half-sample vector
     - 62% (63%)
   * - AW, W, B
     - 384 (256 luma and 128 chroma beats)
     - 50%

Copy blocks of 32x32 read 576 beats a superblock (75%, 77% with a vertical
half-sample vector). Smaller copy blocks read more than they output, because a
short row still costs two beats when it crosses a beat boundary. Blocks of
16x16 need 768 to 800 beats a superblock, about the R channel's capacity, and
8x8 blocks 1,536 to 1,664 beats, so a stream of 8x8 copy blocks runs at about
four samples a cycle.

With at most 64 writes outstanding, write-back sustains its 0.5 beats a cycle
as long as the round trip from ``wb_stage`` issuing an AW to retiring its B
averages at most 128 cycles, the same bound as for reads (estimate). The
plan's first limit of 16 writes held only up to 32 cycles, which the
testbench's memory model (32 cycles at the port) already exceeded. Reads sustain a 64-wide copy if the first R beat of a
burst returns within about 128 cycles of its AR (16 bursts of five beats at
0.625 beats a cycle), and a 32-wide copy within about 64 cycles (estimate).
Longer latencies lower the superblock rate in proportion.

Measured at 4 lanes, the workload run (``+test=workload +axi_latency=N``,
which answers every read and write N cycles after its request at the port)
keeps the throughput goal's 768 (``FIGURE sb_cycles 1536``) up to N = 128 and
gives 788 at N = 160.

Reference ring
~~~~~~~~~~~~~~

The reference banks form a ring of 64 row slots of 16 words, four in each
bank. ``ref_fetch`` gives each copy job the next consecutive slots, its luma
rows first and then its chroma rows (one more for a vertical half-sample),
and word w of slot s lies at address {s mod 64, w / 4} of bank
(w + 2s) mod 4. A luma row uses words 0 to 8, a chroma row keeps U in words 0
to 4 and V in words 6 to 10. Slots are counted modulo 128 and placed modulo
64, both even, so the slots of consecutive rows alternate in parity across
every wrap and the bank rule holds on both sides of it.

A 64x64 copy block needs 97 slots (64 luma and 33 chroma rows) and a 32x32
block 49, so the ring never holds a whole 64x64 reference at once. The fetch
sends a row's AR only while fewer than 64 slots lie between that row and the
oldest slot in use. The aligner frees the rows above the current one
whenever it walks a transform block that reaches the right edge of the block
or of the coded plane, so the chroma rows of a 64x64 block are fetched while
its lower luma rows are read.

Each R beat fills two words: 16 luma samples, or eight U and eight V samples
into words w and w + 6. A luma word outside the row (the half of the first
beat before the reference, and words past the last one) is not written.
The fill register holds the beat until the write queues of both its banks
have room, and both words then enter them in the same cycle. A full queue
holds the R channel back through the fill register. A bank writes the head
of its queue in every cycle in which the aligner does not read it. A row
counts as filled once every queue has written past its last word, which the
aligner sees three cycles late, and a beat issues only when all of its rows
are filled.

Staging and drain
~~~~~~~~~~~~~~~~~

The staging banks hold 4 x 256 x 64 = 65,536 bits, and a superblock needs
6,144 x 10 = 61,440 bits. The 4,096 spare bits cover 51 beats of eight
samples, which is not enough to hold a block back until it is complete.
Write-back therefore drains each AXI beat as soon as its samples are
reconstructed, in the order given in the *pibc interface*, section AXI4
master. Inside ``wb_stage``, positions outside the coded plane count as
complete, so a beat that the right edge of the coded plane cuts in half
drains as well.

Staging layout
..............

A group is an 8x4 area of one half of the AXI beats: eight luma columns, or
eight columns of one chroma plane. It has four slots of eight samples, one
row each, or two rows of four for a 4-wide transform. A slot keeps 64 bits in
a bank word and 16 bits in the group's side word. The banks have no write
mask, so the 16-bit parts wait in the open table until the group is complete,
and the side word is then written in one access. Two groups that form the
same AXI beats (the left and right luma halves, or U and V) make a pair.

The four words of a pair and row pair lie at one address, one in each bank.
The bank of a word is {half XOR row pair, row parity XOR column parity}, where
the column parity is that of the pair. Two items next to each other in a row
or in a column therefore read different banks, and the beat written next
seldom needs a bank that the item made just before it reads.

.. list-table::
   :header-rows: 1

   * - addresses
     - content
   * - 0 to 127
     - luma words, address {pair, row pair}
   * - 128 to 191
     - chroma words, address {pair, row pair}
   * - 192 to 239
     - side words, one for each group, in bank {column parity, half}

At 4 lanes ``recon`` sends beats of four samples, the halves of the 8-lane
beats in order. ``wb_stage`` joins each pair of halves into one beat of eight
samples ahead of its input register, so the layout is the same at both lane
counts. A 64-bit word cannot be written from half a beat, because the banks
have no write mask. The second half of a 4-wide transform beat is the next
row, so the joined beat is a two-row beat as at 8 lanes. ``wb_stage`` then
takes at most one beat every second cycle.

Accepting a beat
................

A beat passes four registers on its way into the banks. Each of the first two
is a slice with a skid entry and a registered ready, so no decision reaches
back to ``recon`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - 1
     - ``u_rb_reg``
     - input slice (at 4 lanes after the join)
   * - 2
     - ``u_place_reg``
     - group, slot, bank, cut-off slots and superblock slot of the beat, all
       decoded; beats outside the coded plane are dropped
   * - 3
     - decision
     - open-table search, the checks below, and the take
   * - 4
     - update
     - bank write of the 64-bit word, open-table update, and the item if the
       beat completes rows

The decision holds the beat while:

* an entry of the open table holds the same group for an older superblock
  whose side word is not written yet;
* the table has no entry for a new group;
* the beat opens a fifth superblock;
* the item queue has fewer than two free entries;
* items of an older superblock are still waiting in the beat's band (see
  below).

The last check keeps a beat from overwriting a word that an older superblock
has not read yet. ``wb_stage`` counts the items made and not yet written out
in each band of four rows of a plane (16 luma and 8 chroma bands, a chroma
band holding the U and V rows), and keeps the superblock slot of the last
item made in each band. An item enters the count when it is made and leaves
it when its last row enters the output register, after every word of it has
been read from the banks. Because a beat is taken only when its band holds
no item of another slot, every item counted in a band has the band's slot,
and the check needs one lookup. The beat in the
update stage, whose item is not counted yet, is compared directly. Within one
superblock a word is written once and read after it is written, so beats of
the same superblock never wait. The check is conservative within a band and
costs nothing in the workload run.

Items
.....

An item is one or two rows of AXI beats (two for 4-wide transforms). The
second half of a row always arrives last (right after left, V after U), so
it makes the item. Where the coded luma plane ends in the middle of a beat,
the left half makes it. Items wait in the item queue in the order in which
they are made, which is the order of the writes on the AXI port.

The two luma halves of an item can come from blocks with different layouts,
two rows of four in one and rows of eight in the other (a 4-wide transform
beside a wider one). The item carries the layout of each half, the left one
as the last beat written to that group left it, and the output puts each
half in AXI order by its own layout. U and V of a pair always share their
layout, because they come from one block.

Drain
.....

The drain takes items from the queue through two stages and a set of drain
buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - select
     - takes the next item and looks up the parts of its side words in the
       open table and in a cache of the last two side words read from the
       banks. A group that is no longer in the table has its side word in
       the bank, because an entry is reused only after its side word is
       written. Both look-ups match the group and the superblock slot. The
       cache takes the side words in turn as they arrive from the banks,
       and drops the entries of a slot when a new superblock takes it
   * - staged
     - multiplies the item's first row by the stride, and waits for a free
       buffer
   * - buffer
     - holds the item's main words in bank order and its side parts, 320
       bits. Reads start in the cycle in which the item takes the buffer.
       Each bank that no write uses in a cycle is read for the oldest buffer
       that needs it, the main word before the side word, and the item taking
       a buffer comes last. The word arrives in the buffer one cycle later
   * - output
     - when the oldest buffer is complete, one row is put in AXI sample order
       into the output register, which offers AW and W to ``axi_port``. The
       second row of an item takes the address of the first plus the stride

Writes have priority over reads in every bank. The side word of a complete
group is chosen a cycle ahead and written when the update stage does not use
its bank.

.. list-table::
   :header-rows: 1

   * - setting
     - 8 lanes
     - 4 lanes
   * - item queue
     - 64 items
     - 16 items
   * - drain buffers
     - 4
     - 2
   * - open-table entries
     - 12
     - 12
   * - side-word cache
     - 2
     - 2
   * - writes in flight on AXI
     - 64
     - 64

During a V plane at 8 lanes the items are made at one a cycle, and each needs
two main reads and a share of a side read, beside the write of the next beat.
The drain then falls behind by up to 46 items (workload run), which the queue
of 64 absorbs and which drain during the next luma plane. At 4 lanes items are
made at most every second cycle and the drain keeps up with two buffers. The
queue of 16 covers the write-back beats that a memory holds back for 32
cycles of a V plane.

From the cycle in which ``rb`` hands over the beat that completes a row to the
first cycle of ``aw_valid`` at ``wb_stage`` takes 9 cycles at 8 lanes and 10
at 4 lanes. ``axi_port`` adds one register before the port.

The workload run gave no staging stall at either lane count (770 cycles a
superblock with 8 lanes, 1,536 with 4), so the staging no longer sets the
rate.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run sends at least eight superblocks of 64x64 and 32x32 blocks,
half palette and half copy by area, with unaligned valid vectors (some of them
odd) and residuals on all blocks. It prints ``FIGURE sb_cycles N``, the mean
cycles a superblock from the first sample of the second superblock to the last
sample of the last, and ``FIGURE lanes N``. The goal is ``sb_cycles * lanes /
8`` at most 768. The small-block run sends four superblocks of 8x8 and four
of 16x16 palette blocks and prints their cycles a superblock, which the
index port limits to 1,664 and 1,040 with 8 lanes, and which are 1,664 and
1,536 with 4 lanes (see Index port).

The workload is one 512 x 128 frame in one tile, two rows of eight
superblocks, and every block has chroma. Its 38 blocks and their transforms
are listed below. Transform sizes were drawn once among the legal sizes of
each block, and the copy vectors cycle through six kinds: unaligned in x, in
y or in both, and odd in x, in y or in both. Copies with 8x8 and 16x16 luma
transforms leave raster order and follow transform_tree.

.. list-table::
   :header-rows: 1

   * - block
     - luma transform
     - chroma transform
     - palette blocks
     - copy blocks
   * - 64x64
     - 64x64
     - 32x32
     - 2
     - 0
   * - 64x64
     - 32x32
     - 32x32
     - 2
     - 0
   * - 64x64
     - 16x16
     - 32x32
     - 1
     - 3
   * - 64x32
     - 16x16
     - 32x16
     - 0
     - 2
   * - 32x32
     - 32x32
     - 16x16
     - 3
     - 5
   * - 32x32
     - 16x16
     - 16x16
     - 4
     - 3
   * - 32x32
     - 8x8
     - 16x16
     - 5
     - 8

Palette and copy blocks each cover eight superblocks of area. No block is a
pass-through block, and no copy has 4-wide transforms.

The goal equals the rate of the ports, 768 sample beats a superblock, one
every cycle at 8 lanes and one every second cycle at 4 lanes. The workload
can therefore meet it only exactly, and every cycle that the queues do not
hide shows in ``sb_cycles``. At 650a556 the run gives 1,536 cycles with 4
lanes (768 scaled, 46 fill stalls hidden) and 770 with 8 lanes.

Timing
------

Stage budgets
~~~~~~~~~~~~~

A stage has the period less the setup uncertainty, a 5% derate, and the
flops' clock-to-output and setup, all at the slow corner. A stage whose
ends sit on different branches of the clock tree also loses the skew and the
derate on the diverging branches. The SRAM models are typical only, so their
figures carry a further 10% derate.

.. list-table::
   :header-rows: 1

   * - stage
     - arithmetic (ps)
     - budget for logic and wire
   * - between registers on one branch
     - 941 - 28 - 47 - 80 (clock-to-output) - 26 (setup)
     - about 760 ps
   * - between registers on different branches
     - 760 - 80 (skew) - 20 (derate on diverging branches, estimate)
     - 650 ps planned (660 computed)
   * - launched by an SRAM
     - 941 - 28 - 47 - 240 (218 ps with 10%) - 26 - 80 - 20
     - 500 ps
   * - ending at an SRAM input
     - 660 - 29 (setup of 50 ps with 10%, against 26 ps)
     - about 630 ps
   * - ending at an SRAM clock gate's enable
     - 630 - 45 (the gate's own delay, by which its clock is early) - 8
       (setup of 58 ps against the macro's 50 ps)
     - about 580 ps

The SRAM clock pins are on the register tree, so a stage that starts or ends
at a macro is counted as crossing branches. A path that would cross more than
about half the die gets an extra register stage.

Write-back pipeline
~~~~~~~~~~~~~~~~~~~

Every decision in ``wb_stage`` starts from registers. The input slice, the
placed-beat slice and the output register keep ``recon``, the open-table
search and the AXI slices apart. The arithmetic of the addresses is spread
over the stages that an item passes anyway: the superblock base takes two
cycles after the first beat of a superblock (product, then sum), the row
offset is a 6 x 13-bit product in the staged stage, and the base is added
when the item takes its buffer. The oldest drain buffer is kept as a one-hot
register, so the row select of the output needs no decoder.

Each of the four superblock slots keeps the luma and the UV base of its
superblock at (sb_x, sb_y), in bytes ``LUMA_BASE + 64 sb_y LUMA_STRIDE +
128 sb_x`` and ``UV_BASE + 32 sb_y UV_STRIDE + 128 sb_x``. They are written
two cycles after the slot's first beat is taken. An item takes the base of
its own slot when it takes a drain buffer, at least four cycles after that
beat, and a slot passes to a new superblock only after the last B response
of the old one, so the base never changes under a waiting item.

The stride fields hold up to 8,191 units of 128 bytes, just under 1 MB. The
widest frame, 8,192 samples, needs 16,384 bytes a row in either plane (two
bytes a luma sample, four a U and V pair). The products are wide enough for
it: ``ref_fetch`` forms a 13-bit row times the stride in 27 bits of 128-byte
units, ``wb_stage`` a 7-bit superblock row times the stride in 20 bits, and
the largest offset, 8,191 rows of the largest stride, stays below 2^34
bytes.

Port budgets
~~~~~~~~~~~~

An external delay takes its share of the period at the SoC. What is left
inside is the period less the external delay and the setup uncertainty. It
holds the input buffer, the wire and setup of a port register, or the
clock-to-output, buffer and wire of an output.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - left inside
   * - descriptors (``desc_*``)
     - 330 ps
     - 583 ps
   * - residuals and samples (``resid_*``, ``sample_*``)
     - 380 ps
     - 533 ps
   * - AXI (``m_axi_*``)
     - 470 ps
     - 443 ps
   * - APB (``apb_*``, on ``pclk``)
     - 2.0 ns
     - 1.88 ns

Port budgets count from the mean clock arrival at the registers, so each
port register must sit within 5% of the period (47 ps) of that mean. The four
ready inputs (``sample_ready``, ``m_axi_awready``, ``m_axi_wready``,
``m_axi_arready``) drive only the load enables of their output register and
skid entry. ``m_axi_wready`` has the largest tree, about 580 enables for the
256 data bits, 32 strobes and their skid copies, about three buffer levels
(estimate).

Copy path latency
~~~~~~~~~~~~~~~~~

The copy path takes at most six cycles, from the edge at which a reference
bank latches the first address read for a sample beat to the edge at which
``sample_data`` changes with that beat. This holds for every beat while
``sample_ready`` is 1 and the beat's residual is waiting at ``recon``,
because an output or residual stall holds the beat in the queues. A beat
whose words are all held from earlier beats reads no bank and has no latency
of its own.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - reference bank address
   * - 1
     - funnel stage 1, role words and shifted rows (a stage launched by an
       SRAM)
   * - 2
     - funnel stage 2, taps and chroma average, ``ref_align``'s output queue
   * - 3
     - ``recon`` operand register
   * - 4
     - ``recon`` queue, residual added and clipped on entry
   * - 5
     - sample port register, ``sample_data`` changes

Two kinds of beat use the spare edge. With 4 lanes the first half of a sample
beat waits for the second, which reaches ``recon`` one cycle later, so
``sample_data`` changes at edge 6. With 8 lanes a beat of three rows (a 4-wide
chroma transform with a vertical half-sample) reads row 0 one cycle ahead,
because rows 0 and 2 share their banks, and also takes six cycles. No edge is
left for a register stage on the way from ``ref_align`` to ``recon``, although
that hop runs from below the reference banks to the east edge, about 200 um
and more than half the core width. The hop must therefore close within one
stage, and the handshake across it must start from registers on the
``recon`` side.

``make check-latency`` runs the ``copy`` case at both lane counts with each
copy offered into an empty pipeline, ``sample_ready`` at 1 and the residuals
ahead. It watches the reference bank ports, gives each read to the beat that
needs the word by the ring layout under Reference ring, and measures every
beat of every copy. It fails above six cycles.

Clocks and resets
-----------------

The block has two functional clocks, and a shift clock for scan.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``clk``
     - 941 ps
     - 28 ps, 8 ps
     - every unit, including the core side of ``apb_regs``
   * - ``pclk``
     - 4.0 ns, asynchronous to ``clk``
     - 120 ps, 8 ps
     - the registers of ``apb_regs`` and the APB side of both handshakes
   * - shift
     - 10 ns on both clock ports
     - 28 ps, 8 ps
     - mode ``shift`` only

Both resets are asynchronous at the pins. Each passes through the two flops
of the domain's ``reset_sync`` and then acts synchronously, active low, on the
control registers of that domain. Wide datapath registers have no reset. A
reset reaches the registers two or three cycles of its clock after the pin
changes, and the clock must run meanwhile. Hold ``rst_n`` or ``presetn`` low
for at least eight cycles of its clock, so that the synchronizer, the clock
gates and all registers see it. A transfer that completes in the
cycles between the pin falling and the reset taking effect is lost with the
rest of the state. The outcome of a reset of one domain alone is given in the
*pibc interface*, section Resets.

Clock gating
~~~~~~~~~~~~

Each core unit has a ``clock_gate`` (an ``ICGx1`` cell or larger) at the
root of its branch. The top opens it by the rule in the *pibc unit
interfaces*, which holds it open while the core reset is asserted, so gated
registers always see the reset. The gate's clock arrives before that of the
registers it feeds (about 100 ps, estimate), so its enable has about 650 ps.
The gates of ``desc_in`` and ``resid_in`` see a valid from a pin, so they
are placed next to their pins and their enable is budgeted like a port
input. ``axi_port`` has no gate and runs on ``clk``, because R and B beats
arrive without notice. Each gate takes ``scan_en`` on its test enable.

A memory is clocked by the gate of the unit that holds it, and two kinds of
memory take their writes from another unit. The index banks sit in
``idx_read`` and take their writes from ``idx_write``, so ``idx_read`` counts
a write enable from ``idx_write`` as work and its gate is open in every cycle
with an index write. A palette block's job also waits in ``ir_job`` or in
``idx_read`` from before its first index write to after its last read, so the
gate is open for that reason as well. The reference banks and their write
queues sit in ``ref_align``, whose gate opens while ``ref_fetch`` offers a
fill word and stays open until every queue has drained into the banks.

Macro clock rule
^^^^^^^^^^^^^^^^

Each of the 25 macro clock pins has a gate of its own in the memory's
wrapper (DR-42), an ``ICGx1`` opened by the unit's enable and the port's
enable together, or by the core reset. The rule below holds at the pins
of the macro instances, as the macros see them, and the top-level bench
checks it in every run (tb/README.rst, section Macro clock rule).

.. list-table::
   :header-rows: 1

   * - macros
     - instances
     - clock pin
     - enable that opens it out of reset
   * - palette cache, ``fakeram7_64x256``
     - ``u_pal_build.u_pal_ram.u_macro``
     - ``clk``
     - ``ce_in`` (``pal_build``'s ``ram_ce``)
   * - index banks, read ports, 8 x ``fakeregfile_128x64``
     - ``u_idx_rd.g_bank[0..7].u_idx_bank.u_macro``
     - ``rclk``
     - ``ren_in`` (the bank's address enable while ``idx_read`` is not stalled)
   * - index banks, write ports
     - the same
     - ``wclk``
     - ``wen_in`` (the bank's write enable from ``idx_write``)
   * - reference banks, 4 x ``fakeram_256x128``
     - ``u_ref_align.u_ref_bank[0..3].u_macro``
     - ``clk``
     - ``ce_in`` (the bank's chip enable)
   * - staging banks, 4 x ``fakeram_256x64``
     - ``u_wb.u_wb_bank[0..3].u_macro``
     - ``clk``
     - ``ce_in`` (the bank's chip enable)

- Out of reset, a macro clock pin pulses at an edge of ``clk`` exactly when
  its port's enable is 1 for that edge. A pulse with the enable at 0 draws
  clock power for nothing, and the static drop counts on the gating (section
  Power grid, Static drop): 142 mW in the SRAMs with every pin clocked
  against about 98 mW gated (estimate). An edge with the enable at 1 and no
  pulse loses the access. The unit's own enable is 1 in every cycle with a
  memory access (section Clock gating above), so it never shuts an enabled
  port.
- In reset (``rst_n`` at 0), every macro clock pin pulses at every edge of
  ``clk``. The gate stays open, like the unit's, because the enables come from
  registers that are unknown until the unit's first reset edge. An open gate
  gives the macro a known clock from the first edge, where a gate on an
  unknown enable would give it an unknown one.
  ``scan_en`` stays 0 in both cases; in scan shift every gate is open.
- The core reset alone decides. A reset of the APB domain (``presetn``)
  leaves the core, and the rule, out of reset.
- The rule leaves out three edges at each reset, which the synchronizers make
  uncertain at the pins: the first edge after ``rst_n`` falls (the reset
  reaches the gates at once, but a netlist started from a random state takes
  its first assertion at that edge), and the first two edges after ``rst_n``
  rises, while the two-flop ``reset_sync`` still holds the core reset.

Floorplan
---------

Size
~~~~

The outline is a rectangle 1.6 times as wide as it is tall, sized for 47%
utilization (cells and macros over the core) and fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - palette cache, 33.25 x 46.80
     - 1,556
   * - index banks, 8 x 8.36 x 33.60
     - 2,247
   * - reference banks, 4 x 16.72 x 84.00
     - 5,618
   * - staging banks, 4 x 16.72 x 42.00
     - 2,809
   * - macros
     - 12,230
   * - standard cells, 50,000 at about 0.18 um2 (estimate)
     - 9,000
   * - core at 47%, 21,230 / 0.47
     - 45,170

At 1.6:1 the core is 268.8 x 168.0 um (width = sqrt(45,170 x 1.6)). The die
adds the flow's small margin around the core.

The estimate of 50,000 cells was far from the design, and the measured size
replaces it. At the second RTL freeze, with 4 lanes, synthesis gives 136,631
cells and 16,424.6 um2 of standard cells, 28,654.8 um2 with the macros. At
47% and 1.6:1 on the row and track grid (heights in steps of 2.16 um, eight
rows, and widths in steps of 0.432 um, eight sites) the core is 313.632 x
194.400 um (47.00%, 1.613:1) and the die 317.952 x 198.720 um, 2.16 um
wider on each side. This outline is fixed, and the figures below use it.
The first freeze (8 lanes, 146,909 cells and 17,714.8 um2) had a core of
320.544 x 198.720 um.

Lane count
..........

The specification plans 8 lanes and accepts 4 to 8 after trial synthesis, with
the throughput in proportion. The lane count is the one whose synthesized size
lies nearer the 50,000-cell estimate. Synthesis of 7dbaa99 at the slow corner
with the same settings gave 139,082 cells at 4 lanes and 158,068 at 8 (146,909
for the RTL frozen before the change, run record *Lane count*), so
``PIBC_LANES`` is 4. At 4 lanes that synthesis gave 16,820.1 um2 of standard
cells, against the 17,714.8 um2 from which the outline was frozen.

Regions
~~~~~~~

Data enters on the west edge and leaves on the east edge, and memory traffic
leaves on the north edge.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - northwest corner
     - palette cache, ``pal_build`` below it
   * - north, west of center
     - reference banks as two back-to-back pairs with their pins facing out,
       ``ref_fetch`` and ``ref_align`` below them
   * - north, center
     - AXI pin field (about 70 um) and ``axi_port``
   * - north, east of center
     - staging banks as two pairs of two stacked banks, ``wb_stage`` below
       them
   * - south, center
     - index banks in one row, ``idx_write`` on their west side, ``idx_read``
       on their east side, the crossbars in the row in front of the banks
   * - west
     - ``desc_in``, ``resid_in``, ``block_seq``, ``bv_check``
   * - east
     - ``recon`` and the sample port
   * - south
     - ``apb_regs``, scan ports, and the clock pin at the southwest corner

The north row sets the width. Its macros take 33.25 + 2 x 33.44 + 33.44 =
133.57 um: the palette cache, two reference pairs and the staging stacks
side by side. A 12 um channel lies in front of the palette cache and one
between the reference pairs, and 24 um lie east of the staging stacks for
their pins, ``recon`` and the sample port. On the frozen core this leaves
an AXI field of 128.1 um between the reference and staging groups, 2 um
halos aside, of which the 682 AXI pins take 66 um. The reference banks are
84 um tall, the staging stacks 88.32 um with the 4.32 um gap between their
banks, and the index row 33.6 um. Between the reference banks and the index
row 76.8 um of height remain, and 72.5 um below the staging stacks.

Each macro has its signal pins on M4 along its west edge in R0.
Macros sit flush with the core edge or at least 14 um from it, in R0, MY, MX
or R180 only, each with a 2 um halo. Soft blockages keep standard cells out
of the channels in front of macro pins. The north macros sit flush with the
north edge and the index banks flush with the south edge, because the supply
enters at those edges. The anti-diagonal writes and the transform-order reads
cross all eight index banks every cycle, so the crossbars sit along the row
of banks, not at one end of it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - pins
   * - west
     - ``desc_*``, ``resid_*``
     - 263
   * - east
     - ``sample_*``
     - 85
   * - north
     - ``m_axi_*``
     - 682
   * - south
     - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, scan
     - 107

The north pins are on M5 at two tracks a pin (0.096 um), 66 um for the 682
AXI pins, within the 70 um field. The east and west pins are on M4, and the
south pins on M5. The supply pins are described under Power grid.

Power grid
----------

Structure
~~~~~~~~~

M1 and M2 carry the standard-cell rails. M5 (vertical), M6 (horizontal) and
M7 (vertical) carry the straps. The straps on M6 and M7 take at most 30% of
those layers' tracks, both nets together. The shares below are measured by
the floorplan script, which counts a track as lost where a minimum-width
wire would come closer to a strap than the wide-metal spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share
   * - M7
     - 0.544 um wide, a VDD and a VSS strap 0.072 um apart in each 4.544 um
     - 29.3% of tracks
   * - M6
     - 0.544 um wide, one of each net in every 5.4 um
     - 26.7% of tracks
   * - M5, standard cells
     - 0.984 um wide, a VDD and a VSS strap 0.072 um apart in each 4.32 um
     - 22.8% of the width for each net, about half of the tracks
   * - M5, macro grids over the SRAMs
     - 0.984 um wide, 3.36 um pitch
     - 29% of the width for each net

The two straps of an M7 pair share one keep-out, so a pair gives each net
8% more metal than separate straps at the same track share. The via stacks
from the rails to the M5 straps are three cuts wide, as under a narrow
strap, so the wide straps take no more M3 tracks than the narrow ones did.
Each macro grid connects the SRAM's M4 supply pins to its M5 straps, which
meet the M6 straps above.

At global route on one placement of the 4-lane netlist, the grid left 35%
less M5 capacity than the second pass's grid, and 2% more M3 capacity. The
signal wires then took 7.2% of the M5 capacity and 24.7% of M3, with no
overflow (run record *Power grid and feed points*).

Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every M7 strap is a pin of its net over its whole length, from the south to
the north die edge. The SoC has no metal above M7, so nothing can land on a
strap from above. Its own M7 grid joins each strap at the north and south die
edges, and those strap ends are the only feed points. The IR-drop check is
fed at exactly these points, listed in ``signoff/pibc.power.toml``, because a
check fed over the whole pins would see none of the drop along the straps.
``make power-sources`` writes that file from the floorplan, and ``make
check-power-sources`` fails if the committed file no longer matches the
straps.

Static drop
~~~~~~~~~~~

Sign-off measures power and the static drop at the slow corner (SS,
0.63 V, 100 C), where the specification states its targets, so the limit of
3% is 18.9 mV on each rail. The SRAMs' drawn power is fixed, so their
current rises by a ninth from 0.7 V to 0.63 V. The figures below up to the
4-lane full pass were read at the typical corner (0.7 V, limit 21 mV).

The supply enters only at the two ends of the M7 straps, so every
milliampere drawn in the middle of the core travels about 100 um north or
south along the straps.

The SRAMs draw 7 mW for each reference bank and 4 mW for each of the
others, 80 mW together. With the workload's activity the logic drew 121 mW
in the first routed pass. The 4-lane netlist has about 5% less logic, so
you can take 115 mW for the logic (estimate). The block then draws 195 mW,
which is 279 mA at 0.7 V, and 164 mA of it is drawn by the logic.

For a core loaded evenly and fed along its north and south edges, the
drop is largest at mid-height:

::

   drop = I x R x H / (8 W)

Here I is the block's current, H and W are the core's height and width, and
R is the north-to-south sheet resistance of one net's straps. Each vertical
layer adds a share f of the width at sheet resistance rho, so 1/R is the sum
of f / rho over M5 and M7. For the frozen 4-lane core (313.632 x
194.400 um) H / 8W is 0.0774. The runs below used the netlist synthesized at
7dbaa99 (139,082 cells), whose core is 314.496 x 196.560 um, 1% taller.

Sign-off takes the kit's resistances, the platform's figures per micron at
each layer's least width.

.. list-table::
   :header-rows: 1

   * - layer
     - sheet resistance (ohm/sq)
   * - M3
     - 0.654
   * - M5
     - 0.463
   * - M6
     - 0.380
   * - M7
     - 0.401

A cut on V4 or V5 has 11.8 ohm and one on V6 has 8.2 ohm.

The first routed pass had R = 5.76 ohm/sq, and the model gives 128 mV for
it against 79.5 mV measured. The model overstates the drop because the
SRAMs, 40% of the current, sit within 90 um of a feed edge. The estimates
below therefore scale the model by 0.62, the ratio seen on the first pass.
The model gives the same drop on both rails, because each net has the same
straps.

The flow's own analysis (``analyze_power_grid``) was run with every grid on
one legalized placement of the 4-lane netlist. It was fed at the strap ends,
with the SRAMs at their stated power and the logic's 115 mW spread over the
cells by area. The same analysis of the first pass's grid read 98.5 mV on
VDD and 90.2 mV on VSS, while sign-off read 73.0 mV and 77.1 mV on that
pass (scaled to 195 mW). The last column applies those ratios (0.74 for VDD
and 0.85 for VSS).

.. list-table::
   :header-rows: 1

   * - grid
     - M7 straps, share of tracks
     - M5 straps, share of width for each net
     - R (ohm/sq)
     - model (mV)
     - flow, VDD / VSS (mV)
     - scaled to sign-off, VDD / VSS (mV)
   * - second pass
     - 0.544 um at 5.4 um, 26.6%
     - 0.12 um at 2.7 um, 4.4%
     - 2.88
     - 39
     - 53.7 / 48.2
     - 39.8 / 41.2
   * - pairs on M7
     - 0.544 um pairs at 4.544 um, 29.3%
     - 0.12 um at 2.7 um, 4.4%
     - 2.54
     - 34
     - 47.9 / 42.9
     - 35.5 / 36.7
   * - pairs on M7, wide M5, wide M6 (built)
     - 0.544 um pairs at 4.544 um, 29.3%
     - 0.984 um pairs at 4.32 um, 22.8%
     - 1.27
     - 17
     - 29.6 / 25.3
     - 21.9 / 21.6

The built grid reaches about 22 mV (3.1%) on either rail (estimate), which
is at the limit but not clearly within it. Sign-off on the routed design of
the 4-lane full pass read 25.6 mV on VDD and 28.6 mV on VSS, worst at the
macros, which draw 142 of the 179.5 mW (run record *First full pass*,
section Static drop). The model alone gives 17 mV. It
is optimistic because the standard-cell M5 straps stop at every macro, and
M5 takes its current from M7 only through the M6 straps. For that reason,
widening M6 from 0.288 to 0.544 um (26.7% of its tracks) lowered the flow's
figure by 7% in a trial with M5 pairs at 5.4 um.

No grid within the stated limits gives a clear margin. M7 is at its 30%
track limit. The M5 pairs already block about half of the M5 tracks in the
standard-cell area, and a denser M5 would leave too few tracks for the M5
pins on the north and south edges. M3 has 1.4 times the sheet resistance of
M5, and M3 straps that block 8% of its tracks would lower R by only about
5% (estimate), while the placer's pin access needs M3 in every row. The
remaining lever is the current. The SRAMs already sit flush with the feed
edges, so a margin of 10% below the limit needs about a fifth less power in
the logic (estimate). Sign-off's reading on the routed database decides,
and until then the drop stays an open item with its figure (run record
*Power grid and feed points*).

At the slow corner sign-off read 28.1 mV on VDD and 30.0 mV on VSS on the
4-lane full pass, at 174.9 mW. Its current file shows three causes. Each M7
strap carries its whole share from the feed square at the die edge to the
first M6 strap of its net, 5.1 um in at the south edge for VDD, and that
run took 17.5 of the 25.6 mV (typical) at the south index banks. Two clock
tree buffers stood in the 4.3 um gap inside an east staging stack, which no
M5 strap reaches. The SRAMs' clock pins drew about 62 mW on every edge of
their units' clocks, whether the bank was enabled or not.

The third grid therefore adds an M6 strap of each net next to the feed
edge where it had none, spaces the M6 pairs at 4.992 um instead of 5.4 um
(29.6% of the M6 tracks), and sets the macro grids' M5 straps at 2.4 um.
The gap inside each staging stack is blocked for cells, and the SRAM
wrappers gate each macro clock pin on its bank's enable (DR-42), which
lowers the SRAMs' power from 142 mW to about 98 mW and the block's to about
131 mW at the slow corner (estimate, from the SRAM models' clock-pin energy
and the workload's enable duty). The flow's analysis, fed at the strap-end
squares as sign-off is, read 28.1 mV and 27.9 mV on the full pass's grid
where sign-off read 28.1 mV and 27.6 mV at the same pins, so its figures
need no scaling. On the full pass's placement with the gated power it
gives 17.6 mV on VDD and 18.2 mV on VSS against 18.9 mV (estimate, run
record *Power grid and feed points*, section Static drop at the slow
corner). Both peaks lie at the lower east staging SRAM, and the margin on
VSS is 4%.

Clock tree
----------

The ``clk`` pin is at the southwest corner, but most registers and all SRAMs
serve the north and east edges. Skew is at most 80 ps, and insertion delay at
most 350 ps to match the other pipe's unit. Plan for 320 ps, so that matching
adds delay rather than finding it. SLVT cells stay under 35% of all cells.

The tree runs from the pin through a trunk and an H of the project's own to
eight taps, and from each tap through a tree that the tree builder makes down
to the leaf drivers. Every register and every SRAM clock pin hangs on a leaf
driver that stands at the center of its loads.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placement
     - delay at SS, estimated
   * - trunk
     - three BUFx16f (SLVT)
     - evenly on the line from the pin to the center of the area that the
       leaf drivers cover, about 85 um apart
     - 100 ps to the center
   * - H
     - 15 BUFx16f (SLVT): a root at the center and three levels below it
     - at the centers of the halves, quarters and eighths of that area
     - 110 ps
   * - tap trees
     - BUFx8 to BUFx16f (SLVT), one tree for each of the eight tap nets
     - by the tree builder
     - 60 to 100 ps
   * - leaf drivers
     - a clone of the unit's clock gate (ICGx5, SLVT) for each group of
       registers, an ICGx8DC (SLVT) for each SRAM clock pin, and a BUFx4f
       (SLVT) for each group of registers without a gate
     - at the center of the group, or at the SRAM pin
     - 17 to 46 ps

Each unit has one clock gate in the RTL. Before the tree is built, the gate is
split into clones with the same enable and test enable, one for each group of
nearby registers. A unit's registers are halved along the longer side of
their spread until a group holds at most 32 registers and its width and
height add up to 30 um or less. A clone drives its group directly, so every
register is one gate below a sink of a tap tree, and the tree builder
balances all the gates together. A clone with a small tree of its own below
it, as on the first pass, added two buffers to every gated path. The
registers without a gate (the AXI slices, the ``clk`` side of the APB
handshakes and the reset synchronizer) are grouped in the same way, and each
group gets a buffer of about a gate's delay, because registers left on a tap
net would arrive one gate early. The clones' enables hang on the nets of the
original gates, so the repair after the tree buffers them.

Each SRAM clock pin has a gate of its own in the SRAM wrapper, clocked by
the free core clock and enabled by the unit's enable and the port's chip
enable together, so an idle bank draws no clock power. The gate is placed
at the pin before the tree is built. A pin loads its driver like 50 flops
(25 fF), hence the largest clock gate of the kit. The gate stands where a
clone of the unit's gate stood before, so each macro branch still has one
gate and the insertion delay is unchanged.
The tree builder never sees a macro pin, so it builds no separate macro tree,
and the SRAMs arrive within the spread of the registers.

The H halves the longer side of its region at each level, so every tap is
reached through the same wire lengths, and each tap serves an eighth of the
area (about 77 by 97 um). The trunk and H buffers are fixed once they are
legalized, and their nets carry a non-default rule of double spacing at
the layers' own width. The global router is not held to M6 and M7 for them:
it places every clock net above the leaves on M4 to M7, and double width is
not in the width tables of M4 to M7. A rule of double width left Rect Only
violations on the H's M5 wires that the router did not clear in 60
iterations (run record *Trial of the 4-lane flow*). The tree builder is given only the eight tap nets and ``pclk``
(``-clk_nets``), so it leaves the trunk and H as drawn and builds no tree
below a leaf driver. A single tap net for the whole area gave seven levels
whose wires doubled back, and 36 ps more insertion delay.

After the tree, any leaf buffer of the tree builder that stands more than
2 um from the center of its registers is moved there before the repair. On
the clk tree the leaf drivers are placed at their centers from the start, so
this concerns the ``pclk`` tree, which is small and starts at its pin on the
south edge.

Clock wires are estimated with M5's resistance, which is pessimistic for
trunk and H wires on M6 and M7. The estimated tree meets both limits at the slow
corner with little room (347 ps against 350 ps), and stays above the 320 ps
planned. Routed, with its extracted parasitics, the tree of the 4-lane full
pass gives 55.3 ps of skew and 346.0 ps of insertion at the slow corner. The trials and the figures of each are in the run record *Clock
tree trials*.

Scan
----

All flops but the four of the two reset synchronizers, whose asynchronous
clear has no scan twin in the kit, are scan flops, stitched into eight chains (``scan_in[i]`` to
``scan_out[i]``) whose lengths differ by at most 10%. In mode ``shift``,
``scan_en`` is 1 and both clock ports carry the 100 MHz shift clock. The kit's
scan flop has only an inverted output, so the project's own
script swaps and stitches the flops in placement order. A chain that passes
from one clock tree to the other gets a lockup latch (``DLLx1``, transparent
while the launching clock is low) at that point, because the two trees have
different insertion delays. The ``pclk`` flops form the head of one chain. No
chain ends on the first stage of a synchronizer, because that flop captures
asynchronous data and would drive ``scan_out`` directly. The scan ports are
declared in the RTL, with the outputs tied low until insertion.

Watermark ECO
-------------

Release 1.3 adds the superblock watermark (SB_WATERMARK, STATUS bit 4 and
IRQ_ENABLE bit 4, see the *pibc interface*) to ``apb_regs`` as a functional
ECO of release 1.2's routed database. The RTL of 1.2, its bench and its flow
stay as they are, so that make rebuilds 1.2's final database. The change is a
patch (``eco/watermark.patch``) that make applies to a copy, and the ECO is a
script of eight steps on a copy of 1.2's final database (``flow/watermark.mk``):

.. list-table::
   :header-rows: 1

   * - step
     - database
     - what it does
   * - 1
     - ``1_2_yosys.v``
     - synthesizes the patched RTL with 1.2's settings, which is the ECO's
       ``files.synth``
   * - 2
     - ``7_1_cones.odb``
     - proves each ``apb_regs`` register of 1.2 equal or changed (Yosys
       ``equiv_simple``, then SAT), copies the patched fan-in cones of the
       changed and new registers into the database, and removes the gates
       that then drive nothing
   * - 3
     - ``7_2_unfill.odb``
     - removes the fillers, so that the new cells find free sites (W-3)
   * - 4
     - ``7_3_place.odb``
     - places each new cell among the cells it connects to, then legalizes
       with every start cell locked
   * - 5
     - ``7_4_scan.odb``
     - makes the new flops scan flops, clocks each from the nearest leaf buffer
       of its own tree that already clocks ``apb_regs`` flops, and stitches
       each clock's new flops into the chain of a ``apb_regs`` flop of that
       clock, with no new port
   * - 6
     - ``7_5_repair.odb``
     - repairs slew, load and hold (15 ps margin, both corners) on the new and
       reconnected nets only, with every other net held (W-2)
   * - 7
     - ``7_6_route.odb``
     - destroys the wires of every net whose pins changed or moved and routes
       them incrementally, including nets whose pins lose their access point
       (DRT-1231)
   * - 8
     - ``6_final.odb``
     - fills, then runs the flow's final report and GDS step

The synthesis buffers of the patched netlist are left out of the copied cones,
as the floorplan removes them in the full flow, and step 6 buffers where
needed.

Frozen goals
~~~~~~~~~~~~

The goals on the frozen check's figures follow from the patch, before the ECO
runs on 1.2's database. Step 2 on the patched synthesis finds 70 new registers
(35 on each clock) and 18 changed ones (``apb_prdata[15:0]``,
``apb_pslverr`` and ``apb_irq``). The other 645 registers of ``apb_regs``
keep their next state: 620 are proved by ``equiv_simple`` and 25 more by SAT.
The cones of the 88 registers hold 677 gates and 747 new nets, and read 158
outputs of 1.2's registers and 52 inputs of the unit. On 1.2's placed
database, 56 gates of the old cones are left without a load.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - cells_added
     - 890
     - 677 cone gates and 70 flops, plus one hold buffer for each new flop and
       one slew buffer for every ten new cells (138)
   * - cells_removed
     - 100
     - the 56 dead gates, plus up to two hold buffers that the 1.2 flow put
       on each of the 18 changed registers' inputs
   * - cells_resized
     - 25
     - one in ten of the 210 drivers whose nets gain loads
   * - cells_moved
     - 25
     - only resized start cells can move, since every other one is locked
   * - nets_rerouted
     - 1,400
     - 747 new nets, 210 nets that gain loads, about 140 input nets of the
       removed gates, 2 chain joints, about 20 clock leaves and 20 scan enable
       nets, and one net for each repair buffer (138)

The fillers that step 3 removes and step 8 places again, the new flops on
the clock trees, and the start cells that the repair resizes or moves are
listed as exceptions of the frozen check.

Verification
------------

A Python reference model (``model/``) follows this plan and the *pibc
interface*, and gives the expected samples and written-back words of each
case. The self-checking bench (``tb/``) keeps a frame memory behind an
AXI slave model, checks every output sample and every written-back word, and
flags any read burst that crosses 4 KB. It stays within twelve runs and 40
seconds. The case inputs are kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``pass``
     - pass-through blocks with every transform size, a 1366-wide frame
       whose last superblock row and column are cut by the frame edge, 4-wide
       and 8-wide transforms at the right edge
   * - ``palette``
     - palette blocks of every admitted size, 4x16 and 16x4 at odd 4-sample
       positions, a copy block between two palette blocks, a superblock at a
       tile's left edge
   * - ``copy``
     - vectors odd in x, in y and in both, 4-wide transforms with odd vectors,
       references across a 4 KB boundary, invalid vectors followed by traffic
   * - ``ready``
     - random valid and ready on all ports
   * - ``errors``
     - SLVERR and DECERR on R and B
   * - ``regs``
     - all registers, unlisted addresses, COMMIT while a commit is pending,
       interrupts
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and during a commit, and a descriptor in
       the first cycle after it
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic and during a commit, and an APB access
       in the first cycle after it
   * - ``small``
     - 8x8 and 16x16 palette blocks at the index-limited rate
   * - ``staging``
     - superblocks whose first beats meet the last items of the one before
       in the same staging band, with writes accepted in 10% of cycles
   * - ``workload``
     - the sustained workload, ``FIGURE sb_cycles`` and ``FIGURE lanes``

The project's own scripts add a four-state simulation (Icarus) in which no
control output is unknown after reset (``make check-xprop``), and a shift
simulation through each scan chain of a netlist (``make check-scan``).

Synthesis, sign-off and the bench runs of sign-off use the package default, 4
lanes. CI's ``make ci-bench`` also runs every bench run at 8 lanes, ``make
check-latency`` at both lane counts and ``make check-latency-bad``, and ``make
bench LANES=N`` runs every run at one lane count by hand.

Two Murphi models, run by ``make model``, check the write-back ordering at the
smallest size at which requests collide (two superblocks and two outstanding
beats). The first models the AXI messages between ``wb_stage``,
``ref_fetch`` and memory, with responses of one ID in order and of different
IDs in any order. A message that a state does not expect is an error. The
second models, cycle by cycle, the copy pipeline that reads the write-back
pointer in ``bv_check`` while ``wb_stage`` advances it. Both check that a
copy never reads a superblock before its last B response, that the pointer
never passes a beat still in flight, and that neither side deadlocks. The
first explores 483 states and the second 92, each in well under a second,
and neither has found an error.

The models see ``wb_stage`` only as one staging position and one write in
flight, and a beat drains as soon as it is staged. They leave out everything
inside the staging: the join of two 4-sample halves, the open table and its
side words, the item queue (16 items at 4 lanes), the drain buffers (2 at 4
lanes) and their bank reads, the band check and the four superblock slots.
These are covered by the bench alone, chiefly by the runs that stall the AXI
port at random, in which the item queue fills.
