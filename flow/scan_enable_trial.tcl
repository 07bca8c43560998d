# pibc scan enable tree trial at placement

# Load the placed design at the slow corner
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(PIBC_TRIAL_DB)
source $::env(PIBC_ROOT)/flow/rc.tcl

# Time the enable from the pin with placement wires
proc report_enable {label} {
  estimate_parasitics -placement
  set ::clock_tree_built 0
  source $::env(PIBC_ROOT)/constraints/shift.sdc
  set_input_delay 0 -clock clk [get_ports scan_en]
  puts "scan_enable_trial: $label"
  report_checks -from [get_ports scan_en] -path_delay max -format end
}

# Clone the clock gates as the tree stage does, then rebuild the enable
source $::env(PIBC_ROOT)/flow/gate_clone.tcl
report_enable "repair_design's buffers"
source $::env(PIBC_ROOT)/flow/scan_enable_tree.tcl
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
report_enable "tree by location"
