pibc integration notes
======================

``pibc`` is the palette and intra block-copy reconstruction unit of one AV1
decoder pipe, a hard block on ASAP7 that uses M1 to M7 only. The SoC holds two
copies, one in each pipe. You connect its streams to the entropy decoder, the
inverse transform and the next stage of the pipe, its AXI4 master to the
memory interconnect and its APB port to the register bus. The ports, beat
formats, registers and reset outcomes are specified in the *pibc interface*,
and the sizes and margins behind the figures below in the *pibc plan*.

The layout that make builds carries two RTL repairs made after release 1.2
(the frame start and ``sample_last`` in core reset, *pibc release note*) and
was laid out anew. Its ports, pins, outline and constraints are those of
release 1.2, and it has no watermark. It is not signed off: the shift mode
misses its timing on ``scan_en`` (section Scan). Every measured figure below
comes from the routed database of the full pass of 486e0bf (run record
*First full pass*, section Full pass at 4 lanes) unless another run is
named. The verdict run of ed14731 (run record *Wire parasitics*, section
Verdict run) gives the clock figures in their own columns, with the driving
cell's share taken out as in its Liberty models, and its static drop equals
the closing pass's (17.4 and 18.0 mV at SS). The figures of the new layout
are in the run record *Frame change and scan enable*.

The watermark ECO (section Superblock watermark) is not released. Its script
works on release 1.2's routed database, and its figures are in the run
record *Watermark ECO*.

Outline and orientation
-----------------------

The block is a rectangle of 317.952 x 198.720 um with its origin at the
lower left corner. The core inside it is 313.632 x 194.400 um, 2.16 um from
the outline on every side. The outline was fixed at the RTL freeze of
d50c014 and does not change with later runs.

The block was built, timed and checked in R0 only, and the abstract carries
no SYMMETRY statement. Place both copies in R0. A mirrored copy would put the
clock pin on another corner, swap the stream edges and reverse the order of
the supply straps in each pair, and none of that has been checked. Every
pin is centered 0.012 um plus a multiple of 0.048 um from the origin, on the
M4 and M5 tracks of the platform, so put the origin of each copy on a
multiple of 0.048 um in x and y to keep the pins on your tracks.

Pins and port budgets
---------------------

Every signal pin touches the outline on the edge given below. The pins are
0.024 um wide.

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - layer
     - pins
     - span along the edge
   * - west
     - ``desc_*``, ``resid_*``
     - M4
     - 263
     - y = 38.7 to 137.7 um
   * - east
     - ``sample_*``
     - M4
     - 85
     - y = 51.0 to 70.3 um
   * - north
     - ``m_axi_*``
     - M5
     - 682
     - x = 128.4 to 256.4 um
   * - south
     - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, scan
     - M5
     - 107
     - x = 4.0 to 98.5 um

The block assumes the external delays below, measured from the mean clock
arrival at its own registers. Whatever is left of the period lies inside the
block: the input buffer, the wire and the setup of a port register, or the
clock-to-output, buffer and wire of an output. The SoC must meet its share in
each pipe.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - external delay
     - left inside
   * - descriptors (``desc_*``)
     - ``clk``
     - 330 ps
     - 583 ps
   * - residuals and samples (``resid_*``, ``sample_*``)
     - ``clk``
     - 380 ps
     - 533 ps
   * - AXI (``m_axi_*``)
     - ``clk``
     - 470 ps
     - 443 ps
   * - APB (``apb_*``)
     - ``pclk``
     - 2.0 ns
     - 1.88 ns

In the block's own timing every input has a BUFx2 as its driver and every
output 10 fF of load. In your SoC timing the Liberty models give the same
paths from the ``clk`` pin (``pclk`` for APB). Their worst arcs on each
interface, at the pins' own load, are:

