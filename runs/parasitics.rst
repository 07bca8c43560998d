Wire parasitics
===============

Every repair in the flow works from an estimate of the wires. At placement
and after the clock tree the estimate is a Steiner tree priced at one signal
figure; after global route it is the global route priced at the platform's
per-layer figures. Both came from the platform's ``setRC.tcl``, whose signal
figure (32.3 ohm/um, 0.173 fF/um) is a correlation made on other designs
with the full metal stack. The verdict run of db492a9 (run record *First
full pass*, section Verdict run) left 55 pins over the 320 ps data slew limit
at the fast corner, worst 350.1 ps, on two nets that global route's estimate
read at most 267.4 ps. This record compares the estimate with sign-off's extraction on that
run's final database, fits the signal figures, and gives the run that used
them.

Correlation on the verdict run's final database
-----------------------------------------------

``make rc-correlation`` with ``RC_DB``, ``RC_SDC`` and ``RC_SPEF`` naming the
verdict run's final database, its constraints and the SPEF that sign-off
extracted from it (OpenRCX on the platform's rules, one file for every
corner), at the fast corner's Liberty, where the pin capacitance is highest.
``flow/rc_probe.tcl`` writes the placement estimate at the platform's
figures, each net's routed length by layer, and the pins over 100 ps at five
signal resistances; ``scripts/rc_correlation`` compares them with the
extraction. Its tables, as it printed them:

.. code-block:: text

   rc_correlation: 133823 nets in the estimate, the extraction and the routed lengths (133823 extracted, 1034 clock nets)

   Table 1: extracted against estimated wire parasitics (placement estimate, platform figures)
   | nets | count | Steiner um | routed um | vias/um | C ext/est | R ext/est | C fF/um | R ohm/um |
   | all signal | 132789 | 724527 | 754029 | 1.67 | 1.014 | 1.395 | 0.1758 | 56.5 |
   | signal, 1-8 loads | 128693 | 565527 | 588395 | 1.54 | 1.021 | 1.320 | 0.1770 | 53.4 |
   | signal, 9-16 loads | 1403 | 39912 | 41999 | 1.70 | 1.025 | 1.555 | 0.1776 | 59.4 |
   | signal, 17-32 loads | 1082 | 45154 | 47398 | 2.13 | 1.004 | 1.705 | 0.1739 | 68.5 |
   | signal, 33-64 loads | 977 | 59296 | 60858 | 2.44 | 0.951 | 1.726 | 0.1649 | 73.3 |
   | signal, 65+ loads | 97 | 7704 | 8225 | 3.04 | 1.014 | 1.941 | 0.1757 | 88.2 |
   | clock (M5 figures) | 1034 | 28372 | 28938 | 2.11 | 0.920 | 1.630 | 0.1578 | 65.1 |

   Table 2: per-layer figures fitted on the routed lengths of the signal nets
   | layer | routed share | C fitted fF/um | C platform | R fitted ohm/um | R platform |
   | M2 | 0.255 | 0.1793 | 0.1845 | 29.8 | 46.2 |
   | M3 | 0.337 | 0.1386 | 0.1540 | 31.3 | 36.3 |
   | M4 | 0.273 | 0.1959 | 0.1894 | 17.9 | 20.3 |
   | M5 | 0.049 | 0.1690 | 0.1716 | 18.6 | 19.3 |
   | M6 | 0.079 | 0.1753 | 0.1761 | 11.4 | 11.9 |
   | M7 | 0.006 | 0.1637 | 0.1470 | 11.6 | 12.5 |
   | via | 1.67 a um | | | 17.6 a via | 8.2 to 17.2 |

   Table 3: extracted over estimated slew, by signal resistance of the estimate (7970 pins over 150 ps extracted; pins that the estimate keeps under 100 ps count at 100)
   | R ohm/um | 1-8 loads | 9-16 loads | 17-32 loads | 33-64 loads | 65+ loads | up to 32 loads, estimate over 150 ps: median, p99, max | estimate over 256 ps | over 320 ps |
   | 32.3 | n=61 median 1.18 max 1.87 | n=36 median 1.27 max 1.52 | n=234 median 1.30 max 1.83 | n=5159 median 1.57 max 2.37 | n=2473 median 1.79 max 2.65 | 141 pins: 0.95, 1.59, 1.59 | 1 | 0 |
   | 48 | n=61 median 0.84 max 1.52 | n=36 median 0.90 max 1.42 | n=234 median 0.94 max 1.50 | n=5159 median 1.33 max 2.26 | n=2473 median 1.55 max 2.44 | 896 pins: 0.75, 1.10, 1.22 | 20 | 5 |
   | 64 | n=61 median 0.65 max 1.17 | n=36 median 0.70 max 1.42 | n=234 median 0.73 max 1.41 | n=5159 median 1.09 max 2.18 | n=2473 median 1.34 max 2.40 | 1945 pins: 0.63, 1.00, 1.13 | 486 | 32 |
   | 80 | n=61 median 0.53 max 0.94 | n=36 median 0.57 max 1.42 | n=234 median 0.60 max 1.17 | n=5159 median 0.93 max 2.04 | n=2473 median 1.14 max 2.40 | 3111 pins: 0.58, 0.87, 0.99 | 1555 | 448 |
   | 96 | n=61 median 0.45 max 0.79 | n=36 median 0.48 max 1.42 | n=234 median 0.50 max 0.99 | n=5159 median 0.80 max 1.99 | n=2473 median 0.98 max 2.40 | 4422 pins: 0.54, 0.77, 0.99 | 3210 | 1148 |

   Table 4: extracted pins over 256 ps: 223 on 10 nets; over 320 ps: 55; worst 350.1 ps
   | net | loads | pins over 256 ps | worst ps |
   | u_ref_align/_08585_ | 92 | 12 | 261.9 |
   | u_seq/net11498 | 90 | 48 | 329.6 |
   | u_seq/net11489 | 87 | 50 | 350.1 |
   | u_desc_in/net11534 | 87 | 17 | 272.4 |
   | u_pal_build/net11811 | 85 | 14 | 264.8 |
   | u_pal_build/net12998 | 58 | 27 | 284.6 |
   | u_ref_align/net11452 | 57 | 18 | 267.9 |
   | u_ref_fetch/_05917_ | 53 | 18 | 284.7 |
   | u_axi/net14918 | 46 | 16 | 274.9 |
   | u_idx_rd/net13034 | 3 | 3 | 258.7 |

   clock, estimate: min 203.7, max 281.4, skew 77.6 ps; min 216.2, max 301.5, skew 85.3 ps; min 102.7, max 161.5, skew 58.8 ps; min 106.8, max 173.4, skew 66.6 ps

   clock, extracted: min 178.8, max 255.8, skew 77.0 ps; min 187.7, max 274.5, skew 86.8 ps; min 87.2, max 166.2, skew 79.0 ps; min 90.8, max 181.7, skew 90.9 ps

What the tables say:

- Capacitance is right. The extraction reads 1.4% more wire capacitance than
  the estimate over all signal nets, and within 5% in every class by loads.
  Per micron of the estimate's Steiner length it is 0.177 fF/um on nets of up
  to 8 loads (97% of the signal nets), 0.176 over all of them.
- Summed resistance is 1.3 to 1.9 times the estimate, more the more loads a
  net has. The per-layer fit (Table 2) puts the routed wire itself at or
  below the platform's per-layer figures; the difference is the vias
  (17.6 ohm each, 1.5 a micron on small nets and 3.0 on nets of more than 64
  loads), which the Steiner estimate leaves out. A wide net's routed tree
  runs on M2 and M3 and changes layer at every load.
- The slew follows (Table 3). At the platform's 32.3 ohm/um the extraction
  reads the fast-corner slew 1.18 times the estimate (median) on nets of up
  to 8 loads and 1.79 times on nets of more than 64. No single figure fits
  every class: at 48 ohm/um nets of up to 32 loads read at most 1.22 times
  their estimate on the pins that it puts over 150 ps (99th percentile 1.10),
  while nets of more than 32 loads still read up to 2.4 times.
