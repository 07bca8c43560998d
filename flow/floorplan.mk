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

# Stop routing at M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(PIBC_ROOT)/flow/rc.tcl
