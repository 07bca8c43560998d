Release 1.1
===========

This record gives the runs of release 1.1: the verdict run of the flow with
every clock net on M6 and M7 (f9f4c5b), the release run on its database, four
more draws of the DRC windows, the compare points of the equivalence check
that rest on simulation, the clock wire estimate against the extraction, and
the plain sign-off of the release commit. The flow repeats exactly at its
pinned thread counts (8 threads, 12 for detailed routing, 2 for the checks,
14 for ``signoff run``).

Verdict run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 9c002a5
(the flow of bef13c2, clock nets on M6 and M7), from an empty build folder.
Nothing else ran beside the flow; ``make picture`` and the clock estimate
runs of section Clock wires (2 threads) ran beside its ``signoff run``, and
the release run and the first DRC draw beside its project checks.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route, 8 threads
     - 60 min
     - no overflow
   * - detailed route, 12 threads
     - 71 min (22.2 GB)
     - 0 violations at the eleventh iteration; 799,947 um of wire
   * - routed ECO
     - 5 min
     - ``eco: routed: setup 13.4 ps, hold 3.0 ps, 0 slew and 0 load
       violations, 0 slow clock pins``; nothing to repair, so the routed
       database went on as it was
   * - final report and GDS
     - 12 min
     -
   * - ``signoff run``, 14 threads, ``--record``
     - 43 min
     - SIGNOFF OPEN: 27 checks passed, open: mutants
   * - project checks and views
     - 20 min
     - all passed

The flow's figures equal those of the clean clone of bef13c2 in run record
*Wire parasitics* (section Clock nets on M6 and M7): the same routed ECO
line, 11 iterations of detailed routing, and the same clock figures. This
host routed at about half that run's speed.

The sign-off run's lines, whole (the build folder's path shortened to
``build/``):