- Every pin that the extraction puts over 256 ps (Table 4) lies on a net of
  46 to 92 loads, except three pins of one 3-load net at 258.7 ps.
- The clock figures (M5's, for every clock net) read the ``clk`` insertion at
  the fast corner 10% above the extraction and its skew within 1 ps, so they
  stay. They read the ``pclk`` skew 20 ps low.
- Global route's estimate, on the global route rebuilt from the verdict
  run's tree database with the same flow (``make grt``, 8 threads), put the
  worst pin of these nets at 267.4 ps at the fast corner (22 pins over
  256 ps, none over 320 ps; ``make grt-report``), where the extraction of the
  routed wires read 350.1 ps.

Fixes, all in one run
---------------------

- ``flow/rc.tcl``: signal nets at 48 ohm/um and 0.177 fF/um.
- ``flow/fanout.tcl``, sourced ahead of the placement stage's repair
  (``PRE_RESIZE_TCL``): a fanout bound of 32, so that every net falls in the
  class that the figure fits, and detailed placement legalizes the buffers
  that the repair adds. The bound stays in the written constraints, so the
  repair after global route keeps it too.
- The slew margin stays at 20%: 1/0.8 = 1.25 covers the 1.22 that the fit
  leaves at the fast corner.

The two nets over the limit are the write enables of the two entries of
``u_seq``'s command FIFO (``u_cp_fifo``, a ``stream_fifo`` of 199 bits and
two entries). Each enable is ``push && tail == i``, where ``push`` is the
combinational handshake ``in_valid && in_ready`` of the block sequencer's
dispatch, and each drives about 400 NOR2 and AO21 inputs of the hold muxes in
front of its entry's flops. Placement's repair had already split each enable
into trees; the two branches over the limit had 87 and 90 loads behind a
BUFx24 (``place11513``, ``place11522``) fed by an AND3 of ``push``'s terms
and ``tail``. Since the enable is a decode of combinational logic and not of
one register, the tree is built in the placement stage's repair, and the RTL
stays as it is.

Hold at the fast corner
-----------------------

The worst hold path of the verdict run, +1.5 ps at the fast corner, runs from
``u_wb/update_main[55]`` to ``wd_in[55]`` of ``u_wb``'s third bank (the
SRAM's 50 ps hold time). On the same path global route's estimate read
+10.3 ps: its data path 10.4 ps slower than the extraction and its capture
clock, through a 72 fF leaf wire of 46 ps to the bank's clock gate, 4.7 ps
slower than the launch clock's difference. The signal figure changes only the
estimate at placement and after the tree; the hold repair that sets this
path's slack runs after global route, on global route's estimate, which the
fit does not change. Hold is left at its 15 ps repair margin.

Judged at global route
----------------------

The fixed flow (c6617b8) ran from the floorplan to global route in a worktree
of its own, on the verdict run's synthesis (same RTL and synthesis inputs), at
8 threads. The placement stage's repair found 1,006 fanout, 52 slew and one
load violation and inserted 1,625 buffers in 1,057 nets (45 in 21 nets
before). Setup repair after the tree, on the fitted estimate, worked on
1,652 endpoints (66 before) and met its 10 ps margin; hold repair after the
tree inserted 5,501 buffers (7,162 before). Global route ended with no
overflow; its repair inserted 299 buffers in 149 nets for 270 slew
violations on its own estimate, met setup at +10.5 ps and repaired 590 hold
endpoints. ``make grt-report`` then read, for the global route rebuilt from
the verdict run's tree database (before) and for the trial (after):

