# pibc power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid. M1 and M2 carry the rails, M5 and M7 run
# north to south and M6 east to west. The M7 straps reach the die edge and
# are the block's supply pins (supply_pins.tcl). The supply enters only at
# the ends of the M7 straps, so M5 and M7 carry the whole north-to-south
# current and get as much metal as routing and the track limit allow.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.984 -spacing 0.072 -pitch 4.32 -offset 0.3

# Space the M6 pairs at 4.992 um, 29.6% of the M6 tracks with the two edge
# straps below. The offset keeps every strap clear of the macro halos,
# where pdngen drops the strap's vias to M5.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 1.952 -pitch 4.992 -offset 0.385

# Add a VDD strap on M6 near the south core edge and a VSS strap near the
# north edge, so that each net has an M6 strap within 3 um of the feed at
# both ends of every M7 strap. On the full pass the M7 run from the feed to
# the first V6 took 17.5 of the 25.6 mV at the south index banks. The north
# offset follows the frozen core height of 194.4 um.
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 5.4 -offset 1.4 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 5.4 -offset 193.312 -number_of_straps 1 -nets VSS

# Put each VDD strap on M7 beside its VSS strap at the least spacing, so
# that the two share one keep-out. A pair at 4.544 um (71 tracks) takes
# 29.3% of the M7 tracks against the limit of 30%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 4.544 -offset 2.16 -extend_to_boundary

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
# Keep the via stacks from the rails to the wide M5 straps three cuts wide,
# as under a narrow strap, because their M3 and M4 pads block the signal
# tracks that pin access needs
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's V6 arrays stand 34 nm apart, and the deck's V6 spacing is 45 nm.
# Cuts 32 nm wide at a 78 nm pitch leave 46 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Build the SRAM grids, with M5 straps across each macro's M4 supply pins,
# joined to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
# Macro straps at 2.4 um give more V4 and V5 crossings where the current
# changes layer
add_pdn_stripe -grid sram -layer M5 -width 0.984 -spacing 0.216 -pitch 2.4 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
