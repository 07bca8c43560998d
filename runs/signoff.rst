First full pass
===============

This run took the design from a clean clone through synthesis, scan, clock
trees, routing and GDS, and ran ``make signoff``. The clone started at
d98ff4c (the frozen RTL). It was stopped twice at the clock tree stage and
continued from the saved placement, once to take 12 threads for detailed
routing (34e505e) and once to take the split clock gates and SRAM clock
buffers (d5486bf). Every stage from the clock tree on ran at d5486bf, and no
input of an earlier stage changed after d98ff4c.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min
     - 146,909 cells, 17,714.8 um2, 20,558 flops, 17 macros (12,230.1 um2)
   * - floorplan
     - 3 min
     - core 320.544 x 198.720 um, 47.01%, aspect 1.613
   * - placement
     - 30 min
     - 18,596 scan flops in eight chains of 2,324 and 2,325, one lockup
       latch. Worst setup slack -80.1 ps (TNS -24.6 ns) with ideal clocks
       at the slow corner, hold +13.7 ps
   * - clock tree and repair
     - 14 min
     - 141 gate clones. Setup +0.1 ps with placement parasitics at both
       corners, hold met with 15 ps of margin by 7,327 hold buffers (+2.8%
       area)
   * - global route and repair
     - 67 min
     - no overflow (M2 35%, M3 27%, M4 23%, M5 to M7 under 11%). Setup
       -9.2 ps (TNS -119.5 ps, 23 endpoints) with global-route parasitics,
       hold met with 1,617 more hold buffers. No antenna violation
   * - detailed route
     - 112 min on 12 threads
     - 49,665 violations after the first pass, 7,180, 5,801, 283, 38, 11,
       8, then 2 from the twelfth iteration to the last. 871 mm of wire
       after the third pass, 20 GB peak. No antenna violation

Detailed routing
----------------

Two violations were left, both on M4 at the abutting edge of a staging
bank stack::

   violation type: Metal Spacing
       srcs: inst:u_wb/u_wb_bank\[3\].u_macro net:u_wb/u_wb_bank\[2\].rdata\[0\]
       bbox = (298.7180, 158.8800) - (298.7420, 158.9280) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_wb/u_wb_bank\[1\].u_macro net:u_wb/u_wb_bank\[0\].rdata\[0\]
       bbox = (265.3020, 158.8800) - (265.3260, 158.9280) on Layer M4

``flow/macros.tcl`` stacks the two staging banks of each column with no
gap, so the top pin of the lower bank (``rdata[0]``) leaves the macro right
under the obstruction of the upper one, and its M4 wire cannot keep its
spacing. A gap of a few M4 tracks between the banks of a stack removes the
cause. It is a floorplan change and needs a new run from the floorplan.

Final database and GDS
----------------------

Fill, the final database with its SPEF (OpenRCX) and the GDS took 12
minutes. The routed design holds 153,421 standard cells (19,781 um2 without
fill and taps, 11.7% above synthesis): 18,601 sequential cells, 152 clock
gates, 2,484 clock buffers and 1,495 clock inverters, 20,923 repair buffers
(of which 8,944 hold buffers), and 212,018 fill and decap cells.

The flow's own static analysis, with the STA's default activity, reads a
large drop on both rails::

   Net              : VDD
   Corner           : slow
   Total power      : 3.51e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 2.44e-01 V
   Percentage drop  : 38.78 %

The grid is fed only at the north and south ends of the M7 straps (DR-18),
and with 17.3% of M6 and 13.3% of M7 in straps it cannot carry about 0.5 A
over 100 um to the middle of the core. The activity is not the workload's,
so the figure is an estimate, but it is more than ten times the 3% limit.

Project checks
--------------

Run on the final database, SPEF, netlist and GDS, beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-gds-final``
     - pass, no shape on M8, M9, V7 or V8
   * - ``check-floorplan-final``
     - pass: 47.01%, aspect 1.613, pin edges, macros, eight chains of 2,324
       and 2,325 flops (18,596) after routing
   * - ``check-targets``
     - pass: SLVT 17.5% of 153,421 cells, straps on 17.3% of M6 and 13.3%
       of M7 tracks
   * - ``check-clock``
     - fail, ``clk`` below

.. list-table::
   :header-rows: 1

   * - corner
     - clk skew
     - clk insertion
     - pclk skew
     - pclk insertion
   * - slow
     - 118.3 ps
     - 426.7 ps
     - 27.7 ps
     - 183.9 ps
   * - fast
     - 85.7 ps
     - 297.6 ps
     - 32.7 ps
     - 133.4 ps
   * - typical
     - 96.9 ps
     - 341.7 ps
     - 29.9 ps
     - 148.9 ps

