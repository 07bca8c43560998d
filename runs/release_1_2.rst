Release 1.2
===========

This record gives the runs of release 1.2: the verdict run of 0b0c026,
which adds the macro clock rule to the bench and takes the mutant row out
of the pending list, its comparison with the verdict run of release 1.1,
the release run on its database, two more draws of the DRC windows, and
the plain sign-off of the release commit. The
bench change and its own runs are in run record *Bench, coverage and
mutants*, section Macro clock rule. The flow repeats exactly at its pinned
thread counts (8 threads, 12 for detailed routing, 2 for the checks, 14 for
``signoff run``).

Verdict run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 0b0c026,
from an empty build folder, in 210 minutes (22.6 GB at most, in detailed
routing). 0b0c026 keeps the RTL, constraints and flow of 9c002a5, the
commit of the 1.1 verdict run. Beside its flow ran the function checks of
0b0c026 (6 threads, during synthesis), ``.ci/run`` of 0b0c026 (during
placement and global routing) and DRC draws 5 and 6 on the 1.1 database (4
threads, during global and detailed routing); beside its project checks,
the release run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route, 8 threads
     - 76 min
     - no overflow
   * - detailed route, 12 threads
     - 59 min (22.0 GB)
     - 0 violations at the eleventh iteration
   * - routed ECO
     - 4 min
     - ``eco: routed: setup 13.4 ps, hold 3.0 ps, 0 slew and 0 load
       violations, 0 slow clock pins``; ``eco: nothing to repair``, so the
       routed database went on as it was
   * - final report and GDS
     - 9 min
     -
   * - ``signoff run``, 14 threads, ``--record``
     - 40 min
     - SIGNOFF PASS: 28 checks passed
   * - project checks and views
     - 21 min
     - all passed

The flow gave the databases of the 1.1 verdict run. The synthesis netlist
(``1_2_yosys.v``) and the final database (``6_final.odb``) are byte for byte
those of the 1.1 run, and the GDS differs from 1.1's only in 1,398 bytes,
all of them in the dates of its library and structure headers (BGNLIB and
BGNSTR records). ``--record`` wrote a runs/signoff.csv equal to the one that
release 1.1 holds, and ``make picture`` on this database drew a
doc/pibc_placed.png equal to the committed one.

The sign-off run's lines, whole (the build folder's path shortened to
``build/``):

