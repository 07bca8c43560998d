# Placed design and constraints with flow faults

read_db $::env(PIBC_CHECK_DB)
set block [ord::get_db_block]

# Stack one reference bank on another and turn it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setOrient R90
[lindex $banks 1] setLocation $x $y
puts "make_bad_flow: put [[lindex $banks 1] getName] on [[lindex $banks 0] getName], turned R90"

# Take away the VSS block pins
odb::dbBTerm_destroy [$block findBTerm VSS]
puts "make_bad_flow: removed the VSS pins"

file mkdir [file dirname $::env(PIBC_BAD_DB)]
write_db $::env(PIBC_BAD_DB)
puts "make_bad_flow: wrote $::env(PIBC_BAD_DB)"

# Constraints that name a missing port and leave the sample outputs without
# an output delay
set sdc [open $::env(PIBC_BAD_SDC) w]
set original [open $::env(PIBC_SDC)]
foreach line [split [read $original] "\n"] {
  if {[string match "set_output_delay*sample_\\*\]" $line]} continue
  puts $sdc $line
}
close $original
puts $sdc "set_input_delay -clock clk 100 \[get_ports desc_valid_missing\]"
close $sdc
puts "make_bad_flow: wrote $::env(PIBC_BAD_SDC)"