The latest ``clk`` pins are SRAM clock pins behind their own buffers
(``u_wb_bank[2]`` at the slow corner, ``u_ref_bank[0]`` at the others).

Sign-off run
------------

``make signoff`` started ``signoff run signoff/pibc.toml -j 8`` at once on
the final database. It had not ended 55 minutes later, when the session had
to stop, so there is no verdict and runs/signoff.csv was not recorded. The
checks that had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, bench, placement, design, coverage,
       crossings, lvs, grid, gatesim, power, parasitics, corners, macros
     - pass (gate simulation of the synthesized and the final netlist, 16
       of 16 items; LVS 7 of 7)
   * - slack
     - open: setup -14.4 ps at SS in func (4 of 39,065 endpoints, in
       ``ref_align`` and ``wb_stage``); hold -147.6 ps at SS in shift (122
       endpoints)
   * - electrical
     - fail: 48 pins over the 0.32 ns slew limit at SS (worst 0.344 ns at
       ``u_ref_fetch/_12662_/A1``), 83 at FF, and one output at 24.7 fF
       against 23.04 fF
   * - ir
     - fail: VSS 11.36% (79.5 mV at a staging bank), VDD 10.75% (75.3 mV)
       against 3%

Not reported by then: clocks, sdc, constrained, exceptions, equiv, rtl,
mutants, routing, drc, goals, record. In the next session these checks ran
on the same database with ``signoff run --only
clocks,sdc,constrained,exceptions,equiv,rtl,routing,antenna,drc`` (mutants
and goals are in CI, and record needs a whole run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv, exceptions, constrained, sdc
     - pass
   * - drc
     - pass, on 139 of the die's 693 windows; 58,564 markers lie in 17 rules
       that stock blocks break too (V6.M7.AUX.2 among them) and are not
       judged
   * - antenna
     - not applicable, the kit has no antenna rules
   * - clocks
     - fail: 10 register clock pins at 85.3 ps against 60 ps at typical, all
       on one ``idx_read`` leaf of 10 flops driven by a BUFx16f; the slew is
       the same at every corner, so the leaf wire sets it
   * - routing
     - fail: the two M4 spacing violations at the staging bank stacks
   * - rtl
     - fail: 5,182 of 18,912 registers and 321 macro inputs not proved
       equal to the RTL. 227 RTL registers have no partner in the netlist,
       5,181 points are unmatched, 364 undecided and one differs
       (``u_ref_align.request_edge``). Equivalence with the synthesized
       netlist passes, and the bench passes on both netlists.

The RTL-only registers are ones that synthesis merged or removed: in
``ref_align``'s queue entry ``edge_word`` holds the same two bits three
times and two row addresses are copies of one field, and the netlist keeps
one register of each. The check then cannot match every register that reads
a merged one, and takes ``request_edge``, which reads them, as a recoded
vector whose sampled values disagree. With the 227 registers listed under
``[[retimed]]``, the rtl check alone on the same database passed::

   PASS  rtl
       note: not a full proof: 5089 of 59760 compare points rest on 20000 random cycles
       note: behind [[retimed]], and never changed in the random cycles: u_axi.u_aw.skid_data[34], ... and 361 more

366 registers behind the merged ones never changed in those random cycles,
so the check says nothing about them; the bench's gate simulation of both
netlists covers them.

::

   FAIL  clocks       14 of 16 items passed, 2943 s
           fail slew/func/TT: 85.276 ps (at most 60), u_idx_rd/pick_second[16]$_DFFE_PN_/CLK; 10 of 18601 pins over
   PASS  drc          3 of 3 items passed, 4301 s
           note: 58564 markers lie in 17 rules that stock blocks break too, and are not judged

Verdict
~~~~~~~

The whole run was then repeated on the same database, from the clone's
checkout (13530a8, the configuration of this pass), with ``signoff run
signoff/pibc.toml -j 6 --record``. It took 78 minutes and wrote the 19 main
figures to runs/signoff.csv, which is committed from it:

::

   SIGNOFF FAIL pibc (not signed off): 21 passed; failed: rtl, routing, ir, clocks, electrical;
     open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item matched the runs above: slack, electrical and ir as in the first
table, clocks, routing and rtl as in the second, goals on throughput, and
all other checks passed, mutants and drc included.

The shift-mode hold misses are the functional D inputs of the handshake
registers from ``pclk`` to ``clk``::

   fail hold/shift/SS: -0.14762 ns (at least 0), u_apb/u_status_receive.ack$_SDFFE_PN0P_/QN
     to u_apb/u_status_send.u_ack_sync.stages[0]$_SDFF_PN0_/D; 122 of 39065 endpoints miss

Shift mode drives both trees from one clock, so the 165 ps between the
``pclk`` and ``clk`` insertion delays at the fast corner appears as hold on
these paths, which the functional mode drops as a crossing and the flow,
timing the functional constraints, never repaired. In shift the flops take
SI, so these D paths carry nothing, but the sign-off times them. Either the
flow repairs hold in the shift mode too, or the shift constraints drop hold
on the D inputs between the two clocks, with the reason written.

The IR drop confirms the flow's own estimate in kind: with supply pins only
at the north and south ends of the M7 straps, the middle of the core is
about 100 um from any feed. The grid needs more M6 and M7 (up to the 30%
allowed) and feed points along the east and west edges as well, or the SoC
has to reach the straps in the core.

Second full pass
================

The second pass took the fixes above from a clean clone: ``make signoff``
started at 03c3cb5 and was restarted at 08976d8 once the power grid had been
brought to the plan. Later commits that touched only the clock tree hook
(before the tree was built), the routed ECO switch, documents and sign-off
settings were pulled into the clone while it ran.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - M6 straps 17.3% and M7 straps 26.5% of tracks, 59 strap pins a net
   * - clock tree
     - setup +9.6 ps after the repair with a 10 ps margin, 7,183 hold
       buffers; placed estimate at the slow corner: ``clk`` skew 100.8 ps,
       insertion 460.2 ps (``make check-clock`` on 4_cts.odb), against
       112.0 and 468.2 ps in the first pass's trial
   * - global route
     - no overflow; signal demand M5 5.9%, M6 11.5%, M7 0.44%; setup from
       -50.5 ps to -19.0 ps (TNS -617.5 ps), 327 more hold buffers, 65 min
   * - detailed route
     - stopped after 14 minutes

::

   [WARNING DRT-0418] Term u_wb/u_wb_bank\[1\].u_macro/wd_in[53] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net u_wb/u_wb_bank\[1\].rdata\[54\] in worker of routeBox ( 263340 127680 ) ( 267330 131670 ).
   Error: detail_route.tcl, 54 DRT-0255

All 139 pins of the two lower staging banks (``u_wb_bank[1]`` and
``u_wb_bank[3]``) were off the routing grid. The 4.0 um gap that the pass
put between the banks of a stack to clear the first pass's M4 spacing
violations is not a multiple of the 48 nm M4 track pitch, so the lower
banks' M4 pins left their tracks. The first pass's abutted stack was 84 um,
an exact number of tracks. The gap is now 4.32 um, a multiple of 2.16 um,
the least common multiple of the track pitch and the row height (8bbbe79).

Third full pass
===============

A third pass started from a clean clone of 8bbbe79 at once. At about four
hours to GDS and one more for sign-off it could not finish in the session,
and it was stopped in detailed routing. What it showed:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - ``make check-floorplan`` passes; ``check-floorplan-bad`` finds all 7
       faults, the cut VSS strap pin among them
   * - clock tree
     - setup -33.5 ps after the repair with a 10 ps margin (worst at
       ``u_wb/entry_group[17]``), 8,053 hold buffers, 43 minutes
   * - global route
     - no overflow; signal demand M5 6.0%, M6 11.0%, M7 0.49%; setup from
       -71.8 ps to -53.0 ps (755 endpoints under the margin), 940 more
       hold buffers, 70 minutes
   * - detailed route
     - pin access for the whole design with no DRT-0418 warning: the lower
       staging banks' pins are on the track grid

The placement of this pass differs from the second's only through the 0.32 um
that the lower banks moved, yet its setup after global route is 34 ps worse.
The worst paths in both passes end in ``wb_stage``'s side-word table
(``entry_group``, ``side_word``), as in the first pass's sign-off; the
margin on that logic is too small for the tools' variation between runs.

Trial of the 4-lane flow
========================

Before the whole pass of the RTL frozen at d50c014, the flow with the new
power grid (3b65202) and the new clock tree (4b644c7) ran in the project's
build folder from the floorplan to detailed routing, at 4b644c7. It is a
trial, not the whole pass from a clean checkout: its build folder held the
synthesis of d50c014, and no sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - ``make power-sources`` and ``check-power-sources``: 138 feed points a
       net
   * - placement
     - setup +36.1 ps, TNS 0, hold +9.9 ps, ideal clocks
   * - clock tree
     - 10 minutes; ``scripts/check_clock`` at the slow corner with
       placement wires: ``clk`` skew 51.2 ps and insertion 346.1 ps;
       7,106 hold buffers
   * - global route
     - no overflow; signal demand M5 8.5%, M6 12.2%, M7 0.9%; setup from
       -46.8 ps to +10.5 ps after repair, 485 more hold buffers, 32
       minutes
   * - detailed route
     - 46,363 violations after the first iteration, then 8,366, 7,199,
       499, 100, 47, 39, and between 24 and 64 from the ninth iteration to
       the 60th, when the trial was stopped for want of time

Every violation left in the router's report of the 55th iteration is of one
kind, on M5, on the nets of the clock H::

   violation type: Rect Only
       srcs: net:clk_h_2_3
       bbox = (195.2640, 147.9840) - (195.2880, 148.0110) on Layer M5

The H nets carry a rule of double width and spacing, and M5 allows only
rectangles at that width, so each bend of a double-width wire on M5 breaks
the rule. The plan meant the trunk and H for M6 and M7, but the global
router places clock nets from M4 up. The fix for the next pass is to keep
those nets off M5 (a layer range for the rule's nets, or the rule only on
M6 and M7), which the flow does not do yet. The power grid with paired
straps routed otherwise: no other kind of violation was left.

Full pass at 4 lanes
====================

``make signoff`` ran from a clean clone of 486e0bf, which holds the RTL
frozen at d50c014 (LANES 4), in an empty build folder, with 8 threads for
the flow and 12 for detailed routing. It reached GDS in 2 hours 50 minutes
and ran ``signoff run signoff/pibc.toml -j 14`` and the project's checks
after it. The only change after the trial at 4b644c7 was the clock trunk's
rule: double spacing at the layers' own width, since double width is in
none of the width tables of M4 to M7.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min
     - 136,631 cells, 16,424.6 um2 of standard cells, 17 macros
       (12,230.1 um2)
   * - floorplan
     - 2 min
     - core 313.632 x 194.400 um (47.00%, 1.613:1), 138 feed points a net
   * - placement
     - 27 min
     - 17,601 scan flops in eight chains of 2,200 and 2,201, one lockup
       latch
   * - clock tree and repair
     - 14 min
     - trunk of 3 and H of 15 BUFx16f to eight taps, 743 gate clones, 25
       SRAM clock pins on clones of their own; setup +11.6 ps with
       placement parasitics after the repair with a 10 ps margin
   * - global route and repair
     - 34 min
     - no overflow (M2 33.3%, M3 25.1%, M4 21.3%, M5 8.2%, M6 12.3%, M7
       1.0%); setup +10.2 ps after repair, 535 more hold buffers
   * - detailed route
     - 85 min on 12 threads
     - 45,944 violations after the first iteration, then 8,039, 6,829, 467,
       74, 18, 13, 12, 12 and 0 at the tenth; 22.3 GB peak
   * - fill, final database, GDS
     - 20 min
     - 132,225 standard cells (17,202.3 um2 without fill and taps, 4.7%
       above synthesis), 6,149 hold buffers, 779 clock gates and clones

With the trunk's rule at the layers' own width the router cleared the
clock H, which in the trial kept 24 to 64 Rect Only violations on M5 for 50
iterations.

Sign-off run
------------

The clone had no limits lock beside it, so lock was not applicable there.
The verdict:

::

   SIGNOFF FAIL pibc (not signed off): 20 passed; failed: structure, routing, slack, clocks, electrical;
     open: mutants, ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Four of the five failures are pending rows of the first pass whose checks
now pass, each reported as ``nothing fails under the pending row ...:
remove the row``: slack, clocks, electrical and routing. The rows are
removed. The fifth was real:

::

   FAIL  structure    6 of 7 items passed, 150 s
           fail constant_output: 127 constant outputs not listed under [[allow]] what = "constant_output":
             m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], m_axi_araddr[3], m_axi_araddr[4] and 122 more

