# pibc

**The design is not signed off. The closing pass gives SIGNOFF FAIL on clock slew at two pclk pins, with the mutant bar and the record open. The flow fix for the clock slew (a leaf of their own for the two pins, and the routed ECO stage on) is checked to global route only (reset synchronizer pins 17.7 ps, worst clock pin 51.4 ps, setup +10.3 ps; run record *Clock tree trials*); no routed pass has run with it.**

`pibc` is the palette and intra block-copy reconstruction unit of an AV1
decoder pipe. It builds each block's palettes from the cache of its above and
left neighbours, maps color indices to samples, or copies samples from an
already decoded part of the frame (with the bilinear chroma of half-sample
vectors), adds the residual, clips to 10 bits, streams samples out and writes
every superblock back to frame memory over AXI. It is one flat block on ASAP7
with a seven-metal stack (M1 to M7), clocked at 941 ps, with 17 SRAM macros.

![routed pibc](doc/pibc_placed.png)

The picture shows the routed database of the closing pass (`make picture`,
drawn by scripts/draw_layout from its placement). The macros are dark and the
cells of each unit have the color of the legend under the layout. The
palette cache sits in the northwest corner, the four reference banks of
`u_ref_align` beside it on the north edge, the four staging banks of `u_wb`
in two stacks in the northeast corner, and the eight index banks of
`u_idx_rd` in the south row. The AXI pins are on the north edge between the
macro groups, the streams on the west and east edges, and APB, clocks and
resets on the south edge.

The specification is the [pibc plan](doc/plan.rst), the ports and registers
are in the [pibc interface](doc/interface.rst), the streams between units in
the [pibc unit interfaces](doc/units.rst), the review findings in the
[pibc design review](doc/design_review.rst), the notes for the SoC
integrator in the [pibc integration notes](doc/integration.rst) and the state
of the release in the [pibc release note](doc/release.rst).

## Targets and results

Every figure comes from the closing pass, `make signoff` from a clean clone
of 424e67f brought to 7fee013 before its sign-off steps (run record *First
full pass*, section Closing pass), unless the row names another run. The
RTL is that of e633f53. The targets stand at the slow corner (SS, 0.63 V,
100 C).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, uncertainty | 941 ps; setup 28 ps, hold 8 ps | setup +22.3 ps (SS), hold +2.9 ps (FF) | signoff, closing pass |
| APB clock `pclk`, asynchronous | 4.0 ns; setup 120 ps, hold 8 ps | met in func at every corner; crossings pass | signoff, closing pass |
| scan shift clock, both ports | 10 ns | setup +4.10 ns, hold +2.9 ps (FF) | signoff, closing pass |
| setup and hold, func and shift, SS, TT and FF | at least 0 | func setup +22.3 / +104.1 / +142.5 ps, hold +34.9 / +22.3 / +2.9 ps; shift hold the same | signoff, closing pass |
| I/O budgets | 330, 380, 470 ps and 2.0 ns external | timed as external delays; sdc, constrained and exceptions pass | signoff, closing pass |
| outline | 1.6:1, 47%, fixed at freeze; die at most 63,184 um2 | 313.632 x 194.400 um core (1.613:1, 47.10%), die 63,183.4 um2 | signoff goals, `make check-floorplan-final` |
| pin edges, clock pin | streams west/east, AXI north, APB south, `clk` southwest | all 1,137 signal pins on their edges | `make check-floorplan-final` |
| layers | M1 to M7 only | no shape on M8, M9, V7, V8 | `make check-gds-final` |
| strap share of M6 and M7 | at most 30% | 29.6% and 29.4% | `make check-targets` |
| clock skew and insertion, `clk`, SS | 80 ps and 350 ps | 63.0 and 345.9 ps (44.5 and 243.3 ps at FF) | `make check-clock` |
| clock slew at registers, typical | 60 ps | **97.0 ps at 2 pclk pins (open)** | signoff, closing pass |
| SLVT share | at most 35% | 17.2% | `make check-targets` |
| static IR drop, each rail, SS | 3% (18.9 mV) | VDD 2.76% (17.4 mV), VSS 2.85% (18.0 mV) at 130.4 mW | signoff, closing pass |
| standard cells | about 50,000 | 137,057 at synthesis, 132,291 placed | signoff, closing pass |
| throughput, `sb_cycles * lanes / 8` | at most 768 | 768 (no cycle to spare); 770 at 8 lanes | signoff goals, `make bench LANES=8` |
| copy path latency | at most 6 cycles | 6 at 4 and 8 lanes | `make check-latency` |
| routing, DRC, LVS, equivalence | clean, proved | 0 router violations; drc, lvs, rtl, equiv pass; gate simulation 20 of 20 | signoff, closing pass |
| line and branch coverage | 90% each | 99.35% and 98.46% | signoff, closing pass |
| mutants caught, all and control | 85% and 70% | **83.3% (open)** and 95% | signoff, closing pass |

