# pibc before the clock tree

source $::env(PIBC_ROOT)/flow/gate_clone.tcl
source $::env(PIBC_ROOT)/flow/sram_clocks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Drive the free registers in groups, like the gated ones
# The tree builder balances the sinks of the tap net, and every gate clone
# adds its own delay. Registers left on the tap net would therefore arrive
# one gate early, so each group of them gets a buffer of about the gate's
# delay.
set free_buffer [$db findMaster BUFx4f_ASAP7_75t_SL]
set free_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isOutputSignal] || [string match ICG* [$master getName]]} continue
  lappend free_pins $iterm
}
set free_groups [split_groups $free_pins $group_size $group_span]
set number 0
foreach group $free_groups {
  set x 0
  set y 0
  foreach pin $group {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set buffer [odb::dbInst_create $block $free_buffer "clkbuf_free_$number"]
  set net [odb::dbNet_create $block "clk_free_$number"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach pin $group {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr number
}
puts "clock_prep: [llength $free_pins] free registers in $number groups"

# Find the extent of the tree sinks
set sinks {}
set xs {}
set ys {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x $y]
  lappend xs $x
  lappend ys $y
}
set x_low [tcl::mathfunc::min {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low}]
set height [expr {[tcl::mathfunc::max {*}$ys] - $y_low}]
set center_x [expr {$x_low + $width / 2}]
set center_y [expr {$y_low + $height / 2}]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
puts [format "clock_prep: %d sinks over %.1f x %.1f um around (%.1f, %.1f) um, clock pin at (%.1f, %.1f) um" \
  [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

# Place a trunk buffer, driven from a net, at a point
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_nets [list [$clock_net getName]]
set trunk_cells {}
proc trunk_stage {name input_net x y} {
  upvar block block trunk_buffer trunk_buffer trunk_nets trunk_nets trunk_cells trunk_cells
  set buffer [odb::dbInst_create $block $trunk_buffer "clkbuf_$name"]
  set net [odb::dbNet_create $block "clk_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets [$net getName]
  lappend trunk_cells $buffer
  return $net
}

# Build the trunk from the pin to the center
# The buffers stand up to 90 um apart, which keeps every trunk net below the
# longest wire that the tree repair leaves alone.
set length [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
set stages [expr {max(1, int(ceil($length / (90.0 * $dbu))))}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [trunk_stage trunk_$stage $net \
    [expr {$pin_x + ($center_x - $pin_x) * $stage / double($stages)}] \
    [expr {$pin_y + ($center_y - $pin_y) * $stage / double($stages)}]]
}

# Branch from the center in an H of three levels to eight taps
# Each level halves the longer side of its region and puts a buffer at the
# center of each half, so every tap sees the same wire. The tree builder
# makes the trees of the eight tap nets. Given one tap net for the whole
# core, it built seven levels whose wires doubled back, with 36 ps more
# insertion delay and 13 ps more skew than with this H. Four and sixteen taps
# were worse than eight.
set nodes [list [list $center_x $center_y $width $height [trunk_stage h_0 $net $center_x $center_y]]]
set levels 3
for {set level 1} {$level <= $levels} {incr level} {
  set children {}
  set number 0
  foreach node $nodes {
    lassign $node x y region_width region_height input_net
    if {$region_width >= $region_height} {
      set halves [list [list [expr {$x - $region_width / 4}] $y] [list [expr {$x + $region_width / 4}] $y]]
      set region_width [expr {$region_width / 2}]
    } else {
      set halves [list [list $x [expr {$y - $region_height / 4}]] [list $x [expr {$y + $region_height / 4}]]]
      set region_height [expr {$region_height / 2}]
    }
    foreach half $halves {
      lassign $half child_x child_y
      lappend children [list $child_x $child_y $region_width $region_height \
        [trunk_stage h_${level}_$number $input_net $child_x $child_y]]
      incr number
    }
  }
  set nodes $children
}

# Move each sink to the tap of its region
set tap_nets {}
foreach node $nodes {
  lappend tap_nets [[lindex $node 4] getName]
}
foreach sink $sinks {
  lassign $sink iterm x y
  set best ""
  foreach node $nodes {
    lassign $node tap_x tap_y region_width region_height tap_net
    set distance [expr {abs($x - $tap_x) / double($region_width) + abs($y - $tap_y) / double($region_height)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target $tap_net
    }
  }
  $iterm disconnect
  $iterm connect $target
}
foreach node $nodes {
  set tap_net [lindex $node 4]
  puts "clock_prep: [$tap_net getName] at [format "(%.1f, %.1f)" [expr {[lindex $node 0] / double($dbu)}] [expr {[lindex $node 1] / double($dbu)}]] um, [expr {[llength [$tap_net getITerms]] - 1}] sinks"
}
puts "clock_prep: trunk of $stages and H of [expr {(1 << ($levels + 1)) - 1}] [$trunk_buffer getName] over [expr {$length / $dbu}] um"

# Legalize the new cells, then hold the trunk in place
# The tree builder clones the driver of a listed net whose wires run long
# unless that driver is fixed, which would split the trunk.
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}

# Route the trunk at double spacing and the layers' own width
# Double width (0.048 um on M4 and M5, 0.064 um on M6 and M7) is not in
# the layers' width tables, and in the 4b644c7 trial every violation left
# after 60 router iterations was Rect Only on the H's double-width M5
# wires (run record *First full pass*, section Trial of the 4-lane flow). The global router
# puts clock nets on M4 to M7, so the rule keeps the default width on
# every layer and doubles only the spacing.
create_ndr -name clock_trunk -spacing {*2}
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
}

# Build the trees of the tap nets and of pclk
# Only listed nets get a tree, so the trunk stays as drawn and the gates
# and group buffers drive their registers directly.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tap_nets] pclk}"
