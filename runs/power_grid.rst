Power grid and feed points
==========================

The first full pass fed the grid only at the north and south ends of the M7
straps, and its sign-off IR check failed on both rails
(``signoff run``, routed database of the first pass):

::

   FAIL  ir           0 of 2 items passed, 2315 s
           fail drop/VSS: 11.356 % (at most 3), 79.5 mV at u_wb/u_wb_bank[1].u_macro (273.662, 137.664)
           fail drop/VDD: 10.753 % (at most 3), 75.3 mV at clkbuf_2_3_0_clk_regs (236.736, 104.49)

The block drew 201 mW with the workload's activity, 80 mW of it in the SRAMs.
The drop rose from both edges to about 75 mV in the band 80 to 120 um from
the south edge, as a strap fed at both ends predicts. No grid within the 30%
strap share can carry that current 100 um along M7 within 21 mV, so the
feed had to change (DR-18 of the *pibc design review*).

Feed trials on the first pass
-----------------------------

Two trials reran only the IR check of the first pass's routed database, with
``power.sources`` in a copy of the configuration that was not committed:
every M7 strap fed at rows across the block, the same rows for both nets.
They locate the drop. Such rows cannot exist in this stack (DR-19).

.. list-table::
   :header-rows: 1

   * - feed
     - VSS
     - VDD
     - worst place
   * - strap ends only (first pass)
     - 11.36%
     - 10.75%
     - middle of the core
   * - rows every 50.6 um, ends included
     - 4.76% (33.3 mV)
     - 6.27% (43.9 mV)
     - centers of index banks 3 and 4
   * - rows every 67.5 um, ends included
     - 5.44% (38.1 mV)
     - 7.12% (49.9 mV)
     - index bank 3

With rows every 50 um the worst drop sat at the index banks on the south
edge, 16 um from a feed row. The tool's current file shows why: in the
index bank region (x 165 to 180 um, y 0 to 40 um) the VSS current left the
M6 straps through 28 V5 arrays into M5 macro-grid straps 0.12 um wide, about
3.8 ohm/um, and ran along them to the bank's M4 pins. The plan had drawn the
macro grids 0.984 um wide at a 3.36 um pitch, and flow/pdn.tcl had not
followed it. The M7 straps were at a 10.8 um pitch (13.3% of tracks) and
the standard-cell M5 straps at 5.4 um.

Change
------

The grid now follows the plan (*pibc plan*, section Power grid): macro grids of
0.984 um M5 straps at 3.36 um, M7 straps at 5.4 um (about 27% of tracks,
where M7 carried 0.4% of the signal demand at global route in the first
pass), and standard-cell M5 straps at 2.7 um. Every M7 strap is a pin over
its whole length, and the IR check is fed at the strap ends only
(``signoff/pibc.power.toml``).

Feed lines across the block, as in the trials, were considered and dropped
before any committed run used them: a stack without M8, M9 and V7 has no via
that lands on M7 from above (DR-19). With the strap ends as the only feed,
the plan's estimate for the new grid is about 40 mV, twice the limit. The
result of the second full pass is in the run record *First full pass*.

Grid of the second pass, flow estimate
--------------------------------------

The second pass stopped before its routed sign-off, and the IR check needs
routed wires for its extraction. The flow's own analysis
(``analyze_power_grid``) compared the two grids instead, on each pass's
globally routed database, with the same script: typical libraries, the STA's
default activity (388 mW in both, about twice the workload's), and the supply pins
replaced by 2 um stubs at the strap ends, so that both are fed as the plan
states.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - VDD mean
   * - first pass (M7 at 10.8 um, narrow macro grids)
     - 35.45% (248 mV)
     - 36.93% (258 mV)
     - 20.1% (141 mV)
   * - second pass (as the plan)
     - 18.37% (129 mV)
     - 18.04% (126 mV)
     - 10.2% (71.1 mV)

The plan's grid halves the drop. Scaled to the workload's power, the first
pass's sign-off reading of 11.4% suggests about 6% for the new grid, still
twice the limit, as the plan estimates. This is an estimate from the flow's
analysis, not a sign-off figure.

Grid for the 4-lane netlist, flow estimate
------------------------------------------

The second pass's grid was estimated at about 40 mV against the 21 mV limit
(DR-27). This trial looked for the grid with the least drop that stays
within the track limits and routes. It ran on the 4-lane netlist synthesized
at 7dbaa99 (139,082 cells), with the floorplan of ``make floorplan`` (core
314.496 x 196.560 um). No routed database exists for it, so every figure
below is an estimate from the flow's own analysis.

Method
~~~~~~

``make ci-flow`` placed the design globally on the second pass's grid, and
``detailed_placement`` legalized it in a script of the trial. On that one
placement each grid was built again (the old grid removed, ``pdngen``, then
``flow/supply_pins.tcl``), so every grid saw the same cells. The grid's
``global_connect`` also joined the 5,403 buffers of timing-driven placement
to the supply nets, which they join in the flow only at a later stage. Then
``analyze_power_grid`` ran on each rail with these settings:

- feed over the last 3 um of every M7 strap at the north and south die
  edges, as in ``signoff/pibc.power.toml``
- layer and cut resistances set to the kit's figures (M5 0.463, M6 0.380
  and M7 0.401 ohm/sq, 11.8 ohm a V4 or V5 cut and 8.2 ohm a V6 cut)
