Watermark ECO
=============

This record gives the runs of the superblock watermark ECO of release 1.3:
the patched function and its bench, the ECO script on release 1.2's routed
database, and the sign-off of both designs. The flow repeats exactly at its
pinned thread counts (8 threads, 12 for detailed routing, 2 for the checks).

Function
--------

The patch (``eco/watermark.patch``) changes ``rtl/apb_regs.sv`` only among
the RTL files. The frame's watermark joins the configuration set as its
leading field, and the status word gains the watermark event as its leading
bit, so that every register bit of 1.2 keeps its name and place. STATUS bit 4
and IRQ_ENABLE bit 4 are registers of their own beside the 4-bit registers of
1.2. The core takes the frame's watermark from the captured set at
``cap_take`` and raises the event in the cycle in which the write-back count
steps onto it. The count returns to 0 only at the next frame's start, two
cycles after ``cap_take``, and stands still between the two, so the event is
tied to a step of the count (a change of its lowest bit) and the last
frame's final count never raises the next frame's event.

The bench keeps its ten runs. The new cases ride in them: the watermark case
(17 back-to-back frames with their own watermarks, 0 and one above the count
among them) in ``pass``, the W-1 check of a row's completion in the first
frames of ``palette`` and ``copy``, the resets in ``reset_core``,
``reset_apb`` and ``pass``, and W1C writes of bit 4 beside the events in
every run. The bench takes the row formula from the TILE beats and checks
that the event comes after the last B response of every superblock of the
row and within 60 clock cycles of the one that completes it. The largest
delay seen over seeds 1 to 7 was 49 cycles.

``signoff run signoff/pibc_watermark.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit a5c588d, with the
layout flow beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 14 of 14 items passed (ten runs)
   * - coverage
     - lines 99.35%, branches 98.47%
   * - mutants
     - 90% (27 of 30, all) and 95% (control), survivors 2, 5 and 29 (all)
       and 96 (control), the same as 1.2's; 80.0% and 95.0% by the design's
       own bench alone, which binds at a release

``make eco-check-xprop`` (XPROP PASS, 13 control outputs known from the
fourth edge of each reset) and ``make eco-check-latency`` (6 cycles at 4 and
8 lanes) passed on the patched RTL.

Bad inputs
~~~~~~~~~~

Each new check was seen to fail on a mutated copy of the patched RTL, run
outside the repository. The lines are quoted without their cycle numbers.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
     - BENCH FAIL line
   * - event at watermark + 1
     - all 10
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 6, with W1C writes of bit 4 running``
   * - event at watermark - 1
     - all 10
     - ``frame 0: SB_WATERMARK event at cycle 14477 before the B response
       that completes superblock 6``
   * - event raised for watermark 0
     - pass
     - ``frame 3: SB_WATERMARK event at cycle 32076 before the B response
       that completes superblock 2``
   * - bit 4 not W1C
     - all 10
     - ``STATUS bit 4 stays set through back-to-back W1C writes``
   * - W1C clear wins over the new event
     - palette, pass, axi_error, reset_core
     - ``frame 1: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2, with W1C writes of bit 4 running``
   * - compare with the live register, not the frame's
     - palette, copy, pass, axi_error, reset_core, reset_apb
     - ``frame 0: SB_WATERMARK event at cycle 10244 before the B response
       that completes superblock 6``
   * - live register taken when the frame takes its set
     - pass, reset_apb
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2, with W1C writes of bit 4 running``
   * - ``apb_irq`` ignores bit 4
     - all 10
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2``
   * - ``apb_irq`` ignores IRQ_ENABLE bit 4
     - all 10
     - ``apb_irq is 1 with STATUS 00000011 and IRQ_ENABLE 00000000``
   * - event dropped unless it meets a transfer's load
     - all 10
     - ``frame 1: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 4``
   * - byte strobes ignored
     - all 10
     - ``SB_WATERMARK with apb_pstrb 0001: register 038 reads 00005678,
       expected 0000ff78 under mask ffffffff``
   * - bits 31:16 not 0
     - all 10
     - ``SB_WATERMARK: register 038 reads ffffffff, expected 0000ffff under
       mask ffffffff``
   * - 0x038 still returns ``apb_pslverr``
     - all 10
     - ``after power-up: register 038 reads 00000000 with apb_pslverr 1,
       expected 0``
   * - IRQ_ENABLE bit 4 not readable
     - all 10
     - ``IRQ_ENABLE: register 008 reads 0000000f, expected 0000001f under
       mask ffffffff``
   * - SB_WATERMARK kept by ``presetn``
     - reset_apb, pass
     - ``reset_apb: first read of SB_WATERMARK after the reset gave
       0000ffff, apb_pslverr 0``
   * - STATUS bit 4 kept by ``presetn``
     - pass
     - ``pass: STATUS reads 00000010 after the idle APB reset, apb_pslverr 0``
   * - IRQ_ENABLE bit 4 kept by ``presetn``
     - reset_apb, pass
     - ``after the APB reset: register 008 reads 00000010, expected 00000000
       under mask ffffffff``
   * - SB_WATERMARK cleared by ``rst_n``
     - reset_core
     - ``after the core reset: register 038 reads 00000000, expected 00000004
       under mask ffffffff``
   * - core watermark cleared by ``presetn``
     - reset_apb
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2, with W1C writes of bit 4 running``
   * - raster row count in the case and the bench (watermark 4 on a frame of
       two tile columns)
     - palette
     - ``frame 0: SB_WATERMARK event at cycle 12208 before superblock row 0
       is written back``

