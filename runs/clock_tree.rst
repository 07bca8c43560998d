Clock tree trials
=================

The first tree was built by the stock tree builder from SLVT buffers (BUFx4
to BUFx12f) on the placed design of d98ff4c, with the SRAM clock pins taken
off before the tree and hung on the nearest register leaf of their gated
clock after it. Its post-tree repair met setup (worst slack +0.2 ps with
placement parasitics) but left hold at the SRAM write addresses::

   [INFO RSZ-0046] Found 6510 endpoints with hold violations.
       final |      47 |     120 |            0 |    +2.9% | -119.703 | -15461.933 | u_idx_rd/g_bank[6].u_idx_bank.u_macro/waddr_in[5]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Trees were then built alone on a copy of the same placed database (no repair,
placement parasitics, no derate) and measured with ``scripts/check_clock``.

Cause
-----

Three causes showed in the clock paths:

- Each unit has one clock gate for up to 3,836 registers spread over the
  core. The tree builder treats the 11 gates as macro sinks of a root tree and
  gives each gate a tree of its own, up to six levels deep, with delay buffers
  (about 65 ps) ahead of some gates to balance them. Registers behind a gate
  arrived up to 230 ps after the ungated ones in ``axi_port``.
- An SRAM pin hung on the leaf of its nearest register was up to 60 um from
  that leaf, because the macro's origin and not its clock pin was used to
  pick the register. The wire took 165 ps. With the pin position, eight index
  banks landed on one leaf, whose registers then arrived 190 ps late.