- each SRAM at its stated power (80 mW), and the logic's 114.9 mW (the
  first pass's 121 mW less 5%) spread over the standard cells by area

The first pass's grid was built on the same placement to relate these
figures to sign-off. It read 98.5 mV on VDD and 90.2 mV on VSS, where
sign-off read 75.3 mV and 79.5 mV on the first pass's routed database at
201 mW, or 73.0 mV and 77.1 mV at 195 mW. The scaled column below applies
the ratios 0.74 (VDD) and 0.85 (VSS). They come from another netlist,
placement and activity, so the scaled figures are rough.

Results
~~~~~~~

The tool's lines for the second pass's grid and the new grid:

::

   second pass grid
   Net              : VDD
   Worstcase IR drop: 5.37e-02 V
   Percentage drop  : 7.66 %
   Net              : VSS
   Worstcase IR drop: 4.82e-02 V
   Percentage drop  : 6.89 %
   new grid
   Net              : VDD
   Worstcase IR drop: 2.96e-02 V
   Percentage drop  : 4.22 %
   Net              : VSS
   Worstcase IR drop: 2.53e-02 V
   Percentage drop  : 3.61 %

.. list-table::
   :header-rows: 1

   * - grid
     - M7
     - M6
     - M5, standard cells
     - VDD / VSS (mV)
     - scaled to sign-off (mV)
   * - first pass
     - 0.544 um at 10.8 um, 13.3%
     - 0.288 um, 17.2%
     - 0.12 um at 5.4 um
     - 98.5 / 90.2
     - 73.0 / 77.1
   * - second pass
     - 0.544 um at 5.4 um, 26.6%
     - 0.288 um, 17.2%
     - 0.12 um at 2.7 um
     - 53.7 / 48.2
     - 39.8 / 41.2
   * - M7 pairs
     - 0.544 um pairs at 4.544 um, 29.3%
     - 0.288 um, 17.2%
     - 0.12 um at 2.7 um
     - 47.9 / 42.9
     - 35.5 / 36.7
   * - M7 pairs, wide M5
     - 0.544 um pairs at 4.544 um, 29.3%
     - 0.288 um, 17.2%
     - 0.984 um pairs at 5.4 um
     - 34.8 / 29.9
     - 25.8 / 25.6
   * - M7 pairs, wide M5, wide M6
     - 0.544 um pairs at 4.544 um, 29.3%
     - 0.544 um, 26.7%
     - 0.984 um pairs at 5.4 um
     - 32.2 / 27.7
     - 23.9 / 23.7
   * - new grid
     - 0.544 um pairs at 4.544 um, 29.3%
     - 0.544 um, 26.7%
     - 0.984 um pairs at 4.32 um
     - 29.6 / 25.3
     - 21.9 / 21.6

On every grid the drop rises from both edges to its peak 80 to 120 um from
the south edge, east of the center (x 190 to 215 um), where ``wb_stage``,
``axi_port`` and ``ref_fetch`` put the most logic. On the new grid the band
within 20 um of an edge reads 8 to 13 mV, so the drop is spread along the
straps and no single via or macro grid stands out.

The hand model predicts twice the vertical metal to halve the drop, but the
wide M5 gave less than that. The standard-cell M5 straps stop at every
macro, and they take their current from M7 only through the M6 straps, so
widening M6 gained 7% on its own.

