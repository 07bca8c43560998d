# pibc placement settings

# Pins are placed after the first global placement, on the edges that
# pins.tcl sets. The AXI field holds about 680 pins, so pins may take
# neighbouring tracks.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 1 -min_distance 1 -min_distance_in_tracks

# Spread cells to 60% where macros leave room
export PLACE_DENSITY = 0.60

# Scan chains are stitched by location after global placement, as the
# POST_GLOBAL_PLACE_TCL hook.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PIBC_ROOT)/flow/scan_stitch.tcl

# Bound the fanout ahead of the placement stage's repair (flow/fanout.tcl)
export PRE_RESIZE_TCL = $(PIBC_ROOT)/flow/fanout.tcl

# Repair slew and load with 20% to spare. The routed first pass left pins up
# to 7% over the 320 ps slew limit at the slow corner and 18% at the fast one,
# and one output 7% over its load limit. With the fitted wire figures
# (flow/rc.tcl), nets of up to 32 loads read at most 1.22 times their
# estimated slew at the fast corner, which a 20% margin covers (1/0.8 = 1.25).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
