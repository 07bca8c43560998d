# pibc timing at placement

# Load the placed design with the repository's constraints. The clocks are
# still ideal, and the clock wires take M5's resistance.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PIBC_SDC)
source $::env(PIBC_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# Count what the timing includes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 scan 0 plain 0 gates 0 macros 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDF* $name]} { dict incr counts scan }
  if {[regexp {^DFF[HL]QN} $name]} { dict incr counts plain }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts SL }
}
puts [format "report_place: %d cells, %.1f um2, %d scan flops, %d plain flops, %d clock gates, %d macros, SLVT %.1f%%" \
  [dict get $counts cells] $cell_area [dict get $counts scan] [dict get $counts plain] [dict get $counts gates] \
  [dict get $counts macros] [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
report_design_area

# Report setup and hold at the slow corner, with the derates and uncertainty
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Print a row for the table of runs
puts [format "report_place: row place,%.1f,%.1f,%.1f,,,%.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] $cell_area]
