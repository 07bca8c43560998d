# pibc routed ECO

# Runs after detailed routing, in the finish stage's first step, which copies
# 5_route.odb to 6_1_fill.odb. Remove that copy first, so that a failed ECO
# leaves no 6_1_fill.odb that make would take as done.
set block [ord::get_db_block]
set fill_db $::env(RESULTS_DIR)/6_1_fill.odb
file delete $fill_db

# Check the stage's inputs
foreach name {RCX_RULES CORNERS TC_NLDM_LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS PIBC_FILL_CELLS \
  PIBC_ROUTE_END_ITERATION OPENROAD_EXE NUM_CORES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco: $name is not set"
  }
}
if {![file readable $::env(RCX_RULES)]} {
  error "eco: cannot read the extraction rules $::env(RCX_RULES)"
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  if {![file readable $library]} {
    error "eco: cannot read the typical library $library"
  }
}
foreach name $::env(PIBC_FILL_CELLS) {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "eco: fill cell $name is not in the libraries"
  }
}

# Extract a written database in an openroad process of its own, then read
# its SPEF for each corner. Extraction reorders the wire segments of the
# nets in its database, and detailed_route reads them as thousands of
# violations and reroutes the whole design, so the database under repair is
# never extracted.
#
# The same process lists the register and SRAM clock pins whose edge is
# slower than 60 ps at the typical corner, which is where sign-off reads the
# clock-pin slew of ASAP7. This session holds only the slow and fast corners,
# and the slow corner's edges put 500 passing pins over a tighter limit.
set ::clock_slew_limit 60.0
set ::eco_sdc $::env(OBJECTS_DIR)/6_0_eco.sdc
write_sdc -no_timestamp $::eco_sdc

proc eco_extract {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set slow_list [file rootname $spef]_slow_clock_pins.txt
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  set out [open $script w]
  puts $out [string map [list @LIBRARIES@ $libraries @ODB@ $odb @RULES@ $::env(RCX_RULES) @SPEF@ $spef \
    @SDC@ $::eco_sdc @LIST@ $slow_list @LIMIT@ $::clock_slew_limit] {
    suppress_message STA 1212
    foreach library {@LIBRARIES@} {
      read_liberty $library
    }
    read_db {@ODB@}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file {@RULES@}
    write_spef {@SPEF@}
    read_spef {@SPEF@}
    read_sdc {@SDC@}
    set_propagated_clock [all_clocks]
    set slow 0
    set worst 0.0
    set list [open {@LIST@} w]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > @LIMIT@} {
        puts $list [get_full_name $pin]
        incr slow
      }
    }
    close $list
    puts [format "eco: typical corner: worst clock pin %.1f ps, %d over @LIMIT@ ps" $worst $slow]
  }]
  close $out
  file delete $spef $slow_list
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: extraction of $odb wrote no SPEF"
  }
  if {![file exists $slow_list]} {
    error "eco: the typical clock-pin check of $odb wrote no list"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Return the slow clock pins
  set pins {}
  set list [open $slow_list]
  foreach name [split [string trim [read $list]] "\n"] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: no clock pin $name in this session"
    }
    lappend pins $pin
  }
  close $list
  return $pins
}

# Report what sign-off would fail on
proc eco_report {label slow_pins} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set clock [llength $slow_pins]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d load violations, %d slow clock pins" \
    $label $setup $hold $slew $cap $clock]
  return [list $setup $hold $slew $cap $clock]
}

# Sum a net's wire shapes, to tell later whether the router moved them. The
# router rewrites the encoding of some nets that it leaves in place, so the
# sum is taken over the shapes.
proc eco_wire_sum {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [zlib crc32 [join [lsort $shapes]]]
}

# List a net's pins
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Time both corners with routed parasitics
set_propagated_clock [all_clocks]
set routed_db $::env(OBJECTS_DIR)/6_0_eco_routed.odb
set spef $::env(OBJECTS_DIR)/6_0_eco.spef
write_db $routed_db
set slow_pins [eco_extract $routed_db $spef]
file delete $routed_db
lassign [eco_report "routed" $slow_pins] setup hold slew cap clock
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 && $clock == 0} {
  write_db $fill_db
  puts "eco: nothing to repair, 6_1_fill.odb is the routed design"
  return
}
set net_report [open $::env(REPORTS_DIR)/6_0_eco_nets.rpt w]
set start [clock seconds]

