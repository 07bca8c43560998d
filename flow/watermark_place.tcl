# Watermark ECO: place the new cells

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 3_place
wm_read_start

# Start each new cell at the mean place of the placed cells it connects to,
# repeating so that cells joined only to new cells follow their neighbours
set new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || ![dict exists $wm_start_cells [$inst getName]]} {
    lappend new $inst
  }
}
puts "wm_place: [llength $new] new cells"
set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new]} {incr pass} {
  foreach inst $new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set known [expr {[dict exists $placed [$neighbour getName]] || \
          ([dict exists $wm_start_cells [$neighbour getName]] && [$neighbour getPlacementStatus] ne "NONE")}]
        if {!$known || [[$neighbour getMaster] isBlock]} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] < [llength $new]} {
  error "wm_place: [expr {[llength $new] - [dict size $placed]}] new cells reach no placed cell"
}

# Relax the new cells toward the cells they connect to, new ones included,
# with each net weighted by one over its other pins. A single pass left
# chains of new cells stretched between far ends, and an inverter 90 um from
# its one load broke the slew limit after routing.
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pins [$net getITerms]
      set count [llength $pins]
      if {$count < 2 || $count > 40} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + double($x) / ($count - 1)}]
        set sum_y [expr {$sum_y + double($y) / ($count - 1)}]
        set weight [expr {$weight + 1.0 / ($count - 1)}]
      }
    }
    if {$weight > 0} {
      $inst setLocation [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
    }
  }
}

# Legalize with every start cell locked
set locked [wm_lock_start]
detailed_placement
wm_unlock $locked
check_placement -verbose

# Report how far legalization took the new cells from their start
set moved 0
foreach inst $new {
  lassign [$inst getLocation] x y
  puts $wm_log "placed [$inst getName] [[$inst getMaster] getName] $x $y"
}
puts "wm_place: placed [llength $new] new cells with [llength $locked] start cells locked"
wm_close 3_place