.. code-block:: text

   signoff 1.6d: pibc (block, asap7); logs in build/signoff/pibc
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  structure    7 of 7 items passed, 99 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 154
           note: unread inputs that are listed: 111
   PASS  bench        14 of 14 items passed, 111 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 185 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.3% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release
   PASS  equiv        6 of 6 items passed, 360 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 395 s
           note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/ref_fetch.sv:234: u_ref_fetch.half_y stuck at 1 in 'chroma_h + {6'd0, half_y}', in the logic of u_ref_fetch.chroma_rows
           note: survivor 5 (all): rtl/block_seq.sv:205: u_seq.u_cp_fifo.in_data[68] inverted in 'have_sb <= 1'b0;', in the logic of u_seq.u_cp_fifo.in_data (Yosys's $mux, pin B, bit 34 of 48)
           note: survivor 29 (all): rtl/wb_stage.sv:559: u_wb.entry_tag[1] stuck at 1 in 'entry_tag[e] == place.tag', in the logic of u_wb.entry_valid (Yosys's $eq, pin A, bit 1 of 2)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 96 (control): rtl/ref_align.sv:616: 'tag_valid[q] && !first_use && (tag_slot[q] == want_slot[r]) && (tag_word[q] == want_word[r])' stuck at 1 in '!found[MOVE_TO[m]]', in the logic of u_ref_align.move
   PASS  lvs          7 of 7 items passed, 718 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 890 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 894 s
   PASS  slack        42 of 42 items passed, 901 s
           note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 903 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    5 of 5 items passed, 946 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  power        4 of 4 items passed, 971 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_64x256, fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      20 of 20 items passed, 989 s
   PASS  macros       19 of 19 items passed, 1135 s
   PASS  rtl          7 of 7 items passed, 1534 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 11 of 55966 compare points rest on 20000 random cycles (u_bv_check.bv_job[218], u_idx_rd.u_walk.held[22], u_idx_rd.u_walk.next_tree_mode and 8 more)
   PASS  drc          3 of 3 items passed, 1593 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
           note: 298528 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1754 s
           note: static, with ideal supplies: VDD at the 138 points of power.sources; VSS at the 138 points of power.sources
   PASS  routing      7 of 7 items passed, 2285 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2384 s
   PASS  constrained  19 of 19 items passed, 2384 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       16 of 16 items passed, 2384 s
   PASS  sdc          21 of 21 items passed, 2385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_sb_cycles=1536 bench_lanes=4 bench_fill_stalls=46 bench_staging_stalls=0 bench_small_8x8_sb_cycles=1663 bench_small_16x16_sb_cycles=1536 synth_cells=1.3706e+05 die_area_um2=63183 core_area_um2=60970 cell_area_um2=17544 wire_length_um=7.9995e+05 power_mw=130.59 period_ns=0.941 setup_slack_ns=0.012216 hold_slack_ns=0.003561 timed_endpoints=76226 exceptions=12 excepted_endpoints=560 max_delays_ns=14.941 superblock_cycles_at_8_lanes=768
   SIGNOFF PASS pibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Every item and note of ``report.json`` is the same as in the 1.1 run,
paths aside, except those below. The ``figures:`` line is the same, figure
for figure.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (9c002a5)
     - release 1.2 (0b0c026)
     - cause
   * - mutants, all
     - OPEN, 25 of 30 (83.3%), 2 set aside (18, 23)
     - PASS, 27 of 30 (90%), 1 set aside (18)
     - ``pibc_clock_rule_tb`` catches survivors 12 and 17 and mutant 23,
       which is therefore no longer set aside; 80.0% by the design's own
       bench alone
   * - mutants, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - the same survivor, 96
   * - coverage
     - lines 99.35%, branches 98.46%
     - the same, with the notes that the design's own bench alone reaches
       99.3% and 98.5%
     - the extra bench is counted
   * - verdict
     - SIGNOFF OPEN, 27 passed, open: mutants
     - SIGNOFF PASS, 28 passed
     - the mutant bar
   * - timing, slew, load, drop, power, clocks
     - setup +12.2 ps (SS), hold +3.6 ps (FF), data slew 270.7 / 221.2 /
       204.8 ps, load 17.56 fF, drop 17.4 / 18.0 mV, 130.6 mW
     - the same
     - the same database

The project's checks, the lines that give their figures and verdicts
(``check_clock`` and ``check_views`` at the slow, fast and typical corner in
turn). They are the lines of the 1.1 run, but for the time of the scan
shift (153 s against 163 s):

.. code-block:: text

   signoff: signoff-run passed
   check_gds_layers: PASS, no shape on M8, M9, V7, V8
   signoff: check-gds-final passed
   check_floorplan: core 313.632 x 194.400 um, synthesized 28715.6 um2, utilization 47.10%, aspect 1.613
   check_floorplan: 1137 signal ports on their edges
   check_floorplan: PASS
   signoff: check-floorplan-final passed
   check-power-sources: signoff/pibc.power.toml matches the floorplan
   signoff: check-power-sources passed
   check_targets: 134830 standard cells, 22877 SLVT (17.0%, limit 35%)
   check_targets: M6 80 straps take 900 of 3037 tracks (29.6%, limit 30%)
   check_targets: M7 138 straps take 1440 of 4900 tracks (29.4%, limit 30%)
   check_targets: PASS
   signoff: check-targets passed
   check_clock: clk latest 331.6 ps at u_recon/pred_q[10]$_DFFE_PP_/CLK
   check_clock: clk skew 58.1 ps (limit 80), insertion delay 331.6 ps (limit 350, 320 planned)
   check_clock: pclk skew 63.9 ps (limit 80), insertion delay 210.2 ps (limit 350, 320 planned)
   check_clock: PASS
   check_clock: clk latest 229.9 ps at u_wb/entry_group[65]$_DFFE_PP_/CLK
   check_clock: clk skew 42.2 ps (limit 80), insertion delay 229.9 ps (limit 350, 320 planned)
   check_clock: pclk skew 40.7 ps (limit 80), insertion delay 130.7 ps (limit 350, 320 planned)
   check_clock: PASS
   check_clock: clk latest 263.9 ps at u_wb/entry_group[65]$_DFFE_PP_/CLK
   check_clock: clk skew 47.0 ps (limit 80), insertion delay 263.9 ps (limit 350, 320 planned)
   check_clock: pclk skew 48.9 ps (limit 80), insertion delay 157.9 ps (limit 350, 320 planned)
   check_clock: PASS
   signoff: check-clock passed
   scan_shift: PASS, 8 chains of 2200 to 2201 flops, 1607 bits compared in 153 s
   signoff: check-scan passed
   xprop: PASS
   signoff: check-xprop passed
   latency lanes 4: passed, FIGURE copy_latency 6
   latency lanes 8: passed, FIGURE copy_latency 6
   signoff: check-latency passed
   views: build/views holds the 11 hand-off views
   signoff: views passed
   check_views: 766 clock-to-output values compared at the pins' own load, largest difference 0.00 ps
   check_views: 1938 setup and hold values compared, largest difference 0.00 ps
   check_views: clk insertion 319.70 ps in the model, 331.6 ps from check-clock less 11.88 ps of its driving cell (STA 331.59 ps with it, 319.70 ps without)
   check_views: pclk insertion 158.54 ps in the model, 210.2 ps from check-clock less 51.67 ps of its driving cell (STA 210.22 ps with it, 158.54 ps without)
   check_views: PASS
   check_views: 766 clock-to-output values compared at the pins' own load, largest difference 0.00 ps
   check_views: 1938 setup and hold values compared, largest difference 0.00 ps
   check_views: clk insertion 255.75 ps in the model, 263.9 ps from check-clock less 8.18 ps of its driving cell (STA 263.93 ps with it, 255.75 ps without)
   check_views: pclk insertion 126.83 ps in the model, 157.9 ps from check-clock less 31.09 ps of its driving cell (STA 157.92 ps with it, 126.83 ps without)
   check_views: PASS
   check_views: 766 clock-to-output values compared at the pins' own load, largest difference 0.00 ps
   check_views: 1938 setup and hold values compared, largest difference 0.00 ps
   check_views: clk insertion 223.79 ps in the model, 229.9 ps from check-clock less 6.12 ps of its driving cell (STA 229.91 ps with it, 223.79 ps without)
   check_views: pclk insertion 110.33 ps in the model, 130.7 ps from check-clock less 20.32 ps of its driving cell (STA 130.65 ps with it, 110.33 ps without)
   check_views: PASS
   signoff: check-views passed

The timing at each corner, the hold path and the SRAM hold are those of run
record *Release 1.1* (sections Verdict run and Hold path): setup +12.2 ps
at SS, hold +3.6 ps at FF from ``scan_in[7]`` to an SI pin, and +7.2 ps at
the palette cache's ``wd_in[150]`` against the macro's 50 ps.
Release run
-----------

``signoff run signoff/pibc.toml --release -j 8`` with an ``--out`` of its
own (shortened to ``build/release`` below) ran on the verdict run's
database from the end of its sign-off step, beside the project checks and
then beside the plain sign-off below, in 57 minutes (16.2 GB at most). The
clone was at 0b0c026 when it started. Its lines, the notes left out but
those of the mutant check:

.. code-block:: text

   signoff 1.6d: pibc (block, asap7); logs in build/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  bench        14 of 14 items passed, 121 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  crossings    5 of 5 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 657 s
   PASS  parasitics   3 of 3 items passed, 887 s
   PASS  electrical   13 of 13 items passed, 887 s
   PASS  slack        42 of 42 items passed, 893 s
   PASS  corners      11 of 11 items passed, 893 s
   PASS  power        4 of 4 items passed, 1347 s
   PASS  gatesim      20 of 20 items passed, 1636 s
   PASS  macros       19 of 19 items passed, 1711 s
   PASS  ir           2 of 2 items passed, 2457 s
   PASS  exceptions   3 of 3 items passed, 2583 s
   PASS  constrained  19 of 19 items passed, 2586 s
   PASS  clocks       16 of 16 items passed, 2586 s
   PASS  sdc          21 of 21 items passed, 2590 s
   FAIL  mutants      1 of 2 items passed, 3102 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); see build/release/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 3119 s
   PASS  routing      7 of 7 items passed, 3318 s
   PASS  rtl          7 of 7 items passed, 3418 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_sb_cycles=1536 bench_lanes=4 bench_fill_stalls=46 bench_staging_stalls=0 bench_small_8x8_sb_cycles=1663 bench_small_16x16_sb_cycles=1536 synth_cells=1.3706e+05 die_area_um2=63183 core_area_um2=60970 cell_area_um2=17544 wire_length_um=7.9995e+05 power_mw=130.59 period_ns=0.941 setup_slack_ns=0.012216 hold_slack_ns=0.003561 timed_endpoints=76226 exceptions=12 excepted_endpoints=560 max_delays_ns=14.941 superblock_cycles_at_8_lanes=768
   SIGNOFF FAIL pibc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check's notes at the release:

