# pibc scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Follow a clock net back through clock gates to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops row band by row band, west to east and back
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Name of an instance without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Put each synchronizer's first stage right ahead of its second, so that it
# drives no other flop and never ends a chain. A pair split between stripes
# keeps the first stage at the head of its chain.
proc keep_synchronizers {flops} {
  set first {}
  set rest {}
  foreach flop $flops {
    if {[string match {*_sync.stages\[0\]*} [plain_name $flop]]} {
      lappend first $flop
    } else {
      lappend rest $flop
    }
  }
  foreach flop $first {
    set second_name [string map {{stages[0]} {stages[1]}} [plain_name $flop]]
    set index 0
    set position 0
    foreach other $rest {
      if {[plain_name $other] eq $second_name} {
        set index $position
        break
      }
      incr position
    }
    puts "scan_stitch: [plain_name $flop] at [expr {$index ? "its second stage" : "the head of its chain"}]"
    set rest [linsert $rest $index $flop]
  }
  return $rest
}

# Find the scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}
set core_flops [dict get $domains clk]
set apb_flops [dict get $domains pclk]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "scan_stitch: [llength $core_flops] clk flops, [llength $apb_flops] pclk flops"

# Cut the core flops into stripes from west to east. The APB flops lie in the
# southwest, so they open the first chain, whose stripe is shorter by as many.
set by_x {}
foreach flop $core_flops {
  lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set band [expr {round(2.16 * $dbu)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(double($chain + 1) * $total / $chain_count) - [llength $apb_flops]}]
  set stripe {}
  foreach entry [lrange $by_x $start [expr {$end - 1}]] {
    lappend stripe [lindex $entry 1]
  }
  set start $end
  lappend chains [keep_synchronizers [serpentine $stripe $band]]
}
set apb_chain [keep_synchronizers [serpentine $apb_flops $band]]

# Link one chain from its scan_in port to its scan_out port
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
proc link {from_net to_inst} {
  set si [$to_inst findITerm SI]
  $si disconnect
  $si connect $from_net
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }

  # Open the first chain with the APB flops, then pass to the core clock
  # through a latch that is open while pclk is low, so that the first core
  # flop takes the bit that the last APB flop held before the common edge
  set net $in_net
  set length 0
  if {$chain == 0 && [llength $apb_chain]} {
    foreach flop $apb_chain {
      link $net $flop
      set net [output_net $flop QN]
      incr length
    }
    set last [lindex $apb_chain end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
    incr latches
  }
  foreach flop $flops {
    link $net $flop
    set net [output_net $flop QN]
    incr length
  }

  # Move scan_out from its tie cell to the last flop
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths $length
  puts "scan_stitch: chain $chain, $length flops, ends on [[lindex $flops end] getName]"
}

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: $total flops in $chain_count chains of $shortest to $longest, $latches lockup latch"
if {$longest > 1.1 * $shortest} {
  error "scan_stitch: chains differ by more than 10%"
}