.. code-block:: text

   signoff 1.6d: pibc (block, asap7); logs in build/signoff/pibc
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 109 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  structure    7 of 7 items passed, 134 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 154
           note: unread inputs that are listed: 111
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        14 of 14 items passed, 135 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 219 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   OPEN  mutants      1 of 2 items passed, 432 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); see build/signoff/pibc/mutants/mutants.csv [open: 25 of 30 mutants caught (83.3%) against 85% at 4 lanes on the RTL of e633f53; the stress run catches none that the other runs miss. Two survivors change only clock power in the SRAM wrappers' gates (a reset term of an index bank's write gate and of a reference bank's gate), and three were traced and no legal stream reaches them: a tile bit that the required TILE beat reloads, a ring slot that only moves AXI reads, and a staging entry that no group keeps open long enough (run record *Bench, coverage and mutants*)]
           note: all: set aside by rule, without proof, and redrawn: 18, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/ref_fetch.sv:234: u_ref_fetch.half_y stuck at 1 in 'chroma_h + {6'd0, half_y}', in the logic of u_ref_fetch.chroma_rows
           note: survivor 5 (all): rtl/block_seq.sv:205: u_seq.u_cp_fifo.in_data[68] inverted in 'have_sb <= 1'b0;', in the logic of u_seq.u_cp_fifo.in_data (Yosys's $mux, pin B, bit 34 of 48)
           note: survivor 12 (all): rtl/sram_1r1w_128x64.sv:35: '!rst_n' stuck at 0, in the logic of u_idx_rd.g_bank[3].u_idx_bank.u_write_gate.enable
           note: survivor 17 (all): rtl/sram_256x128.sv:23: u_apb.u_commit_receive.u_req_sync.rst_n inverted in '!rst_n', in the logic of u_ref_align.u_ref_bank[0].u_gate.enable
           note: survivor 29 (all): rtl/wb_stage.sv:559: u_wb.entry_tag[1] stuck at 1 in 'entry_tag[e] == place.tag', in the logic of u_wb.entry_valid (Yosys's $eq, pin A, bit 1 of 2)
           note: survivor 96 (control): rtl/ref_align.sv:616: 'tag_valid[q] && !first_use && (tag_slot[q] == want_slot[r]) && (tag_word[q] == want_word[r])' stuck at 1 in '!found[MOVE_TO[m]]', in the logic of u_ref_align.move
   PASS  equiv        6 of 6 items passed, 457 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    5 of 5 items passed, 726 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 800 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      20 of 20 items passed, 933 s
   PASS  power        4 of 4 items passed, 982 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_64x256, fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  electrical   13 of 13 items passed, 1194 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1196 s
   PASS  slack        42 of 42 items passed, 1204 s
           note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1204 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       19 of 19 items passed, 1303 s
   PASS  ir           2 of 2 items passed, 1419 s
           note: static, with ideal supplies: VDD at the 138 points of power.sources; VSS at the 138 points of power.sources
   PASS  rtl          7 of 7 items passed, 1430 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 11 of 55966 compare points rest on 20000 random cycles (u_bv_check.bv_job[218], u_idx_rd.u_walk.held[22], u_idx_rd.u_walk.next_tree_mode and 8 more)
   PASS  drc          3 of 3 items passed, 1520 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
           note: 298528 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      7 of 7 items passed, 2017 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2562 s
   PASS  constrained  19 of 19 items passed, 2562 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       16 of 16 items passed, 2563 s
   PASS  sdc          21 of 21 items passed, 2564 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_sb_cycles=1536 bench_lanes=4 bench_fill_stalls=46 bench_staging_stalls=0 bench_small_8x8_sb_cycles=1663 bench_small_16x16_sb_cycles=1536 synth_cells=1.3706e+05 die_area_um2=63183 core_area_um2=60970 cell_area_um2=17544 wire_length_um=7.9995e+05 power_mw=130.59 period_ns=0.941 setup_slack_ns=0.012216 hold_slack_ns=0.003561 timed_endpoints=76226 exceptions=12 excepted_endpoints=560 max_delays_ns=14.941 superblock_cycles_at_8_lanes=768
   SIGNOFF OPEN pibc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks, the lines that give their figures and verdicts
(``check_clock`` and ``check_views`` at the slow, fast and typical corner in
turn):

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
   scan_shift: PASS, 8 chains of 2200 to 2201 flops, 1607 bits compared in 163 s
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

Timing at each corner, from the sign-off run's report (worst endpoint, func
mode; shift mode has the same hold figures and its setup is the 10 ns shift
clock's):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func
     - +12.2 ps, ``m_axi_rvalid`` to ``u_axi/u_r.out_data[45]``
     - +122.0 ps, the same path
     - +178.8 ps, ``m_axi_rvalid`` to ``u_axi/u_r.skid_data[103]``
   * - hold, func and shift
     - +18.6 ps
     - +10.9 ps
     - +3.6 ps
   * - setup, shift (10 ns)
     - +4.217 ns
     - +4.425 ns
     - +4.534 ns
   * - data slew, worst pin (limit 320 ps)
     - 270.7 ps, ``u_wb/_36598_/A``
     - 221.2 ps, ``u_idx_rd/_16683_/A``
     - 204.8 ps, the same pin
   * - load, worst pin (limit 23.04 fF)
     - 14.69 fF
     - 15.74 fF
     - 17.56 fF
   * - ``clk`` port skew (limit 47.05 ps)
     - 37.3 ps
     - 30.0 ps
     - 26.3 ps
   * - ``clk`` skew and insertion (``make check-clock``)
     - 58.1 and 331.6 ps
     - 47.0 and 263.9 ps
     - 42.2 and 229.9 ps
   * - ``pclk`` skew and insertion (``make check-clock``)
     - 63.9 and 210.2 ps
     - 48.9 and 157.9 ps
     - 40.7 and 130.7 ps

The clock slew at the registers is judged at TT: 51.213 ps at
``u_wb/w_samples[6]/CLK``, 0 of 17,606 pins over 60 ps. The static drop at
SS is 17.4 mV on VDD (2.76%) and 18.0 mV on VSS (2.85%), both at
``u_wb/u_wb_bank[1]``, at 130.6 mW on the workload. ``make check-targets``:
134,830 standard cells, SLVT 17.0%, strap shares 29.6% of M6 and 29.4% of
M7.

Hold path
~~~~~~~~~

The worst hold path in both modes at every corner starts at the input
``scan_in[7]`` and ends at the scan input (SI) of
``u_idx_rd/pick_first_low[12]`` (SDFHx1), captured by ``clk``. The port's
external delay is referenced to a ``clk`` register pin (193.8 ps at FF), the
path passes the input buffer and arrives at 231.8 ps; the capture pin sees
``clk`` at 218.4 ps, plus 8 ps of uncertainty and the flop's library hold of
1.8 ps: +3.6 ps at FF.

The worst hold at an SRAM pin is at FF from ``u_pal_build/made[146]`` to
``wd_in[150]`` of the palette cache (fakeram7_64x256), +7.2 ps. It meets the
macro's library hold of 50 ps, with 8 ps of uncertainty and 20.4 ps of
common path pessimism removed. The macro's timing views are typical only, so
this figure is an estimate at FF (``slack`` note).

Clock wires: the estimate against the extraction
------------------------------------------------

The tree is built and repaired on the placement estimate, whose clock
wires take M5's figures (``set_wire_rc -clock -layer M5`` in flow/rc.tcl),
while every clock net now routes on M6 and M7. ``scripts/check_clock`` was
run on the verdict run's final database without a SPEF, so that it
estimates the wires from placement as the tree stage does, once with
flow/rc.tcl as committed and once with a copy of the script outside the
repository that sets ``set_wire_rc -clock -layer M6`` after it (2 threads,
after the verdict run's flow ended). The extraction is ``make
check-clock``'s reading in the verdict run.

.. list-table::
   :header-rows: 1

   * - corner
     - extracted (``make check-clock``)
     - estimate, M5 figures (committed)
     - estimate, M6 figures (trial)
   * - SS
     - ``clk`` 58.1 / 331.6 ps; ``pclk`` 63.9 / 210.2 ps
     - ``clk`` 61.5 / 379.7 ps (+14.5%); ``pclk`` 68.5 / 237.9 ps
     - ``clk`` 59.8 / 356.0 ps (+7.4%); ``pclk`` 64.3 / 226.9 ps
   * - TT
     - ``clk`` 47.0 / 263.9 ps; ``pclk`` 48.9 / 157.9 ps
     - ``clk`` 48.3 / 304.8 ps (+15.5%); ``pclk`` 53.3 / 180.2 ps
     - ``clk`` 46.7 / 280.5 ps (+6.3%); ``pclk`` 48.3 / 167.9 ps
   * - FF
     - ``clk`` 42.2 / 229.9 ps; ``pclk`` 40.7 / 130.7 ps
     - ``clk`` 45.2 / 269.4 ps (+17.2%); ``pclk`` 45.3 / 150.5 ps
     - ``clk`` 39.7 / 240.8 ps (+4.7%); ``pclk`` 39.8 / 136.7 ps

Each cell gives skew / insertion delay; the percentages are the estimate's
``clk`` insertion over the extraction. The skew, which the paths between
registers see, agrees within 3.4 ps with M5's figures and within 2.5 ps with
M6's. The insertion reads 39 to 48 ps late on M5's figures. Paths between
registers see the skew; the insertion enters the timing through the port
delays, which the constraints set from the register arrivals, so the tree
stage's repair prices the port paths on a later clock than the routed block
has. No figure
of this release is known to be lost to the gap: every sign-off and project
check passes on the extraction. The fix would be M6's figures for clock
wires in flow/rc.tcl, which bring the estimate within 4.7 to 7.4% of the
extraction here. It changes the tree stage's database, so it needs a run
from the tree stage on that shows a gain; no such run was made, and the
release keeps M5's figures.

Release run
-----------

``signoff run signoff/pibc.toml --release -j 8`` with an ``--out`` of its
own (shortened to ``build/release`` below) ran on the verdict run's
database from the end of its sign-off step, beside the project checks and
the first DRC draw, in 51 minutes (12.8 GB at most). Its lines, the notes
left out (they are the verdict run's):

.. code-block:: text

   signoff 1.6d: pibc (block, asap7); logs in build/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  bench        14 of 14 items passed, 122 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  crossings    5 of 5 items passed, 519 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  electrical   13 of 13 items passed, 1060 s
   PASS  parasitics   3 of 3 items passed, 1066 s
   PASS  slack        42 of 42 items passed, 1070 s
   PASS  corners      11 of 11 items passed, 1071 s
   PASS  power        4 of 4 items passed, 1102 s
   PASS  macros       19 of 19 items passed, 1431 s
   PASS  gatesim      20 of 20 items passed, 1584 s
   PASS  ir           2 of 2 items passed, 1933 s
   PASS  rtl          7 of 7 items passed, 2555 s
   PASS  routing      7 of 7 items passed, 2990 s
   PASS  exceptions   3 of 3 items passed, 3023 s
   PASS  constrained  19 of 19 items passed, 3024 s
   PASS  clocks       16 of 16 items passed, 3024 s
   PASS  sdc          21 of 21 items passed, 3025 s
   FAIL  mutants      1 of 2 items passed, 3026 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); see build/release/mutants/mutants.csv [open: 25 of 30 mutants caught (83.3%) against 85% at 4 lanes on the RTL of e633f53; the stress run catches none that the other runs miss. Two survivors change only clock power in the SRAM wrappers' gates (a reset term of an index bank's write gate and of a reference bank's gate), and three were traced and no legal stream reaches them: a tile bit that the required TILE beat reloads, a ring slot that only moves AXI reads, and a staging entry that no group keeps open long enough (run record *Bench, coverage and mutants*)]
   PASS  drc          3 of 3 items passed, 3046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_sb_cycles=1536 bench_lanes=4 bench_fill_stalls=46 bench_staging_stalls=0 bench_small_8x8_sb_cycles=1663 bench_small_16x16_sb_cycles=1536 synth_cells=1.3706e+05 die_area_um2=63183 core_area_um2=60970 cell_area_um2=17544 wire_length_um=7.9995e+05 power_mw=130.59 period_ns=0.941 setup_slack_ns=0.012216 hold_slack_ns=0.003561 timed_endpoints=76226 exceptions=12 excepted_endpoints=560 max_delays_ns=14.941 superblock_cycles_at_8_lanes=768
   SIGNOFF FAIL pibc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed as in the verdict run but the mutant bar, which the
release bars turn from open into failed; that is the release's recorded
verdict. The record check passed on all 22 figures against the
runs/signoff.csv that the verdict run renewed, which the release commit
holds. ``make views`` and ``make check-views`` passed on the same database
in the verdict run (section Verdict run), and those views are the
release's.

DRC windows
-----------

The ``drc`` check cuts the die into 640 windows of 9.936 um (32 columns by 20
rows of the 317.952 x 198.720 um die), runs the deck on a draw of 128 of
them, and does not judge the markers of 17 rules that stock blocks break
too. ``scripts/drc_windows`` finds the window of each clip that a ``drc``
folder holds and counts the windows that several folders read together; it
judges nothing. It fails on a folder with no clips (seen on an empty
folder).

In the verdict run (seed as configured): 128 windows, PASS, 298,528
markers, all in the 17 stock rules, none outside them:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V5.M6.AUX.2
     - 160,841
   * - V6.M7.AUX.2
     - 54,193
   * - V4.M5.AUX.2
     - 36,755
   * - V2.M3.AUX.2
     - 30,828
   * - M1.S.2
     - 6,592
   * - LIG.S.4-5
     - 6,300
   * - V1.S.4
     - 1,253
   * - M1.S.6
     - 713
   * - V0.S.1
     - 355
   * - LIG.LISD.S.7
     - 270
   * - M4.S.5
     - 190
   * - M5.W.2
     - 178
   * - M4.S.3
     - 36
   * - M4.S.4
     - 17
   * - M5.S.5
     - 4
   * - LIG.SDT.S.8
     - 2
   * - GATE.ACTIVE.S.4
     - 1

Four more draws ran on the same database, ``signoff run
signoff/pibc.toml --only drc --seed N`` for N of 1 to 4, each with an
``--out`` of its own: seed 1 with 4 threads beside the release run, then
seed 2 with 4 threads and seeds 3 and 4 with 3 threads each, side by side
and beside the plain sign-off below. ``scripts/drc_windows`` over the five
``drc`` folders, in this order:

.. code-block:: text

   drc_windows: verdict run: 128 windows, 128 not read by the folders before it
   drc_windows: seed 1: 128 windows, 82 not read by the folders before it
   drc_windows: seed 2: 128 windows, 46 not read by the folders before it
   drc_windows: seed 3: 128 windows, 30 not read by the folders before it
   drc_windows: seed 4: 128 windows, 21 not read by the folders before it
   drc_windows: 307 of 640 windows read in all

(the folder names shortened).

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - windows, new
     - markers, rules
     - in the stock rules (the check's note)
     - outside them
     - time
   * - verdict run
     - PASS, 3 of 3 items
     - 128, 128
     - 298,528 in 17
     - 298,528 in 17
     - 0
     - 25 min (14 threads)
   * - seed 1
     - PASS, 3 of 3 items
     - 128, 82
     - 299,492 in 17
     - 299,492 in 17
     - 0
     - 40 min
   * - seed 2
     - PASS, 3 of 3 items
     - 128, 46
     - 295,171 in 16
     - 295,171 in 16
     - 0
     - 60 min
   * - seed 3
     - PASS, 3 of 3 items
     - 128, 30
     - 294,816 in 16
     - 294,816 in 16
     - 0
     - 70 min
   * - seed 4
     - PASS, 3 of 3 items
     - 128, 21
     - 297,713 in 16
     - 297,713 in 16
     - 0
     - 70 min

Every draw passed, and every marker of every draw lies in the rules that
the check counts as broken by stock blocks too; no draw has a marker outside
them. The rules are those of the verdict run's table, except that seed 1 has
22 markers of GATE.S.1 and none of GATE.ACTIVE.S.4, and seeds 2 to 4 none of
LIG.SDT.S.8. Together the five draws read 307 of the die's 640 windows (48%); 333
windows have not been read by the deck.

Equivalence: compare points that rest on simulation
---------------------------------------------------

The ``rtl`` check's note names 11 of 55,966 compare points that rest on
20,000 random cycles; its list (build/signoff/pibc/rtl/points.txt, "undecided
registers") is, in full: ``u_bv_check.bv_job[218]``,
``u_idx_rd.u_walk.held[22]``, ``u_idx_rd.u_walk.next_tree_mode``,
``u_idx_rd.u_walk.start_tree_mode``, ``u_ref_align.queue_job[218]``,
``u_seq.u_cp_fifo.store[168]`` and ``store[368]``, and
``u_seq.u_ir_fifo.store[169]``, ``[369]``, ``[569]`` and ``[769]``.

Read from the RTL: bit 218 of a ``job_t`` and bit 168 of a queue entry are
bit 0 of the block's ``kind`` (pass 0, palette 1, copy 2), bit 169 of a queue
entry is its bit 1, and the entries of the two queues are 200 bits wide, so
``store[368]`` is the second entry of the copy queue (depth 2) and
``store[369]`` to ``store[769]`` the second to fourth of the index read
queue (depth 4). Bit 22 of the index walker's ``shape_t`` and its
``start_tree_mode`` and ``next_tree_mode`` are the copy-tree flag, a copy
block that is not lossless. ``u_seq`` sends copy blocks alone to the copy
queue, which feeds the vector check and reference alignment, and palette
blocks alone to the index read queue, which feeds the walker (``targets`` in
block_seq.sv). So each of the 11 is constant in every state that a stream
reaches: bit 0 of the kind is 0 in the copy path, bit 1 is 0 in the index
read queue, and the copy-tree flag is 0 in the walker. This is reasoning from
the RTL; the check did not prove it.

Plain sign-off of the release commit
------------------------------------

The verdict run's clone was checked out at the release commit e485412
(``git checkout`` of the two files that the verdict run had written, the
record and the picture, then ``git pull``; the checkout changes documents,
the record and the picture, and no input of the flow), and ``make signoff``
ran without ``--record``. Make rebuilt nothing of the flow, so only
``signoff run`` and the project's checks and views ran again, in 79 minutes,
with DRC draws of 3 and 4 threads beside it. Its sign-off lines (the notes
left out; they equal the verdict run's, as do its ``figures:`` line and
every line of the project checks quoted in section Verdict run) and its
steps:

.. code-block:: text

   signoff run signoff/pibc.toml -j 14
   signoff 1.6d: pibc (block, asap7); logs in build/signoff/pibc
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  bench        14 of 14 items passed, 125 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  crossings    5 of 5 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 575 s
   OPEN  mutants      1 of 2 items passed, 600 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); see build/signoff/pibc/mutants/mutants.csv [open: 25 of 30 mutants caught (83.3%) against 85% at 4 lanes on the RTL of e633f53; the stress run catches none that the other runs miss. Two survivors change only clock power in the SRAM wrappers' gates (a reset term of an index bank's write gate and of a reference bank's gate), and three were traced and no legal stream reaches them: a tile bit that the required TILE beat reloads, a ring slot that only moves AXI reads, and a staging entry that no group keeps open long enough (run record *Bench, coverage and mutants*)]
   PASS  lvs          7 of 7 items passed, 1319 s
   PASS  power        4 of 4 items passed, 1693 s
   PASS  electrical   13 of 13 items passed, 1823 s
   PASS  parasitics   3 of 3 items passed, 1832 s
   PASS  slack        42 of 42 items passed, 1837 s
   PASS  corners      11 of 11 items passed, 1839 s
   PASS  gatesim      20 of 20 items passed, 1860 s
   PASS  macros       19 of 19 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2686 s
   PASS  drc          3 of 3 items passed, 2691 s
   PASS  rtl          7 of 7 items passed, 2747 s
   PASS  routing      7 of 7 items passed, 3385 s
   PASS  exceptions   3 of 3 items passed, 3672 s
   PASS  clocks       16 of 16 items passed, 3673 s
   PASS  constrained  19 of 19 items passed, 3673 s
   PASS  sdc          21 of 21 items passed, 3675 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN pibc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run passed
   signoff: check-gds-final passed
   signoff: check-floorplan-final passed
   signoff: check-power-sources passed
   signoff: check-targets passed
   signoff: check-clock passed
   signoff: check-scan passed
   signoff: check-xprop passed
   signoff: check-latency passed
   signoff: views passed
   signoff: check-views passed
   rc=0 of make signoff

The verdict is the one that the README states: SIGNOFF OPEN with the mutant
bar the only open check, and the record check passing on all 22 figures
against the record that the release commit holds. Every project check and
the views passed.

Against release 1.0
-------------------

Figures of the 1.0 verdict run (run record *Wire parasitics*, section
Verdict run) against this one:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, verdict run of ed14731
     - 1.1, verdict run of 9c002a5
   * - verdict
     - SIGNOFF OPEN: 26 passed; open: mutants (lock not applicable)
     - SIGNOFF OPEN: 27 passed; open: mutants (lock passes)
   * - ``make check-clock``
     - fails: ``clk`` insertion 350.1 ps at SS
     - passes
   * - setup, func, SS / TT / FF
     - +11.1 / +127.5 / +178.9 ps
     - +12.2 / +122.0 / +178.8 ps
   * - hold, SS / TT / FF
     - +31.9 / +20.1 / +5.8 ps
     - +18.6 / +10.9 / +3.6 ps
   * - worst hold path, FF
     - ``u_ref_align/request_addr[28]`` to an SRAM address pin
     - ``scan_in[7]`` to a scan flop's SI pin
   * - ``clk`` skew and insertion, SS
     - 62.5 and **350.1 ps** (limit 350)
     - 58.1 and 331.6 ps
   * - ``clk`` skew and insertion, FF
     - 48.9 and 250.9 ps
     - 42.2 and 229.9 ps
   * - ``pclk`` skew and insertion, SS
     - 66.7 and 217.9 ps
     - 63.9 and 210.2 ps
   * - clock slew at registers, TT
     - 58.3 ps
     - 51.2 ps
   * - data slew, worst pin, SS / TT / FF
     - 267.4 / 193.5 / 175.9 ps
     - 270.7 / 221.2 / 204.8 ps
   * - load, worst pin
     - 17.9 fF
     - 17.6 fF
   * - static drop, VDD / VSS, SS
     - 17.4 / 18.0 mV
     - 17.4 / 18.0 mV
   * - power, workload, SS
     - 130.7 mW
     - 130.6 mW
   * - placed cells, cell area
     - 134,986, 17,555.9 um2
     - 134,830, 17,543.6 um2
   * - SLVT share; M6 and M7 straps
     - 17.0%; 29.6% and 29.4%
     - 17.0%; 29.6% and 29.4%
   * - wire length
     - 798,364 um
     - 799,947 um
   * - mutants
     - 25 of 30
     - 25 of 30

Routing the clock on M6 and M7 took 18.5 ps off the ``clk`` insertion and
7.1 ps off the clock slew at the registers. Hold at the fast corner fell from
+5.8 to +3.6 ps, on a scan input path whose port delay is referenced to a
``clk`` register; the data slew rose at TT and FF (on a ``u_idx_rd`` pin)
and stays 49 ps under the limit at SS. Setup gained 1.1 ps.
