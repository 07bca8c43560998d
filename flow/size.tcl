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

# The core is 1.6 times as wide as it is tall, and the synthesized cells and
# the macros fill 47% of it:
#
#   area   = cells + macros
#   height = sqrt(area / 0.47 / 1.6), rounded to a multiple of 2.16 um
#   width  = area / 0.47 / height, rounded to a multiple of 0.432 um
#
# 2.16 um is eight rows and 45 M4 tracks, so macros flush with the north or
# south core edge keep their M4 pins on track. 0.432 um is eight sites and
# nine M5 tracks. The die adds 2.16 um on every side for the pins.
set utilization 0.47
set aspect 1.6
set row_step 2.16
set column_step 0.432
set margin 2.16
set ideal_height [expr {sqrt($area / $utilization / $aspect)}]
set height [expr {round($ideal_height / $row_step) * $row_step}]
set width [expr {round($area / $utilization / $height / $column_step) * $column_step}]
puts [format "size: cells %.1f um2 + macros %.1f um2 = %.1f um2" $cells $macros $area]
puts [format "size: sqrt(%.1f / %.2f / %.1f) = %.2f um high" $area $utilization $aspect $ideal_height]
puts [format "size: core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $width $height [expr {$width / $height}] [expr {100.0 * $area / $width / $height}]]

# Write the die and core boxes for the floorplan step
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
set file [open $::env(OBJECTS_DIR)/core_area.txt w]
puts $file [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts $file [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
close $file