Since the second freeze, ``axi_port`` carries only the bits that can change
on its inner channels and drives the rest as constants at the port: address
bits 4:0, ``arlen`` 7:3, bits 15:10 of each sample container and the 16
strobes of a beat's first half. The configuration listed only the IDs,
sizes, bursts and write lengths. With the four new ``[[allow]]`` entries and
their reasons (4c0fd5f), ``signoff run --only structure`` on the same final
netlist passed with 154 constant outputs listed.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (8 lanes, d5486bf)
     - this pass (4 lanes, 486e0bf)
   * - setup slack, SS func
     - -14.4 ps
     - +11.6 ps
   * - hold slack, worst corner
     - -147.6 ps (SS shift)
     - +7.0 ps (FF)
   * - slew and load
     - 48 pins over 0.32 ns at SS, one output load over
     - none; worst slew 0.3145 ns at SS
   * - clock slew at registers
     - 85.3 ps at typical
     - 49.0 ps
   * - routing violations
     - 2
     - 0
   * - standard cells, area
     - 153,421, 19,781 um2
     - 132,225, 17,202.3 um2
   * - wire length
     - 870,886 um
     - 780,723 um
   * - power at the workload
     - 201.4 mW
     - 179.5 mW, of which 142.0 mW in the macros
   * - static drop, VDD and VSS
     - 10.75% and 11.36%
     - 3.65% (25.6 mV) and 4.08% (28.6 mV)

