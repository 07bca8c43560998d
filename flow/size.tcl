# pibc core size

# Sum the synthesized areas
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set area [expr {$cells + $macros}]

# The outline was fixed at the second RTL freeze (d50c014), where the
# synthesized cells and the macros filled 47% of a core 1.6 times as wide as
# it is tall:
#
#   height = sqrt(area / 0.47 / 1.6), rounded to a multiple of 2.16 um
#   width  = area / 0.47 / height, rounded to a multiple of 0.432 um
#
# 2.16 um is eight rows and 45 M4 tracks, so macros flush with the north or
# south core edge keep their M4 pins on track. 0.432 um is eight sites and
# nine M5 tracks. The die adds 2.16 um on every side for the pins. A later
# RTL change keeps that outline, so the core is no longer recomputed. The
# formula is only reported, and a synthesis that moves the utilization of
# the fixed core by more than half a point stops the flow, as the floorplan
# check would.
set utilization 0.47
set aspect 1.6
set row_step 2.16
set column_step 0.432
set margin 2.16
set width 313.632
set height 194.400
set ideal_height [expr {sqrt($area / $utilization / $aspect)}]
set formula_height [expr {round($ideal_height / $row_step) * $row_step}]
set formula_width [expr {round($area / $utilization / $formula_height / $column_step) * $column_step}]
set filled [expr {100.0 * $area / $width / $height}]
puts [format "size: cells %.1f um2 + macros %.1f um2 = %.1f um2" $cells $macros $area]
puts [format "size: the formula gives %.3f x %.3f um, the frozen core is %.3f x %.3f um" \
  $formula_width $formula_height $width $height]
puts [format "size: core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $width $height [expr {$width / $height}] $filled]
if {abs($filled - 100.0 * $utilization) > 0.5} {
  error [format "size: utilization %.2f%% of the frozen core is more than half a point from 47%%" $filled]
}

# Write the die and core boxes for the floorplan step
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set file [open $::env(OBJECTS_DIR)/core_area.txt w]
puts $file [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts $file [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
close $file
