# pibc after the clock tree

# Put each SRAM clock pin on the leaf of its own gated clock that is nearest
# to the pin, or back on the gated clock where no register shares it
set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry inst_name pin net_name flops
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$inst getLocation] macro_x macro_y
  set best_net [$block findNet $net_name]
  set best_distance ""
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    set clock_net [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_net $clock_net
    }
  }
  $iterm connect $best_net
  puts "clock: $inst_name/$pin on [$best_net getName]"
}

# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again now. SDC_FILE is no longer set at
# this stage.
set ::clock_tree_built 1
source $::env(PIBC_FLOW_SDC)
source $::env(PIBC_ROOT)/flow/rc.tcl
estimate_parasitics -placement

# Repair with the real latencies, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
