First full pass
===============

This run took the design from a clean clone through synthesis, scan, clock
trees, routing and GDS, and ran ``make signoff``. The clone started at
d98ff4c (the frozen RTL). It was stopped twice at the clock tree stage and
continued from the saved placement, once to take 12 threads for detailed
routing (34e505e) and once to take the split clock gates and SRAM clock
buffers (d5486bf). Every stage from the clock tree on ran at d5486bf, and no
input of an earlier stage changed after d98ff4c.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min
     - 146,909 cells, 17,714.8 um2, 20,558 flops, 17 macros (12,230.1 um2)
   * - floorplan
     - 3 min
     - core 320.544 x 198.720 um, 47.01%, aspect 1.613
   * - placement
     - 30 min
     - 18,596 scan flops in eight chains of 2,324 and 2,325, one lockup
       latch. Worst setup slack -80.1 ps (TNS -24.6 ns) with ideal clocks
       at the slow corner, hold +13.7 ps
   * - clock tree and repair
     - 14 min
     - 141 gate clones. Setup +0.1 ps with placement parasitics at both
       corners, hold met with 15 ps of margin by 7,327 hold buffers (+2.8%
       area)
   * - global route and repair
     - 67 min
     - no overflow (M2 35%, M3 27%, M4 23%, M5 to M7 under 11%). Setup
       -9.2 ps (TNS -119.5 ps, 23 endpoints) with global-route parasitics,
       hold met with 1,617 more hold buffers. No antenna violation
   * - detailed route
     - 112 min on 12 threads
     - 49,665 violations after the first pass, 7,180, 5,801, 283, 38, 11,
       8, then 2 from the twelfth iteration to the last. 871 mm of wire
       after the third pass, 20 GB peak. No antenna violation

Detailed routing
----------------

Two violations were left, both on M4 at the abutting edge of a staging
bank stack::

   violation type: Metal Spacing
       srcs: inst:u_wb/u_wb_bank\[3\].u_macro net:u_wb/u_wb_bank\[2\].rdata\[0\]
       bbox = (298.7180, 158.8800) - (298.7420, 158.9280) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_wb/u_wb_bank\[1\].u_macro net:u_wb/u_wb_bank\[0\].rdata\[0\]
       bbox = (265.3020, 158.8800) - (265.3260, 158.9280) on Layer M4

``flow/macros.tcl`` stacks the two staging banks of each column with no
gap, so the top pin of the lower bank (``rdata[0]``) leaves the macro right
under the obstruction of the upper one, and its M4 wire cannot keep its
spacing. A gap of a few M4 tracks between the banks of a stack removes the
cause. It is a floorplan change and needs a new run from the floorplan.