The project's checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-gds-final``, ``check-floorplan-final``, ``check-power-sources``, ``check-targets``
     - pass
   * - ``check-clock``
     - pass: ``clk`` skew 55.3 ps and insertion 346.0 ps at the slow corner,
       53.3 and 256.4 ps at fast, 52.7 and 285.6 ps at typical; ``pclk``
       27.9 and 186.6 ps at slow
   * - ``check-scan``
     - failed: ``no verilator model for 1 cells: DFFASRHQNx1_ASAP7_75t_SL``
   * - ``check-xprop``, ``check-latency``
     - pass

Timing repair had swapped the reset synchronizers' flops to their SLVT
variant, for which sim/ had no model, so the shift simulation stopped
before it ran. With the model added (f49524c), ``scripts/scan_shift`` on
the same final netlist passed: 8 chains of 2,200 to 2,201 flops, 1,607 bits
compared in 192 s.

Static drop
-----------

The drop is a third of the first pass's but still over 3% on both rails.
The estimate written before the run was about 22 mV. Binned over 40 um,
the worst drops do not lie in the middle of the core, about 100 um from
either feed edge, but at the macros. VDD is worst at an index bank of the
south row, 20 um from the south feed edge (25.6 mV), and at the cells just
north of that row (24.9 mV at y = 33.75 um), while the corners of the same
edge read 10 to 13 mV. VSS is worst beside the east staging stacks
(28.6 mV). The macros draw 142.0 of the 179.5 mW, so their currents come
down through the few straps over each macro and the macro grid's M5 straps
to the M4 pins, and the cells next to them share those straps. This reading
comes from the node voltages of the sign-off run binned by place; the
current of each strap was not traced. A denser macro grid and more straps
over the bank rows is the next attempt. It needs a new run from the
floorplan and was not made.