No RTL change can make the row check fail before the count check does, so
the last row changes the case and the bench's formula instead.

Weaknesses
~~~~~~~~~~

- ``rst_n`` that leaves the core's frame watermark as it is passes every
  run: the count returns to 0 with the reset and the next frame takes its
  own watermark, so nothing differs at the ports.
- Four checks were not seen failing on their own, because another check
  fires first: the rule that at least one W1C write meets an event, bit 4
  still set after a plain W1C write, ``apb_irq`` high with bit 4 clear, and
  the message for an event more than 60 cycles late.
- That a watermark equal to the frame's count arrives with or before
  FRAME_DONE is not checked, only the 60-cycle bound.
- The W1C check meets an event in about half of the events, so the ``pass``
  run needs at least one meeting among 12 and would fail about once in 4,000
  other seeds.
- A commit in flight when ``presetn`` falls is not produced on purpose, and
  the mid-frame ``presetn`` of ``reset_apb`` comes before any watermark
  event, so bit 4's clear is checked only at the idle APB reset.
- The missing watermark-0 guard and bit 4 kept by ``presetn`` are each
  caught by one run only.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first version of the bench served the watermark from inside its APB
access task, which then reached itself through the register reads. Its own
build passed, but the bench check failed to compile it:

::

   error run: make exited with 2: Vbench___024root__0_long0.cpp:10:13: error:
   declaration of 'VlCoroutine Vbench___024root::__VnoInFunc_pibc_tb__DOT__apb_access_TOP(...)'
   outside of class is not definition [-fpermissive]

The watermark service now calls a transfer task that serves nothing, and the
bench check passes.

Release 1.2's database
----------------------

The ECO starts from 1.2's final database, which make rebuilds from the
committed RTL, constraints and flow of 1.2. The development build folder
was empty when ``make gds`` started on the lock commit 926b8b6, and every
later commit of this record keeps 1.2's RTL (the lock holds it byte for
byte), bench, constraints and flow scripts. No copy of 1.2's earlier
database is left to compare bytes with, so the rebuild is compared by its
figures:

- The flow's routed ECO stage read the same slacks as in 1.2's verdict run
  (``eco: routed: setup 13.4 ps, hold 3.0 ps, 0 slew and 0 load violations,
  0 slow clock pins``) and kept the routed database.
