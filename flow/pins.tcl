# pibc pins by edge

source $::env(PIBC_ROOT)/flow/floorplan.tcl

# Port names that match the patterns, for the pin placer
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Put descriptors and residuals on the west edge, below the palette cache
set west_uy [expr {$floorplan::core_uy - $floorplan::height(fakeram7_64x256) - $floorplan::channel}]
set_io_pin_constraint -pin_names [port_names {desc_* resid_*}] \
  -region left:[expr {$floorplan::core_ly + $floorplan::halo}]-$west_uy

# Put samples on the east edge
set_io_pin_constraint -pin_names [port_names sample_*] -region right:*

# Put AXI on the north edge, between the reference and staging banks
set_io_pin_constraint -pin_names [port_names m_axi_*] \
  -region top:$floorplan::axi_lx-$floorplan::axi_ux

# Put the clock pin at the southwest corner
set_io_pin_constraint -pin_names clk \
  -region bottom:[expr {$floorplan::die_lx + 2}]-[expr {$floorplan::die_lx + 4}]

# Put APB, resets and scan on the south edge, west of the index banks
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn rst_n scan_*}] \
  -region bottom:[expr {$floorplan::die_lx + 5}]-[expr {$floorplan::index_lx - $floorplan::channel}]