.. list-table::
   :header-rows: 1

   * - figure, propagated clocks
     - before
     - after
   * - worst data slew, global route's estimate, SS / TT / FF
     - 254.6 / 253.6 / 267.4 ps; 2 / 0 / 22 pins over 256 ps
     - 255.9 / 231.9 / 222.2 ps; no pin over 256 ps
   * - worst cell input slew, fitted placement estimate, SS / TT / FF
     - 315.9 / 284.9 / 279.3 ps
     - 251.3 / 231.9 / 224.9 ps; no cell pin over 256 ps
   * - output ports over 256 ps, fitted placement estimate
     - 5 over 320 ps at every corner
     - 5 to 7, 3 over 320 ps (``apb_prdata``, worst 360.9 ps at FF)
   * - worst setup, global route's estimate, SS
     - +8.3 ps
     - -3.7 ps
   * - worst hold, global route's estimate, FF / TT
     - +10.3 / +23.3 ps
     - +14.6 / +23.4 ps
   * - ``clk`` latest arrival, global route's estimate, SS / TT / FF
     - 417.6 / 337.2 / 296.1 ps
     - 421.3 / 343.5 / 304.0 ps

The output ports that the fitted estimate puts over are the long two-pin
nets from ``u_apb``'s read data flops to their pins; on the verdict run the
same estimate read them 1.7 times the extraction (``apb_prdata[0]``: 407.9
against 232.8 ps at FF), the other side of a figure fitted to wide nets, and
global route's estimate reads them under 256 ps. Setup at -3.7 ps on global
route's estimate compares with +8.3 ps before, which came out at +22.3 ps in
sign-off. The ``clk`` insertion is the risk: global route's estimate of the
latest arrival rose by 3.7 ps at the slow corner, and the verdict run read
347.2 ps extracted where this estimate read 417.6 ps, so the same ratio puts
the new tree at about 350 ps against the 350 ps limit. The latest registers
are ``u_wb``'s, at the end of the H's sixth tap, behind clock gate clones of
31 registers (about 50 ps from gate input to register). The attempt went on
to detailed routing as it stood; the verdict run below reads it.

Verdict run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ed14731
(the fitted figures and fanout bound of c6617b8, and a pending list that
keeps only the mutant row), with only short report runs of two threads
beside it. Its global route database equals the worktree's above (the same
first 20 digits of the sha1 sum in the flow's table, 922161ed19a9fe0a62e9).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route, 8 threads
     - 37 min
     - as judged above; no overflow
   * - detailed route, 12 threads
     - 31 min (22 GB)
     - 0 violations at the tenth iteration
   * - routed ECO
     - 3 min
     - ``eco: routed: setup 11.1 ps, hold 5.8 ps, 0 slew and 0 load
       violations, 0 slow clock pins``; nothing to repair, so the routed
       database went on as it was
   * - sign-off, 14 threads
     - 24 min
     - SIGNOFF OPEN: 26 checks passed, open: mutants
   * - project checks and views
     - 15 min
     - all passed but ``check-clock``

The sign-off run's lines that changed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 570 s
           slew/func/SS: 0 pins over; worst u_ref_align/_22791_/A2 0.2674 ns (at most 0.32)
           slew/func/TT: 0 pins over; worst u_ref_align/_22791_/A2 0.1935 ns (at most 0.32)
           slew/func/FF: 0 pins over; worst u_ref_align/_30424_/A2 0.1759 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1419 s
           slew/func/TT: 58.282 ps (at most 60), u_wb/buffer_word[329]$_DFFE_PP_/CLK; 0 of 17606 pins over
   PASS  slack        42 of 42 items passed, 577 s
           setup/func/SS: 0.011126 ns (at least 0), u_wb/emit_one[0]$_SDFFE_PN1P_/QN to u_wb/w_samples[97]$_DFFE_PP_/D
           hold/func/FF: 0.005787 ns (at least 0), u_ref_align/request_addr[28]$_DFF_P_/QN to u_ref_align/u_ref_bank[3].u_macro/addr_in[4]
   OPEN  mutants      1 of 2 items passed, 270 s
   SIGNOFF OPEN pibc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``make check-clock``:

