# Watermark ECO: scan, clocks and chains of the new flops

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 4_scan
wm_read_start
source $::env(PIBC_ECO_CONES)
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers and gates to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the scan successor of a net: a scan input, the lockup latch or a scan-out port
proc chain_next {net} {
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]) || \
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) || \
        ($pin eq "A" && [string match BUF* [[$inst getMaster] getName]] && [chain_next [[$inst findITerm Y] getNet]] ne "")} {
      lappend next $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next $bterm
    }
  }
  if {[llength $next] > 1} {
    error "wm_scan: net [$net getName] feeds [llength $next] scan inputs"
  }
  return [lindex $next 0]
}

# Walk every chain from its scan-in port and count its flops
proc chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next [chain_next $net]
      if {$next eq ""} {
        error "wm_scan: chain $chain breaks at net [$net getName]"
      }
      if {[string match *dbBTerm* $next]} break
      set inst [$next getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
      if {$length > 100000} {
        error "wm_scan: chain $chain does not end"
      }
    }
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $net} {
      error "wm_scan: chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  return $lengths
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set before [chain_lengths]
puts "wm_scan: chain lengths before: $before"

# Sort the unit's start flops by clock, with their leaf nets and scan enables
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match u_apb/* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $wm_start_cells [$inst getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[dict exists $flops $source]} {
    dict lappend flops $source $inst
  }
}
puts "wm_scan: start flops of the unit: [llength [dict get $flops clk]] on clk, [llength [dict get $flops pclk]] on pclk"

# Swap each new flop for the scan flop of its edge, drive and Vt, in place
set new [dict create clk {} pclk {}]
foreach {name kind master_name clock connections} $wm_registers {
  if {$kind ne "added"} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    error "wm_scan: $name is a $master_name, which has no scan twin"
  }
  set inst [wm_find_inst $name]
  set location [$inst getLocation]
  set d [[$inst findITerm D] getNet]
  set qn [[$inst findITerm QN] getNet]
  set full_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"] $full_name]
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  [$scan findITerm D] connect $d
  [$scan findITerm QN] connect $qn
  dict lappend new $clock $scan
}

# Clock each new flop from the leaf of its clock whose buffer is nearest,
# and take the scan enable of the nearest start flop
foreach clock {clk pclk} {
  set leaves [dict create]
  foreach flop [dict get $flops $clock] {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [$iterm getInst]
      }
    }
    if {![dict exists $leaves [$net getName]]} {
      error "wm_scan: the clock net [$net getName] of [$flop getName] has no buffer"
    }
  }
  foreach flop [dict get $new $clock] {
    set best ""
    foreach {leaf buffer} $leaves {
      set gap [distance $flop $buffer]
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    [$flop findITerm CLK] connect [$block findNet $best]
    set nearest ""
    foreach other [dict get $flops $clock] {
      set gap [distance $flop $other]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $other
        set nearest_gap $gap
      }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    puts $wm_log "clock [$flop getName] $clock leaf $best at [format %.1f [expr {double($best_gap) / $dbu}]] um"
  }
}

# Stitch each clock's new flops, nearest first, behind the start flop of
# that clock nearest to their centre whose successor is another scan flop
foreach clock {clk pclk} {
  set group [dict get $new $clock]
  if {![llength $group]} continue
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set anchor ""
  foreach flop [dict get $flops $clock] {
    set next [chain_next [[$flop findITerm QN] getNet]]
    if {$next eq "" || [string match *dbBTerm* $next] || [[$next getMTerm] getName] ne "SI"} continue
    lassign [$flop getLocation] x y
    set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$anchor eq "" || $gap < $anchor_gap} {
      set anchor $flop
      set anchor_gap $gap
    }
  }
  if {$anchor eq ""} {
    error "wm_scan: no start flop on $clock to stitch behind"
  }
  set successor [chain_next [[$anchor findITerm QN] getNet]]
  set net [[$anchor findITerm QN] getNet]
  set last $anchor
  set left $group
  while {[llength $left]} {
    set best 0
    set best_gap ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set gap [distance $last [lindex $left $index]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    [$flop findITerm SI] connect $net
    set net [wm_output_net $flop QN]
    puts $wm_log "stitch [$flop getName] behind [$last getName]"
    set last $flop
  }
  $successor disconnect
  $successor connect $net
  puts "wm_scan: [llength $group] $clock flops stitched behind [$anchor getName], ahead of [[$successor getInst] getName]"
}

# Check the chains and their balance
set after [chain_lengths]
puts "wm_scan: chain lengths after: $after"
puts $wm_log "chains before: $before"
puts $wm_log "chains after: $after"
set shortest [tcl::mathfunc::min {*}$after]
set longest [tcl::mathfunc::max {*}$after]
if {$longest > 1.10 * $shortest} {
  error "wm_scan: chains of $shortest to $longest flops differ by more than 10%"
}
set total_before [expr [join $before +]]
set total_after [expr [join $after +]]
if {$total_after - $total_before != [llength [dict get $new clk]] + [llength [dict get $new pclk]]} {
  error "wm_scan: the chains grew by [expr {$total_after - $total_before}] flops, not by the new flops"
}

# Legalize the wider scan flops with every start cell locked
set locked [wm_lock_start]
detailed_placement
wm_unlock $locked
check_placement -verbose
wm_close 4_scan
