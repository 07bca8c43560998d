# Watermark ECO: repair hold and slew on the new and reconnected nets

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 5_repair 1
wm_read_start

# Find the nets whose pins changed: new nets and nets that gained or lost a pin
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wm_start_pins $name] || [dict get $wm_start_pins $name] ne [wm_net_pins $net]} {
    dict set changed_nets $name $net
  }
}
puts "wm_repair: [dict size $changed_nets] new or reconnected nets"

# Time the new nets by their placement. A repair with global-route
# parasitics stopped on the first buffer it inserted (RSZ-0074, a net whose
# route reached 1 of its 25 pins), also inside an incremental window. The
# placement estimate read 2 slew violations where the routed design had 30,
# so repair_design keeps a margin of 30%.
estimate_parasitics -placement

# Hold every other net, so that the repairs buffer and resize only at the
# change. Cells are not held, because a held load stops buffering of a new
# net that reaches it (RSZ-3006 on a scan enable net).
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets [$net getName]]} continue
  $net setDoNotTouch 1
  incr held_nets
}
puts "wm_repair: held $held_nets nets"

proc report_worst {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "wm_repair: %s: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_worst "before"
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and load with margin for the detailed route's detours, then
# hold with the flow's margin. Setup is only
# reported: the new paths are APB paths of 4 ns and one compare at the core
# clock, and a setup repair would reach into held paths.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 40 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst "after"

# Release the holds and legalize only new and resized cells
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set locked [wm_lock_start]
detailed_placement
wm_unlock $locked
check_placement -verbose

# List what the repairs added or resized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_repair $name]} {
    puts $wm_log "added $name $master"
    incr added
  } elseif {[dict get $before_repair $name] ne $master} {
    puts $wm_log "resized $name [dict get $before_repair $name] -> $master"
    incr resized
  }
}
puts "wm_repair: $added cells added and $resized resized by the repairs"
wm_close 5_repair