Recorded run
------------

The whole run was repeated on the same database from this project's
checkout (3f5a77e's configuration: the new ``[[allow]]`` entries and the
pending rows of the first pass removed, the limits lock beside it), with
``signoff run signoff/pibc.toml -j 12 --record``. It took 53 minutes,
passed lock, and wrote the 20 main figures to runs/signoff.csv, which is
committed from it:

::

   SIGNOFF FAIL pibc (not signed off): 25 passed; failed: clocks, record; open: mutants, ir;
     not applicable: frozen, antenna, rebuilt, levels, faults

Both failures are pending rows that the run read when it started and that
were removed while it ran, once the first run had shown their checks
passing:

::

   FAIL  clocks       16 of 17 items passed, 3116 s
           fail pending/*: nothing fails under the pending row pibc:clocks: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pibc:record: remove the row

Every other check gave the results of the first run, structure included
(154 constant outputs listed). With the committed pending list, the open
items on this database are the static drop and the mutant bar. That
verdict was not taken in a run of its own.

Closing pass
------------

The closing pass ran ``make signoff`` from a clean clone of 424e67f, which
holds the SRAM clock gates (e633f53), the third grid (06075f7 and e44790e)
and the outline fixed in ``flow/size.tcl``. The flow ran to GDS first
(``make gds``). The clone was then brought to 7fee013 by a fast-forward
before the sign-off steps. The commits in between change the bench (the
stress run), the checks, the views, the documents, the pending list and
``flow/eco.tcl``. The ECO stage is off by default and never ran, so its
script cannot change the final database, and the final database and GDS
were given new dates so that make would not rebuild them for that file.

Two earlier starts were stopped. The first (06075f7) had a placement
blockage over the gap inside each staging stack, and detailed placement
failed on the tap cell of the row in the gap (run record *Power grid and
feed points*). The second (e44790e) stepped the core to 314.496 um, because
the gates' synthesis added 61 um2 of cells, and was stopped at global
placement (DR-45).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 16,485.5 um2 of standard cells, 17 macros (12,230.1 um2)
   * - floorplan
     - 2 min
     - core 313.632 x 194.400 um as frozen (47.10%, 1.613:1), no row in
       the gap inside a staging stack, 80 M6 and 138 M7 straps
   * - placement
     - 19 min
     - 17,601 scan flops in eight chains of 2,200 and 2,201
   * - clock tree and repair
     - 10 min
     - 746 gate clones and 25 SRAM clock gates moved to their pins; the
       worst setup path started at -166.9 ps at the enable of a reference
       bank's gate and was repaired to +16.8 ps (10 ps margin); 7,161 hold
       buffers
   * - global route and repair
     - 34 min
     - no overflow (M2 33.5%, M3 25.2%, M4 21.5%, M5 8.7%, M6 11.9%, M7
       1.1%); setup +10.3 ps after repair, worst at a staging bank's gate
       enable; 443 more hold buffers
   * - detailed route
     - 81 min on 12 threads
     - 46,907 violations after the first iteration, then 8,321, 6,934, 520,
       59, 18, 14, 13, 13, 2, 2 and 0 at the twelfth; 22.3 GB peak
   * - fill, final report, GDS
     - 15 min
     - 132,291 standard cells, 5,962 hold buffers, 782 clock gates and
       clones

Project checks
~~~~~~~~~~~~~~

Every project step of ``make signoff`` passed on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-gds-final``
     - no shape on M8, M9, V7 or V8
   * - ``check-floorplan-final``
     - 313.632 x 194.400 um, 47.10%, 1.613:1, pins, macros and chains
   * - ``check-power-sources``
     - the 138 feed points of each net equal the committed file
   * - ``check-targets``
     - 22,760 SLVT of 132,291 cells (17.2%), M6 straps 29.6%, M7 straps
       29.4%
   * - ``check-clock``
     - ``clk`` skew 63.0 ps and insertion 345.9 ps at SS, 50.7 and 278.0
       ps at TT, 44.5 and 243.3 ps at FF; ``pclk`` 50.1 and 205.3 ps at SS
   * - ``check-scan``
     - 8 chains of 2,200 to 2,201 flops, 1,607 bits compared
   * - ``check-xprop``
     - 36 clock gates and 13 control outputs known after each reset
   * - ``check-latency``
     - 6 cycles at 4 and at 8 lanes
   * - ``views``, ``check-views``
     - 11 views built; the LEF equals the database, 766 clock-to-output
       and 1,938 setup and hold values of each model equal STA (largest
       difference 0.00 ps), the clock insertion equals check-clock less its
       driver; ``check-views-bad`` fails on all 4 planted faults


Sign-off run
~~~~~~~~~~~~

The first ``signoff run`` of ``make signoff`` was killed by the kernel for
want of memory after 10 minutes, because a ``--record`` run and a
``--release`` run of the same database had been started beside it::

   Out of memory: Killed process 20734 (python3) total-vm:10463668kB, anon-rss:6735500kB

The ``--record`` run was killed the same way, and the ``--release`` run was
stopped. The other steps of ``make signoff`` ran on and passed (above). The
sign-off step then ran alone as ``make signoff-run`` in the same clone
(49 minutes on 14 threads). The clone had no limits lock beside it. The
verdict::

   SIGNOFF FAIL pibc (not signed off): 24 passed; failed: ir, clocks; open: mutants, record;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults

The static drop now meets the limit on both rails, so the ``pibc:ir`` row
failed as "nothing fails under the pending row" and is removed::

   FAIL  ir           2 of 3 items passed, 2200 s
           fail pending/*: nothing fails under the pending row pibc:ir: remove the row

Clock slew is a new miss. Two ``pclk`` register pins, the reset
synchronizer flops, read 97.0 ps at the typical corner against 60 ps::

   FAIL  clocks       14 of 16 items passed, 2928 s
           fail slew/func/TT: 96.996 ps (at most 60), u_apb_reset.stages[0]$_DFF_PN0_/CLK; 2 of 17606 pins over

The routed ECO stage lists and buffers exactly such pins, but it was off in
this pass. It stays a listed miss (``pibc:clocks``) until a pass with the
stage on. The record check failed on the power of the full pass, which the
SRAM clock gates lowered by 27%, under its pending row. A ``--record`` run
on this database was started again afterwards (see the README for whether
it landed).

.. list-table::
   :header-rows: 1

   * - figure
     - full pass (486e0bf)
     - closing pass (424e67f, 7fee013)
   * - setup slack, SS func
     - +11.6 ps
     - +22.3 ps
   * - hold slack, worst corner
     - +7.0 ps (FF)
     - +2.9 ps (FF)
   * - power at SS (workload)
     - 174.9 mW (TT 179.5 mW)
     - 130.4 mW, macros 97.6 mW
   * - static drop at SS, VDD / VSS
     - 28.1 / 30.0 mV (4.47% / 4.77%)
     - 17.4 / 18.0 mV (2.76% / 2.85%)
   * - flow estimate before the run, VDD / VSS
     - not made
     - 17.6 / 18.2 mV
   * - clock slew, typical
     - 49.0 ps
     - 97.0 ps at 2 pclk pins
   * - ``clk`` skew / insertion, SS
     - 55.3 / 346.0 ps
     - 63.0 / 345.9 ps
   * - placed cells, cell area
     - 132,225, 17,202.3 um2
     - 132,291, 17,234.9 um2
   * - hold buffers
     - 6,149
     - 5,962
   * - SLVT share
     - 18.4%
     - 17.2%
   * - M6 / M7 strap share
     - 26.7% / 29.4%
     - 29.6% / 29.4%
   * - utilization of synthesized area
     - 47.00%
     - 47.10%
   * - wire length
     - 780,723 um
     - 782,161 um
   * - mutants, lines, branches
     - 83.3%, 99.35%, 98.46%
     - 83.3%, 99.35%, 98.46%
   * - gate simulation
     - 18 of 18
     - 20 of 20

The static drop is the first figure of the three grid attempts under the
limit, 0.9 and 1.5 mV (5% and 8%) below 18.9 mV, within 0.2 mV of the
flow's estimate written into the plan before the run. The SoC's own grid
gets what is left (*pibc integration notes*, section Supply).

Verdict run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of db492a9,
alone on the machine: the split ``pclk`` leaf of ad486e1 in the tree, the
routed ECO stage on, and a pending list that keeps only the mutant row.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route
     - 31 min
     - one leaf group split (``clkbuf_split_015575``, the two reset
       synchronizer flops); setup +10.3 ps after repair at global route,
       no overflow, 431 hold endpoints repaired
   * - detailed route, 12 threads
     - 30 min
     - 0 violations at the 19th iteration
   * - routed ECO
     - 37 min
     - failed: 55 slew violations counted, no cell changed, and the
       reroute left 53 violations on an untouched scan-enable net (run
       record *Routed ECO trial*, section Verdict run)

With the ECO fixed to keep the routed database where it changes nothing
(910a3d1), the same clone went on from ``5_route.odb``. Sign-off took
22 minutes on 14 threads:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 520 s
           fail slew/func/TT: 22 pins over; worst u_seq/_27649_/B 0.3282 ns (at most 0.32), u_seq/_27650_/A2 0.3282 ns (at most 0.32)
   OPEN  mutants      1 of 2 items passed, 278 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  clocks       16 of 16 items passed, 1289 s
   SIGNOFF FAIL pibc (not signed off): 25 passed; failed: electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock slew that failed the closing pass passes: the worst clock pin
reads 51.2 ps at the typical corner against 60 ps (``u_wb/entry_side[557]``),
and no pin is over. The data slew fails at the typical and fast corners
(22 and 55 pins over 320 ps, worst 328.2 and 350.1 ps) and passes at the
slow one (317.3 ps). Every pin over lies on two nets in ``u_seq``,
``u_seq/net11489`` and ``u_seq/net11498``, each driven by a BUFx24 that
placement's repair added, with 87 and 90 NOR2 and AO21 loads spread over
33 um east of the driver. Global route's estimate kept them under the flow's
256 ps (320 ps less 20%); the routed wires read 37% more. The fast corner's
pin capacitance is higher than the slow one's, so the RC end of the net is
slowest there. The project's checks all passed on this database
(``check-gds-final``, ``check-floorplan-final``, ``check-power-sources``,
``check-targets``, ``check-clock``, ``check-scan``, ``check-xprop``,
``check-latency``, ``views``, ``check-views``).

.. list-table::
   :header-rows: 1

   * - figure
     - closing pass (424e67f, 7fee013)
     - verdict run (db492a9, 910a3d1)
   * - setup slack, SS func
     - +22.3 ps
     - +22.3 ps
   * - hold slack, worst corner
     - +2.9 ps (FF)
     - +1.5 ps (FF)
   * - power at SS (workload)
     - 130.4 mW, macros 97.6 mW
     - 130.4 mW, macros 97.6 mW
   * - static drop at SS, VDD / VSS
     - 17.4 / 18.0 mV (2.76% / 2.85%)
     - 17.4 / 18.0 mV (2.76% / 2.85%)
   * - clock slew, typical
     - 97.0 ps at 2 pclk pins
     - 51.2 ps, none over
   * - data slew, TT / FF
     - no pin over 320 ps
     - 328.2 / 350.1 ps, 22 / 55 pins over
   * - ``clk`` skew / insertion, SS
     - 63.0 / 345.9 ps
     - 64.6 / 347.2 ps
   * - ``pclk`` skew / insertion, SS
     - not recorded
     - 68.8 / 221.3 ps
   * - placed cells, cell area
     - 132,291, 17,234.9 um2
     - 132,288, 17,235.4 um2
   * - SLVT share
     - 17.2%
     - 17.2%
   * - M6 / M7 strap share
     - 29.6% / 29.4%
     - 29.6% / 29.4%
   * - wire length
     - 782,161 um
     - 781,997 um
   * - mutants, gate simulation
     - 83.3%, 20 of 20
     - 83.3%, 20 of 20

Fanout limit after global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two attempts on the data slew had missed: the flow's 20% slew margin in
the repairs at placement and global route, and the routed ECO's split of
the two nets, whose incremental route did not clear (run record *Routed
ECO trial*, section Slew repair on the routed database). The third held
signal nets to 64 loads with ``set_max_fanout`` before the repair after
global route (0ca045e) and ran from the same clone's tree database:

.. code-block:: text

   grt_fanout: signal nets held to 64 loads in the repair after global route
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0035] Found 98 fanout violations.
   [INFO RSZ-0038] Inserted 168 buffers in 115 nets.
   [INFO DRT-0199]   Number of violations = 0.
   eco: typical corner: worst clock pin 51.5 ps, 0 over 60.0 ps
   eco: routed: setup 11.4 ps, hold 2.9 ps, 3043 slew and 0 load violations, 0 slow clock pins

Global route stayed without overflow (19.44% usage) and setup after repair
at +10.3 ps, and detailed routing cleared. With routed parasitics the ECO
read 3,043 pins over 320 ps, worst 419.0 ps at ``u_pal_build/_32802_/B``,
in place of 55 and 350.1 ps. The repair had buffered each net of more than
64 loads into new nets of exactly 64, whose loads lie as far apart as
before behind smaller drivers, and global route's estimate again passed
them. The ECO began to split 51 of them and the run was stopped before its
incremental route, which had not cleared on this design, and before
sign-off. The limit was taken out again (ad082bc).

All three attempts missed. The best figure stands: 350.1 ps at the fast
corner, 328.2 ps at the typical one, on the two ``u_seq`` nets of the
verdict run. The cause is the gap between global route's estimate and the
routed wires of wide nets (37% on the two nets), which neither the flow's
repair nor the routed ECO can close on pibc as they stand. The
verdict-run database is the project's final database.

Release run
~~~~~~~~~~~

``signoff run signoff/pibc.toml --release -j 14`` with an ``--out`` of its
own ran on the verdict run's database, in the same clone brought to f0d662c
(documents and the pending list only; the flow equals 910a3d1's). It took
25 minutes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 275 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   FAIL  electrical   9 of 13 items passed, 596 s
           fail slew/func/TT: 22 pins over; worst u_seq/_27649_/B 0.3282 ns (at most 0.32), u_seq/_27650_/A2 0.3282 ns (at most 0.32)
           fail slew/func/FF: 55 pins over; worst u_seq/_27649_/B 0.3501 ns (at most 0.32), u_seq/_27650_/A2 0.35 ns (at most 0.32)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL pibc (not signed off): 26 passed; failed: mutants, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars the two pending rows fail as they must, and nothing
else fails: the record check, not applicable in the verdict run, passes
against the runs/signoff.csv that the verdict run wrote. Release 1.0 is not
made.
