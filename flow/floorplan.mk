# pibc floorplan settings

# Hook in pins, scan flops, macros, taps and grid
export IO_CONSTRAINTS = $(PIBC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PIBC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PIBC_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PIBC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PIBC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PIBC_ROOT)/flow/supply_pins.tcl

# Stop routing at M7. Clock nets route on M6 and M7, whose wires have 40%
# less resistance per micron than M4's and M5's: in the verdict run of
# ed14731, with clock nets on M4 to M7, the latest clk register arrived
# 350.1 ps after the clock pin at the slow corner against the 350 ps limit.
# In a run from the floorplan with clock nets on M6 and M7, global route's
# estimate put the latest arrival at 383.3 ps against the verdict run's
# 421.3 ps (run record *Wire parasitics*, section Clock nets on M6 and M7).
# The setting is stored at the floorplan.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(PIBC_ROOT)/flow/rc.tcl
