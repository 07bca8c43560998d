# pibc

**The design is not signed off. Release 1.0 is made from ed14731, whose verdict run (`make signoff SIGNOFF_FLAGS=--record` from a clean clone) gives SIGNOFF OPEN: every sign-off check passes but the mutant bar (25 of 30 against 85%). The data slew is closed (worst 267.4 ps against 320 ps). The project's `make check-clock` fails on the `clk` insertion delay, 350.1 ps against 350 ps at the slow corner. Both misses are listed below and in the release note.**

`pibc` is the palette and intra block-copy reconstruction unit of an AV1
decoder pipe. It builds each block's palettes from the cache of its above and
left neighbours, maps color indices to samples, or copies samples from an
already decoded part of the frame (with the bilinear chroma of half-sample
vectors), adds the residual, clips to 10 bits, streams samples out and writes
every superblock back to frame memory over AXI. It is one flat block on ASAP7
with a seven-metal stack (M1 to M7), clocked at 941 ps, with 17 SRAM macros.

![routed pibc](doc/pibc_placed.png)

The picture shows the routed database of the verdict run of ed14731 (drawn
by scripts/dump_layout.tcl and scripts/draw_layout from its placement, as
`make picture` does). The macros are dark and the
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

Every figure comes from the verdict run, `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of ed14731 (run record *Wire parasitics*, section Verdict
run), unless the row names another run. ed14731 is the release commit. The
commits after it change documents and run records, and one flow setting,
f9f4c5b (clock nets routed on M6 and M7), that no sign-off run has read yet;
RTL, constraints and pending list are the release's. The RTL is that of
e633f53.
The targets stand at the slow corner (SS, 0.63 V, 100 C).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, uncertainty | 941 ps; setup 28 ps, hold 8 ps | setup +11.1 ps (SS), hold +5.8 ps (FF) | signoff, verdict run |
| APB clock `pclk`, asynchronous | 4.0 ns; setup 120 ps, hold 8 ps | met in func at every corner; crossings pass | signoff, verdict run |
| scan shift clock, both ports | 10 ns | setup +4.23 ns, hold +5.8 ps (FF) | signoff, verdict run |
| setup and hold, func and shift, SS, TT and FF | at least 0 | func setup +11.1 / +127.5 / +178.9 ps, hold +31.9 / +20.1 / +5.8 ps; shift hold the same | signoff, verdict run |
| I/O budgets | 330, 380, 470 ps and 2.0 ns external | timed as external delays; sdc, constrained and exceptions pass | signoff, verdict run |
| outline | 1.6:1, 47%, fixed at freeze; die at most 63,184 um2 | 313.632 x 194.400 um core (1.613:1, 47.10%), die 63,183.4 um2 | signoff goals, `make check-floorplan-final` |
| pin edges, clock pin | streams west/east, AXI north, APB south, `clk` southwest | all 1,137 signal pins on their edges | `make check-floorplan-final` |
| layers | M1 to M7 only | no shape on M8, M9, V7, V8 | `make check-gds-final` |
| strap share of M6 and M7 | at most 30% | 29.6% and 29.4% | `make check-targets` |
| clock skew and insertion, `clk`, SS | 80 ps and 350 ps | 62.5 and **350.1 ps (open)** (48.9 and 250.9 ps at FF); `pclk` 66.7 and 217.9 ps | `make check-clock`, verdict run |
| clock slew at registers, typical | 60 ps | 58.3 ps, no pin over | signoff, verdict run |
| data slew and load, each corner | 320 ps, 23.04 fF | slew 267.4 / 193.5 / 175.9 ps at SS / TT / FF, no pin over; load 17.9 fF | signoff, verdict run |
| SLVT share | at most 35% | 17.0% | `make check-targets` |
| static IR drop, each rail, SS | 3% (18.9 mV) | VDD 2.76% (17.4 mV), VSS 2.86% (18.0 mV) at 130.7 mW | signoff, verdict run |
| standard cells | about 50,000 | 137,057 at synthesis, 134,986 placed | signoff, verdict run |
| throughput, `sb_cycles * lanes / 8` | at most 768 | 768 (no cycle to spare); 770 at 8 lanes | signoff goals, `make bench LANES=8` |
| copy path latency | at most 6 cycles | 6 at 4 and 8 lanes | `make check-latency` |
| routing, DRC, LVS, equivalence | clean, proved | 0 router violations; drc, lvs, rtl, equiv pass; gate simulation 20 of 20 | signoff, verdict run |
| line and branch coverage | 90% each | 99.35% and 98.46% | signoff, verdict run |
| mutants caught, all and control | 85% and 70% | **83.3% (open)** and 95% | signoff, verdict run |

## Closed and open

The verdict run gives SIGNOFF OPEN (26 checks passed; open: mutants; the
record check is not applicable under `--record`, which renewed
runs/signoff.csv). Closed on it: the data slew, which failed the verdict run
of db492a9 at two `u_seq` nets (350.1 ps at the fast corner). The flow's
signal wire figures are now fitted to sign-off's extraction (48 ohm/um and
0.177 fF/um in flow/rc.tcl, made by `make rc-correlation`), and the
placement stage's repair bounds the fanout at 32 (flow/fanout.tcl); run
record *Wire parasitics*. Also passing: timing at every corner in both
modes, the clock slew at the registers, the static drop, routing, DRC, LVS,
equivalence, gate simulation, coverage, the project's checks but
`check-clock`, and the hand-off views with their check.

Open:

- `clk` insertion delay: 350.1 ps at the slow corner against 350 ps, at
  `u_wb/entry_group[65]` (`make check-clock`; skew 62.5 ps passes). It was
  347.2 ps before the fit; the larger placement repair moved the tree's
  latest register by 2.9 ps. Two attempts, judged at the tree stage,
  missed: a stronger gate (ICGx8DC) on the 292 gate clones nearest the
  latest arrival put 3.7 fF more on each clone's clock pin, and the latest
  arrival rose from 398.7 to 404.9 ps on the fitted estimate (1b3b3f0,
  taken out by 416b6ad); gate clone groups of 16 registers in place of 32
  left it at 398.9 ps. The tree builder balances every branch up to the
  slowest, so the trunk and H from the clock pin set the figure (run record
  *Wire parasitics*, section Clock insertion after the fit). A third change,
  clock nets on M6 and M7 in place of M4 to M7 (f9f4c5b), was judged at
  global route from the floorplan: the latest arrival on global route's
  estimate fell from 421.3 to 383.3 ps at the slow corner, about 319 ps
  extracted by the verdict run's ratio, with setup +10.3 ps and hold
  unchanged (section Clock nets on M6 and M7). From a clean clone of
  bef13c2, `make final` and `make check-clock` then passed: `clk`
  insertion 331.6 ps and skew 58.1 ps at SS, clock pin slew 51.2 ps at TT
  on the ECO's reading, hold +3.0 ps at FF there. No `signoff run` has
  read that database, so the release keeps the miss at 350.1 ps, and the
  next verdict run is of bef13c2 or later.
- Mutants: 25 of 30 against 85%, after several rounds of better tests, the
  last a stress run at the limits of the interface. Two survivors change
  only clock power in the SRAM wrappers' gates, three were traced and no
  legal stream reaches them (run record *Bench, coverage and mutants*).
- Margins that are small: the clock slew at the registers is 58.3 ps of
  60 ps, hold at the fast corner +5.8 ps, and setup at the slow corner
  +11.1 ps.
- The routed ECO stage is on by default and keeps the routed database where
  its repairs change nothing, as on both verdict runs. Where it changes
  something, its incremental route has cleared on the full pass's database
  (2 nets) but not on the first verdict run's; the stage then stops the
  flow rather than write a database with violations. `PIBC_ECO=0` leaves
  it out.
- Throughput at 4 lanes meets 768 with no cycle to spare (DR-25).
- `signoff run --release` on the verdict run's database: SIGNOFF FAIL, 27
  checks passed and only the mutant bar failing, since the release bars
  allow no open item; its record check passes (22 of 22 figures) against
  the renewed runs/signoff.csv (pibc release note; run record *Wire
  parasitics*, section Release run).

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
each net (11 seconds against about 10 minutes). The aim is 20 minutes. CI of 521beec passed in 479 s (8.0 minutes); `.ci/run` from a clean clone of bef13c2, with an empty HOME and a flow run of 8 threads beside it, passed in 7.6 minutes (4 passed, 0 failed).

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
| `make grt-report` | data slew, slack and clock insertion at global route at each corner, with global route's estimate and the fitted placement estimate |
| `make rc-correlation RC_DB=... RC_SDC=... RC_SPEF=...` | the placement estimate against sign-off's extracted SPEF of a routed database, by net class, layer and slew (the source of flow/rc.tcl's figures) |
| `make power-sources` | writes the IR-drop feed points, signoff/pibc.power.toml, from the floorplan (`check-power-sources` compares them) |

Each project check has a `-bad` target that runs it on a spoiled input and
requires it to fail with the expected findings. The routed ECO stage
(flow/eco.tcl) runs inside the finish stage; `PIBC_ECO=0` leaves it out.
