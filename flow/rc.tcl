# pibc wire parasitics

# Start from the platform's layer figures. Global route's estimate and the
# extraction use these per-layer figures; the estimate at placement and after
# the tree uses the one signal figure below.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's signal figure (32.3 ohm/um, 0.173 fF/um) is a correlation
# made on other designs with the full metal stack. On pibc's routed database
# it read the slew at the fast corner too low by a median factor of 1.18 on
# nets of up to 8 loads and of 1.79 on nets of more than 64, since the routed
# tree of a wide net runs on M2 and M3 with two to three vias a micron, and
# the estimate has no vias. The figures below are fitted on the verdict run's
# final database against sign-off's extraction (make rc-correlation; run
# record *Wire parasitics*):
#   capacitance: extracted wire capacitance over the estimate's Steiner
#     length, 0.177 fF/um on nets of up to 8 loads (97% of the signal nets;
#     0.176 over all of them);
#   resistance: the figure at which the estimate no longer reads low on nets
#     of up to 32 loads: at 48 ohm/um the extracted slew is at most 1.22 times
#     the estimate (99th percentile 1.10) on their pins that the estimate puts
#     over 150 ps.
# Nets of more than 32 loads still read up to 2.4 times their estimate at
# 48 ohm/um, so the placement stage bounds the fanout at 32 (flow/fanout.tcl),
# and the 20% slew margin covers the 1.22 that is left (flow/place.mk).
set_wire_rc -signal -resistance 0.048 -capacitance 0.177

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19, so clock nets take M5's figures. On the verdict run's final
# database these read the clk insertion at the fast corner 10% above the
# extraction (281.4 against 255.8 ps) and its skew within 1 ps, so they stay.
# They read the pclk skew at the fast corner 20 ps low (58.8 against
# 79.0 ps); its skew at sign-off was 68.8 ps at the slow corner in that run.
set_wire_rc -clock -layer M5
