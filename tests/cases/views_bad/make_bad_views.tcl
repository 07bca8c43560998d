# Views with a driven clock and a moved pin

set good $::env(PIBC_GOOD_VIEWS)
set bad $::env(PIBC_BAD_VIEWS)
file mkdir $bad

# Write the slow model with the full functional SDC, driving cell included
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PIBC_FINAL_DB)
read_spef $::env(PIBC_FINAL_SPEF)
set ::clock_tree_built 1
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
read_sdc $::env(PIBC_SDC)
write_timing_model -library_name pibc_slow -cell_name pibc $bad/pibc_slow.lib
puts "make_bad_views: wrote pibc_slow.lib with the SDC's driving cell"

# Move desc_valid from the west edge to the same height on the east edge
set width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set in [open $good/pibc.lef]
set lines [split [read $in] "\n"]
close $in
set pin ""
set moved 0
set out [open $bad/pibc.lef w]
foreach line $lines {
  regexp {^\s*PIN (\S+)} $line -> pin
  if {$pin eq "desc_valid" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head lx ly ux uy tail]} {
    if {$lx != 0} {
      error "make_bad_views: desc_valid is not on the west edge"
    }
    set line [format "%s%s %s %s %s%s" $head [expr {$width - ($ux - $lx)}] $ly $width $uy $tail]
    incr moved
  }
  puts $out $line
}
close $out
if {!$moved} {
  error "make_bad_views: no shape of desc_valid in $good/pibc.lef"
}
puts "make_bad_views: moved desc_valid to the east edge in pibc.lef"
