# pibc

`pibc` is the palette and intra block-copy reconstruction unit of an AV1
decoder pipe. It builds each block's palettes from the cache of its above and
left neighbours, maps color indices to samples, or copies samples from an
already decoded part of the frame (with the bilinear chroma of half-sample
vectors), adds the residual, clips to 10 bits, streams samples out and writes
every superblock back to frame memory over AXI. It is one flat block on ASAP7
with a seven-metal stack (M1 to M7), clocked at 941 ps, with 17 SRAM macros.

**State: release 1.2 is signed off; the layout that make builds now carries
two RTL repairs made after it and is not signed off.** Release 1.2 is made
from 834a051 (*pibc release note*), and its hand-off views are the ones to
use. After it, a frame now starts only once no beat of the frame before is
left inside the block, and `sample_last` is 0 in core reset. The RTL of
84db2d3 carries both repairs, and the block was laid out anew from it. The
shift mode now also times `scan_en` from its pin to every SE pin, which no
mode did before, and that timing misses: setup -280.1 ps at SS and hold
-3.9 ps at FF. The verdict run (`make signoff SIGNOFF_FLAGS=--record`, from
a clean clone of 84db2d3 brought forward to 0364003 before its sign-off run,
which changes no input of the flow) gives SIGNOFF OPEN with 27 checks
passed, open: slack, with both rows in signoff/pending (run record *Frame
change and scan enable*). The watermark ECO (release 1.3) is not released.
Its script works on release 1.2's routed database, runs at 1a59186, and is
outside the build and CI (eco/README.rst).

![routed pibc](doc/pibc_placed.png)

The picture shows the routed database of the verdict run of 84db2d3's
layout (drawn by scripts/dump_layout.tcl and scripts/draw_layout from its
placement, as `make picture` does). The macros are dark and the cells of each unit have the
color of the legend under the layout. The palette cache sits in the northwest
corner, the four reference banks of `u_ref_align` beside it on the north edge,
the four staging banks of `u_wb` in two stacks in the northeast corner, and
the eight index banks of `u_idx_rd` in the south row. The AXI pins are on the
north edge between the macro groups, the streams on the west and east edges,
and APB, clocks and resets on the south edge.

The specification is the [pibc plan](doc/plan.rst), the ports and registers
are in the [pibc interface](doc/interface.rst), the streams between units in
the [pibc unit interfaces](doc/units.rst), the review findings in the
[pibc design review](doc/design_review.rst), the notes for the SoC
integrator in the [pibc integration notes](doc/integration.rst) and the state
of the release in the [pibc release note](doc/release.rst). The runs of the
repaired RTL are in the run record *Frame change and scan enable*, those of
1.2 in *Release 1.2* and those of 1.1 in *Release 1.1*.

## Targets and results