.. code-block:: text

   check_clock: clk latest 350.1 ps at u_wb/entry_group[65]$_DFFE_PP_/CLK
   check_clock: clk skew 62.5 ps (limit 80), insertion delay 350.1 ps (limit 350, 320 planned)
   check_clock: FAIL clk insertion delay 350.1 ps at the slow corner, above 350 ps

.. list-table::
   :header-rows: 1

   * - figure
     - verdict run of db492a9 (910a3d1)
     - verdict run of ed14731
   * - data slew, worst pin, SS / TT / FF
     - 317.3 / 328.2 / 350.1 ps; 22 and 55 pins over at TT and FF
     - 267.4 / 193.5 / 175.9 ps; no pin over
   * - load, worst pin
     - 17.5 fF
     - 17.9 fF (FF)
   * - setup slack, SS func
     - +22.3 ps
     - +11.1 ps
   * - hold slack, FF
     - +1.5 ps
     - +5.8 ps
   * - clock slew at registers, TT
     - 51.2 ps
     - 58.3 ps
   * - ``clk`` skew and insertion, SS
     - 64.6 and 347.2 ps
     - 62.5 and **350.1 ps** (limit 350)
   * - ``pclk`` skew and insertion, SS
     - 68.8 and 221.3 ps
     - 66.7 and 217.9 ps
   * - static drop, VDD / VSS, SS
     - 17.4 / 18.0 mV
     - 17.4 / 18.0 mV
   * - power, workload, SS
     - 130.4 mW
     - 130.7 mW
   * - placed cells, cell area
     - 132,288, 17,235.4 um2
     - 134,986, 17,555.9 um2
   * - SLVT share
     - 17.2%
     - 17.0%
   * - wire length
     - 781,997 um
     - 798,364 um

The data slew is closed at every corner with 52 ps to spare at the slow one,
and hold at the fast corner has 5.8 ps where it had 1.5. The price is 11 ps
of setup, 1.9% more cell area and 2% more wire, and 2.9 ps of ``clk``
insertion: the latest register is now 0.1 ps beyond the 350 ps limit, which
``make check-clock`` fails. Global route's estimate had put the latest
arrival 3.7 ps later than before, and 350 ps was its forecast.

Clock insertion after the fit
-----------------------------

The insertion is a tree figure, and the fit did not touch the tree's
figures. The latest registers are ``u_wb``'s at the H's sixth tap, behind
ICGx5 gate clones of 31 registers. One attempt was judged at the tree stage
(``make cts`` in the worktree, 4 threads, from the placement of c6617b8,
whose tree before the attempt equals the verdict run's; the latest arrival
there is 398.7 ps at the slow corner on the fitted placement estimate):

- 1b3b3f0, taken out again by 416b6ad: ICGx8DC (28.0 against 43.5 ps at
  23 fF in the slow Liberty) for the 292 of 769 clones within 15 ps of the
  latest register. The latest arrival rose to 404.9 ps, since each swapped
  clone's clock pin is 3.7 fF heavier and the tap trees had been built for
  the lighter gate.
- Not committed: gate clone groups of at most 16 registers in place of 32
  (``group_size`` in flow/gate_clone.tcl), so that each ICGx5 drives half
  the load (33.1 against 43.5 ps at 11.5 and 23 fF in the slow Liberty).
  The flow made 1,605 tap sinks where it had about 900, the tree builder
  balanced them, and the latest arrival came out at 398.9 ps, the same as
  without it; the earliest rose by 10.7 ps, so only the skew fell (100.2
  against 110.8 ps on the estimate).

Both show the tree builder balancing every branch up to the slowest one,
so the latest arrival is set by the trunk and the H from the clock pin in
the southwest corner to the eight taps (about 260 ps of the 399 ps on the
estimate) and the depth of the tap trees, not by the last gate. The lever
left is the trunk's and the H's wires (M5 at double spacing today; M6 and
M7 have 40% less resistance per micron), which needs a run of its own. The
insertion stays open at 350.1 ps.

Release run
-----------

