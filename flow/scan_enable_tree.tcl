# pibc scan enable tree

# repair_design buffers scan_en along its Steiner tree, which put about 80
# buffers in series between the pin and the farthest SE pin (5.2 ns at SS
# against the shift mode's 5 ns budget). The enable is rebuilt here as a
# tree of a few levels, each buffer driving a group of nearby pins. Needs
# $block, $dbu and split_groups from gate_clone.tcl.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_enable_tree: no scan_en port"
}

# Start below the port's input buffer
set enable_root [$enable_port getNet]
set port_loads [$enable_root getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_root [[$port_buffer findITerm Y] getNet]
  }
}

# Collect the buffers below the root and the pins that they feed
set enable_buffers {}
set enable_sinks {}
set todo [list $enable_root]
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      lappend todo [[$inst findITerm Y] getNet]
    } else {
      lappend enable_sinks $iterm
    }
  }
}
puts "scan_enable_tree: [llength $enable_sinks] pins behind [llength $enable_buffers] buffers"

# Move every pin to the root and remove the old buffers
foreach iterm $enable_sinks {
  $iterm disconnect
  $iterm connect $enable_root
}
foreach inst $enable_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Build the levels from the pins up. Leaves take up to 16 pins within 40 um,
# upper levels up to 8 buffers over a span that doubles each level, until
# the root drives at most 8.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set level_pins $enable_sinks
set level 0
set size 16
set span [expr {40 * $dbu}]
set master $leaf_master
while {[llength $level_pins] > 8} {
  set groups [split_groups $level_pins $size $span]
  set next_pins {}
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set name "scan_enable_${level}_$number"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $enable_root
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next_pins [$buffer findITerm A]
    incr number
  }
  puts "scan_enable_tree: level $level, [llength $level_pins] pins in $number groups of [$master getName]"
  set level_pins $next_pins
  incr level
  set size 8
  set span [expr {$span * 2}]
  set master $upper_master
}
puts "scan_enable_tree: the root drives [llength $level_pins] buffers"