Every figure comes from the verdict run of the repaired RTL: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of 84db2d3, whose flow built the
GDS, brought forward to 0364003 before its sign-off run (run record *Frame
change and scan enable*). The commits between change only the bench, its
cases, the documents, signoff/pending and the reset crossing entry of
signoff/pibc.toml, none of them an input of the flow. The row names any
other run. The targets stand at the slow corner (SS, 0.63 V, 100 C).
Release 1.2's figures are in its run record *Release 1.2*.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, uncertainty | 941 ps; setup 28 ps, hold 8 ps | setup +13.4 ps (SS), hold +0.6 ps (FF) | signoff, verdict run |
| APB clock `pclk`, asynchronous | 4.0 ns; setup 120 ps, hold 8 ps | met in func at every corner; crossings pass | signoff, verdict run |
| scan shift clock, both ports | 10 ns, ports at half the period | **setup -280.1 ps at SS and hold -3.9 ps at FF, both from `scan_en` (miss, pending)**; all other shift paths met | signoff, verdict run |
| setup and hold in func, SS, TT and FF | at least 0 | setup +13.4 / +120.1 / +170.6 ps, hold +30.0 / +13.1 / +0.6 ps | signoff, verdict run |
| I/O budgets | 330, 380, 470 ps and 2.0 ns external | timed as external delays; sdc, constrained and exceptions pass | signoff, verdict run |
| outline | 1.6:1, 47%, fixed at freeze; die at most 63,184 um2 | 313.632 x 194.400 um core (1.613:1, 47.06%), die 63,183.4 um2 | signoff goals, `make check-floorplan-final` |
| pin edges, clock pin | streams west/east, AXI north, APB south, `clk` southwest | every signal pin on its edge | `make check-floorplan-final` |
| layers | M1 to M7 only | no shape on M8, M9, V7, V8 | `make check-gds-final` |
| strap share of M6 and M7 | at most 30% | 29.6% and 29.4% | `make check-targets` |
| clock skew and insertion, `clk`, SS | 80 ps and 350 ps | 66.3 and 333.0 ps (45.3 and 228.4 ps at FF); `pclk` 38.6 and 179.9 ps | `make check-clock` |
| clock slew at registers, typical | 60 ps | 53.4 ps, no pin over | signoff |
| data slew and load, each corner | 320 ps, 23.04 fF | slew 286.5 / 253.1 / 250.4 ps at SS / TT / FF, no pin over; load 17.6 fF | signoff |
| SLVT share | at most 35% | 17.5% | `make check-targets` |
| static IR drop, each rail, SS | 3% (18.9 mV) | VDD 2.77% (17.4 mV), VSS 2.86% (18.0 mV) at 130.5 mW | signoff |
| standard cells | about 50,000 | 137,150 at synthesis, 134,596 placed | signoff, `make check-targets` |
| throughput, `sb_cycles * lanes / 8` | at most 768 | 768 (no cycle to spare); 770 at 8 lanes | signoff goals; `scripts/bench_lanes 8` on 3eeaf26 |
| copy path latency | at most 6 cycles | 6 at 4 and 8 lanes | `make check-latency` |
| routing, DRC, LVS, equivalence | clean, proved | 0 router violations; drc, lvs, rtl, equiv pass; gate simulation 24 of 24 | signoff |
| scan chains | 8, within 10% | 2,200 to 2,201 flops, 17,602 scan flops; shift simulation passes | `make check-scan`, `make check-floorplan-final` |
| line and branch coverage | 90% each | 99.35% and 98.47% | signoff |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 95%; with the design's own bench alone, **80.0% (miss at a release)** | signoff |
| macro clock rule, 25 macro clock pins | pulse exactly at enabled edges out of reset, at every edge in reset | held in all twelve runs of `pibc_clock_rule_tb` | signoff mutants (no mutant on) |

## Closed and open

Closed on the repaired RTL:

- The frame start: a frame starts only once `recon` and `wb_stage` hold no
  beat of the frame before, so the beats past a frame's coded plane are
  never written into the next frame (bench run `overhang`, which failed on
  1.2's RTL).
- `sample_last` is 0 in core reset (bench run `reset_traffic`, which failed
  on 1.2's RTL). Both runs are in the watermark ECO's patched bench too.
- The new layout passes every sign-off check but slack, and every project
  check and the hand-off views with `make check-views`.
- Survivor 6 of the new mutant draw has a test (a frame of the `palette`
  case), and the draw gives 27 of 30.

Open:

- **The timing of `scan_en` in shift mode**: setup -280.1 ps at SS on 92
  endpoints and hold -3.9 ps at FF on 2, listed in signoff/pending.
  `repair_design` buffered the enable's 18,390 loads along its Steiner
  tree, about 80 buffers in series, and the flow times no path from the
  pin. `flow/scan_enable_tree.tcl` rebuilds it as a tree by location and
  brings the latest SE pin from 5,913 to 908 ps at placement (`make
  scan-enable-trial`), but is not yet in the flow (run record *Frame change
  and scan enable*, section Scan enable).
- Small margins: hold at FF +0.6 ps in func (`scan_in[5]` to a scan flop's
  SI pin) and shift hold at TT +0.6 ps; setup at SS +13.4 ps.
- The release bars: the design's own bench alone catches 80.0% of the
  mutant draw, against 85% at a release (survivors 2, 5 and 29, which no
  legal stream was found to reach; run record *Bench, coverage and
  mutants*). The clock rule bench, which also runs in sign-off, lifts the
  draw to 90%, and it does not reach the netlists in `gatesim`.
- The bench's own weaknesses (tb/README.rst, section Known weaknesses):
  the hang that the early writes caused was seen only in a probe.
- What sign-off samples: `drc` reads a draw of the die's windows, and
  `rtl` proves 17,736 of 17,747 registers and rests the other 11 on
  random cycles.
- The routed ECO stage of the flow read hold -0.3 ps on the routed database
  and changed nothing; sign-off read +0.6 ps on that path.
- No release is made of this layout, and no `signoff run --release` was
  run on it.
- The watermark ECO: not released, and its script works only on release
  1.2's database (eco/README.rst, run record *Watermark ECO*).
- Throughput at 4 lanes meets 768 with no cycle to spare (DR-25).
- The SRAMs are abstract models with a typical-corner view only, so every
  figure through a macro is an estimate (pibc integration notes, section
  Estimates).

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/pibc.toml` signs the design off. It
also needs OpenROAD and Yosys with the flow scripts under `$FLOW_HOME`, the
ASAP7 kit, Verilator 5, Icarus Verilog, Python 3 with pytest, KLayout's
Python module (`$PYTHON_EXE`), and rumur for the Murphi models.

## Building and testing

The test command, which CI runs, is:

    make ci

It checks the reference model and the committed cases, runs
`signoff run signoff/pibc.toml --only lock,design,bench,coverage,mutants`,
runs the flow from synthesis through global placement with scan stitching
and its checks, runs `signoff run --early` on the placed database, holds the
placement to the floorplan and scan targets, runs the bench at 8 lanes and
the copy-path latency check at both lane counts with its check on a limit
below the figure, and checks that the GDS layer check fails on its bad
input. The four targets run side by side, each prints its minutes when it
ends, and the last line counts those that passed. The aim is 20 minutes.
CI neither runs the watermark ECO's function checks (`make ci-eco-function`,
by hand) nor builds its database. `.ci/run` from a clean clone of 0364003
(the commits after it change only documents and records), with an empty
HOME, passed in 17.6 minutes (ci-early 17.4, ci-function 10.7, ci-bench 3.7
and check-gds-bad 0.0 minutes), with the verdict run's view check beside it
for its first minutes.

| target | what it does |
| --- | --- |
| `make synth` | derives the seven-metal platform and synthesizes at the slow corner |
| `make floorplan` | the frozen outline, macros and pins, taps and the power grid |
| `make place` | placement with scan stitching, and the timing report |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, the final database with its SPEF, and the GDS |
| `make signoff` | all of the above, `signoff run signoff/pibc.toml`, every check below and the hand-off views, listing each miss |
| `make eco-src` | copies rtl, tb, model, tests and sim to build/eco/src and applies `eco/watermark.patch` |
| `make eco-patch ECO_TREE=dir` | rewrites `eco/watermark.patch` from an edited tree |
| `make ci-eco-function` | the patched model's tests and case check, and the function checks of `signoff/pibc_watermark.toml` |
| `make report-scan-timing` | `scan_en` to every SE pin under the shift constraints at SS and FF, and the `clk` flops fed from `pclk` flops |
| `make scan-enable-trial` | the scan enable tree of flow/scan_enable_tree.tcl on the placed design, timed with placement wires |
| `make views` | hand-off views in build/views: GDS, LEF abstract, a Liberty model and a SPEF for each corner, netlist and both SDC files |
| `make check-views` | the LEF against the database, each model's port arcs against STA, and the clock insertion against `check-clock` |
| `make check-scan NETLIST=file` | shifts a sequence through every scan chain of a netlist (Verilator) |
| `make check-xprop` | four-state Icarus run: no control output and no clock gate enable unknown after reset |
| `make check-clock` | skew and insertion delay of each clock at each corner |
| `make check-targets` | SLVT share and M6 and M7 strap share |
| `make check-floorplan-final` | utilization, outline, pin edges, macros and chains of the final database |
| `make check-gds GDS=file` | fails on any shape on M8, M9, V7 or V8 |
| `make bench LANES=N` | builds and runs every bench run at 4 or 8 lanes |
| `make check-latency` | copy path latency of every copy beat at 4 and 8 lanes, at most 6 cycles |
| `make model` | runs the two Murphi models (outside CI) |
| `make picture` | redraws doc/pibc_placed.png from the final database |
| `make grt-report` | data slew, slack and clock insertion at global route at each corner, with global route's estimate and the fitted placement estimate |
| `make rc-correlation RC_DB=... RC_SDC=... RC_SPEF=...` | the placement estimate against sign-off's extracted SPEF of a routed database, by net class, layer and slew (the source of flow/rc.tcl's figures) |
| `make power-sources` | writes the IR-drop feed points, signoff/pibc.power.toml, from the floorplan (`check-power-sources` compares them) |

Each project check has a `-bad` target that runs it on a spoiled input and
requires it to fail with the expected findings. The routed ECO stage
(flow/eco.tcl) runs inside the finish stage; `PIBC_ECO=0` leaves it out.
