# pibc after the clock tree

set block [ord::get_db_block]

# Split each leaf whose registers lie in groups apart
# In the closing pass the tree builder put the two pclk reset synchronizer
# flops, placed beside the presetn pin, on one leaf with four APB flops
# 115 um away, and their clock edge read 97.0 ps at the typical corner
# against sign-off's 60 ps (run record *First full pass*, section Closing
# pass). Registers of a leaf are grouped where they stand within 25 um of
# each other; the largest group stays on the leaf buffer, and each other
# group gets a leaf buffer of its own at its center, driven from the same
# net as the first, so that no leaf wire runs from one group to the other.
set dbu [$block getDbUnitsPerMicron]
set split_link [expr {25 * $dbu}]
set split_buffers {}
set split_leaves {}
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set pins {}
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set load_master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend pins "[[$iterm getInst] getName]/CLK"
      lappend points [list $pin_x $pin_y]
    }
  }
  set count [llength $points]
  if {$count < 2} continue
  # Single-linkage groups at 25 um
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x_i y_i
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] x_j y_j
      if {abs($x_i - $x_j) + abs($y_i - $y_j) > $split_link} continue
      set a [lindex $group $i]
      set b [lindex $group $j]
      if {$a == $b} continue
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $group $k] == $b} {
          lset group $k $a
        }
      }
    }
  }
  set labels [lsort -unique -integer $group]
  if {[llength $labels] < 2} continue
  set largest [lindex $labels 0]
  foreach label $labels {
    if {[llength [lsearch -all $group $label]] > [llength [lsearch -all $group $largest]]} {
      set largest $label
    }
  }
  lappend split_leaves [list $inst $net $labels $largest $group $pins $points]
}
foreach leaf $split_leaves {
  lassign $leaf inst net labels largest group pins points
  foreach label $labels {
    if {$label == $largest} continue
    set group_pins {}
    set sum_x 0
    set sum_y 0
    foreach k [lsearch -all $group $label] {
      set pin [get_pins -quiet [lindex $pins $k]]
      if {[llength $pin] != 1} {
        error "clock: no single pin [lindex $pins $k] in the timing graph"
      }
      lappend group_pins $pin
      incr sum_x [lindex $points $k 0]
      incr sum_y [lindex $points $k 1]
    }
    set size [llength $group_pins]
    set name clkbuf_split_[llength $split_buffers]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $group_pins \
      -location [list [expr {$sum_x / $size / double($dbu)}] [expr {$sum_y / $size / double($dbu)}]] \
      -buffer_name $name -net_name clknet_split_[llength $split_buffers]
    # insert_buffer may append a number to the names given, so the new
    # buffer is found as the driver of the group's first register
    set first [lindex $pins [lindex [lsearch -all $group $label] 0]]
    set first_inst [$block findInst [string range $first 0 end-4]]
    set split_net [[$first_inst findITerm CLK] getNet]
    set split_inst NULL
    foreach iterm [$split_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set split_inst [$iterm getInst]
      }
    }
    if {$split_inst eq "NULL" || $split_net eq $net || [[$split_inst getMaster] getName] ne "BUFx8_ASAP7_75t_SL"} {
      error "clock: insert_buffer put no BUFx8_ASAP7_75t_SL before [$first_inst getName]"
    }
    set name [$split_inst getName]
    $split_net setSigType CLOCK
    # Drive the new buffer from the leaf buffer's own input, so that the
    # group is a leaf beside it and its registers see as many buffers as the
    # rest of the tree. Hung below the leaf buffer, the group came 46 ps
    # later at the slow corner, and pclk's skew went from 37.2 to 85.4 ps
    # against 80 ps (estimated wires).
    set parent_net [[$inst findITerm A] getNet]
    set split_input [$split_inst findITerm A]
    $split_input disconnect
    $split_input connect $parent_net
    lappend split_buffers $split_inst
    puts "clock: $size registers of [$net getName] behind $name at\
      [format "(%.1f, %.1f)" [expr {$sum_x / $size / double($dbu)}] [expr {$sum_y / $size / double($dbu)}]] um"
  }
}
puts "clock: [llength $split_buffers] leaf groups split off"

# Move each leaf buffer to the center of its registers
# On the first pass one leaf buffer of the tree builder stood 60 um from its
# ten flops, and its leaf wire broke the clock slew limit at sign-off. The
# gates and group buffers that drive the clk registers stand at the center of
# their group already, so this concerns the pclk tree. Dummy loads move with
# their buffer.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] ne "TIMING" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  set others {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    if {$load in $split_buffers} continue
    set load_master [$load getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr registers
    } else {
      lappend others $load
    }
  }
  if {$registers == 0} continue
  set dummies {}
  foreach load $others {
    set load_output [$load findITerm Y]
    if {$load_output eq "NULL" || [$load_output getNet] ne "NULL"} {
      set dummies NULL
      break
    }
    lappend dummies $load
  }
  if {$dummies eq "NULL"} continue
  set master [$inst getMaster]
  set x [expr {$x / $registers - [$master getWidth] / 2}]
  set y [expr {$y / $registers - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < 2 * [$block getDbUnitsPerMicron]} continue
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $x $y
  }
  incr moved
}
puts "clock: $moved leaf buffers moved to the center of their registers"

global_connect
detailed_placement

# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again now. SDC_FILE is no longer set at
# this stage.
set ::clock_tree_built 1
source $::env(PIBC_FLOW_SDC)
source $::env(PIBC_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# Buffer the enables of the gate clones, which hang on the nets of the
# original gates, then repair with the real latencies and legalize
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
