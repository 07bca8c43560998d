pibc design review
==================

The plan was reviewed before design work. Each finding below was shown on a
concrete case, and the plan was changed before any RTL was written. DR-14 to
DR-18 come from a second review of the changed plan, and DR-19 to DR-24 from
a review of the changed power grid after the first full pass. DR-25 to DR-41
come from a review of the plan as changed for four lanes and a faster copy
path and staging. That review came after the RTL of the change, so each of
its rows says whether the RTL already behaved as the fix states. DR-42 to
DR-45 come from a review of the SRAM clock gates, an RTL change after the
second freeze whose reason is the power report of the 4-lane full pass.
DR-46 comes from the stress run of the bench. DR-47 to DR-51 come from a
review of the superblock watermark, the functional ECO of release 1.3, in its
first version, in which the watermark was a plain ``pclk`` register compared
with the APB domain's copy of SB_DONE. DR-52 to DR-54 come from faults seen at
the ports of release 1.2 and from the timing of the scan enable. A test or run that has not landed yet
is marked planned, and one that has not run yet is marked to be run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A 16x16 copy block with vector (-301, -64) has a chroma offset of
       -150.5, which the standard predicts with a bilinear average. The
       aligner shifted by whole samples only and read two groups where the
       nine chroma samples span three.
     - high
     - U and V are split into separate words at fill, one more chroma row and
       column is fetched, and funnel stage 2 averages, keeping a row of pair
       sums for the vertical tap.
     - ``copy`` run (vectors odd in x, in y and in both) passes at e8f958c
   * - DR-02
     - An R beat filled bank pair {0,1} or {2,3} while the aligner's pair
       walked all four, so a fill found its pair free one cycle in four (0.25
       beats a cycle against 0.625 needed). Back-to-back unaligned copy
       superblocks took over 860 cycles.
     - high
     - The aligner keeps its last word and reads one new bank a cycle, and
       each bank has a write queue.
     - ``workload`` run at e8f958c and 63d1f1d: 54 fill-stall cycles over 16
       superblocks, which cost no output cycle (run record *Workload
       throughput*),
       ``sb_cycles`` 846 against 768 (open)
   * - DR-03
     - A 64x64 palette block with 32x32 transforms gets the residuals of row
       0, columns 0 to 31, then row 1, while a raster lookup gave row 0,
       columns 32 to 39 in cycle 4, so every later sample got another
       position's residual. Transform blocks below a 4,320-line frame carry
       no residual.
     - high
     - The descriptor carries the transform sizes, lookup and alignment walk
       transform blocks in the standard's order, transform blocks that start
       off the frame are skipped, and two index rows share a bank word.
     - ``pass`` and ``palette`` runs (every transform size, blocks across the
       right and bottom edges) pass at e8f958c
   * - DR-04
     - With palette block A above copy block B, and palette block C below B,
       C merged A's colors, because only palette blocks wrote records. The
       first superblock of a row merged the last left records of the row
       before.
     - high
     - Every block writes its records, with size 0 if it has no palette, in
       one copy indexed by position, and the standard's availability rules
       apply at superblock tops and tile left edges.
     - ``palette`` run (that sequence, and a superblock at a tile's left edge)
       passes at e8f958c
   * - DR-05
     - 4x16 and 16x4 blocks count as at least 8x8, so they may carry
       palettes, with a chroma map widened by two that covers the pair of
       blocks. The plan had no path for them.
     - high
     - Both sizes are admitted with the widening rule.
     - ``palette`` run (4x16 and 16x4 at an odd 4-sample position) passes at
       e8f958c
   * - DR-06
     - A ``presetn`` pulse mid-frame returned the request toggle to 0, and the
       core captured the reset values (base addresses of zero). An ``rst_n``
       pulse with a commit pending left request and acknowledge equal, and
       the frame never started.
     - high
     - Four-phase level handshakes whose reset value is idle on both sides,
       and the interface states the outcome of each reset during a
       handshake.
     - ``reset_core`` and ``reset_apb`` runs pass at e8f958c
   * - DR-07
     - A unit without work kept its clock gate closed during reset, so its
       valid flags stayed unknown (``m_axi_arvalid`` in the four-state
       simulation).
     - high
     - Every clock gate opens while its domain's reset is asserted.
     - ``make check-xprop`` (four-state Icarus run, every control output and
       every gate enable known after reset) passes at 41bf637, and fails
       without the core reset. It found ``sample_last`` unknown, fixed in
       d98ff4c. Gate simulation from random starts passed on the synthesized
       netlist of d98ff4c (``signoff gatesim``); the final netlist is in the
       sign-off run
   * - DR-08
     - With ``sample_ready`` registered, the output register acted on the
       previous cycle's ready, so a rising ready repeated a beat and a
       falling one dropped a beat. On W the last beat fell out of step with
       AW.
     - high
     - The four ready inputs drive only the load enables of their output
       register and skid entry, within the port budget.
     - random ready on every port in the ``palette``, ``copy``, ``pass`` and
       ``axi_error`` runs, which pass at e8f958c; in the sign-off of the routed
       design of d5486bf no path from the four inputs misses setup or hold in
       func (run record *First full pass*)
   * - DR-09
     - A 64-wide reference at x = 2,000 in row 0 of a 4 KB-aligned frame
       covers bytes 4,000 to 4,127, across the boundary at 4,096.
     - high
     - A row that would cross is split into two bursts, and bases and strides
       are multiples of 128 bytes.
     - the bench's AXI slave flags any crossing, and the ``copy`` case crosses
       a 4 KB boundary; passes at e8f958c
   * - DR-10
     - The staging holds 4,096 bits more than a superblock. Draining a 64x64
       block only after it finished left 51 cycles of room and then at least
       205 cycles of stall, about 973 cycles a superblock.
     - high
     - Write-back drains each whole beat as soon as its samples are
       reconstructed.
     - ``workload`` run at e8f958c and 63d1f1d: 366 staging-full stall cycles
       over 16 superblocks (1,126 with 16 writes in flight), 20.4 lost output
       cycles a superblock (run record *Workload throughput*)
   * - DR-11
     - The index port takes one anti-diagonal segment a cycle, 202 write
       cycles against 192 output cycles for a 32x32 palette block. With two
       buffer halves the writer led by one block only, and four 32x32 palette
       blocks took about 820 cycles.
     - medium
     - The index banks form a ring of block slots, and the plan states the
       index-limited rate of small palette blocks.
     - ``workload`` and ``small`` runs at e8f958c and 63d1f1d; the small-block
       run gives 1,591 cycles a superblock. Behind a 64x64 palette block the
       index reader's two-job queue stops the descriptor stream, 48.7 cycles a
       superblock (run record *Workload throughput*, open)
   * - DR-12
     - The 760 ps stage holds only when both ends share a clock branch.
       Across branches the skew and the derate of the diverging tree leave
       about 660 ps, and an SRAM launch leaves about 500 ps.
     - medium
     - Stages are planned at 650 ps across branches and 500 ps from an SRAM.
     - sign-off slack of the routed design of d5486bf: 4 of 39,065 endpoints
       miss setup at SS in func, register to register inside ``ref_align``
       (-14.4 ps) and ``wb_stage`` (-9.3 ps). At 4 lanes, on the full pass
       of 486e0bf (RTL of d50c014): setup +11.6 ps at SS in func, hold
       +7.0 ps at FF, slack passes (run record *First full pass*, section
       Full pass at 4 lanes)
   * - DR-13
     - A stock LVT tree for about 52,000 cells reaches about 300 ps, and the
       280 um from the southwest corner to the register cloud adds about
       80 ps, 340 to 380 ps against the 350 ps cap before clock gates.
     - medium
     - An SLVT trunk and upper tree, clock wire RC set from placement, and
       320 ps planned.
     - ``make check-clock`` on the routed design of d5486bf with its SPEF:
       ``clk`` skew 118.3 ps and insertion 426.7 ps at the slow corner.
       With the trunk and H from the southwest pin, on the full pass of
       486e0bf: 55.3 ps and 346.0 ps at the slow corner, 53.3 and 256.4 ps
       at the fast corner, and sign-off's clocks check passes (run record
       *First full pass*, section Full pass at 4 lanes)
   * - DR-14
     - In a frame 1366 wide (coded width 1368), the luma beat at columns 1360
       to 1375 is only half reconstructed, so it never drains. The
       write-back pointer stops, or a copy reads stale data.
     - high
     - Positions outside the coded plane count as complete, and the partial
       beat is written with byte strobes.
     - ``pass`` run (1366-wide frame, 4-wide and 8-wide transforms at the right
       edge) passes at e8f958c
   * - DR-15
     - With banks chosen by column group alone, two rows of one group share a
       bank. 4-wide transforms (two rows of four a beat) and vertically
       half-sample chroma need both in one cycle, so a lossless 64x64 copy
       takes about 1,536 cycles instead of 768.
     - high
     - Bank = (column group + 2 x row) mod 4, two rows are read a cycle, and
       words that are used again are kept.
     - ``copy`` run (4-wide transforms with odd vectors) passes at e8f958c; a
       4x4-transform copy runs at 0.884 beats a cycle in the unit bench, and
       the ``workload`` run's ``sb_cycles`` is 846 (open)
   * - DR-16
     - Nothing tied a captured configuration to its frame. A new frame's
       first descriptor could start with the previous bases, or a new luma
       base with an old UV base, and after a core reset alone a descriptor
       could write from the reset-value address.
     - high
     - A COMMIT register passes the whole set at once, each FRAME beat waits
       for a captured set that no earlier frame used, and a core reset
       requires a new commit.
     - ``reset_core`` and ``reset_apb`` runs pass at e8f958c
   * - DR-17
     - The outcome of a rejected block vector was undefined (dropped,
       waiting forever or predicted as zero), and ``bv_check``, ``recon``,
       ``wb_stage``, the model and the sample consumer must agree on it.
     - high
     - A rejected block issues no reference reads, uses a zero prediction,
       consumes its residuals, outputs and writes back every sample, and sets
       STATUS.BV_ERROR.
     - ``copy`` run (five invalid vectors, each followed by traffic) passes at
       e8f958c
   * - DR-18
     - Supply pins along the whole M7 straps hide the drop along M7, which
       has no metal above it in this stack. Fed over the whole pins, the
       check sees none of the drop along a 203 um strap, while the SoC can
       reach a strap only at its ends.
     - medium
     - The pins stay along the straps, as the plan draws them, and the
       IR-drop check is fed only at the strap ends
       (``signoff/pibc.power.toml``). The first pass had pins at the strap
       ends only and read 11.4% at sign-off.
     - sign-off IR check with the feed points of ``signoff/pibc.power.toml``:
       11.36% on the first pass, 4.08% (VSS) and 3.65% (VDD) on the full
       pass of 486e0bf, and at SS 2.85% (VSS) and 2.76% (VDD) on the closing
       pass, met (run records *Power grid and feed points* and *First full
       pass*, section Closing pass)
   * - DR-19
     - Feed lines of a redistribution layer crossing the block cannot reach
       M7: in the kit only V7 lands on M7 from above, and the pad layer joins
       M9 alone, while the stack has no M8, M9 or V7. A check fed at 346
       inside points would hide a drop of about six times the limit.
     - high
     - The inside feed points were dropped before any run used them. The
       strap ends are the only feed, and the plan states that the 3% limit
       is not met with it at 201 mW.
     - sign-off IR check of the second pass (run record *First full pass*)
   * - DR-20
     - The deck's V6.M7.AUX.2 wants each V6 as wide as the M7 above it. All
       28 cuts of one 0.544 x 0.288 um strap crossing built as pdn.tcl
       builds it were flagged, about 95,000 markers over the block.
     - medium
     - None needed: the sign-off DRC check counts V6.M7.AUX.2 among the 17
       rules that stock blocks break too, and does not judge it.
     - sign-off drc check of the first pass: pass, 58,564 such markers not
       judged (run record *First full pass*)
   * - DR-21
     - The first pass's figures disagree with a mesh model: fed at the ends,
       the model gives about 10 times the drop with feed lines every 50 um,
       while the runs read 2.4 times.
     - medium
     - The runs' worst places differ (the middle of the core fed at the ends,
       the index banks with lines), and the banks' narrow macro grids added
       a local drop near the south feed. The plan's figures were rewritten from
       the measured runs.
     - run record *Power grid and feed points*
   * - DR-22
     - ``power_sources.tcl`` placed a point on every vertical M7 box at every
       line's height without checking that the box reaches it.
     - low
     - The script now puts points only at the two ends of straps that run
       from die edge to die edge, fails on any other strap, and drops repeats.
     - ``make check-power-sources`` in ``make signoff``
   * - DR-23
     - The floorplan section gave the 268.8 x 168.0 um core of the estimate,
       while the grid is built on the frozen 320.544 x 198.720 um core.
     - low
     - The frozen outline is stated in the plan.
     - ``make check-floorplan-final``
   * - DR-24
     - "The straps cost no routing" was measured on the first pass's grid,
       with half the M7 straps and narrow macro grids.
     - low
     - The claim names its pass, and the second pass's usage is recorded.
     - global route of the second pass: signal demand M5 5.9%, M7 0.44%,
       no overflow (run record *First full pass*)
   * - DR-25
     - With 4 lanes the sample port gives at most one beat every second
       cycle, so a superblock takes at least 1,536 cycles, which is exactly
       the goal of 768 scaled to 8 lanes. The workload gives 1,536, and any
       stall that the queues do not hide misses the goal. With 8 lanes it
       gives 770.
     - high
     - None in the design, since the goal is the rate of the ports at every
       lane count and can only be met exactly. The plan now states this with
       the workload's figures. The 2-cycle miss of the 8-lane build stays
       with that build.
     - ``workload`` run at 650a556 (``make bench LANES=4`` and
       ``LANES=8``): ``sb_cycles`` 1,536 and 770, 46 and 54 fill-stall
       cycles, no staging stall
   * - DR-26
     - The copy path takes exactly six cycles with 4 lanes on every beat
       that reads a bank, and with 8 lanes on each three-row chroma beat,
       which reads row 0 a cycle ahead. The hop from ``ref_align``, below
       the reference banks, to ``recon`` at the east edge is about 200 um,
       beyond the half-die rule for a register stage, which would make seven
       cycles. The latency bench measured only the first, luma, beat of each
       copy. In the 4-lane placement of 7dbaa99 the worst setup path ran
       from ``recon``'s queue count through its join into ``ref_align``'s
       output credit (-57.2 ps, ideal clocks), and the next into
       ``idx_read``'s output slice (-43.8 ps).
     - high
     - The plan defines the latency for every sample beat, from the first
       bank read for it with the port ready and the residual waiting, and
       the bench measures every beat of every copy. Because the hop cannot
       take a register, ``recon``'s join must start ``cpp_ready`` and
       ``pp_ready`` from registers. Since 650a556 ``recon`` counts its free
       queue entries in a register of its own, which leaves the data path
       and its six cycles as they are.
     - ``make check-latency`` at 650a556: worst 6 cycles at both lane
       counts, with 8 lanes 6 on chroma beats and 5 on luma beats. ``make
       check-latency-bad`` fails at a limit of 5. Placed timing at the
       slow corner with ideal clocks: +14.9 ps at 650a556 and +44.4 ps at
       d50c014 (run record *Placed timing at 4 lanes*)
   * - DR-27
     - The static IR-drop estimate for the grid is 40 mV against the 21 mV
       limit. More vertical metal on M5 is needed.
     - high
     - Grid rework, see the run record *Power grid and feed points*.
     - ``make signoff``'s IR check on the full pass of 486e0bf: 25.6 mV on
       VDD and 28.6 mV on VSS against 21 mV, worst at the macros; on the
       closing pass at SS 17.4 mV and 18.0 mV against 18.9 mV, met (run
       record *First full pass*, section Closing pass)
   * - DR-28
     - With 4 lanes only the pairs of a 4-wide transform wait for the rows of
       both halves. For any other pair the first half could wait in
       ``recon`` while a late fill holds the second, so a fill stall would
       stretch the copy path past six cycles.
     - medium
     - The fill case does not hold: the halves of any other pair read the
       same rows, and a row is read only once it is filled, which the plan
       now states. Output and residual stalls do hold a second half back,
       so the latency is defined with the port ready and the residual
       waiting.
     - ``copy`` and ``workload`` runs at 4 lanes pass at 650a556, and a
       one-off monitor on ``ref_align``'s issue register found no fill wait
       between halves over 3,144 and 6,144 pairs. A kept check is planned
   * - DR-29
     - What an R beat writes into the reference banks, when a fill word
       waits and what a full write queue does were not stated. The plan's
       ring of 1,024 words held one 64x64 reference, while the RTL's 64
       slots of 16 words hold 64 rows and the reference needs 97.
     - medium
     - The RTL's behaviour is stated under Reference ring: the slot and word
       layout, the words that each R beat writes, both words of a beat
       entering their queues together, a full queue holding R back, reads
       before fills, and a row counted as filled once every queue has passed
       it. The ring's capacity is restated in slots.
     - ``copy`` and ``workload`` runs pass at both lane counts at 650a556,
       and the 128-slot count wraps 6 and 9 times in them. ``make
       check-latency`` decodes every bank read by this layout and fails when
       a read matches no beat (shown with the V words moved to word 5)
   * - DR-30
     - When an item leaves its band's count, and what the side-word cache
       matches on, were not stated.
     - medium
     - The plan now states the RTL's rules. An item counts in its band from
       when it is made until its last row enters the output register, and a
       chroma band holds the U and V rows. The cache matches group and
       superblock slot, takes side words in turn and drops a slot's entries
       when a new superblock takes that slot.
     - every written-back beat is checked in all eight runs at both lane
       counts at 650a556. A one-off monitor counted band waits in the
       ``copy`` and ``pass`` runs and cache hits in every run. No run
       makes a beat wait on a stale group or a fifth superblock (planned)
   * - DR-31
     - Which superblock base an item's write uses was not stated.
     - medium
     - The plan now states the RTL's rule. Each of the four superblock slots
       keeps its luma and UV base, written two cycles after the slot's first
       beat, and an item takes its own slot's base at least four cycles
       after that beat. A slot passes to a new superblock only after the old
       one's last B response.
     - every written-back address is checked in all eight runs at both lane
       counts at 650a556, over frames of two superblock rows
   * - DR-32
     - The stride unit and its 13-bit field might not reach the rows of an
       8K frame.
     - medium
     - Does not hold. 8,192 samples need 16,384 bytes a row in either plane,
       128 of the 8,191 units of 128 bytes that the field holds, and the
       address products in ``ref_fetch`` and ``wb_stage`` are wide enough
       for 8,191 rows of the largest stride. The plan now gives the range.
     - a bench case wider than 1,366 samples (planned)
   * - DR-33
     - The plan gave no rule for ``LANES`` and pointed to Size, which did not
       mention it.
     - medium
     - Size now states the rule (the lane count whose synthesized size lies
       nearer the 50,000-cell estimate) and the trial figures, 139,082 cells
       with 4 lanes and 158,068 with 8.
     - synthesis of 7dbaa99 at both lane counts (run record *Lane count*)
   * - DR-34
     - The workload's transform mix was not given, so its figure could not
       be reproduced from the plan.
     - medium
     - The plan lists the workload's blocks, transforms and vectors.
     - ``workload`` case, written again by the reference model and equal to
       the committed case at 650a556
   * - DR-35
     - The clock gating of a memory that two units use was not stated.
     - medium
     - The RTL was already safe and the plan now states it. The index banks
       run on ``idx_read``'s gate, which counts ``idx_write``'s write
       enables as work, and the reference banks and their write queues on
       ``ref_align``'s, which opens for a fill word. The plan also said that
       ``axi_port`` had a gate, but it runs on ``clk``.
     - ``palette`` and ``small`` runs pass at both lane counts at 650a556,
       where a lost index write would change the samples. A one-off monitor
       found no index write with only the write term holding the gate open.
       ``make check-xprop`` checks that every gate enable is known
   * - DR-36
     - The Murphi models do not cover the new staging: the joined halves, the
       item queue of 16 and the two drain buffers.
     - medium
     - The plan now states what the models cover (the AXI messages and the
       copy pipeline against the write-back pointer, with one staging
       position) and what they leave out (everything inside the staging).
       A pipeline model of the staging is planned.
     - ``make model`` at 650a556: both models pass, 483 and 92 states
   * - DR-37
     - The lane count at which the bench, the latency bench and sign-off run
       was not stated.
     - low
     - The plan now states it: synthesis and sign-off at the default of 4,
       and in CI ``make ci-bench`` with every run at 8 lanes and ``make
       check-latency`` at both.
     - ``make ci-bench`` at 4d55bcc
   * - DR-38
     - The floorplan's channel and height margins came from the first
       268.8 x 168.0 um estimate, and the north row counted the staging
       stacks twice (167 um instead of 133.57 um).
     - low
     - Regions now derives the AXI field (128.1 um) and the heights (76.8
       and 72.5 um) from the core of the second RTL freeze, 313.632 x
       194.400 um, which Size states as the fixed outline.
     - the floorplan of the second freeze (``make place``), whose size step
       gives that core; ``make check-floorplan-final`` passes on the full
       pass of 486e0bf
   * - DR-39
     - Run records were cited by file name.
     - low
     - The plan and this table cite them by title.
     - none needed
   * - DR-40
     - The two luma halves of an item can have different slot layouts, two
       rows of four beside rows of eight.
     - low
     - Does not hold as a fault: the RTL keeps each half's layout with the
       item and emits each half by its own. The plan now states it.
     - ``pass``, ``palette``, ``copy`` and ``small`` runs pass at both lane
       counts at 650a556. A one-off monitor counted 130, 28, 16 and 408
       such items in them
   * - DR-41
     - The bank rule (g + 2r) mod 4 needs consecutive rows to alternate in
       parity, which a ring wrap might break.
     - low
     - Does not hold: row slots are counted modulo 128 and placed modulo 64,
       both even, so parity alternates across every wrap. The plan now
       states it.
     - ``copy`` and ``workload`` runs at both lane counts at 650a556, over 6
       and 9 wraps of the slot count, and ``make check-latency``, which
       decodes every read by slot parity
   * - DR-42
     - The SRAM clock gates must leave every macro exactly the edges on which
       it reads or writes. Each wrapper now gates the free core clock with
       the unit's gate enable and the port's enable, where the macro used to
       sit behind the unit's gate and ignore edges with its enable low.
     - high
     - Holds: both gates latch their enables while the clock is low, so the
       one gate with the two enables joined gives the edges of the two in
       series. A bank enable high while its unit's enable is low gets no
       edge, as before. The gate stays open in reset, as the unit's does.
     - A one-off testbench drove each kind of wrapper and the wrapper before
       the change, behind a unit gate, with the same random enables
       (glitches in both clock phases, test enable on for 2,000 cycles):
       equal read data and memory over 200,000 cycles, and 95,974
       differences with the unit enable left out of the gate. A one-off
       monitor found no bank enable high with its unit's enable low in the
       nine bench runs at 4 lanes. ``make bench`` passes at 4 and 8 lanes
       with the figures of the frozen RTL (1,536 and 770 cycles a
       superblock)
   * - DR-43
     - ``make check-xprop`` named only the gates at the top, so it checked 11
       of the 36 gates and passed. With every gate named, the wrapper gates'
       enables were unknown at the first edge of reset, because the unit's
       chip-enable registers are not reset before it.
     - high
     - The runner names every gate of the converted RTL and fails if it
       names fewer than it finds. The wrapper gates stay open while
       ``rst_n`` is 0, so their enables are known from the first edge.
     - ``make check-xprop``: 36 clock gates checked, pass; ``make
       check-xprop-bad`` fails as it should
   * - DR-44
     - The chip-enable paths now end at a gate whose clock is one gate's
       delay earlier than the macro's, with a setup of 58 ps instead of
       50 ps, and the unit enable passes one more AND. A one-off STA of the
       full pass's database read 37.3 ps left on the unit-enable path to the
       staging bank gates.
     - medium
     - The plan's stage budgets add the path that ends at an SRAM clock
       gate's enable (about 580 ps).
     - The closing pass: setup +22.3 ps at SS over all paths, the gate
       enables included; the worst after global route was a staging bank's
       gate enable at +10.3 ps
   * - DR-45
     - The outline is sized from the synthesized area, and the core was
       about 20 um2 below its next width step, which would make the die
       larger than the frozen 63,184 um2.
     - medium
     - Holds: with the gates open in reset, synthesis gives 16,485.5 um2 of
       cells against 16,424.6 um2 at the freeze, and the size formula steps
       the core to 314.496 um. ``flow/size.tcl`` now keeps the frozen
       outline, reports the formula, and stops if the utilization of the
       fixed core moves more than half a point from 47%.
     - The closing pass's floorplan: 313.632 x 194.400 um at 47.10%
   * - DR-46
     - The interface stated that a FRAME beat is held with ``desc_ready``
       low until the previous frame is written back. The RTL accepts the
       beat into its descriptor queue and holds the frame inside, so a port
       check written from that sentence fails (the ``copy`` run takes frame
       1's FRAME beat about 1,000 cycles before frame 0's last write beat).
     - low
     - The interface now states that the frame waits inside the block and
       that ``desc_ready`` does not show the wait. The RTL is unchanged.
     - none needed: no check reads the old sentence
   * - DR-47
     - SB_DONE counts in decode order, tile by tile, so on a frame of
       several tile columns a count does not mark complete superblock rows.
       A 7680x4320 frame in 2x2 tiles of 60 x 34 superblocks: a display path
       that wants rows 0 to 16 sets 17 x 120 = 2,040, which is reached when
       only the left tile is written, while row 0 is complete at 2,100.
     - high
     - The interface states the count's order and the count at which frame
       superblock row r is complete (the earlier tile rows, plus the other
       tile columns of this tile row, plus r - r0 + 1 rows of the last tile
       column), with that frame as its example. The integration notes state
       that the early start is only the last tile column's share of a tile
       row.
     - the *pibc interface*, section Superblock watermark, and the patched
       bench, whose ``palette`` and ``copy`` runs check the event of a frame
       of two tile columns against the last B response of every superblock
       of the row (run record *Watermark ECO*, section Function)
   * - DR-48
     - A new ``pclk`` flop stitched behind a flop on another leaf of the
       tree sees 25.8 to 40.7 ps of skew at the fast corner, against about
       20 to 25 ps of clock-to-output and wire, so hold in scan shift misses
       by 10 to 25 ps. The ECO script had no hold repair.
     - medium
     - The ECO script repairs hold and slew on new and reconnected nets
       before the incremental route, and legalizes only the new cells.
     - the ECO's sign-off run, hold in mode ``shift`` at FF (+3.6 ps, the
       start's worst path, as in 1.2), and ``make eco-check-scan``, which shifts
       through all eight chains, the changed chains 0 and 7 included (run
       record *Watermark ECO*, section ECO sign-off)
   * - DR-49
     - 1.2's final database has a filler in every free site, so detailed
       placement of about 300 new cells among locked start cells finds no
       site and stops.
     - low
     - The ECO script removes the fillers first and places them again after
       routing. The frozen check lists the fillers among its exceptions,
       with that reason.
     - the frozen check of the ECO's sign-off run, which passes. It does not
       count fillers as a change, so they are not among its exceptions (run
       record *Watermark ECO*, section ECO sign-off)
   * - DR-50
     - With the next set committed, frame N+1 starts a few ``clk`` cycles
       after frame N's last B response, before FRAME_DONE reaches STATUS.
       A driver that writes the watermark after FRAME_DONE writes it in
       mid-frame, and can miss the event or take it for the wrong frame.
     - medium
     - SB_WATERMARK joins the configuration set and is committed with its
       frame. The compare runs in the core domain, on the frame's own
       watermark, taken by its FRAME beat, and on the exact write-back
       count.
     - the patched bench's watermark case in the ``pass`` run: 17
       back-to-back frames with their own watermarks, 0 and one above the
       count among them (run record *Watermark ECO*, section Function)
   * - DR-51
     - With the APB copy of SB_DONE at 50 and a watermark of 60, a write of
       50 at the edge of a status transfer that brings 50 again sets the
       event or not, depending on one cycle.
     - low
     - Removed by DR-50, since the compare no longer reads the APB copy.
     - the cases of DR-50
   * - DR-52
     - A frame counts as written back once its coded beats are, while the
       beats past its coded plane can still wait in ``recon``. The next
       frame then started, and ``wb_stage`` judged those beats by the new
       ``cfg``: they were written at the new frame's addresses, counted
       toward its superblock 0, and a copy from those rows could stop the
       unit.
     - high
     - ``block_seq`` starts a frame only after a cycle in which ``recon``
       and ``wb_stage`` are idle and its job queues are empty (84db2d3).
     - bench run ``overhang``, which failed on release 1.2's RTL (run
       record *Frame change and scan enable*)
   * - DR-53
     - In core reset the sample port register cleared ``sample_valid`` but
       held ``sample_last``, which stayed 1 for a cycle with no beat
       offered.
     - low
     - ``stream_reg`` clears the bits of a mask in reset, and ``recon``
       clears the last bit (84db2d3).
     - bench run ``reset_traffic``, which failed on release 1.2's RTL
   * - DR-54
     - No mode timed ``scan_en``: func held it at 0 and shift at 1. It
       reaches its SE pins through about 80 buffers in series.
     - medium
     - The shift mode leaves it free, so sign-off times it against the
       5 ns port budget. It misses (setup -280.1 ps at SS, hold -3.9 ps at
       FF), listed in signoff/pending. A tree built by location is the fix,
       tried at placement only.
     - the verdict run of 84db2d3's layout and ``make scan-enable-trial``
       (run record *Frame change and scan enable*, section Scan enable)