Routing
~~~~~~~

``global_route`` (M2 to M7, the platform's 0.25 adjustment, 30 congestion
iterations) routed the legalized placement with the second pass's grid and
with the new one. Neither overflowed.

::

   second pass grid
   M3             1707351        419063           24.54%             0 /  0 /  0
   M5             1296319         70702            5.45%             0 /  0 /  0
   M6             1047550        112573           10.75%             0 /  0 /  0
   M7              928395          4102            0.44%             0 /  0 /  0
   new grid
   M3             1749179        432002           24.70%             0 /  0 /  0
   M5              844099         61120            7.24%             0 /  0 /  0
   M6              932442        104822           11.24%             0 /  0 /  0
   M7              873990          5665            0.65%             0 /  0 /  0

The new grid takes 35% of the M5 capacity that the second pass's grid left,
11% of M6 and 6% of M7. M3 gains 2.4%, because the three-cut via stacks
stand at 4.32 um instead of 2.7 um along each rail.

``make place`` then placed the design on the new grid (26 min on 2
threads). The placer's own congestion estimate rose with it: its last
routability iteration counted 2,252 overflowed tiles (1.14%), against 1,242
(0.63%) on the second pass's grid. Global route of that placement still had
no overflow (M3 24.2%, M5 7.0%, M6 11.0%, M7 0.6%). ``make check-floorplan``
and ``make check-floorplan-bad`` passed on it, and the placement report gave
setup -29.2 ps (TNS -104.8 ps) with ideal clocks and hold +15.4 ps. No
placement on the old grid was timed at this commit, so that figure has no
partner here.

