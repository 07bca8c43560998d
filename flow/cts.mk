# pibc clock tree settings

# Port delays follow the built tree, so clock.tcl reads the constraints again
# and takes the place of the flow's own repair after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PIBC_ROOT)/flow/clock.tcl
