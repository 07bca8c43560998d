# pibc wire parasitics probe

# Load a routed database at one corner (CORNER on make's command line) and
# write what scripts/rc_correlation compares against the extraction:
#   estimate.spef     the placement estimate on the platform's signal figure
#   lengths.txt       each net's routed length by layer and its vias
#   slew_R.txt        every input pin over 100 ps, placement estimate with a
#                     signal resistance of R ohm/um, for each R in the sweep
#   slew_extracted.txt the same with the extraction (PIBC_RC_SPEF)
#   clock_nets.txt    the nets of the clock trees
#   clock_*.txt       clock insertion and skew, estimate and extraction
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {PIBC_RC_DB PIBC_RC_SDC PIBC_RC_SPEF PIBC_RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_probe: $name is not set"
  }
}
foreach name {PIBC_RC_DB PIBC_RC_SDC PIBC_RC_SPEF} {
  if {![file exists $::env($name)]} {
    error "rc_probe: $name names no file: $::env($name)"
  }
}
set out $::env(PIBC_RC_OUT)
file mkdir $out
read_db $::env(PIBC_RC_DB)
read_sdc $::env(PIBC_RC_SDC)
set_propagated_clock [all_clocks]

# The platform's figures, as the flow had them before the fit
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set capacitance 0.173323
estimate_parasitics -placement -spef_file $out/estimate.spef
report_clock_latency -digits 1 > $out/clock_estimate.txt
report_wire_length -net * -detailed_route -verbose -file $out/lengths.txt
set file [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $file [$net getName]
  }
}
close $file

# The resistance sweep, at the platform's capacitance
set_max_transition 100 [current_design]
foreach ohms {32.3 48 64 80 96} {
  set_wire_rc -signal -resistance [expr {$ohms / 1000.0}] -capacitance $capacitance
  estimate_parasitics -placement
  report_check_types -max_slew -violators > $out/slew_$ohms.txt
  puts "rc_probe: sweep at $ohms ohm/um written"
}

# The extraction
read_spef $::env(PIBC_RC_SPEF)
report_check_types -max_slew -violators > $out/slew_extracted.txt
report_clock_latency -digits 1 > $out/clock_extracted.txt
puts "rc_probe: wrote $out"