## Closed and open

The verdict of the closing pass is SIGNOFF FAIL (24 checks passed; failed:
ir, clocks; open: mutants, record). The ir failure is the pending row of a
check that now passes, and the row is removed. Closed in this work: the
static drop at the slow corner (third grid and SRAM clock gates, estimate
17.6 and 18.2 mV written into the plan before the run, 17.4 and 18.0 mV
measured), timing at every corner in both modes, the clock tree targets,
electrical limits, routing, DRC, LVS, equivalence, gate simulation, the
project's checks and the hand-off views with their check.

Open, each in signoff/pending with its figure and cause:

- Clock slew: 97.0 ps at the typical corner at the two `pclk` reset
  synchronizer flops, against 60 ps. The tree builder had put them on one
  leaf with four APB flops 115 um away. flow/clock.tcl now gives such a
  group a leaf buffer of its own beside the first (estimated slew 79.7 ps
  to under 40.9 ps on the tree database and 17.7 ps with global-route
  wires, `pclk` skew 46.3 ps against 80;
  run record *Clock tree trials*, section Split pclk leaf after the closing
  pass). The routed ECO stage is now on by default and buffers any clock
  pin still over 60 ps at the typical corner. On a copy of the full pass's
  routed database it changed nothing, and on a copy with a planted hold
  miss it rerouted 2 nets with 0 violations (hold -1.3 to +6.1 ps, 88
  minutes on 3 threads; run record *Routed ECO trial*); its clock-pin
  buffers have not yet had a pin to repair. Neither change has run in a
  routed pass, so the row stays.
- Mutants: 25 of 30 against 85%, after several rounds of better tests, the
  last a stress run at the limits of the interface. Two survivors change
  only clock power in the SRAM wrappers' gates, three were traced and no
  legal stream reaches them (run record *Bench, coverage and mutants*).
- Record: runs/signoff.csv still holds the full pass; the `--record` run of
  the closing pass was killed for memory beside two other sign-off runs.
  `make signoff SIGNOFF_FLAGS=--record` now renews it in the verdict's own
  run, so the next pass needs no second run.
- Throughput at 4 lanes meets 768 with no cycle to spare (DR-25).
- Release 1.0 is not made: the design is not signed off, and the
  `--release` run was stopped with the others (pibc release note).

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
ends, and the last line counts those that passed. From a clean clone of
4e44c9b, `.ci/run` passed in 26 minutes on four cores while the closing
pass routed beside it: ci-early 25.8, ci-function 12.0, ci-bench 7.7 and
check-gds-bad 0.0 minutes. It had taken 32 minutes on all cores before the
CI placement dropped its timing and routability modes (2.7 minutes against
15.3 for global placement) and the floorplan check kept its scan walks for
each net (11 seconds against about 10 minutes). The aim is 20 minutes.

| target | what it does |
| --- | --- |
| `make synth` | derives the seven-metal platform and synthesizes at the slow corner |
| `make floorplan` | the frozen outline, macros and pins, taps and the power grid |
| `make place` | placement with scan stitching, and the timing report |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, the final database with its SPEF, and the GDS |
| `make signoff` | all of the above, `signoff run signoff/pibc.toml`, every check below and the hand-off views, listing each miss |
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
| `make power-sources` | writes the IR-drop feed points, signoff/pibc.power.toml, from the floorplan (`check-power-sources` compares them) |

Each project check has a `-bad` target that runs it on a spoiled input and
requires it to fail with the expected findings. The routed ECO stage
(flow/eco.tcl) runs inside the finish stage; `PIBC_ECO=0` leaves it out.
