# pibc

`pibc` is the palette and intra block-copy reconstruction unit of an AV1
decoder pipe. It builds each block's palettes from the cache of its above and
left neighbours, maps color indices to samples, or copies samples from an
already decoded part of the frame (with the bilinear chroma of half-sample
vectors), adds the residual, clips to 10 bits, streams eight samples a cycle
out and writes every superblock back to frame memory over AXI. It is one flat
block on ASAP7 with a seven-metal stack (M1 to M7), clocked at 941 ps, with
17 SRAM macros.

![placed pibc](doc/pibc_placed.png)

The picture (made by `make picture` with scripts/draw_layout) shows the
macros dark and the cells colored by unit.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the streams between units in
[doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for the SoC
integrator in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is frozen for the second time at
d50c014, with `LANES` = 4 (run record *Lane count*). At that commit synthesis
at the slow corner gives 136,631 cells and 16,424.6 um2 of standard cells,
and the 17 macros take 12,230.1 um2. At 47% utilization and 1.6:1 on the row
and track grid, the size step of the flow makes the core 313.632 x
194.400 um (47.00%, 1.613:1) and the die 317.952 x 198.720 um, the outline
fixed as a goal.

`make signoff` ran from a clean clone of 486e0bf (the frozen RTL, the flow of
this pass) to GDS and its verdict (run record *First full pass*, section Full
pass at 4 lanes). Its figures below come from that database. The verdict was
SIGNOFF FAIL: structure failed on 127 AXI bits that the port drives as
constants and the configuration did not list (now listed, and the check
passes on the same netlist), and four pending rows of the first pass
(slack, clocks, electrical, routing) had to be removed because their checks
passed. check-scan stopped for want of a model of the SLVT reset flop,
since added, and then passed on the same netlist. Open on that database:
static IR drop and the mutant bar.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup slack, SS, func | at least 0 | +11.6 ps | signoff slack, 486e0bf full pass |
| hold slack, every corner and mode | at least 0 | +7.0 ps (FF) | signoff slack, 486e0bf full pass |
| slew, load, clock slew | Liberty and SDC limits, 60 ps at registers | no violation; worst slew 0.3145 ns of 0.32, clock slew 49.0 ps | signoff electrical and clocks, 486e0bf full pass |
| clock skew and insertion, `clk`, slow | 80 ps and 350 ps | 55.3 and 346.0 ps (53.3 and 256.4 ps at fast) | `make check-clock`, 486e0bf full pass |
| routing and DRC | no violation | 0 router violations, routing and drc pass, LVS 7 of 7 | signoff, 486e0bf full pass |
| final netlist against the RTL and synthesis | proved | rtl and equiv pass (11 of 56,020 points on random cycles) | signoff, 486e0bf full pass |
| static IR drop | 3% a rail | VDD 3.65% (25.6 mV), VSS 4.08% (28.6 mV), at 179.5 mW (open) | signoff ir, 486e0bf full pass |
| bench runs | all pass at both lane counts | 9 of 9 at 4 lanes and at 8 lanes; gate simulation 18 of 18 | `make bench`, signoff gatesim, 486e0bf |
| throughput, `sb_cycles * lanes / 8` | at most 768 | 768 (1,536 cycles at 4 lanes, no cycle to spare); 770 at 8 lanes | workload run, 486e0bf |
| copy path latency | at most 6 cycles | 6 at 4 lanes and at 8 lanes, every copy beat | `make check-latency`, 486e0bf full pass |
| line and branch coverage | 90% each | 99.35% and 98.46% | signoff coverage, 486e0bf full pass |
| mutants caught, all and control | 85% and 70% | 83.3% (open) and 95% | signoff mutants, 486e0bf full pass |
| standard cells | about 50,000 | 136,631 at synthesis, 132,225 placed (the estimate is replaced by the measured size) | signoff size and placement, 486e0bf full pass |
| setup slack at placement, ideal clocks, scan, 5% OCV, uncertainty | at least +30 ps | +44.4 ps, TNS 0 | `make place`, d50c014 (run record *Placed timing at 4 lanes*) |

The layout picture shows the final routed database of the full pass of
486e0bf (`make picture`, drawn by scripts/draw_layout from its placement):
macros dark and the cells of each unit in the color of the legend.

What is closed: the specification, the reference model and its cases, the
RTL of every unit at both lane counts (frozen at d50c014), the lane choice
by trial synthesis, the self-checking bench with its nine runs at both lane
counts, the copy-path latency bench and its check, coverage in CI, the two
Murphi models, the four-state reset run, scan swap and stitching with its
shift simulation, the flow from synthesis to GDS with its checks, timing,
clock trees, electrical limits, routing, DRC and LVS of the full pass, the
hand-off views (`make views`), and the project's target scripts
(`check-clock`, `check-targets`, `check-scan`, `check-xprop`,
`check-power-sources`, `check-latency`, each seen to fail on its bad input).

What is open, with the cause where it is known:

- Static IR drop: 3.65% on VDD and 4.08% on VSS against 3%, fed at the 138
  strap-end points of each net. The worst drops lie at the macros (an index
  bank of the south row, the east staging stacks), which draw 142 of the
  179.5 mW; the middle of the core reads about 20 mV. A denser macro grid
  and more straps over the bank rows need a new run from the floorplan
  (run record *First full pass*, section Static drop; DR-18, DR-27).
- Mutants: 25 of 30 caught against 85%. Two survivors change only power,
  and for the other three no legal stream was found that reaches them: a
  tile bit that the required TILE beat reloads, a ring slot that only moves
  AXI reads, and a staging entry that no group keeps open long enough (run
  record *Bench, coverage and mutants*).
- The verdict with the committed configuration: `signoff run --record` on
  the same database from this checkout (3f5a77e's configuration) passed 25
  checks, structure and lock included, and wrote runs/signoff.csv. It
  failed only on the clocks and record rows that it had read at its start
  and that were removed while it ran; open: ir and mutants (run record
  *First full pass*, section Recorded run). A run with the committed list
  alone was not made.
- The routed ECO stage (flow/eco.tcl) reroutes only the nets it changed,
  shown on a small design. On the full pass's database its first report
  matched sign-off, but it buffered 500 clock pins that sign-off passes (it
  reads the slow corner's clock slew, sign-off the typical), and its route
  was stopped in the second iteration with 604 violations (run record
  *Routed ECO trial*). It is off by default; the full pass needed no repair
  after routing.
- Throughput at 4 lanes meets the goal with no cycle to spare, so any stall
  that a later change adds fails it (DR-25).

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/pibc.toml` signs the design off. It
also needs OpenROAD and Yosys with the flow scripts under `$FLOW_HOME`, the
ASAP7 kit, Verilator 5, Icarus Verilog, Python 3 with pytest, KLayout's
Python module (`$PYTHON_EXE`), and rumur for the Murphi models.

## Running

The test command, which CI runs, is:

    make ci

It checks the reference model and the committed cases, runs
`signoff run signoff/pibc.toml --only lock,design,bench,coverage,mutants,goals`,
runs the flow from synthesis through global placement with scan stitching
and its checks, runs `signoff run --early` on the placed database, holds the
placement to the floorplan and scan targets, runs the bench at 8 lanes and
the copy-path latency check at both lane counts with its check on a limit
below the figure, and checks that the GDS layer check fails on its bad
input. The four targets run side by side, and the last line counts those
that passed. The sign-off checks run at the package's lane count, 4. From
clean clones of 54c1d0f, 985051a, a92c2ec and b5aaa35, `.ci/run` took 30,
33, 32 and 32 minutes on this machine, each while other runs went on beside
it, against an aim of 20.

| target | what it does |
| --- | --- |
| `make synth` | derives the seven-metal platform and synthesizes at the slow corner |
| `make floorplan` | sizes the core, places macros and pins, taps and the power grid |
| `make place` | placement with scan stitching, and the timing report |
| `make cts`, `grt`, `route`, `final`, `gds` | clock trees, global and detailed routing, the final database with its SPEF, and the GDS |
| `make signoff` | all of the above, `signoff run signoff/pibc.toml` and every check below, listing each miss |
| `make check-scan NETLIST=file` | shifts a sequence through every scan chain of a netlist (Verilator) |
| `make check-xprop` | four-state Icarus run: no control output unknown after reset |
| `make check-clock` | skew and insertion delay of each clock at each corner |
| `make check-targets` | SLVT share and M6 and M7 strap share |
| `make check-floorplan-final` | utilization, outline, pin edges, macros and chains of the final database |
| `make check-gds GDS=file` | fails on any shape on M8, M9, V7 or V8 |
| `make bench LANES=N` | builds and runs every bench run at 4 or 8 lanes |
| `make check-latency` | copy path latency of every copy beat at 4 and 8 lanes, at most 6 cycles |
| `make model` | runs the two Murphi models (outside CI) |
| `make picture` | redraws doc/pibc_placed.png from the final database |
| `make views` | hand-off views in build/views: GDS, LEF, a Liberty model for each corner, netlist, SPEF and both SDC files |
| `make power-sources` | writes the IR-drop feed points, signoff/pibc.power.toml, from the floorplan (`check-power-sources` compares them) |

Each project check has a `-bad` target that runs it on a spoiled input and
requires it to fail with the expected findings.