Outcome and open points
~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` now builds the new grid, and ``make power-sources`` wrote
138 feed points for each net. The same analysis on the placement of ``make
place`` read the same drop, 29.6 mV on VDD and 25.3 mV on VSS. At about
22 mV (3.1%, estimate) after scaling, the grid is at the limit but not
clearly within it. The drop stays an open item until sign-off's IR check
reads the next routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass grid
     - new grid
   * - M7 track share
     - 26.6%
     - 29.3%
   * - M6 track share
     - 17.2%
     - 26.7%
   * - flow's drop, VDD / VSS
     - 53.7 / 48.2 mV
     - 29.6 / 25.3 mV
   * - scaled to sign-off, VDD / VSS
     - 39.8 / 41.2 mV
     - 21.9 / 21.6 mV
   * - M5 / M3 capacity at global route
     - 1,296,319 / 1,707,351
     - 844,099 / 1,749,179
   * - global route overflow
     - 0
     - 0

Not run in this trial: detailed routing, DRC and sign-off's IR check with
the new grid, and the workload's activity on the 4-lane netlist. The M5 pin
fields on the north and south edges lose about half of their tracks to the
straps, and only detailed routing shows whether their escapes stay clean.
The committed feed points follow the outline of the floorplan that wrote
them, so ``make power-sources`` must run again on every new outline.

Static drop at the slow corner
------------------------------

Sign-off's IR check read the routed database of the 4-lane full pass
(486e0bf) at the slow corner (SS, 0.63 V, 100 C), where the limit is
18.9 mV:

::

   Net              : VDD
   Total power      : 1.75e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 2.81e-02 V
   Percentage drop  : 4.47 %
   Net              : VSS
   Worstcase IR drop: 3.00e-02 V
   Percentage drop  : 4.77 %

The current file of the check at the typical corner locates the drop. At
the south index banks every M7 strap carries about 4.7 mA from its feed at
the die edge to the first VDD strap on M6, 5.1 um in, and that run takes
17.5 mV of the 25.6 mV read at index bank 3. VSS has the same gap at the
north edge (6.8 um). The worst VSS pin is a clock tree buffer
(``clkbuf_h_3_7``) in the 4.3 um channel between the two east staging SRAMs.
No M5 strap reaches into that channel, so its current runs 23 um along the
M2 rail (10.2 mV). Apart from the channel, both rails peak at the lower east
staging SRAM (``u_wb_bank[1]``), which draws its current through about
50 um of M7 and 70 um of M6.

.. list-table::
   :header-rows: 1

   * - term
     - index bank 3, VDD
     - current (mA)
     - buffer in the channel, VSS
     - current (mA)
   * - M7, feed to first V6
     - 17.49 mV
     - 4.65
     - 7.09 mV
     - 1.42
   * - V6
     - 0.58 mV
     - 3.47
     - 0.15 mV
     - 0.87
   * - M6
     - 1.46 mV
     - 4.18 to 0.82
     - 0.95 mV
     - 0.41 to 0.08
   * - V5
     - 0.31 mV
     - 0.62
     - 0.03 mV
     - 0.06
   * - M5
     - 2.90 mV
     - 2.77 to 0.32
     - 9.94 mV
     - 0.75 to 0.01
   * - V4 (VSS V4 to V2)
     - 0.29 mV
     - 0.12
     - 0.17 mV
     - 0.011
   * - M4 pin (VSS M2 rail and V1)
     - 2.53 mV
     - 0.21 to 0.47
     - 10.25 mV
     - 0.01
   * - total
     - 25.55 mV
     -
     - 28.57 mV
     -

The third grid (06075f7, with the halos of e44790e) follows the trace.
``flow/pdn.tcl`` adds one M6 strap of each net at the edge where that net
had none (VDD 3.6 um from the south die edge, VSS 3.3 um from the north
one), spaces the M6 pairs at 4.992 um instead of 5.4 um, and sets the macro
grids' M5 straps at 2.4 um instead of 3.36 um. M6 straps take 29.6% of the
M6 tracks (26.7% before) and M7 stays at 29.4%. The staging banks get
halos of 2.16 um above and below, so that the gap inside each stack holds
no row. The SRAM wrappers gate each macro clock pin on its bank's enable
(e633f53).

The flow's analysis rebuilt each grid on the full pass's placement, took
every instance's power from sign-off's power report with the SRAMs' drawn
power added, and fed each strap over a square at its end as sign-off does.
For the gated clocks each SRAM clock pin's energy (1.345 pJ an edge) was
scaled to its enable's duty in the workload, which lowers the SRAMs from
142.0 to 97.6 mW and the block to 130.5 mW at SS. On the full pass's grid
the analysis read 28.1 mV and 27.9 mV at the slow corner, where sign-off
read 28.1 mV and 27.6 mV at the same pins, so its figures are not scaled.
Feeding over the last 3 um of every strap, as in the earlier trials, hides
the M7 run to the first V6 and reads 4 to 5 mV low.

.. list-table::
   :header-rows: 1

   * - grid and power (slow corner)
     - VDD (mV)
     - VSS (mV)
     - M6 share
   * - full pass grid, SRAM clocks free-running
     - 28.1
     - 27.9
     - 26.7%
   * - full pass grid, SRAM clocks gated
     - 20.6
     - 21.6
     - 26.7%
   * - edge straps, gated
     - 20.2
     - 19.1
     - 27.4%
   * - edge straps, macro straps at 2.4 um, gated
     - 19.5
     - 18.4
     - 27.4%
   * - as above, M6 pairs at 4.992 um, offset 0.513 um
     - 17.6
     - 20.6
     - 29.3%
   * - as above, offset 0.385 um (built)
     - 17.6
     - 18.2
     - 29.6%

Every worst pin of the gated rows is the lower east staging SRAM
(``u_wb_bank[1]``). With the M6 pairs at 4.992 um and an offset of 0.513 um,
two M6 VSS straps fell inside macro halos, where pdngen removed 30 of their
via arrays to M5 (PDN-0195), and the north edge strap was lost. The offset
of 0.385 um leaves the eight removals that the full pass's grid also had.
A macro grid with M6 straps of its own over the index banks read 26.9 mV on
VDD, worse, because pdngen then cuts the core's M6 straps over the banks.

Global route of the placement with the grid before the M6 pitch change had
no overflow. M5 capacity fell from 831,158 to 797,308 (4.1%) and M6 from
918,723 to 911,556. The built grid was not routed in a trial. The figures
above are estimates. The closing run's sign-off check gives the reading
(run record *First full pass*, section Closing pass).

A first floorplan with a placement blockage over the gap left the row
there with its tap cell, and detailed placement stopped on it::

   [WARNING DPL-0004] Placed in rows check failed (1).
    TAP_TAPCELL_ROW_556_6_7048
   [ERROR DPL-0033] detailed placement checks failed.

tapcell cuts rows by the macros' own halos, not by its ``-halo_width_y``,
so the staging banks now carry 2.16 um halos above and below, which meet in
the 4.32 um gap. The floorplan then holds no row in the gap.