.. list-table::
   :header-rows: 1

   * - interface
     - setup at SS
     - hold at FF
     - clock to output at SS, latest
     - clock to output at FF, earliest
   * - ``desc_*``
     - 160.0 ps
     - 161.3 ps
     - 452.3 ps
     - 288.4 ps
   * - ``resid_*``
     - 69.2 ps
     - 169.4 ps
     - 441.2 ps
     - 284.4 ps
   * - ``sample_*``
     - 95.1 ps
     - 144.6 ps
     - 499.1 ps
     - 264.8 ps
   * - ``m_axi_*``
     - 57.5 ps
     - 167.0 ps
     - 590.2 ps
     - 267.2 ps
   * - ``apb_*``
     - 614.3 ps
     - 25.2 ps
     - 370.4 ps
     - 193.1 ps

The hold figures are large because the block's clock tree delays its
registers by about 250 ps at FF. They are met when your registers on these
paths see the clock about one insertion delay after the block's ``clk`` pin,
as described under Clocks.

Two properties of the models need care. Their setup and hold arcs are
single values taken with an ideal edge at the input, so they do not grow
with the slew of your driver. Their clock-to-output grows with your load by
the output buffer's Liberty table, which rises faster than STA on the
routed block: with 10 fF more, the models lie above STA by up to 25.5 ps at
SS and 11.6 ps at FF (on ``scan_out``). That is pessimistic for setup, but
it overstates the hold margin at your receiving registers by as much, so
keep that margin on hold.

Clocks
------

``clk`` (941 ps) enters on M5 at x = 3.984 um on the south edge, the
southwest corner. ``pclk`` (4.0 ns, asynchronous to ``clk``) enters on M5 at
x = 94.416 um on the same edge. Inside the block the two domains meet only in
two four-phase handshakes, so you can treat the clocks as asynchronous. In
mode ``shift`` both clock ports carry the same 100 MHz shift clock.

Both pipes hold the same block, so you balance the two copies by giving their
``clk`` pins the same arrival in the SoC tree. Your registers that exchange
data with a copy should see the clock about one insertion delay later than
its ``clk`` pin, as the block's own registers do. The insertion delay inside
the block is at most 350 ps and its skew at most 80 ps, the specification's
limits.

The table gives the insertion delay from the clock pin to the latest
register or SRAM clock pin, as the Liberty models give it
(``max_clock_tree_path``), and the skew among the block's registers, both
without derates. ``make check-clock`` measures the same tree from the input
of the BUFx2 that the block's SDC assumes at each input, so its insertion
delay is larger by that driver's share, given in the sixth column. Its skew
is the one in the table. The 1.1 figures are ``make check-views``' reading
of the release's models in the verdict run of release 1.1 (pibc release
note). The verdict run of release 1.2 gave the same final database and read
the same figures.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, full pass
     - skew, full pass
     - insertion, 1.1 verdict run
     - BUFx2 share in check-clock, 1.1 verdict run
     - skew, 1.1 verdict run
   * - ``clk``
     - SS
     - 334.2 ps
     - 55.3 ps
     - 319.7 ps
     - 11.9 ps
     - 58.1 ps
   * - ``clk``
     - TT
     - 277.5 ps
     - 52.7 ps
     - 255.8 ps
     - 8.2 ps
     - 47.0 ps
   * - ``clk``
     - FF
     - 250.3 ps
     - 53.3 ps
     - 223.8 ps
     - 6.1 ps
     - 42.2 ps
   * - ``pclk``
     - SS
     - 136.8 ps
     - 27.9 ps
     - 158.5 ps
     - 51.7 ps
     - 63.9 ps
   * - ``pclk``
     - TT
     - 117.7 ps
     - 26.8 ps
     - 126.8 ps
     - 31.1 ps
     - 48.9 ps
   * - ``pclk``
     - FF
     - 107.8 ps
     - 25.8 ps
     - 110.3 ps
     - 20.3 ps
     - 40.7 ps

Take the insertion delay for your balancing from the Liberty model of the
run that you integrate, because it moves with every routed run.

Supply
------

