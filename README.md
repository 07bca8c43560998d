# pibc

`pibc` is the palette and intra block-copy reconstruction unit of an AV1
decoder pipe. It builds each block's palettes from the cache of its above and
left neighbours, maps color indices to samples, or copies samples from an
already decoded part of the frame (with the bilinear chroma of half-sample
vectors), adds the residual, clips to 10 bits, streams samples out and writes
every superblock back to frame memory over AXI. It is one flat block on ASAP7
with a seven-metal stack (M1 to M7), clocked at 941 ps, with 17 SRAM macros.

**State: release 1.2 is signed off; release 1.3, the superblock watermark
interrupt as a functional ECO of 1.2's routed database, is in progress and
not released.** Release 1.2 is made from 834a051. Its verdict run (`make
signoff SIGNOFF_FLAGS=--record` from a clean clone of 0b0c026) gives SIGNOFF
PASS with 28 checks passed, and every project check and the hand-off views
pass (run record *Release 1.2*); `signoff run --release` fails on the mutant
bar alone. On the development build of the ECO, made from committed files, the flow
rebuilt 1.2's final database, and `signoff run signoff/pibc.toml --record` on
it gives SIGNOFF PASS with 28 checks passed and leaves runs/signoff.csv as
1.2 recorded it (run record *Watermark ECO*, section Release 1.2's
database). For 1.3, the ECO script builds the watermark's database from
1.2's, its function checks and project checks pass, and its sign-off run
gives SIGNOFF OPEN with 28 checks passed: the one open item is a goal of
its own, nets rerouted (1,637 against 1,400), which stands in
signoff/pending (run record *Watermark ECO*, section ECO sign-off). No verdict run of 1.3 from a clean clone has been made yet, so 1.3 has
no release commit, and 1.2's views are the ones to hand off.

![routed pibc](doc/pibc_placed.png)

The picture shows the routed database of the 1.2 verdict run, equal to that
of 1.1 (drawn by
scripts/dump_layout.tcl and scripts/draw_layout from its placement, as
`make picture` does). The macros are dark and the cells of each unit have the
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
of the release in the [pibc release note](doc/release.rst). The runs of 1.2
are in the run record *Release 1.2*, those of 1.1 in *Release 1.1*.

## Targets and results

