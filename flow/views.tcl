# pibc hand-off views

set corner $::env(PIBC_VIEW_CORNER)
set views $::env(PIBC_VIEWS)
set work $::env(PIBC_VIEWS_WORK)
set libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
file mkdir $views $work

# Load one corner's libraries, the final design and its parasitics
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PIBC_FINAL_DB)
read_spef $::env(PIBC_FINAL_SPEF)
puts "views: $corner corner, [llength [concat $::env($libs) $::env(ADDITIONAL_LIBS)]] libraries"

# Read the functional constraints without their driving cell. The timing
# model would otherwise count the driver of the clock port into every arc,
# and the SoC sets its own drivers.
set ::clock_tree_built 1
set sdc [open $::env(PIBC_SDC)]
set text [read $sdc]
close $sdc
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" [string trimleft $line]]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "views: expected one set_driving_cell in $::env(PIBC_SDC), found $dropped"
}
set stripped $work/func_$corner.sdc
set out [open $stripped w]
puts $out [join $kept "\n"]
close $out

# Give the port delays as plain offsets from their clock. With the sign-off
# tool's -reference_pin delays loaded, write_timing_model adds about 29 ps to
# every clock-to-output arc at SS, and the model takes no port delay anyway.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
read_sdc $stripped

# Write this corner's timing model
write_timing_model -library_name pibc_$corner -cell_name pibc $views/pibc_$corner.lib
puts "views: wrote pibc_$corner.lib"

# The abstract does not depend on the corner
if {$corner ne "slow"} {
  exit
}

# Cut each M7 strap pin down to its two ends. The SoC joins the straps only
# at the north and south die edges, and the rest of each strap lies under
# the M7 obstruction, so that no SoC wire is drawn across it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stub [expr {round(2.0 * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        error "views: a $net_name pin is not an M7 strap from edge to edge"
      }
      lappend straps [list [$box xMin] [$box xMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    lassign $strap lx ux
    foreach {ly uy} [list [$die yMin] [expr {[$die yMin] + $stub}] [expr {[$die yMax] - $stub}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 $lx $ly $ux $uy
      $bpin setPlacementStatus FIRM
    }
  }
  puts "views: $net_name has [expr {2 * [llength $straps]}] strap-end pins"
}

# Write the abstract, then replace its whole-layer obstructions on M1 to M7
# with ones that leave each pin and a spacing around it open
set abstract $work/pibc_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Collect the pin boxes of each layer by the die edge that they touch
set edges {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "views: pin [$bterm getName] does not touch the die edge"
      }
      dict lappend edges $layer_name $edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}

# Cover a strip along one edge, leaving the pins' spans open
proc strip_rects {lo hi spans} {
  set rects {}
  set reach $lo
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reach} {
      lappend rects [list $reach $from]
    }
    set reach [expr {max($reach, $to)}]
  }
  if {$hi > $reach} {
    lappend rects [list $reach $hi]
  }
  return $rects
}

set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set obstructions {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set space [$layer getSpacing]
  set pins [expr {[dict exists $edges $layer_name] ? [dict get $edges $layer_name] : {}}]

  # Depth of the open strip along each edge, and the pins' spans along it
  set depth [dict create west 0 east 0 south 0 north 0]
  set spans [dict create west {} east {} south {} north {}]
  foreach {edge box} $pins {
    lassign $box lx ly ux uy
    switch $edge {
      west {set reach [expr {$ux - $die_lx}]; set span [list [expr {$ly - $space}] [expr {$uy + $space}]]}
      east {set reach [expr {$die_ux - $lx}]; set span [list [expr {$ly - $space}] [expr {$uy + $space}]]}
      south {set reach [expr {$uy - $die_ly}]; set span [list [expr {$lx - $space}] [expr {$ux + $space}]]}
      north {set reach [expr {$die_uy - $ly}]; set span [list [expr {$lx - $space}] [expr {$ux + $space}]]}
    }
    dict set depth $edge [expr {max([dict get $depth $edge], $reach + $space)}]
    dict lappend spans $edge $span
  }
  set west [expr {$die_lx + [dict get $depth west]}]
  set east [expr {$die_ux - [dict get $depth east]}]
  set south [expr {$die_ly + [dict get $depth south]}]
  set north [expr {$die_uy - [dict get $depth north]}]

  # Cover the inside, then the strips between the pins
  set rects [list [list $west $south $east $north]]
  foreach {from to} [join [strip_rects $die_lx $die_ux [dict get $spans south]]] {
    lappend rects [list $from $die_ly $to $south]
  }
  foreach {from to} [join [strip_rects $die_lx $die_ux [dict get $spans north]]] {
    lappend rects [list $from $north $to $die_uy]
  }
  foreach {from to} [join [strip_rects $south $north [dict get $spans west]]] {
    lappend rects [list $die_lx $from $west $to]
  }
  foreach {from to} [join [strip_rects $south $north [dict get $spans east]]] {
    lappend rects [list $east $from $die_ux $to]
  }

  # Drop slivers narrower than a wire between two pins, and make sure that
  # no rectangle covers a pin
  set kept {}
  set wire [$layer getWidth]
  foreach rect $rects {
    lassign $rect lx ly ux uy
    if {$ux - $lx < $wire || $uy - $ly < $wire} continue
    foreach {edge box} $pins {
      lassign $box plx ply pux puy name
      if {$lx < $pux && $plx < $ux && $ly < $puy && $ply < $uy} {
        error "views: the $layer_name obstruction covers pin $name"
      }
    }
    lappend kept $rect
  }
  dict set obstructions $layer_name $kept
  puts "views: $layer_name obstruction in [llength $kept] rectangles, [expr {[llength $pins] / 2}] pin shapes open"
}

# Splice the obstructions into the abstract
set in [open $abstract]
set lines [split [read $in] "\n"]
close $in
set out [open $views/pibc.lef w]
set in_obstruction 0
set layer_name ""
foreach line $lines {
  set words [string trim $line " ;"]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$words eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^LAYER (\S+)$} $words -> name] && [dict exists $obstructions $name]} {
    set layer_name $name
    puts $out $line
    foreach rect [dict get $obstructions $name] {
      puts $out [format "     RECT  %s ;" [join [lmap value $rect {expr {double($value) / $dbu}}]]]
    }
    continue
  }
  if {$layer_name ne "" && [string match "RECT*" $words]} continue
  set layer_name ""
  puts $out $line
}
close $out
puts "views: wrote pibc.lef"