The block's supply is a grid of vertical M7 straps, 0.544 um wide, in 69
pairs at a pitch of 4.544 um. In each pair the VSS strap lies west of the
VDD strap, 0.072 um apart. The straps run from the south to the north
outline:

::

   VSS: x = 4.048 + 4.544 k to 4.592 + 4.544 k um, k = 0 to 68
   VDD: x = 4.664 + 4.544 k to 5.208 + 4.544 k um, k = 0 to 68

The SoC has no metal above M7, so nothing can reach a strap from above. You
feed the block by joining every strap at both ends to your own M7 grid at the
north and south outline. In the abstract each strap end is a pin, 2 um long
from the outline (138 pins for each net), and the rest of every strap lies
under the M7 obstruction. Your M7 grid must continue each strap's column
across the channel to the block, so leave these 0.544 um columns to the
supply on M7 wherever your grid meets the block, and route no signal there.

The specification limits the static drop to 3% on each rail, read at the
slow corner (0.63 V, so 18.9 mV). The limit is shared between the levels of
the hierarchy, because their drops add. The drop in your grid up to the
strap ends and the block's own drop from the strap ends inward must
together stay within 3%, so your grid gets whatever the block leaves.

.. list-table::
   :header-rows: 1

   * - rail
     - full pass, TT (0.7 V, 179.5 mW)
     - full pass, SS (0.63 V, 174.9 mW)
     - closing run, SS
     - left to the SoC, SS
   * - VDD
     - 25.6 mV (3.65%)
     - 28.1 mV (4.46%)
     - 17.4 mV (2.76%)
     - 1.5 mV
   * - VSS
     - 28.6 mV (4.08%)
     - 30.0 mV (4.76%)
     - 18.0 mV (2.85%)
     - 0.9 mV

On the full pass the block alone exceeds the whole limit, so nothing is left
for your grid. The SS figures were read by sign-off on the same database
(*pibc plan*, section Static drop). The closing run has a denser grid near
the feed edges and SRAM clocks gated on their banks' enables, for which the
flow's own analysis estimates 17.6 mV on VDD and 18.2 mV on VSS at SS on the
full pass's placement. That would leave your grid about 1.3 mV and 0.7 mV
(estimate). The block's check feeds the grid at the strap ends only
(``signoff/pibc.power.toml``), as you will. On the full pass the worst drops
lay at the SRAMs (an index bank of the south row on VDD, the east staging
stacks on VSS).

Keep-outs and halos
-------------------

The abstract obstructs M1 to M7 over the whole outline, so you cannot route
across the block. Each pin is left open in the obstruction, with the layer's
spacing on each side and a strip as deep as the pin plus that spacing along
its edge, so that your wires reach the pins from outside the outline. Route
to each pin on its own layer, straight in from its edge.

The block keeps its cells and macros inside its core, 2.16 um from the
outline. Keep your standard cells at least 2 um from the west, east, north
and south pin spans, the halo that the block keeps around its own SRAMs, so
that the wires into the pins have room on M4 and M5. This halo was not
tried at the SoC level. The north pin field and the M7 strap ends on the
north and south edges need a channel of their own, since 682 AXI pins and
138 supply pins reach the north edge.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and act synchronously
inside, through two flops of their own clock each, so each clock must run
while its reset is low. Hold each reset low for at least eight cycles of its
clock. While a domain is in reset none of its ports accepts a transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n``
     - clears every core state (streams, palette records, index and
       reference rings, staging, the write-back pointer and the captured
       configuration). The APB registers keep their values. Assert it only
       while COMMIT_PENDING reads 0, and commit again after it. Assert it
       also only while the AXI port is idle (no valid on any channel and no
       transaction outstanding) or together with the interconnect's reset
       of that port, because a response that arrives after the reset finds
       nothing waiting for it.
   * - ``presetn``
     - returns the APB registers to their reset values, clears pending
       status and drops ``apb_irq``. A commit in flight is lost unless the
       core has already captured it. The core's frame in progress continues.
       You can assert it at any time.

