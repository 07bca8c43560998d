# Watermark ECO: copy the changed cones

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 1_cones

# List the start database's cells and nets, for the later steps
set start_list [open $::env(PIBC_ECO_START_LIST) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $start_list [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $start_list [list net [$net getName] [wm_net_pins $net]]
}
close $start_list

# Read the cone patch
source $::env(PIBC_ECO_CONES)
puts "wm_cones: [expr {[llength $wm_cells] / 3}] cells, [expr {[llength $wm_registers] / 5}] registers\
  ($wm_added_count new, $wm_changed_count changed), [expr {[llength $wm_leaves] / 2}] leaf nets"

# Find the net of each leaf at a base cell that reads it. Where the base
# buffered an input of the unit, any of its buffered nets carries the signal.
set leaf_net [dict create]
foreach {leaf readers} $wm_leaves {
  set found NULL
  foreach reader $readers {
    set slash [string last / $reader]
    set inst [wm_find_inst [string range $reader 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $reader [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set found [$iterm getNet]
      break
    }
  }
  if {$found eq "NULL"} {
    error "wm_cones: no reader of $leaf is left in the database ($readers)"
  }
  dict set leaf_net $leaf $found
}

# Turn a reference of the patch into a net, creating new nets on first use
proc wm_net {reference} {
  global block leaf_net
  lassign $reference kind name
  switch $kind {
    register {
      set inst [wm_find_inst $name]
      if {$inst eq "NULL"} {
        error "wm_cones: no register $name in the database"
      }
      return [wm_output_net $inst QN]
    }
    leaf {
      return [dict get $leaf_net $name]
    }
    net {
      set net [$block findNet "u_apb/$name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "u_apb/$name"]
      }
      return $net
    }
  }
  error "wm_cones: unknown reference $reference"
}

# Create the cone cells
set created 0
foreach {name master_name connections} $wm_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "wm_cones: no master $master_name"
  }
  if {[wm_find_inst $name] ne "NULL"} {
    error "wm_cones: $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [wm_net $reference]
  }
  incr created
}

# Create the new registers, clocked later, and move the changed ones to their new cones
set old_inputs {}
set added 0
set changed 0
foreach {name kind master_name clock connections} $wm_registers {
  if {$kind eq "added"} {
    # Escape the brackets as the database does in the names of 1.2's
    # registers. The parasitics' reader found no pin of a new register
    # whose name kept them plain (STA-1648).
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
    foreach {pin reference} $connections {
      [$inst findITerm $pin] connect [wm_net $reference]
    }
    incr added
  } else {
    set inst [wm_find_inst $name]
    if {$inst eq "NULL"} {
      error "wm_cones: no register $name in the database"
    }
    set d [$inst findITerm D]
    lappend old_inputs [$d getNet]
    $d disconnect
    $d connect [wm_net [dict get $connections D]]
    incr changed
  }
}

# Remove the gates that now drive nothing, from the old inputs backwards
set removed 0
set work $old_inputs
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[wm_net_loads $net] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [wm_is_sequential $driver]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [wm_net_loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend work $input
    }
  }
  puts $wm_log "removed [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  incr removed
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "wm_cones: created $created cone cells and $added registers, moved $changed registers to new cones,\
  removed $removed dead gates"
wm_close 1_cones
