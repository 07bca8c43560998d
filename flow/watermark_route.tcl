# Watermark ECO: route the change

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 6_route
wm_read_start
set start [clock seconds]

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

# Route every net globally, which gives the new nets their guides. An
# incremental window opened on a database read from disk holds no routes,
# so the global router then routed none of the new nets, and the detailed
# router left them without wires and without a violation. The nets that keep
# their wires keep them: the detailed router takes only nets without wires
# and what is in violation.
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -allow_congestion

# Destroy the wires of the nets to route again, so that the router takes
# them whole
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

# Check that every net to route has its guides
set unguided {}
foreach net [dict values $reroute] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "wm_route: [llength $unguided] nets have no global route, among them [lrange $unguided 0 4]"
}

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

# Check that no net with two pins or more is left without wires, which the
# router does not count as a violation
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "wm_route: [llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}

# Report antennas, which sign-off judges
set antenna_nets [check_antennas]
puts "wm_route: $antenna_nets nets break the antenna rules"
wm_close 6_route