AXI
---

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - data and address
     - 256-bit data, 40-bit addresses, INCR bursts of 32-byte beats
   * - IDs
     - reads use ID 0 and writes ID 1, and responses of one ID must return
       in order
   * - writes
     - single-beat bursts with byte strobes, at most 64 outstanding
   * - reads
     - 1 to 16 beats of one reference row, at most 16 outstanding
   * - 4 KB boundary
     - no burst crosses it
   * - bases and strides
     - multiples of 128 bytes, programmed over APB

The unit reaches its full rate only if the interconnect returns responses
quickly enough. The *pibc plan*, section Throughput, gives the response time
at which the workload keeps its rate. Longer latencies lower the rate in
proportion.

Superblock watermark
--------------------

The watermark ECO changes no port. The pins, their places and the external
delays of the constraints are those of release 1.2. The read and write
decode of the APB registers changes, so take the APB arcs from the ECO's
Liberty models.
The change adds about 70 flops, half on each clock, as scan flops in chains
that already hold flops of their clock, so the scan ports stay as they are
while some chains grow (the chain lengths under Scan are 1.2's).

In the registers, the ECO adds SB_WATERMARK at 0x038, STATUS bit 4
(SB_WATERMARK, W1C) and IRQ_ENABLE bit 4, and ``apb_irq`` includes bit 4 like
the other status bits. SB_WATERMARK belongs to the configuration set, so each
frame carries its own watermark. Without it, 0x038 returns
``apb_pslverr``. The *pibc interface*, section Superblock watermark, gives
the count order, the event's timing and every case in which the watermark
meets a commit, a clear or a reset.

A display driver uses the watermark as follows:

1. From the frame superblock row after which you want to start reading,
   compute the count with the formula of the *pibc interface*.
2. Write SB_WATERMARK with the frame's other settings and COMMIT them
   together. The register keeps its value, so every COMMIT sends the value
   last written. Write 0 for a frame that needs no early start.
3. Set IRQ_ENABLE bit 4 once, and again after a ``presetn`` reset.
4. When ``apb_irq`` rises with STATUS bit 4 set, clear the bit by writing
   0x10 to STATUS and start reading the frame up to that row.

Write a frame's watermark before its COMMIT, not in answer to the previous
frame's FRAME_DONE. When its set is already committed, a frame can start a
few ``clk`` cycles after the last B response of the frame before, long
before FRAME_DONE reaches STATUS, and a watermark written then goes only
with the set after.

SB_DONE counts superblocks in decode order, tile by tile. In a frame of one
tile column this is raster order, and a row is complete as soon as its last
superblock is written. In a frame of several tile columns a frame superblock row is complete only
when the last tile column has written it, after the other tile columns have
written the whole tile row. The early start is therefore only the last tile
column's share of a tile row. In a 7680x4320 frame of 2x2 tiles, for
example, row 0 is complete only after about a quarter of the frame has been
written.

Scan
----

The block holds eight scan chains of 2,200 and 2,201 flops, 17,602 scan flops
in all on the layout of 84db2d3. The four flops of the two reset synchronizers are not scanned. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` are on the south edge.

Drive ``scan_en`` to 0 in functional mode. In mode ``shift``, drive it to 1
and supply the 100 MHz shift clock on both ``clk`` and ``pclk``. In capture,
pulse ``clk`` and ``pclk`` in separate capture cycles, or mask the ``clk``
flops whose D comes from ``pclk`` flops. These flops take the configuration
word and the handshakes' requests and acknowledges straight from the APB
side, and with one clock on both pins the ``pclk`` tree is shorter than the
``clk`` tree, so their hold fails (the shift constraints drop that hold
check). ``make report-scan-timing`` lists them: 122 flops on the layout of
84db2d3: the 120 bits of the configuration word, and the first stages of
the commit request's and the status acknowledge's synchronizers.

The shift mode times ``scan_en`` from its pin to the SE pin of every scan
flop and clock gate, against the shift clock with a port budget of 5 ns. On
the layout of 84db2d3 the enable reaches its last SE pin 5,163 ps after the
pin at SS (2,735 ps at FF) and its first 80.9 ps after it (42.8 ps at FF),
so the budget is missed by 280.1 ps at SS and hold by 3.9 ps at FF, both
listed misses (run record *Frame change and scan enable*, section Scan
enable). Until a layout meets the budget, change ``scan_en`` at least
5.3 ns before the next rising edge of the shift clock and at least 10 ps
after the last one, both counted from the mean clock arrival at the
registers, as the port budgets are (section Pins and port budgets).

Chain 0 starts with the ``pclk`` flops and passes to the ``clk`` flops through one lockup
latch (``DLLx1``, transparent while ``pclk`` is low), because the two trees
have different insertion delays. No other chain crosses between the clocks.
``make check-scan`` shifts a sequence through every chain of the final
netlist, and passed on the full pass's netlist (run record *First full pass*,
section Sign-off run) and on the layout of 84db2d3.

Views
-----

``make views`` builds the views from the final database into
``build/views``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pibc.gds``
     - the routed block, with no shape on M8, M9, V7 or V8
   * - ``pibc.lef``
     - abstract: outline, signal pins, the 2 um M7 strap ends as supply pins,
       and obstructions on M1 to M7 over the rest
   * - ``pibc_slow.lib``, ``pibc_typical.lib``, ``pibc_fast.lib``
     - timing model at SS, TT and FF, each written by an OpenROAD run that
       loads only that corner's libraries
   * - ``pibc.v``
     - final netlist, scan chains stitched, without fill and tap cells
   * - ``pibc_slow.spef``, ``pibc_typical.spef``, ``pibc_fast.spef``
     - parasitics of the routed block. ASAP7 has one set of extraction
       rules, so the three files hold the same extraction.
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints for modes ``func`` and ``shift``

The models are written from the functional SDC without its
``set_driving_cell``, so that no driver at the ``clk`` pin is counted into
every arc. Your SDC sets the drivers. The models contain no derates and no
clock uncertainty, which you apply at the SoC level, and they list ``VDD``
and ``VSS`` as plain input pins without arcs, not as supply pins. ``func.sdc`` sets its port
delays from the mean clock arrival with ``at_mean_arrival``, a procedure of
the sign-off tool's SDC file, so you need that procedure, or one of your own
that returns the clock option, to read it.

``make check-views`` compares the views with the final database at each
corner. The abstract must have the database's outline, pin names, layers,
edges and shapes, with each supply pin on the end of a strap and no
obstruction over a pin. Every setup, hold and clock-to-output value of each
model must agree with STA on the database within 2 ps, and each clock's
insertion delay must agree with ``make check-clock`` less its driver.
``make check-views-bad`` builds a slow model with the driving cell and an
abstract with ``desc_valid`` moved to the east edge, and requires the check
to fail on both.

On the final database of the full pass, ``make check-views`` passed at all
three corners. The abstract matched the database in its outline and in all
1,139 pins. In each model, the 766 clock-to-output values and the 1,938
setup and hold values equalled STA to within 0.01 ps, and the insertion
delay of both clocks equalled ``make check-clock`` less its driver to within
0.05 ps. ``make check-views-bad`` saw the check fail on the moved pin and on
the model written with the driving cell.

Estimates
---------

The SRAMs are abstract fakeram models with a typical view only, which is
loaded at every corner. The block's SDC derates them by 10%, but the
Liberty models, like the rest of their arcs, carry no derate. Every figure
that passes through an SRAM is therefore an estimate: the setup, hold and clock-to-output of paths that
start or end at an SRAM, the insertion delay and skew wherever an SRAM clock
pin is the latest or earliest sink, and the power and static drop, in which
the SRAMs count at their drawn 7 mW (reference banks) and 4 mW (the others)
as the specification states.
