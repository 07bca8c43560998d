# pibc slew, timing and clock report at global route

# Load the globally routed design at one corner (CORNER on make's command
# line) with the flow's constraints and propagated clocks, and report the
# data slew, the worst slacks and the clock insertion and skew twice: with
# global route's own estimate, and with the placement estimate on the fitted
# wire figures of flow/rc.tcl. The limit is the specification's 320 ps; the
# flow repairs to 256 ps (SLEW_MARGIN of 20%).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PIBC_ROOT)/flow/rc.tcl

set corner $::env(CORNER)
proc report_estimate {label} {
  global corner
  set_max_transition 256 [current_design]
  set over_margin [sta::max_slew_violation_count]
  set_max_transition 320 [current_design]
  set over_limit [sta::max_slew_violation_count]
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "report_grt: %s %s: worst data slew %.1f ps at %s, %d pins over 256 ps, %d over 320 ps" \
    $corner $label $worst $worst_pin $over_margin $over_limit]
  puts [format "report_grt: %s %s: worst setup %.1f ps, worst hold %.1f ps" \
    $corner $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_clock_latency -digits 1
}
estimate_parasitics -global_routing
report_estimate "global route estimate"
estimate_parasitics -placement
report_estimate "fitted placement estimate"
