# pibc after the clock tree

# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again now. SDC_FILE is no longer set at
# this stage.
set ::clock_tree_built 1
source $::env(PIBC_SDC)
source $::env(PIBC_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# Repair with the real latencies, then legalize
repair_timing_helper
detailed_placement
