# Watermark ECO: fill

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 7_fill

# Fill the free sites again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
wm_close 7_fill
