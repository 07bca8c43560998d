# pibc scan flop swap

# Read the design and the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]

# Replace each plain flop with the scan flop of the same edge, drive and Vt.
# Both have only the inverted output QN, so the function is kept. Until the
# chains are stitched after global placement, SI takes the flop's own D, so
# that no SI pin floats or stands unconstrained. The kit has no scan flop with
# an asynchronous set or clear, so such flops (the reset synchronizers) keep
# their cell and stay out of the chains.
set swapped [dict create]
set asynchronous {}
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  if {[string match DFFASR* $master]} {
    lappend asynchronous [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    lappend left "[$inst getName] ($master)"
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    lappend left "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  foreach pin {CLK D QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {$net($pin) ne "NULL"} {
      [$scan findITerm $pin] connect $net($pin)
    }
  }
  [$scan findITerm SE] connect $scan_en
  if {$net(D) ne "NULL"} {
    [$scan findITerm SI] connect $net(D)
  }
  dict incr swapped "$master -> [$scan_master getName]"
}

# Report the swap
set total 0
dict for {pair count} $swapped {
  puts "scan_swap: $count $pair"
  incr total $count
}
puts "scan_swap: $total flops swapped"
puts "scan_swap: [llength $asynchronous] flops with an asynchronous reset kept without scan"
foreach name [lrange $asynchronous 0 19] {
  puts "scan_swap:   $name"
}
if {[llength $left]} {
  puts "scan_swap: [llength $left] sequential cells have no scan twin:"
  foreach entry [lrange $left 0 19] {
    puts "scan_swap:   $entry"
  }
  error "scan_swap: flops left without scan"
}

# The functional mode holds scan_en by case analysis, and the resizer leaves
# a net with a constant on it unbuffered, which left one net driving every SE
# pin. The flow therefore lifts the case analysis and times no path from the
# pin, so that repair_design buffers the scan enable like any other net. The
# shift mode times the enable at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
