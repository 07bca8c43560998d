# pibc macro placement

source $::env(PIBC_ROOT)/flow/floorplan.tcl

# Find the macros of one kind by master and instance name, in bank order
proc find_macros {master name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set path [$inst getName]
    if {![string match "*$name*" $path]} continue
    # The bank number is the first number below the unit, as in
    # u_idx_rd/g_bank[3].u_idx_bank/u_mem
    set bank 0
    if {$count > 1} {
      regexp {^[^/]*/\D*(\d+)} $path -> bank
    }
    lappend found [list $bank $path $inst]
  }
  set insts {}
  set banks {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend banks [lindex $entry 0]
    lappend insts [lindex $entry 2]
  }
  set expected {}
  for {set bank 0} {$bank < $count} {incr bank} {
    lappend expected $bank
  }
  if {$banks ne $expected} {
    error "macros: expected $count $master named *$name* numbered $expected, found banks {$banks}"
  }
  return $insts
}

# Fix a macro with its lower-left corner at (x, y)
proc place_at {inst x y orient {halo_y ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set lx [expr {round($x * $dbu)}]
  set ly [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM

  # Give it a 2 um halo, or a taller one above and below
  set halo [expr {round($floorplan::halo * $dbu)}]
  set halo_rows [expr {$halo_y eq "" ? $halo : round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo $halo_rows $halo $halo_rows

  # Keep cells out of half the channel in front of its pins
  set depth [expr {round($floorplan::channel / 2.0 * $dbu)}]
  if {$orient eq "R0"} {
    set blockage [odb::dbBlockage_create $block [expr {$lx - $depth}] $ly [expr {$lx - $halo}] [expr {$ly + $height}]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {$lx + $width + $halo}] $ly [expr {$lx + $width + $depth}] [expr {$ly + $height}]]
  }
  $blockage setSoft
  puts [format "macros: %-40s %-18s %4s at %8.3f %8.3f" [$inst getName] [$master getName] $orient $x $y]
}

# Place the palette cache in the northwest corner, pins facing east
set palette [find_macros fakeram7_64x256 u_pal_ram 1]
place_at [lindex $palette 0] $floorplan::palette_x \
  [expr {$floorplan::core_uy - $floorplan::height(fakeram7_64x256)}] MY

# Place the reference banks flush north as two back-to-back pairs
set reference [find_macros fakeram_256x128 u_ref_bank 4]
foreach inst $reference bank {0 1 2 3} orient {R0 MY R0 MY} {
  place_at $inst $floorplan::reference_x($bank) \
    [expr {$floorplan::core_uy - $floorplan::height(fakeram_256x128)}] $orient
}

# Place the staging banks flush north in two stacks of two, with a gap
# between the banks of a stack. Their halos above and below meet in the
# gap, so that tapcell cuts the one row that 2 um halos leave there. No
# standard-cell M5 strap reaches that row, and the full pass put two H-tree
# buffers in it whose supply ran 23 um along an M2 rail, the worst VSS drop
# of the block.
set staging [find_macros fakeram_256x64 u_wb_bank 4]
foreach inst $staging stack {0 0 1 1} level {1 2 1 2} orient {R0 R0 MY MY} {
  place_at $inst $floorplan::staging_x($stack) \
    [expr {$floorplan::core_uy - $level * $floorplan::height(fakeram_256x64) - ($level - 1) * $floorplan::stack_gap}] $orient \
    [expr {$floorplan::stack_gap / 2.0}]
}

# Place the index banks flush south in one row of back-to-back pairs
set index [find_macros fakeregfile_128x64 u_idx_bank 8]
foreach inst $index bank {0 1 2 3 4 5 6 7} {
  set orient [expr {$bank % 2 ? "MY" : "R0"}]
  place_at $inst $floorplan::index_x($bank) $floorplan::core_ly $orient
}