- ``signoff run signoff/pibc.toml -j 6 --record`` on it gave SIGNOFF PASS,
  28 passed, and left runs/signoff.csv unchanged, so every recorded figure
  equals 1.2's: setup +12.2 ps at SS, hold +3.6 ps at FF, 134,830 placed
  cells, 17.98 mV of static drop, mutants 27 of 30.
- Every project check passed on it: floorplan, power sources, GDS layers,
  targets (SLVT 17.0%, straps 29.6% and 29.4%), clock (below), scan shift
  (8 chains of 2,200 to 2,201 flops), four-state run, copy latency (6
  cycles at 4 and 8 lanes), and the views with their check.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` skew, insertion (ps)
     - ``pclk`` skew, insertion (ps)
   * - slow
     - 58.1, 331.6
     - 63.9, 210.2
   * - fast
     - 42.2, 229.9
     - 40.7, 130.7
   * - typical
     - 47.0, 263.9
     - 48.9, 157.9

For later comparison, the SHA-256 sums of the rebuilt files:

::

   da2bd7d921a818dcc7224fb12c94e6df17a8cceb24e0428a7e21db09bb6dd3bb  1_2_yosys.v
   929c5a657bac4bca68f45506ed02145b3b377d0954f807d120e40af86ff9061d  6_final.odb

ECO script
----------

``make eco-gds`` ran the eight steps of ``flow/watermark.mk`` on a copy of
the final database above, at 8 threads and 12 for the route. Each step saves its database (``7_1_cones.odb`` to
``7_6_route.odb``, then ``6_1_fill.odb`` and the flow's ``6_final.*``). The
figures below are those of the last run, with the script of the commit
that brings this section.

Step 2 proved 645 of ``apb_regs``'s 663 registers unchanged (620 by
``equiv_simple``, 25 more by SAT) and found the 18 that the patch changes:

::

   watermark_cones: 25 more proved equal by SAT, 18 changed
   watermark_cones: 70 new registers, 18 changed: apb_irq apb_prdata[0] ... apb_prdata[9] apb_pslverr
   watermark_cones: 677 cone cells, 52 leaf nets
   wm_cones: created 677 cone cells and 70 registers, moved 18 registers to new cones, removed 56 dead gates

Steps 3 to 6:

::

   wm_unfill: removed 200689 fillers
   wm_place: placed 747 new cells with 134756 start cells locked
   wm_scan: 35 clk flops stitched behind u_apb/u_status_send.data\[73\]$_DFFE_PP_, ahead of u_apb/u_status_send.data\[69\]$_DFFE_PP_
   wm_scan: 35 pclk flops stitched behind u_apb/irq_enable\[3\]$_SDFFE_PN0P_, ahead of u_apb/status_bits\[2\]$_SDFF_PN0_
   wm_scan: chain lengths before: 2200 2200 2200 2201 2200 2200 2200 2200
   wm_scan: chain lengths after: 2235 2200 2200 2201 2200 2200 2200 2235
   wm_repair: before: setup -9.3 ps, hold 5.3 ps, 52 slew and 0 load violations
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 34 buffers in 17 nets.
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   wm_repair: after: setup 10.2 ps, hold 11.2 ps, 0 slew and 0 load violations
   wm_repair: 43 cells added and 7 resized by the repairs

The repair's figures use placement parasitics on every net, and its slew
repair keeps a margin of 40% (below). Its slack figures are those of the
whole design under that estimate, and sign-off judges the routed design.
Five of the seven resized cells are new, and two are start cells:
``fanout17185`` (BUFx3 to BUFx5), which legalization moved by 0.108 um, and
``fanout17211`` (BUFx2 to BUFx3), which stayed in place. Legalization moved
the new cells by 9.9 um at most. The longest chain grew
by 1.6%, within the 10% that the plan allows.

Step 7 destroyed the wires of 1,079 nets (the new nets, the nets that
gained or lost a pin, and the nets of the new and resized cells) after a
global route of the whole design, and the detailed router cleared them in
eight iterations (23.3 GB at most):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 4,488
     - 1,093
     - 842
     - 265
     - 114
     - 43
     - 7
     - 0

::

   wm_route: 1079 nets rerouted, 0 violations, 1176 s
   wm_route: 0 nets break the antenna rules

No pin lost its access point (no DRT-1231), so no untouched net was
rerouted. Step 8 placed the fillers and decaps again, and the flow's final
report and GDS step wrote ``6_final.odb``, its SPEF and the GDS.

ECO sign-off
------------

``signoff run signoff/pibc_watermark.toml -j 13 --record`` on the ECO's
database of the section above took 28 minutes. Setup, hold and every other
check passed, and the run ended on SIGNOFF FAIL only because of a pending
row for a setup miss of the database before (below), which no longer
failed (``nothing fails under the pending row ...: remove the row``) and
came out. The goal on nets rerouted is open (below). A second run with the
pending list as committed is given at the end of this section.

Timing, in both modes, against the same check on 1.2's rebuilt database:

.. list-table::
   :header-rows: 1

   * - slack
     - 1.2
     - ECO
   * - setup, func, SS / TT / FF
     - +12.2 / +122.0 / +178.8 ps
     - +12.1 / +121.9 / +178.7 ps
   * - hold, func, SS / TT / FF
     - +18.6 / +10.9 / +3.6 ps
     - +18.6 / +10.9 / +3.6 ps
   * - setup, shift, SS
     - +4,216.7 ps
     - +4,172.1 ps
   * - hold, shift, SS / TT / FF
     - +18.6 / +10.9 / +3.6 ps
     - +18.6 / +10.9 / +3.6 ps

Hold in shift at FF, the hazard of W-2, stays at +3.6 ps, the start's worst
path. The database before this one, with a slew margin of 30% in step 6,
missed setup by 14.1 ps on a path that the ECO made: from the FRAME beat in
``u_desc_in``'s command register through ``block_seq``'s decode of
``cap_take`` to the load of ``u_apb.wm_frame``, whose last stage was a new
INVx1 driving the 16 load enables:

::

   16   19.4142    0.2232    0.1437    1.1234 ^ u_apb/eco__5034_/Y (INVx1_ASAP7_75t_SL)
    1    2.0001    0.0672    0.0632    1.1866 v u_apb/eco__5056_/Y (AOI21x1_ASAP7_75t_R)
                                       -0.0141   slack (VIOLATED)

Synthesis had buffered that net, the cone copy leaves synthesis buffers out,
and the slew repair found it 1 ps under its margin (223 ps against 224).
With a margin of 40% the repair sizes that inverter up and buffers 17 nets,
and the path meets setup.

The clock trees, by ``make eco-check-clock`` against ``make check-clock``
on 1.2's database, with the SPEF of each:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` skew, insertion (ps), 1.2 / ECO
     - ``pclk`` skew, insertion (ps), 1.2 / ECO
   * - slow
     - 58.1, 331.6 / 58.2, 331.9
     - 63.9, 210.2 / 63.0, 210.8
   * - fast
     - 42.2, 229.9 / 42.2, 230.0
     - 40.7, 130.7 / 40.1, 131.0
   * - typical
     - 47.0, 263.9 / 47.0, 264.1
     - 48.9, 157.9 / 48.2, 158.3

