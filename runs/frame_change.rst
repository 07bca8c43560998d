Frame change and scan enable
============================

This record gives two RTL repairs seen at the ports, the timing of the scan
enable in shift mode, and the layout run that carries both. The run
replaces the layout of release 1.2. The watermark ECO, whose script works
on release 1.2's routed database, is not part of this layout (run record
*Watermark ECO*).

Faults and repairs
------------------

Samples past the coded plane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transform block that starts inside the coded plane is reconstructed
whole, so a 64x40 frame gives 768 sample beats, and its V plane ends with
the beats of chroma rows 20 to 31, which lie outside the coded plane and
are never written. The frame counts as written back (``frame_drained``)
once the B responses of its coded beats have returned, and at that point
those last V beats can still wait in ``recon`` for a slow sample sink.
``block_seq`` then took the next FRAME beat and switched ``cfg``, and
``wb_stage``, which judges each arriving beat against the coded size of the
running ``cfg``, took the earlier frame's beats as inside the new frame.
They were written at the new frame's UV base before its own samples, opened
its superblock slot and counted toward its B responses, so its write-back
pointer ran ahead of memory. A later copy that read those rows then waited
for ever.

``block_seq`` now starts a frame only after a cycle in which ``recon`` and
``wb_stage`` are idle and its own job queues are empty (``pipe_empty``, a
register, so that the frame start adds no logic to ``cmd_ready``). No unit
then holds a beat, read or count of the frame before when ``cfg`` changes.
When nothing is left in the pipe, the frame starts one cycle later than
before, and the workload run, a single frame, keeps its figures.

``sample_last`` in core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample port register is a ``stream_reg`` whose data register had no
reset. The reset cleared ``out_valid`` alone, so a held last beat left
``sample_last`` at 1 for one cycle after ``sample_valid`` fell. ``stream_reg``
now takes a mask of data bits to clear in reset, and ``recon`` sets it for
the last bit. No other output ties a payload bit to its valid.

Tests
-----

Both faults have runs of their own in the bench and in the watermark ECO's
patched bench (tb/README.rst, runs ``overhang`` and ``reset_traffic``). On
the RTL of 1a59186 they failed with:

.. code-block:: text

   run/test=overhang: BENCH FAIL axi: frame 1: address 0021010d20 written
     before its samples were reconstructed, after 753 residual beats of the
     1334 that complete it (cycle 3006)
   run/test=reset_traffic: BENCH FAIL sample_last is 1 while sample_valid
     is 0, in core reset (cycle 16490)

and the patched bench of the watermark ECO failed the same two runs
(cycles 3278 and 16746). On the repaired RTL, ``signoff run --only
design,bench`` passes 16 of 16 items in both benches, and
``scripts/bench_lanes 8`` passes all twelve runs (``sb_cycles`` 770 at 8
lanes, as before). The hang itself was seen only in a probe with the write
checks turned into notes, because the run stops at the first early write.

The function checks (``make ci-function``, 3 threads) on the repaired RTL
and the new bench gave coverage of 99.35% of lines and 98.46% of branches,
and mutants 26 of 30 (86.7%, control 95%). The draw changed with the RTL:
survivors 2, 5 and 29 stand as before, and survivor 6 is new, a stuck bit
in the skid entry of the descriptor command register
(``u_desc_in.u_cmd.skid_data[43]``, bit 10 of ``cache_mask_u``).

A third frame in the ``palette`` case then reaches that skid entry with U
cache masks that leave bit 10 clear (3eeaf26). A copy of the RTL with the
fault failed the palette run with seeds 1 to 20, and the draw gives 27 of
30 (90%, control 95%), survivors 2, 5 and 29 as before. The design's own
bench alone catches 80.0% of the main draw, below the release bar of 85%,
as before.

Scan enable
-----------

The functional mode holds ``scan_en`` at 0 and the shift mode held it at 1,
so no mode timed a path from the pin, while the flow's constraints time no
path from it either. ``constraints/shift.sdc`` now leaves it free, so the
shift mode times the enable from its port to the SE pin of every scan flop
and clock gate against the 10 ns shift clock, with the 5 ns port budget.
With the enable free, the crossing search takes it as 0 in shift mode and
finds the two reset synchronizers, which now have an entry for that mode in
``signoff/pibc.toml``.

``make report-scan-timing`` on the layout's final database (flow SPEF) gave
the same worst slacks as sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - SE pins timed
     - 17,602 scan flops and 788 clock gates
     - the same
   * - delay from the ``scan_en`` pin, latest
     - 5,163.3 ps
     - 2,734.7 ps
   * - delay from the pin, earliest
     - 80.9 ps
     - 42.8 ps
   * - scan flop SE setup, worst slack
     - -280.1 ps
     - +2,176.0 ps
   * - scan flop SE hold, worst slack
     - +13.9 ps
     - -3.9 ps
   * - clock gate SE setup and hold, worst slack
     - +330.9 and +408.1 ps
     - +2,525.4 and +203.6 ps
   * - ``clk`` flops with D from a ``pclk`` flop
     - 122
     - 122

The worst path passes about 80 buffers in series. ``repair_design`` buffered
the enable's 18,390 loads for slew and fanout along its Steiner tree, so
each buffer drives 10 to 32 SE pins and the next buffer, and the farthest
pin is reached through the whole chain:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time  Description
        4  6.9   47.2   36.4   89.6 ^ fanout18539/Y (BUFx2_ASAP7_75t_L)
       32 39.1  205.8  119.0  209.4 ^ fanout18538/Y (BUFx3_ASAP7_75t_R)
        2  1.8   21.1   53.0  263.4 ^ place16848/Y (BUFx5_ASAP7_75t_L)
        6  7.8   51.4   42.5  306.0 ^ fanout18530/Y (BUFx2_ASAP7_75t_L)
      ...
       31 36.6  163.8   93.2 3324.4 ^ place16804/Y (BUFx3_ASAP7_75t_L)

