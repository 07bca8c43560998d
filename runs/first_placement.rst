First placement
===============

The flow ran from synthesis to detailed placement on the RTL of commit
b4185b8, together with the edits to ``bv_check``, ``recon``, ``ref_align``,
``ref_fetch`` and ``tx_walk`` that were in the working tree at the time. The
files were copied aside first, so that every stage saw one version. The
commands were ``make place``, ``make ci-flow`` and ``make check-floorplan``,
with 8 threads. Timing is at the slow corner with ideal clocks, placement
parasitics and the typical-only SRAM views derated by 10%, so every figure here
is an estimate.

Synthesis
---------

Synthesis gave 147,675 cells and 17,798 um2 of cells, twice the planned cell
area and above the 100,000 cells that the limits plan for.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
     - macros
   * - ``u_wb``
     - 31,420
     - 3,836
     - 3,656.8
     - 4
   * - ``u_ref_align``
     - 28,851
     - 3,748
     - 3,391.5
     - 4
   * - ``u_pal_build``
     - 17,002
     - 1,786
     - 1,981.5
     - 1
   * - ``u_seq``
     - 14,223
     - 2,915
     - 1,840.5
     - 0
   * - ``u_ref_fetch``
     - 12,836
     - 1,665
     - 1,545.0
     - 0
   * - ``u_idx_rd``
     - 12,416
     - 1,442
     - 1,422.0
     - 8
   * - ``u_recon``
     - 9,160
     - 1,438
     - 1,126.4
     - 0
   * - ``u_axi``
     - 6,350
     - 1,286
     - 894.2
     - 0
   * - ``u_bv_check``
     - 4,094
     - 400
     - 470.2
     - 0
   * - ``u_apb``
     - 3,407
     - 664
     - 434.3
     - 0
   * - ``u_resid_in``
     - 2,721
     - 519
     - 387.1
     - 0
   * - ``u_desc_in``
     - 2,646
     - 503
     - 329.1
     - 0
   * - ``u_idx_wr``
     - 2,493
     - 394
     - 310.8
     - 0
   * - top level
     - 56
     - 4
     - 8.9
     - 0

SLVT cells are 21.6% of the total at synthesis and 17.9% after placement,
against the limit of 35%.

Floorplan
---------

The core was sized from the synthesized area::

  size: cells 17798.4 um2 + macros 12230.1 um2 = 30028.5 um2
  size: sqrt(30028.5 / 0.47 / 1.6) = 199.83 um high
  size: core 317.952 x 200.880 um, aspect 1.583, utilization 47.01%

The height is rounded to 2.16 um, so the aspect lands within 0.02 of 1.6. The
M6 straps take 17.3% of the M6 tracks and the M7 straps 13.4% of the M7
tracks. VDD has 29 pin shapes on each of the north and south edges, VSS 30.
The swap turned 18,630 flops into scan flops. The four flops of the two
``reset_sync`` instances have an asynchronous clear, which no scan flop of the
kit has, so they stay out of the chains.

Unbuffered scan enable
----------------------

The first placement reported::

  u_axi/u_w.out_data[157]$_DFFE_PP_/SE  320.00 330102.69 -329782.69 (VIOLATED)

``func.sdc`` holds ``scan_en`` at 0 by case analysis, and the resizer does not
buffer a net with a constant on it, so one net drove all 18,630 SE pins. The
flow now lifts the case analysis after the scan swap and times no path from
``scan_en`` (``flow/scan_swap.tcl``), and ``repair_design`` buffers it. The
sign-off modes keep the case analysis. The enable now reaches its pins
through up to 34 buffers in series, which is harmless for a static enable but
slow for the switch between shift and capture.

.. list-table::
   :header-rows: 1

   * - figure
     - scan_en held
     - scan_en free in the flow
   * - worst SE slew (ps)
     - 330,103
     - no violation
   * - cells after placement
     - 135,270
     - 135,800
   * - cell area (um2)
     - 17,775.2
     - 17,831.2
   * - WNS (ps)
     - -4.6
     - -160.1
   * - TNS (ps)
     - -4.6
     - -42,114.6
   * - worst hold slack (ps)
     - 29.8
     - 29.4

No worst path passes through the enable, and the change in WNS comes with a
different global placement. The worst path of the second run runs from
``u_idx_rd/data_slot_second[12]`` to ``u_idx_rd/pick_second[10]`` through two
long-wire buffer pairs, 1,036 ps of arrival against 876 ps required.

Checks and run time
-------------------

``check_flow`` and ``check_floorplan`` passed on the global placement of
``make ci-flow``, and ``check_floorplan`` on the detailed placement.
``signoff run signoff/pibc.toml --early`` on the placed database gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 5 min 32 s
     - 0.75 GB
   * - floorplan
     - 3 min 10 s
     - 1.1 GB
   * - global placement (both passes)
     - 17 min 49 s
     - 2.2 GB
   * - repair and detailed placement
     - 10 min 42 s
     - 1.5 GB

From a clean checkout, ``make ci-flow`` therefore takes about 28 minutes,
above the 20 minutes that CI aims at. Clock tree, routing, IR drop and DRC were
not run.

Placement of 661fe53
--------------------

After CI passed on a clean clone of commit 661fe53 (RTL of e8f958c, with the
final copy path, the shorter ``tx_walk`` split and ``recon``'s extra stage),
``make place`` ran in the same clone with 8 threads::

  size: core 320.544 x 198.720 um, aspect 1.613, utilization 47.01%
  report_place: 135031 cells, 17752.6 um2, 18596 scan flops, 0 plain flops, 11 clock gates, 17 macros, SLVT 17.1%
  report_place: row place,-9.9,-24.1,29.5,,,17752.6

Synthesis gave 146,901 cells and 17,713.8 um2, 20.9% SLVT. The worst setup
slack, -9.9 ps, is within the trial target of about -47 ps; the four
violating endpoints are again in ``u_idx_rd`` (``data_slot_first`` to
``pick_first``), on the same long wires as the -160.1 ps path above, so that
path stays the first to fix once the clock tree and routing add their delay.
The picture in the README is of this placement.
