# Watermark ECO common procedures

# Open a step: read its input database, with the libraries and both corners
# where the step times the design, and open its report
proc wm_open {step {timed 0}} {
  global block db wm_log wm_step
  foreach name {PIBC_ECO_IN PIBC_ECO_OUT REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "wm_$step: $name is not set"
    }
  }
  if {![file exists $::env(PIBC_ECO_IN)]} {
    error "wm_$step: no input database $::env(PIBC_ECO_IN)"
  }
  set wm_step $step
  file delete $::env(PIBC_ECO_OUT)
  if {$timed} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design [file tail $::env(PIBC_ECO_IN)] 7_0_start.sdc
    set_propagated_clock [all_clocks]
  } else {
    read_db $::env(PIBC_ECO_IN)
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set wm_log [open $::env(REPORTS_DIR)/7_$step.rpt w]
  puts "wm_$step: read [file tail $::env(PIBC_ECO_IN)], [llength [$block getInsts]] cells"
}

# Close a step: write its database
proc wm_close {step} {
  global wm_log
  close $wm_log
  write_db $::env(PIBC_ECO_OUT)
  puts "wm_$step: wrote [file tail $::env(PIBC_ECO_OUT)]"
}

# Find an instance by its name as the netlist writes it
proc wm_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Return the net on an output pin, creating one where the pin is open
proc wm_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "wm_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Count the loads of a net: input pins and output ports
proc wm_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc wm_is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# List a net's pins
proc wm_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Read the start database's cells and nets, written by the first step
proc wm_read_start {} {
  global wm_start_cells wm_start_pins
  set wm_start_cells [dict create]
  set wm_start_pins [dict create]
  set file [open $::env(PIBC_ECO_START_LIST)]
  while {[gets $file line] >= 0} {
    set kind [lindex $line 0]
    if {$kind eq "cell"} {
      dict set wm_start_cells [lindex $line 1] [lrange $line 2 end]
    } elseif {$kind eq "net"} {
      dict set wm_start_pins [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  puts "wm: start database: [dict size $wm_start_cells] cells, [dict size $wm_start_pins] nets"
}

# Lock every start cell that keeps its master and place, so that placement
# moves only new and changed cells, and return them for wm_unlock
proc wm_lock_start {} {
  global block wm_start_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $wm_start_cells $name]} continue
    lassign [dict get $wm_start_cells $name] master x y
    if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc wm_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
