# pibc clock gate cloning

# Each unit has one clock gate for up to 3,900 registers spread over the
# core. Each gate is split into clones with the same enable, one for each
# group of nearby registers, and every clone drives its group directly, so
# that the clones are the leaf drivers of one balanced tree. A clone with
# a tree of its own below it added two buffers to every gated path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size 32
set group_span [expr {30 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]

# Split registers in halves along their longer side until a group is small
# and its width and height add up to no more than the span
proc split_groups {pins size span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && $width + $height <= $span)} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [$pin getAvgXY] $index] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

# Find the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Clone each gate, keeping the first group on the original. The SRAM
# wrappers' gates drive only macro clock pins and are left to
# sram_clocks.tcl.
set clones 0
set split 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue
  $gate swapMaster $gate_master
  incr split
  set groups [split_groups $sinks $group_size $group_span]
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$number"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone_$number"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr clones
  }
  puts "gate_clone: [$gate getName], [llength $sinks] registers in [llength $groups] groups"
}
puts "gate_clone: $split of [llength $gates] gates split, $clones clones added"
global_connect
