# Watermark ECO: incremental route

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 6_route
wm_read_start
set start [clock seconds]

# Reopen the global routes
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental -allow_congestion

# Find the nets to route again: new nets, nets whose pins changed, and the
# nets of new, resized or moved cells
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $wm_start_pins $name] || [dict get $wm_start_pins $name] ne [wm_net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $wm_start_cells $name]} {
    lassign [dict get $wm_start_cells $name] master x y orient
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  if {[string match *FILLER* [[$inst getMaster] getName]] || [string match *DECAP* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}

# Destroy their wires, so that the router takes only them
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "wm_route: rerouting [dict size $reroute] nets"
foreach name [lsort [dict keys $reroute]] {
  puts $wm_log "rerouted $name"
}
global_route -end_incremental -allow_congestion

# Take the rules off the nets that keep their wires. The router reads the
# clock trunks' double spacing against pins that the first route passed and
# reroutes the trunks to clear them.
set ruled [dict create]
foreach net [$block getNets] {
  if {[dict exists $reroute [$net getName]]} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set ruled [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# Route the nets without wires. A pin that lost its access point beside a
# new cell stops the router with DRT-1231 on an untouched net: destroy that
# net's wires too and route again.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_6_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$pins eq {} || $attempt == 4} {
    error "wm_route: detailed_route failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [wm_find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "wm_route: detailed_route failed at pin $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute [$net getName] $net
    puts $wm_log "rerouted [$net getName] (DRT-1231 at $pin)"
    puts "wm_route: $pin has no access point, rerouting [$net getName] as well"
  }
}
set violations [drt::detailed_route_num_drvs]
dict for {name rule} $ruled {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "wm_route: [dict size $reroute] nets rerouted, $violations violations, [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
  error "wm_route: detailed_route left $violations violations (7_6_route_drc.rpt)"
}

# Report antennas, which sign-off judges
set antenna_nets [check_antennas]
puts "wm_route: $antenna_nets nets break the antenna rules"
wm_close 6_route