Every figure comes from the 1.2 verdict run, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of 0b0c026 (run record *Release
1.2*, section Verdict run), unless the row names another run. The release
commit 834a051 adds to 0b0c026 the record that the run renewed (runs/signoff.csv,
equal to 1.1's), the documents and run records, and changes no input of the
flow or the bench. 0b0c026 keeps the RTL, constraints and flow of 9c002a5,
the commit of the 1.1 verdict run, and the flow gave the same final
database byte for byte, so every figure of the layout equals 1.1's. The RTL
is that of e633f53. The targets stand at the slow corner (SS, 0.63 V,
100 C).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, uncertainty | 941 ps; setup 28 ps, hold 8 ps | setup +12.2 ps (SS), hold +3.6 ps (FF) | signoff, verdict run |
| APB clock `pclk`, asynchronous | 4.0 ns; setup 120 ps, hold 8 ps | met in func at every corner; crossings pass | signoff, verdict run |
| scan shift clock, both ports | 10 ns | setup +4.22 ns, hold +3.6 ps (FF) | signoff, verdict run |
| setup and hold, func and shift, SS, TT and FF | at least 0 | func setup +12.2 / +122.0 / +178.8 ps, hold +18.6 / +10.9 / +3.6 ps; shift hold the same | signoff, verdict run |
| I/O budgets | 330, 380, 470 ps and 2.0 ns external | timed as external delays; sdc, constrained and exceptions pass | signoff, verdict run |
| outline | 1.6:1, 47%, fixed at freeze; die at most 63,184 um2 | 313.632 x 194.400 um core (1.613:1, 47.10%), die 63,183.4 um2 | signoff goals, `make check-floorplan-final` |
| pin edges, clock pin | streams west/east, AXI north, APB south, `clk` southwest | all 1,137 signal pins on their edges | `make check-floorplan-final` |
| layers | M1 to M7 only | no shape on M8, M9, V7, V8 | `make check-gds-final` |
| strap share of M6 and M7 | at most 30% | 29.6% and 29.4% | `make check-targets` |
| clock skew and insertion, `clk`, SS | 80 ps and 350 ps | 58.1 and 331.6 ps (42.2 and 229.9 ps at FF); `pclk` 63.9 and 210.2 ps | `make check-clock`, verdict run |
| clock slew at registers, typical | 60 ps | 51.2 ps, no pin over | signoff, verdict run |
| data slew and load, each corner | 320 ps, 23.04 fF | slew 270.7 / 221.2 / 204.8 ps at SS / TT / FF, no pin over; load 17.6 fF | signoff, verdict run |
| SLVT share | at most 35% | 17.0% | `make check-targets` |
| static IR drop, each rail, SS | 3% (18.9 mV) | VDD 2.76% (17.4 mV), VSS 2.85% (18.0 mV) at 130.6 mW | signoff, verdict run |
| standard cells | about 50,000 | 137,057 at synthesis, 134,830 placed | signoff, verdict run |
| throughput, `sb_cycles * lanes / 8` | at most 768 | 768 (no cycle to spare); 770 at 8 lanes | signoff goals, verdict run; `make bench LANES=8` in CI of 0b0c026 |
| copy path latency | at most 6 cycles | 6 at 4 and 8 lanes | `make check-latency`, verdict run |
| routing, DRC, LVS, equivalence | clean, proved | 0 router violations; drc, lvs, rtl, equiv pass; gate simulation 20 of 20 | signoff, verdict run |
| line and branch coverage | 90% each | 99.35% and 98.46% | signoff, verdict run |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 95%; at a release, with the design's own bench alone, **83.3% (25 of 30, miss)** and 95% | signoff, verdict run; release run |
| macro clock rule, 25 macro clock pins | pulse exactly at enabled edges out of reset, at every edge in reset | held in all ten runs of `pibc_clock_rule_tb` | signoff mutants (no mutant on), verdict run |

### Release 1.3 in progress: the watermark ECO

Release 1.3 adds SB_WATERMARK (0x038), STATUS bit 4 and IRQ_ENABLE bit 4
(*pibc interface*, section Superblock watermark). The RTL, model and bench
change is `eco/watermark.patch`, which make applies to a copy under build/,
so that rtl/, tb/ and the flow of 1.2 stay as they are and make still
rebuilds 1.2. `flow/watermark.mk` is the ECO script: eight steps on a copy
of 1.2's final database, each saving its database (*pibc plan*, section
Watermark ECO). `signoff/pibc_watermark.toml` signs it off with the limits
of `pibc` under its own name, a `[frozen]` table against 1.2's final
database and goals of its own. What 1.3 would hand off is the ECO's
database (build/eco/pibc/results/asap7/pibc/base/6_final.*) and its views
(`make eco-views`, build/eco/views). The figures below come from the
development build with the scripts of the commit that brings this text (run record *Watermark ECO*,
sections Release 1.2's database and ECO sign-off), not from a verdict run
from a clean clone. The 1.2 column is the verdict run of 1.2, which the
rebuilt database matches.

| target | limit | 1.2 (verdict run) | 1.3 ECO | run |
| --- | --- | --- | --- | --- |
| core clock `clk`, setup and hold at SS / FF | at least 0 | +12.2 ps, +3.6 ps | +12.1 ps, +3.6 ps | signoff, each design |
| scan shift, hold at FF | at least 0 | +3.6 ps | +3.6 ps | signoff, each design |
| clock skew and insertion at SS, `clk` and `pclk` | 80 ps and 350 ps | 58.1 / 331.6, 63.9 / 210.2 ps | 58.2 / 331.9, 63.0 / 210.8 ps | `make check-clock`, `make eco-check-clock` |
| data slew and load | 320 ps, 23.04 fF | pass | pass | signoff, each design |
| static IR drop, SS | 3% (18.9 mV) | 17.98 mV | 17.94 mV at 130.35 mW | signoff, each design |
| outline, pins, layers, straps, SLVT | as for 1.2 | pass | pass (utilization 47.20%, SLVT 17.0%, straps 29.6% and 29.4%) | project checks, each design |
| scan chains | 8, within 10% | 2,200 to 2,201 | 2,200 to 2,235 (1.6%) | `make check-scan`, `make eco-check-scan` |
| routing, DRC, LVS, equivalence, gate simulation | clean, proved | pass | pass (0 router violations; equiv with the patched synthesis, rtl with the patched RTL; 20 of 20) | signoff, each design |
| coverage, mutants | 90%; 85% and 70% | 99.35% / 98.46%; 90% and 95% | 99.35% / 98.47%; 90% and 95% (80% by each design's own bench alone) | signoff, each design |
| throughput, copy latency | 768; 6 cycles | 768; 6 | 768; 6 | signoff goals; latency checks |
| frozen: ports, pins, pin order, outline, placement, clock tree | kept, exceptions listed | - | pass (56 dead gates, 70 new flops, 1 resized and moved cell excepted) | signoff frozen |
| ECO goals: cells added, removed, resized, moved | 890, 100, 25, 25 | - | 790, 56, 2, 1 | signoff goals |
| ECO goal: nets rerouted | 1,400 | - | **1,637 (open)** | signoff goals |

## Closed and open

For 1.3, closed: the watermark's function and its bench (every new check
seen failing on a bad input), the ECO's function checks in CI beside 1.2's,
the ECO script from 1.2's database to GDS with 0 router violations and no
net left unrouted, and every project check on the ECO's database (floorplan
and pin sides, GDS layers, SLVT and strap share, skew and insertion of both
trees, the scan shift through all eight chains, the four-state run, copy
latency, and the views with their check). Open for 1.3:

- The ECO's goal on nets rerouted: 1,637 against 1,400, listed in
  signoff/pending. The ECO reroutes 1,079 nets and the detailed router 558
  of their neighbours, which the goal's derivation left out. With that row,
  the ECO's sign-off run gives no other miss: setup +12.1 ps at SS and hold
  +3.6 ps at FF, frozen, equivalence, gate simulation, routing, DRC and LVS
  pass (run record *Watermark ECO*, section ECO sign-off).
- No verdict run of 1.3 from a clean clone, no release commit, and no
  `signoff run --release` of either configuration.
- The bench's weaknesses for the watermark (run record *Watermark ECO*,
  section Function, Weaknesses), among them a W1C check that needs one
  meeting of a write and an event in 12 and would fail about once in
  4,000 other seeds.
- The fillers that the ECO removes and places again are not listed under
  the frozen check's exceptions as the plan meant: the check does not
  count them as a change and fails an exception that matches none.
- The picture above shows 1.2's database; no picture of the ECO's
  database has been drawn.

For 1.2:

Closed in 1.2: the mutant bar of sign-off. The plan states the macro clock
rule for every macro clock pin (*pibc plan*, section Clock gating, Macro
clock rule), and `pibc_clock_rule_tb`, an extra bench of the sign-off
configuration, checks it in every run with a checker on each pin. It
catches the two survivors of 1.1 in the SRAM wrappers' gates, and the draw
gives 27 of 30 (run record *Bench, coverage and mutants*, section Macro
clock rule). The pending list is empty. Passing besides, as in 1.1: timing
at every corner in both modes, data slew and load, the static drop, routing,
DRC on the windows that it draws, LVS, equivalence, gate simulation,
coverage, every project check (`make check-clock` included), and the
hand-off views with `make check-views`.

Open:

- The release bars: `signoff run --release` counts only the design's own
  bench, which may not reach the macro pins, so its mutant bar reads 25 of
  30 (83.3%) against 85%, as in 1.1: without the clock rule, survivors 12
  and 17 stand and mutant 23 is set aside and redrawn. Survivors 2, 5 and
  29 were traced and no legal stream reaches them (run record *Bench,
  coverage and mutants*). The release run on the verdict run's database
  gives SIGNOFF FAIL, 28 passed, failed: mutants, record 22 of 22 (run
  record *Release 1.2*, section Release run).
- The clock rule does not reach the netlists in sign-off, whose `gatesim`
  runs only `pibc_tb`. A probe with the checkers in `pibc_tb` passed 20 of
  20 on the netlists of 1.1, equal to those of 1.2.