The frozen check's figures against the goals of the pibc plan (section
Watermark ECO, Frozen goals):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO
   * - cells_added
     - 890
     - 790 (677 cone gates, 70 flops, 43 repair cells)
   * - cells_removed
     - 100
     - 56
   * - cells_resized
     - 25
     - 2
   * - cells_moved
     - 25
     - 1
   * - nets_rerouted
     - 1,400
     - **1,637**

The route destroyed the wires of 1,079 nets, and the detailed router
rerouted 558 more, neighbours that it ripped up to clear its own
violations. The derivation counted the first kind only, so the goal stays
open in signoff/pending; it is not raised to fit the run.

The second run, ``signoff run signoff/pibc_watermark.toml -j 14 --record``
on the same database with the pending list as committed (the goal row
alone), took 25 minutes and gave the verdict:

::

   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN pibc_watermark (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

It wrote the same figures to runs/signoff.csv as the first.

The project checks on the ECO's database all passed: ``make
eco-check-gds-final``, ``eco-check-floorplan-final`` (utilization 47.20%,
chains of 2,200 to 2,235 flops), ``eco-check-targets`` (135,564 cells,
SLVT 17.0%, straps 29.6% and 29.4%), ``eco-check-clock``,
``eco-check-scan`` (8 chains, 1,809 bits compared, the changed chains 0 and
7 included), ``eco-views`` and ``eco-check-views``; ``eco-check-xprop`` and
``eco-check-latency`` passed on the patched RTL (section Function).

Not run yet
~~~~~~~~~~~

- ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone. A clean clone
  of a5c588d was started, and its detailed route ended on signal 9 at
  22.8 GB, with the ECO's route (23 GB) and a sign-off run beside it on the
  48 GB machine; it was not restarted. The figures above come from the development build.
- ``signoff run --release`` of either configuration, and a plain ``make
  signoff`` of a release commit, since there is none.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- Step 2 looked for each input of the unit at the base cells that read it.
  The floorplan removes the synthesis buffers, so a reader behind one was
  gone (``no reader of apb_pstrb[0] is left in the database``). The script
  now follows the base netlist through its buffers, and leaves the patched
  netlist's synthesis buffers out of the copied cones.
- A trial of step 6 on 1.2's tree database held the start cells as well as
  the start nets, and the resizer stopped on a new scan enable load
  (``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  net17188``, a held load pin). Only nets are held now.
- The first route used an incremental global route window. Opened on a
  database read from disk it held no routes, so the global router routed
  none of the 756 new nets, and the detailed router ended with 0 violations
  and the new nets without wires. A second try connected the changed nets'
  pins again inside the window, and the new guide check stopped it: ``wm_route:
  756 nets have no global route``. The step now routes the whole design
  globally and keeps the wires of the nets it does not reroute, and it
  fails on a net without guides or without wires. The same wire check, run
  alone on the database of the first route, fails with ``756 nets have no
  wires``, and passes on the database above.
- The flow's final step copies ``5_route.sdc``, which the ECO has not
  (``cp: cannot stat ... 5_route.sdc``). The ECO copies the start's
  constraints instead.
- The new registers first kept the plain brackets of the netlist in their
  names, while 1.2's registers carry them escaped. The parasitics' reader
  then found none of their pins (1,331 STA-1648 and STA-1650 warnings in
  the final report). On the first route's database, ``make
  eco-check-clock`` failed on the five clock leaves that the new registers
  joined (``clk net clk_free_18 has no wires in the SPEF``), which had wires
  in the database; that is taken to be the same cause, which was not
  proved. With escaped names the final report gives none of the warnings
  and the clock check passes.
- The first complete ECO database failed sign-off's slew limit at 30 pins
  (``fail slew/func/SS: 30 pins over; worst u_apb/eco__4217_/C 0.4 ns (at
  most 0.32)``), all on new nets. Each worst pin was an INVx1 driving its
  only load 88 to 98 um away: step 4 had placed each new cell once, at the
  mean of its placed neighbours, which left chains of new cells stretched
  between far ends, and step 6 read 2 slew misses with placement
  parasitics. Step 4 now relaxes the new cells toward all their
  neighbours, new ones too, for 40 rounds, and step 6 repaired slew with a
  margin of 30%. That database passed the slew limit and missed setup by
  14.1 ps behind a new INVx1 1 ps under the margin (section ECO sign-off),
  and the margin is now 40%. A repair with global-route parasitics was tried first and
  stopped at its first buffer (``[ERROR RSZ-0074] Failed to build tree from
  global routes for pin 'load_slew26001/Y' and net 'net25977' ... found
  route to 1 pins, expected 25``), also inside an incremental window.
- The first ``[frozen]`` table excepted ``FILLER*``. The check does not count
  fillers as changes, and failed it as an exception that matches no change
  (``fail listed: 1 frozen.except names that match no change: FILLER*``).
