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

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the streams between units in
[doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the notes for the SoC
integrator in [doc/integration.rst](doc/integration.rst).

## Status

FIGURES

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
`signoff run signoff/pibc.toml --only lock,design,bench,mutants`, runs the flow
from synthesis through global placement with its checks, runs
`signoff run --early` on the placed database and holds the placement to the
floorplan and scan targets.

| target | what it does |
| --- | --- |
| `make synth` | derives the seven-metal platform and synthesizes at the slow corner |
| `make floorplan` | sizes the core, places macros and pins, taps and the power grid |
| `make place` | global and detailed placement and the timing report |
| `make model` | runs the two Murphi models (outside CI) |
| `make check-gds GDS=file` | fails on any shape on M8, M9, V7 or V8 |
