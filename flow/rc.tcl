# pibc wire parasitics

# Start from the platform's layer figures
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19, so clock nets take M5's figures.
set_wire_rc -clock -layer M5