- Margins that are small: hold at the fast corner +3.6 ps (a scan input to
  a scan flop's SI pin), the hold of an SRAM data pin +7.2 ps against the
  macro's 50 ps hold, and setup at the slow corner +12.2 ps.
- What sign-off samples: `drc` reads a draw of 128 of the die's 640
  windows; seven draws (the verdict run's and `--seed` 1 to 6) read 347 of
  them, all passing with every marker in the rules that stock blocks break
  too, and 293 are unread. `rtl` rests 11 of 55,966 compare points on
  20,000 random cycles; each of them holds the block kind, or the copy-tree
  flag made from it, in a queue that only one kind of block reaches (pibc
  release note).
- Tree building prices clock wires at M5's figures (flow/rc.tcl) while the
  clock routes on M6 and M7: the estimate reads the `clk` insertion 14.5%
  over the extraction at SS, with the skew within 3.4 ps. No figure is
  known to be lost to it; M6's figures would be the fix, not made without a
  run that shows a gain (run record *Release 1.1*).
- The routed ECO stage is on by default and keeps the routed database where
  its repairs change nothing, as on every verdict run. Where it changes
  something, its incremental route has cleared on the full pass's database
  (2 nets) but not on the first verdict run's; the stage then stops the
  flow rather than write a database with violations. `PIBC_ECO=0` leaves
  it out.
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
does the same for the watermark ECO's patched copy (`make ci-eco-function`:
its model's tests and case check, then `signoff/pibc_watermark.toml`; CI
does not build the ECO's database, which needs 1.2's routed one),
runs the flow from synthesis through global placement with scan stitching
and its checks, runs `signoff run --early` on the placed database, holds the
placement to the floorplan and scan targets, runs the bench at 8 lanes and
the copy-path latency check at both lane counts with its check on a limit
below the figure, and checks that the GDS layer check fails on its bad
input. The four targets run side by side, each prints its minutes when it
ends, and the last line counts those that passed. From a clean clone of
4e44c9b, `.ci/run` passed in 26 minutes on four cores while the closing
pass routed beside it: ci-early 25.8, ci-function 12.0, ci-bench 7.7 and
check-gds-bad 0.0 minutes. It had taken 32 minutes on all cores before the
CI placement dropped its timing and routability modes (2.7 minutes against
15.3 for global placement) and the floorplan check kept its scan walks for
each net (11 seconds against about 10 minutes). The aim is 20 minutes. CI of 521beec passed in 479 s (8.0 minutes) on a machine of
this kind. `.ci/run` from a clean clone of the release commit e485412, with
an empty HOME, passed in 16.5 minutes (991 s; 4 passed, 0 failed: ci-early
16.3, ci-function 5.9, ci-bench 3.3 and check-gds-bad 0.0 minutes) on a host
that detailed-routed at about half the speed of earlier runs, with the
release run (8 threads) and DRC draws (up to three at a time, 10 threads) running beside
it. From a clean clone of d4f484c (documents after the release commit), with
an empty HOME and nothing beside it, it passed in 15.1 minutes (905 s:
ci-early 15.0, ci-function 5.3, ci-bench 3.0 and check-gds-bad 0.0
minutes). The aim of 20 minutes holds on this host. Since 0b0c026 the
function checks run the mutants on two benches, `pibc_tb` and
`pibc_clock_rule_tb`. `.ci/run` from a clean clone of 0b0c026, with an empty
HOME, passed in 21.6 minutes (1,297 s; ci-early 21.5, ci-function 6.4,
ci-bench 3.8 and check-gds-bad 0.0 minutes) while the 1.2 verdict run's
flow ran beside it on 8 threads. From a clean clone of cb947c3 (documents after the
release commit 834a051), with an empty HOME and nothing beside it, it passed
in 13.6 minutes (814 s: ci-early 13.5, ci-function 5.0, ci-bench 2.6 and
check-gds-bad 0.0 minutes). Since 7d85c59 the function checks of both
designs run side by side at 4 threads each. `.ci/run` from a clean clone of
7d85c59, with an empty HOME, passed in 11.7 minutes (ci-early 11.6,
ci-eco-function 8.9, ci-function 8.1, ci-bench 1.8 and check-gds-bad 0.0
minutes) while the ECO's route ran beside it on 12 threads, and of b734a68
in 11.3 minutes (ci-early 11.2, ci-eco-function 8.5, ci-function 7.4,
ci-bench 1.7) with the ECO's route beside it again. From a clean clone of
0c5c880, with an empty HOME and nothing beside it, it passed in 7.9 minutes
(ci-early 7.9, ci-eco-function 6.6, ci-function 5.6, ci-bench 1.6 and
check-gds-bad 0.0 minutes).

| target | what it does |
| --- | --- |
| `make synth` | derives the seven-metal platform and synthesizes at the slow corner |
| `make floorplan` | the frozen outline, macros and pins, taps and the power grid |
| `make place` | placement with scan stitching, and the timing report |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, the final database with its SPEF, and the GDS |
| `make signoff` | all of the above for 1.2 and for the watermark ECO, `signoff run` of `signoff/pibc.toml` and `signoff/pibc_watermark.toml` side by side, every check below on both databases and the hand-off views of both, listing each miss |
| `make eco-src` | copies rtl, tb, model, tests and sim to build/eco/src and applies `eco/watermark.patch` |
| `make eco-patch ECO_TREE=dir` | rewrites `eco/watermark.patch` from an edited tree |
| `make ci-eco-function` | the patched model's tests and case check, and the function checks of `signoff/pibc_watermark.toml` |
| `make eco-synth`, `eco-cones`, `eco-place`, `eco-route`, `eco-final`, `eco-gds` | the watermark ECO's steps on 1.2's final database (flow/watermark.mk) |
| `make eco-check-...`, `eco-views`, `eco-check-views` | each project check below, and the views, on the ECO's database or patched RTL |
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