.. code-block:: text

   note: all: set aside by rule, without proof, and redrawn: 18, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 2 (all): rtl/ref_fetch.sv:234: u_ref_fetch.half_y stuck at 1 in 'chroma_h + {6'd0, half_y}', in the logic of u_ref_fetch.chroma_rows
   note: survivor 5 (all): rtl/block_seq.sv:205: u_seq.u_cp_fifo.in_data[68] inverted in 'have_sb <= 1'b0;', in the logic of u_seq.u_cp_fifo.in_data (Yosys's $mux, pin B, bit 34 of 48)
   note: survivor 12 (all): rtl/sram_1r1w_128x64.sv:35: '!rst_n' stuck at 0, in the logic of u_idx_rd.g_bank[3].u_idx_bank.u_write_gate.enable
   note: survivor 17 (all): rtl/sram_256x128.sv:23: u_apb.u_commit_receive.u_req_sync.rst_n inverted in '!rst_n', in the logic of u_ref_align.u_ref_bank[0].u_gate.enable
   note: survivor 29 (all): rtl/wb_stage.sv:559: u_wb.entry_tag[1] stuck at 1 in 'entry_tag[e] == place.tag', in the logic of u_wb.entry_valid (Yosys's $eq, pin A, bit 1 of 2)
   note: survivor 96 (control): rtl/ref_align.sv:616: 'tag_valid[q] && !first_use && (tag_slot[q] == want_slot[r]) && (tag_word[q] == want_word[r])' stuck at 1 in '!found[MOVE_TO[m]]', in the logic of u_ref_align.move

At a release the mutant runs use the design's own bench alone. Without the
clock rule, survivors 12 and 17 stand, and mutant 23 is set aside again as
changing only a RAM's idle pins, so the draw and its verdicts are those of
1.1: 25 of 30 (83.3%) against 85%. The verdict run's note, 80.0% by the
design's own bench alone, counts 23 in the draw as a miss. Every other check
passed as in the verdict run, and the record check passed on all 22
figures.

DRC windows
-----------

The verdict run drew the same 128 windows as the 1.1 run (298,528 markers
in the 17 rules that the check does not judge). Two more draws ran on the
1.1 database, whose final database equals this one: ``signoff run
signoff/pibc.toml --only drc --seed N`` for N of 5 and 6, each with an
``--out`` of its own and 4 threads. Both passed (``PASS drc 3 of 3 items``),
seed 5 in 39 minutes with 299,971 markers in 16 of those rules and seed 6 in
40 minutes with 293,528 in 15, none outside them.

``scripts/drc_windows`` refused seed 5 at first (``has 128 clips in 127
windows``): it placed a clip by the median of its layers' centres, and over
an index bank most layers of a window show only a cell in the halo. It now
places each clip in the window that holds most of the area of its shapes
(23b667e). Over the seven ``drc`` folders, in this order (names
shortened):

.. code-block:: text

   drc_windows: 1.1 verdict run: 128 windows, 128 not read by the folders before it
   drc_windows: seed 1: 128 windows, 82 not read by the folders before it
   drc_windows: seed 2: 128 windows, 46 not read by the folders before it
   drc_windows: seed 3: 128 windows, 31 not read by the folders before it
   drc_windows: seed 4: 128 windows, 20 not read by the folders before it
   drc_windows: seed 5: 128 windows, 26 not read by the folders before it
   drc_windows: seed 6: 128 windows, 14 not read by the folders before it
   drc_windows: 347 of 640 windows read in all

Seeds 3 and 4 read 31 and 20 new windows where the median gave 30 and 21,
so the median had placed one clip of those draws in a window that another
draw read; the first five draws still read 307 windows together. 293 of
the 640 windows (46%) have not been read.

Plain sign-off of the release commit
------------------------------------

The verdict run's clone was checked out at the release commit 834a051
(``git pull --ff-only``), and ``make signoff`` ran without ``--record``, in
63 minutes, with the release run beside it for its first 20 minutes. No
flow step re-ran, since the release commit changes no input of the flow.
Its sign-off run ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 520 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pibc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the verdict run, with the same notes (in
another order) and the same ``figures:`` line; the record check passed on
all 22 figures against the runs/signoff.csv that the release commit holds.
The project checks printed the lines of the verdict run, times aside, and
the views and ``make check-views`` passed: ``make signoff`` ended with code
0.

