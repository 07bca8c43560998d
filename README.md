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

The picture (made by scripts/draw_layout from the placed database) shows
the macros dark and the cells colored by unit.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the streams between units in
[doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for the SoC
integrator in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. It has RTL, a passing testbench and a placed
trial netlist; clock trees, routing, GDS and the full sign-off are not done
yet. Bench, coverage and mutant figures come from commits e8f958c and
5afd7bc. Flow figures come from `make place` on a clean clone of commit
661fe53 (runs/first_placement.rst, section "Placement of 661fe53").

| target | limit | measured | run |
| --- | --- | --- | --- |
| bench runs | all pass | 8 of 8 pass, 2 s in Verilator | signoff bench, e8f958c |
| throughput, `sb_cycles * lanes / 8` | at most 768 | 846 (open) | workload run, e8f958c |
| line and branch coverage | 90% each | 99.2% and 97.9% | signoff coverage, e8f958c |
| mutants caught, all and control | 85% and 70% | 90% and 80% | signoff mutants, 5afd7bc |
| placed worst setup slack, slow corner, ideal clocks | about -47 ps or better | -9.9 ps (TNS -24.1 ps) | place, 661fe53 |
| placed worst hold slack | 0 ps or better | +29.5 ps | place, 661fe53 |
| standard cells | about 50,000 (planned 100,000) | 146,901 at synthesis, 135,031 placed (open) | place, 661fe53 |
| utilization at the floorplan | 47% | 47.01% | place, 661fe53 |
| outline | 1.6:1 | core 320.54 x 198.72 um, 1.613 | place, 661fe53 |
| M6 and M7 strap share | at most 30% | 17.3% and 13.4% | first placement |
| SLVT share | at most 35% | 17.1% placed | place, 661fe53 |
| pin edges, macro orientation, halos, scan flops swapped | as planned | check_floorplan passes | ci-flow, 661fe53 |
| clock skew and insertion | 80 ps, 350 ps | not built | |
| static IR drop | 3% a rail | not run | |
| DRC, LVS, GDS layers | clean, no M8, M9, V7, V8 | no GDS yet | |

What is closed: the specification, the reference model and its cases, the
RTL of every unit, the self-checking bench with its eight runs, coverage and
mutants in CI, the two Murphi models, and the flow from synthesis to a placed
design with its checks.

What is open, with the cause where it is known:

- Throughput is 846 cycles a superblock against 768. The stall counters
  explain about 26 cycles; the rest is not yet broken down.
- The design synthesizes to about three times the estimated cell count. The
  largest units are `wb_stage` (31,420 cells, its side-word table, because
  the staging macro has no write mask), `ref_align` (28,851) and `pal_build`
  (17,002). `LANES` is 8; a 4-lane build is not implemented.
- Placed timing is within the trial target (-9.9 ps), but the worst paths
  stay on the long wires inside `idx_read` between its slot registers and the
  bank multiplexers, which an earlier placement of nearly the same RTL left at
  -160.1 ps. Clock trees, derates on real clocks and routing are still ahead.
- Gate-level simulation, equivalence, clock trees, routing, GDS, power, IR
  drop and the full sign-off have not run. The static drop with supply pins
  only at the north and south strap ends (DR-18) is therefore not measured. signoff/pending lists the open
  goal.
- Shift-path hold is not repaired by the flow yet, and chains are not
  stitched.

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
`signoff run signoff/pibc.toml --only lock,design,bench,mutants,goals`, runs
the flow from synthesis through global placement with its checks, runs
`signoff run --early` on the placed database and holds the placement to the
floorplan and scan targets. From a clean clone of commit 661fe53, `.ci/run`
took 39 minutes on this machine (mutants about 6, global placement about 18),
against an aim of 20.

| target | what it does |
| --- | --- |
| `make synth` | derives the seven-metal platform and synthesizes at the slow corner |
| `make floorplan` | sizes the core, places macros and pins, taps and the power grid |
| `make place` | global and detailed placement and the timing report |
| `make model` | runs the two Murphi models (outside CI) |
| `make picture` | redraws doc/pibc_placed.png from the placed database |
| `make check-gds GDS=file` | fails on any shape on M8, M9, V7 or V8 |
