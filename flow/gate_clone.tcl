# pibc clock gate cloning

# Each unit has one clock gate for up to 3,800 registers spread over the
# core, so the tree builder gave every gate a deep tree of its own behind the
# root tree, and the gated registers arrived up to 230 ps after the free
# ones. Each gate is therefore split into clones with the same enable, one
# for each group of nearby registers, so that the clones become near-leaf
# sinks of one balanced tree.
set block [ord::get_db_block]
set group_size 160

# Split registers in halves along their longer side until a group is small
proc split_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $index] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Find the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Clone each gate, keeping the first group on the original
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_groups $sinks $group_size]
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] pin_x pin_y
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
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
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
puts "gate_clone: [llength $gates] gates, $clones clones added"
global_connect