# Note each cell's master and place, and each net's pins and wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [eco_net_pins $net]
  dict set wires_before [$net getName] [eco_wire_sum $net]
}

# Reopen the placement and global routes
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Drive the slow clock pins of each leaf from a buffer of their own, placed
# among them, so that the leaf's long wire ends at one buffer input
set slow_by_net [dict create]
foreach pin $slow_pins {
  dict lappend slow_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set count 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name pins} $slow_by_net {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  set x [expr {$sum_x / [llength $pins] / double($dbu)}]
  set y [expr {$sum_y / [llength $pins] / double($dbu)}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_nets $net_name] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbuf_eco_$count -net_name clknet_eco_$count
  puts "eco: [llength $pins] clock pins of $net_name behind clkbuf_eco_$count"
  incr count
}

# Keep the flow's list of cells not to use. The finish stage sets none, and
# hold repair then took an HB4xp67 delay cell, which the flow bars.
set_dont_use $::env(DONT_USE_CELLS)

# Repair only the kinds of violation that the routed design has. The new
# nets carry no wires (EST-0027), so every buffer is sized blind. A margin
# repair of three passing nets left 410 ps against the 320 ps slew limit
# once they were routed (run record Routed ECO trial).
if {$slew > 0 || $cap > 0} {
  repair_design
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,buffer"
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 5
}

# Legalize only new and resized cells
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $changed new or resized cells"

# Find the nets whose pins changed or moved: new nets, nets that gained or
# lost a pin (a removed buffer leaves one), and nets of new, resized or
# moved cells
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}

# Where the repairs changed no cell and no net, the routed design stands as
# it is. Routing again there is not idle: with the fillers taken out, the
# router lost the access points of two scan-enable pins on nets that nothing
# had touched (DRT-1231), rerouted those nets among fixed wires and left 53
# violations (run record *Routed ECO trial*, section Verdict run)
if {$changed == 0 && [dict size $reroute] == 0} {
  close $net_report
  file copy -force $::env(RESULTS_DIR)/5_route.odb $fill_db
  puts "eco: the repairs changed no cell and no net, 6_1_fill.odb is the routed design"
  return
}

# Destroy their wires, so that the router takes only them
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $reroute] nets"
foreach name [lsort [dict keys $reroute]] {
  puts $net_report "rerouted $name"
}
global_route -end_incremental

# Take the rules off the nets that keep their wires. The router reads the
# clock trunks' double spacing against pins that the first route passed,
# finds a few violations and reroutes the trunks to clear them.
set ruled [dict create]
foreach net [$block getNets] {
  if {[dict exists $reroute [$net getName]]} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set ruled [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# Route the nets without wires. A pin that has lost its access point beside
# a moved cell stops the router with DRT-1231, on a net that was not
# changed: destroy that net's wires too and route again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(PIBC_ROUTE_END_ITERATION)]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$pins eq {} || $attempt == 3} {
    error "eco: detailed_route failed: $message"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed_route failed at pin $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
    puts $net_report "rerouted [$net getName] (DRT-1231 at $pin)"
    puts "eco: $pin has no access point, rerouting [$net getName] as well"
  }
}
set violations [drt::detailed_route_num_drvs]
dict for {name rule} $ruled {
  [$block findNet $name] setNonDefaultRule $rule
}
if {$violations > 0} {
  close $net_report
  error "eco: detailed_route left $violations violations (6_0_eco_drc.rpt)"
}

# Name the other nets whose wires the router changed
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $reroute $name] || ![dict exists $wires_before $name]} continue
  if {[dict get $wires_before $name] ne [eco_wire_sum $net]} {
    incr touched
    puts $net_report "touched $name[expr {[dict exists $ruled $name] ? " (without its rule)" : ""}]"
  }
}
close $net_report
puts "eco: routed with 0 violations, [dict size $reroute] nets rerouted, $touched other nets touched,\
  [expr {[clock seconds] - $start}] s"

# Fill the gaps again and connect the new cells' supplies
filler_placement $::env(PIBC_FILL_CELLS)
global_connect

# Keep the result, then report it with fresh parasitics
write_db $fill_db
if {[catch {eco_extract $fill_db $spef} result]} {
  file delete $fill_db
  error $result
}
lassign [eco_report "after the ECO" $result] setup hold slew cap clock
if {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $clock > 0} {
  puts "eco: WARNING the ECO left violations for sign-off to report"
}
puts "eco: wrote 6_1_fill.odb"