``signoff run signoff/pibc.toml --release -j 8`` with an ``--out`` of its
own, in the verdict run's clone of ed14731 on its database, after the
verdict run had ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1632 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL pibc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as in the verdict run. The release bars turn the
open mutant row into a failure; that is the release's recorded verdict.
``make views`` and ``make check-views`` had passed on the same database in
the verdict run, and those views are the release's.

Clock nets on M6 and M7
-----------------------

The lever that the two attempts above left: ``MIN_CLK_ROUTING_LAYER`` from
M4 to M6 (flow/floorplan.mk), so that global and detailed routing put every
clock net, the trunk and the H first, on M6 and M7 (11.9 and 12.5 ohm/um
against 20.3 and 19.3 on M4 and M5 in the platform's figures; M6 carried
12.6% of its tracks and M7 1.3% in the verdict run). The setting is read at
the floorplan, so the worktree ran from the floorplan to global route at
8 threads; a first try that set it only for the global route stage routed
the same as before and was stopped. The databases differ from the verdict
run's from global placement on (its routability estimate reads the layers
too), though the tree builder's estimate takes M5's figures either way.
Global route ended with no overflow (M6 13.1%, M7 1.5%). ``make
grt-report`` against the verdict run's global route:

.. list-table::
   :header-rows: 1

   * - figure, global route's estimate
     - verdict run of ed14731
     - clock nets on M6 and M7
   * - ``clk`` earliest and latest arrival, SS
     - 299.3 and 421.3 ps
     - 272.6 and 383.3 ps
   * - ``clk`` latest arrival, TT / FF
     - 343.5 / 304.0 ps
     - 305.7 / 266.1 ps
   * - worst data slew, SS / TT / FF
     - 255.9 / 231.9 / 222.2 ps
     - 255.1 / 185.0 / 175.4 ps; no pin over 256 ps
   * - worst setup, SS
     - -3.7 ps
     - +10.3 ps
   * - worst hold, FF / TT
     - +14.6 / +23.4 ps
     - +14.6 / +23.3 ps

The verdict run read 350.1 ps extracted where global route's estimate read
421.3 ps; the same ratio puts the new tree's latest register at about
319 ps. The change is in the flow after the release commit; no detailed
route, extraction or sign-off run has read it yet, so the clock slew at the
registers (58.3 of 60 ps in the verdict run), the router's via stacks from
M6 down to every clock pin and the extracted insertion are still to be seen
in a verdict run. The clock estimate of flow/rc.tcl still takes M5's
figures.

Then ``make final`` and ``make check-clock`` ran from a clean clone of
bef13c2 (HEAD with the setting), 8 threads and 12 for detailed routing, its
tree database equal to the worktree's (same sha1 digits). Detailed routing
ended with 0 violations at the eleventh iteration (34 min). The routed ECO
read its own extraction and changed nothing:

.. code-block:: text

   eco: typical corner: worst clock pin 51.2 ps, 0 over 60.0 ps
   eco: routed: setup 13.4 ps, hold 3.0 ps, 0 slew and 0 load violations, 0 slow clock pins
   check_clock: clk latest 331.6 ps at u_recon/pred_q[10]$_DFFE_PP_/CLK
   check_clock: clk skew 58.1 ps (limit 80), insertion delay 331.6 ps (limit 350, 320 planned)
   check_clock: PASS

``make check-clock`` passes at every corner: ``clk`` insertion 331.6 /
263.9 / 229.9 ps and skew 58.1 / 47.0 / 42.2 ps at SS / TT / FF, ``pclk``
210.2 ps and 63.9 ps at SS. The insertion is 18.5 ps under the verdict
run's and 11.6 ps over the 320 ps planned. This is the flow's extraction of
the final database, which ``make check-clock`` reads in the verdict run
too; ``signoff run`` has not read this database, so its setup, hold (3.0 ps
at FF on the ECO's reading, against 5.8 ps in the verdict run), slew and the
rest stand to be seen in a verdict run of bef13c2 or later.