- The pin at the southwest corner is about 250 um from the root, which three
  repeaters cover in about 90 ps (the plan's trunk estimate is 80 ps).

Fix
---

``flow/gate_clone.tcl`` splits each gate into clones with the same enable,
one for each group of up to 160 nearby registers (141 clones), placed at the
group's center, so that the clones are near-leaf sinks of one tree. Each SRAM
gets a BUFx4 clock buffer at its pin, fed by the leaf of the register of the
same gated clock nearest to that pin (``flow/clock.tcl``). The tree takes
BUFx8, BUFx12f and BUFx16f SLVT buffers with a BUFx16f root.

.. list-table::
   :header-rows: 1

   * - trial
     - clk skew, slow
     - clk insertion, slow
     - clk skew, fast
   * - stock tree, SRAM pins on leaves
     - 233.5 ps
     - 605.8 ps
     -
   * - stock tree, no insertion delay
     - 409.1 ps
     - 690.4 ps
     -
   * - split gates, no insertion delay
     - 412.5 ps
     - 715.9 ps
     -
   * - split gates, SRAM buffers, BUFx4 to BUFx12f
     - 134.7 ps
     - 497.0 ps
     -
   * - stock gates, SRAM buffers, BUFx8 to BUFx16f
     - 180.1 ps
     - 520.7 ps
     - 125.1 ps
   * - split gates, SRAM buffers, BUFx8 to BUFx16f (taken)
     - 112.0 ps
     - 468.2 ps
     - 85.0 ps
   * - as taken, SRAM buffers fed one level above the leaf
     - 98.9 ps
     - 455.1 ps
     -

``pclk`` stays within 50 ps of skew and 256 ps of insertion in every trial.
The taken tree still misses both targets (80 ps and 350 ps). Its latest pin
is an SRAM clock pin behind its own buffer, and its earliest a register
near the root. Feeding each SRAM buffer from the input of its leaf buffer,
so that the SRAM buffer takes the leaf buffer's place in the path, made a
register the latest pin and took 13 ps off both figures. That trial came
after the first routed run had started. It is in the flow from the second
full pass on (flow/clock.tcl), whose routed figures are in the run record *First full pass*. The insertion delay of the flow's tree on the routed design is
in the run record *First full pass*. The own trunk that the plan describes is in the
section on the 4-lane netlist below.

Slow leaf on the first pass
---------------------------

Sign-off's clocks check found 10 register clock pins at 85.3 ps against
60 ps at typical, about the same at every corner. All 10 flops of that leaf
(``clknet_3_6__leaf_idx_read_clk_clone_15``) sit within 10 um of each other
at x = 102 um, y = 17 to 27 um, beside the index banks, while their
BUFx16f leaf buffer stands at (163.3, 37.8) um, 60 um away above the bank
row. The leaf wire, not the buffer, sets the edge. A buffer inserted at the
flops' center, tried on the placed tree with placement-estimated wires, left
the estimated slew unchanged, so that trial did not show a fix. Moving every
clock buffer that stood more than 30 um from the center of its loads to that
center (38 buffers, upper levels included) took the register clock pins over
50 ps, estimated, from 12 to 3 on the same placed tree. Neither went into
the flow of that pass. The flow for the 4-lane netlist moves every leaf
buffer to the centre of its loads before the repair after the tree (below).

Trunk, H and leaf gates
-----------------------

These trials ran on the 4-lane design placed at 7dbaa99 (worst setup slack
-57.2 ps at placement with ideal clocks). Each tree was first built alone on
a copy of the placed database, without the repair, and measured with
``scripts/check_clock`` at the slow corner with wires estimated from
placement and no derate. The two best were then run through the whole clock
tree stage (``make cts`` on 4 threads, both corners), and ``scripts/check_clock``
was run on ``4_cts.odb`` in the same way (``PIBC_CHECK_DB`` set, no
``PIBC_CHECK_SPEF``). Every figure here is an estimate.

The stock scripts gave 109.4 ps of skew and 475.2 ps of insertion on this
placement, with an SRAM clock pin latest::

   check_clock: clk latest 475.2 ps at u_wb/u_wb_bank[2].u_macro/clk
   check_clock: clk skew 109.4 ps (limit 80), insertion delay 475.2 ps (limit 350, 320 planned)

Cause
-----

Three things set the insertion delay. The pin is 256 um from the center of
the sinks, which three BUFx16f stages cover in about 100 ps. From a single
tap at the center the tree builder made seven levels, whose branches doubled
back over the same area, and took 190 to 240 ps to reach the gate clones.
Below each of the 123 clones it built a tree of two more buffers, because a
clone drove up to 160 registers.

The SRAM clock pins, on buffers hung one level above the nearest leaf, were
the latest sinks of the stock tree and of the first trunk trial, where the
index banks came up to 55 ps after the latest register. An SRAM clock pin
loads its driver like 50 flops (25 fF), and six index banks shared one upper
net across the bank row.

Fix
---

- ``flow/gate_clone.tcl`` splits each gate into clones (ICGx5, SLVT) of at
  most 32 registers within 30 um, which drive their registers directly (758
  gates). ``flow/clock_prep.tcl`` gives the 1,383 registers without a gate 96
  group buffers (BUFx4f) in the same way.
- ``flow/sram_clocks.tcl`` gives each of the 25 SRAM clock pins a clone of
  its unit's gate (ICGx8DC) at the pin, in place of the buffer after the
  tree.
- ``flow/clock_prep.tcl`` draws the trunk (three BUFx16f) from the pin to the
  center and an H of 15 BUFx16f to eight taps, fixes them, gives their nets a
  rule of double width and spacing, and passes only the tap nets and
  ``pclk`` to the tree builder.
- ``flow/clock.tcl`` moves leaf buffers to the center of their registers
  before the repair (none moved, see below), and runs ``repair_design`` ahead
  of the timing repair for the clones' enables (143 buffers in 24 nets).

The H levels arrive within 1 ps of each other, and every tap tree has two or
three levels::

   clock_prep: 879 sinks over 308.3 x 194.0 um around (158.8, 101.7) um, clock pin at (4.0, 0.0) um
   clock_prep: trunk of 3 and H of 15 BUFx16f_ASAP7_75t_SL over 256 um
   [INFO CTS-0098] Clock net "clk_h_3_1"
   [INFO CTS-0099]  Sinks 188
   [INFO CTS-0102]  Path depth 3 - 3
   clock: 0 leaf buffers moved to the center of their registers
   [INFO RSZ-0032] Inserted 6892 hold buffers.
   check_clock: clk earliest 292.7 ps at u_recon/u_sample.skid_data[73]$_DFFE_PP_/CLK
   check_clock: clk latest 347.4 ps at u_recon/resid_q[11]$_DFFE_PP_/CLK
   check_clock: clk skew 54.6 ps (limit 80), insertion delay 347.4 ps (limit 350, 320 planned)

Trees built alone (slow corner, no repair):

.. list-table::
   :header-rows: 1

   * - trial
     - clk skew
     - clk insertion
   * - stock scripts
     - 109.4 ps
     - 475.2 ps
   * - trunk, one tap, clones of 160 with trees of their own, SRAM buffers
     - 144.2 ps
     - 478.8 ps
   * - trunk, one tap, leaf gates (ICGx4), one gate for each SRAM
     - 84.9 ps
     - 407.7 ps
   * - as above, an ICGx8DC for each SRAM clock pin, no trunk buffer at the
       center
     - 72.0 ps
     - 386.4 ps
   * - as above, tap tree clusters of 20 sinks within 80 um
     - 84.4 ps
     - 358.2 ps
   * - trunk and H to four taps
     - 87.5 ps
     - 386.0 ps
   * - trunk and H to eight taps
     - 58.8 ps
     - 350.1 ps
   * - trunk and H to sixteen taps
     - 92.5 ps
     - 365.1 ps
   * - eight taps, BUFx24 trunk and H
     - 59.0 ps
     - 375.3 ps
   * - eight taps, groups of 24 registers within 24 um
     - 54.8 ps
     - 350.2 ps
   * - eight taps, ICGx1 (LVT) gates
     - 179.5 ps
     - 472.8 ps
   * - eight taps, ICGx5 leaf gates (taken)
     - 54.2 ps
     - 347.4 ps

Whole clock tree stage, after the repair:

.. list-table::
   :header-rows: 1

   * - run
     - clk skew, slow
     - clk insertion, slow
     - clk skew, fast
     - clk insertion, fast
     - hold buffers
     - worst setup, slow
   * - first pass (8 lanes, routed, extracted)
     - 118.3 ps
     - 426.7 ps
     - 85.7 ps
     - 297.6 ps
     - 8,944
     -
   * - one tap, leaf gates
     - 71.7 ps
     - 386.2 ps
     - 58.0 ps
     - 275.9 ps
     - 8,249 (914 at SRAM inputs)
     - +11.7 ps
   * - trunk and H to eight taps (taken)
     - 54.6 ps
     - 347.4 ps
     - 38.9 ps
     - 237.8 ps
     - 6,892 (408 at SRAM inputs)
     - +11.3 ps

With the taken tree, each corner timed alone on ``4_cts.odb`` with the flow
constraints gives +10.2 ps of setup and +34.2 ps of hold at the slow corner,
and +195.4 ps of setup and +14.5 ps of hold at the fast corner. ``pclk`` has
39.6 ps of skew and 211.8 ps of insertion at the slow corner.

Of the 6,892 hold buffers, 4,360 sit on scan inputs (SI), whose shift paths
the flow times at the core clock, 408 at SRAM inputs and 181 at flop D
inputs. The rest sit inside logic cones. The SRAM inputs took most of the
first pass's buffers. Their clocks now fall inside the spread of the
registers (302 to 343 ps against 293 to 347 ps), and their share fell to 6%.

The trunk and H nets keep their own buffers and rule after the tree
builder, and their buffers stay fixed. The repair of long clock wires split
no trunk or H net.

Not checked
-----------

The insertion delay meets 350 ps by 2.6 ps with estimated wires, and stays
above the 320 ps planned. Routing, extraction and ``make check-clock`` on the
final database have not been run with this tree, nor sign-off's clock slew
and port skew checks, scan shift or equivalence. The router is free to put
the trunk and H on M4 to M7 (``MIN_CLK_ROUTING_LAYER``), so their M6 and M7
placement is not enforced. The placed database used here predates the paired
M7 straps of the power grid.

With the paired-strap grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same scripts ran in ``make cts`` at 4b644c7 (the RTL of d50c014, the
paired-strap power grid) on that commit's own placement. The stage took 10
minutes. ``scripts/check_clock`` on the tree database at the slow corner,
without a SPEF, so with placement wires::

   check_clock: clk skew 51.2 ps (limit 80), insertion delay 346.1 ps (limit 350, 320 planned)
   check_clock: pclk skew 21.1 ps (limit 80), insertion delay 187.7 ps (limit 350, 320 planned)
   check_clock: PASS

The repair after the tree inserted 7,106 hold buffers. Its setup repair
stopped with the enable of the ``ref_align`` SRAM clock-gate clone 14.8 ps
short of its 10 ps margin, so about 5 ps short of the check (estimate).

Split pclk leaf after the closing pass
--------------------------------------

Sign-off's clocks check on the closing pass failed at two ``pclk`` register
pins, the reset synchronizer flops ``u_apb_reset.stages[0]`` and
``stages[1]``, at 97.0 ps against 60 ps at the typical corner. The tree
database of the same flow, rebuilt with ``make cts`` at 80415c4, shows the
cause: the tree builder put those two flops, placed at (93.4, 11.9) um beside
the ``presetn`` pin, on one leaf (``clknet_leaf_16_pclk``) with four APB
flops at (206, 41) um, 115 um away, and its BUFx16f stood at (168.4, 38.1)
um between the two groups. The leaf-move step could not help, since the
center of six such flops is far from both groups. No other of the 17 leaves
that the tree builder made has register groups more than 25 um apart.

flow/clock.tcl now splits such leaves before it moves the leaf buffers: the
registers of a leaf are grouped where they stand within 25 um of each other,
the largest group stays on the leaf buffer, and each other group gets a
BUFx8 SLVT buffer at its center, driven from the leaf buffer's own input
net. A first version hung the new buffer below the leaf buffer; the two flops
then came 46 ps later than the rest of the tree at the slow corner, and
``pclk`` skew rose to 85.4 ps against 80 ps, so it was replaced by the
sibling leaf. Figures on the tree database, with placement-estimated wires
(``scripts/check_clock`` at the slow corner; register clock-pin slew at the
typical corner from a session of its own):

.. list-table::
   :header-rows: 1

   * - figure
     - tree of 80415c4
     - split below the leaf
     - sibling leaf (taken)
   * - slew at ``u_apb_reset.stages[0]/CLK``, typical
     - 79.7 ps
     - under 40.9 ps
     - under 40.9 ps
   * - worst register clock-pin slew, typical
     - 79.7 ps
     - 40.9 ps (``u_wb``)
     - 40.9 ps (``u_wb``)
   * - slew at the new buffer's input, typical
     - none
     - 138.3 ps
     - 121.2 ps
   * - ``pclk`` skew and insertion, slow
     - 37.2 and 215.9 ps
     - 85.4 and 261.8 ps
     - 46.3 and 225.9 ps
   * - ``clk`` skew and insertion, slow
     - 60.6 and 378.1 ps
     - 60.6 and 378.1 ps
     - 60.6 and 378.1 ps

The ``clk`` tree is unchanged. Its insertion delay reads 378.1 ps with
placement-estimated wires here and read 345.9 ps on the extracted closing
pass, so this estimate is not compared with the 350 ps target. The new
buffer's input edge, 121.2 ps, is within the 320 ps slew limit, and
sign-off's clock slew bar applies at register and SRAM clock pins. With
estimated wires the two pins read 79.7 ps where the routed pass read
97.0 ps, so the 60 ps bar is met by this estimate with margin, but a routed
pass has not yet confirmed it. The routed ECO stage, now on by default,
buffers any clock pin that the routed design still reads over 60 ps at the
typical corner.

``make grt`` then ran on that tree (15 minutes, 8 threads): no overflow
(19.4% of resources used), setup +10.3 ps after repair at the slow corner,
worst at a staging bank's gate enable, and 435 more hold buffers (the
closing pass: +10.3 ps and 443). With global-route wires, register
clock-pin slew at the typical corner read 17.7 ps at both reset synchronizer
pins, and the worst register clock pin 51.4 ps (``u_wb/entry_side[556]``),
under 60 ps; the new buffer's input read 149.3 ps. Detailed routing,
extraction and sign-off have not run with the split.