The same chain gives the hold miss at FF at the other end: the SE pins
nearest the port are reached 42.8 ps after it, against a minimum input delay
of 0 from the mean clock arrival.

``flow/scan_enable_tree.tcl`` removes those buffers and rebuilds the enable
by location: leaves of up to 16 SE pins within 40 um, then levels of up to 8
buffers over a doubling span, until the root drives at most 8. ``make
scan-enable-trial`` judges it on the placed database, after the clock gate
cloning of the tree stage, with placement wires at SS:

.. list-table::
   :header-rows: 1

   * - scan enable
     - buffers
     - latest SE pin after the ``scan_en`` pin
   * - ``repair_design``'s chain
     - 988
     - 5,913 ps (``u_recon/u_sample.skid_data[79]``)
   * - tree by location
     - 2,048 + 256 + 32 + 4
     - 908 ps (``u_wb/update_main[9]``)

The tree was not put in the flow in this run: a layout from the tree stage
on, with its sign-off, takes about three hours here, and the layout and its
sign-off were already under way. Both slack rows stand in signoff/pending
with their figures and cause, and the tree is the next layout's change.

Layout and verdict run
----------------------

``make gds`` ran from a clean clone of 84db2d3, from an empty build folder,
at the flow's pinned thread counts (8, 12 for detailed routing), while the
bench and function checks of the new runs ran beside it. The clone was then
brought forward to 0364003, which changes only the bench, its cases, the
documents, signoff/pending and the reset crossing entry of
signoff/pibc.toml, so that make found the GDS up to date, and ``make
signoff SIGNOFF_FLAGS=--record`` ran the sign-off and every project check on
it. Two earlier sign-off runs on the same GDS were stopped once their
failures were known: from 4d96889, crossings failed in shift mode (section
Scan enable), and from 5eb85ca, slack failed with the shift hold at FF not
yet listed.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.4 min
     - 137,150 cells (137,057 in 1.2)
   * - global placement, repair
     - 10.0 and 0.9 min
     - 1,644 buffers for 1,063 nets
   * - clock trees and repair
     - 9.4 min
     -
   * - global route
     - 27.0 min
     - no overflow
   * - detailed route
     - 66.3 min
     - 0 violations at the tenth iteration
   * - routed ECO
     - 6.9 min
     - ``eco: routed: setup 13.4 ps, hold -0.3 ps``, one hold endpoint,
       which its repair read as met; no cell changed
   * - ``signoff run``, 14 threads
     - 53 min
     - SIGNOFF OPEN, 27 passed, open: slack
   * - project checks and views
     - 25 min
     - every one passed

The sign-off run's figures, against release 1.2's verdict run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - repaired RTL
   * - setup in func, SS / TT / FF
     - +12.2 / +122.0 / +178.8 ps
     - +13.4 / +120.1 / +170.6 ps
   * - hold in func, SS / TT / FF
     - +18.6 / +10.9 / +3.6 ps
     - +30.0 / +13.1 / +0.6 ps
   * - setup in shift, SS
     - +4.22 ns (``scan_en`` not timed)
     - -280.1 ps from ``scan_en`` (pending)
   * - hold in shift, FF
     - +3.6 ps (``scan_en`` not timed)
     - -3.9 ps from ``scan_en`` (pending)
   * - timed endpoints
     - 76,226
     - 94,608
   * - clock slew, TT
     - 51.2 ps
     - 53.4 ps
   * - data slew, SS / TT / FF
     - 270.7 / 221.2 / 204.8 ps
     - 286.5 / 253.1 / 250.4 ps
   * - static drop, VDD and VSS, SS
     - 17.4 and 18.0 mV
     - 17.4 and 18.0 mV, at 130.5 mW
   * - cell area
     - 17,543.6 um2
     - 17,489.4 um2
   * - coverage, lines and branches
     - 99.35% and 98.46%
     - 99.35% and 98.47%
   * - mutants, all and control
     - 90% and 95%
     - 90% and 95% (80.0% and 95% by the own bench alone)
   * - gate simulation
     - 20 of 20
     - 24 of 24

The hold at FF in func is +0.6 ps, from ``scan_in[5]`` to the SI pin of
``u_resid_in/u_port.skid_data[66]``, the endpoint that the flow's routed
ECO read at -0.3 ps and left alone. The timed endpoints grew because the
shift mode now times the SE pins.

The project checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``, SS / FF / TT
     - ``clk`` skew 66.3 / 45.3 / 52.6 ps, insertion 333.0 / 228.4 /
       264.0 ps; ``pclk`` skew 38.6 / 34.8 / 36.2 ps, insertion 179.9 /
       122.3 / 142.2 ps
   * - ``check-floorplan-final``
     - utilization 47.06%, chains of 2,200 to 2,201 flops, 17,602 scan
       flops
   * - ``check-targets``
     - 134,596 cells, SLVT 17.5%, straps 29.6% (M6) and 29.4% (M7)
   * - ``check-scan``
     - 8 chains, 1,606 bits compared
   * - ``check-xprop``, ``check-latency``, ``check-gds-final``,
       ``check-power-sources``
     - pass; copy latency 6 cycles at 4 and 8 lanes
   * - ``views``, ``check-views``
     - pass at all three corners: 1,139 pins, 766 clock-to-output and
       1,938 setup and hold values equal to STA within 0.01 ps, and the
       insertion of both clocks equal to ``check-clock`` less its driver

Not run on this layout: ``signoff run --release``, and no release was made.
The picture in the README is drawn from this database.
