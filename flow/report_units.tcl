# pibc cells and area by unit

# Read the synthesized design
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells, flops and macros by the first level of the instance name
set units {}
set vt_count [dict create L 0 R 0 SL 0]
set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit "(top)"
  if {[regexp {^([^/]+)/} $name -> first]} {
    set unit $first
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind cells
  if {[$master isBlock]} {
    set kind macros
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 flops 0 cells_area 0.0 macros 0 macros_area 0.0}
  }
  dict update units $unit entry {
    dict incr entry $kind
    dict set entry ${kind}_area [expr {[dict get $entry ${kind}_area] + $area}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict incr entry flops
    }
  }
  if {$kind eq "cells"} {
    incr total_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }
}

# Print and write the table
set lines {}
lappend lines [format "%-14s %8s %8s %12s %7s %12s" unit cells flops "cell um2" macros "macro um2"]
set sum [dict create cells 0 flops 0 cells_area 0.0 macros 0 macros_area 0.0]
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  lappend lines [format "%-14s %8d %8d %12.1f %7d %12.1f" $unit [dict get $entry cells] [dict get $entry flops] \
    [dict get $entry cells_area] [dict get $entry macros] [dict get $entry macros_area]]
  foreach key {cells flops cells_area macros macros_area} {
    dict set sum $key [expr {[dict get $sum $key] + [dict get $entry $key]}]
  }
}
lappend lines [format "%-14s %8d %8d %12.1f %7d %12.1f" total [dict get $sum cells] [dict get $sum flops] \
  [dict get $sum cells_area] [dict get $sum macros] [dict get $sum macros_area]]
dict for {vt count} $vt_count {
  lappend lines [format "Vt %-3s %6d cells (%.1f%%)" $vt $count [expr {100.0 * $count / max(1, $total_cells)}]]
}
set file [open $::env(REPORTS_DIR)/synth_units.txt w]
foreach line $lines {
  puts "units: $line"
  puts $file $line
}
close $file
