# Final design with too many SLVT cells and straps

read_db $::env(PIBC_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Swap every second LVT or RVT logic cell to its SLVT twin
set swapped 0
set turn 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[incr turn] % 2} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "make_bad_targets: swapped $swapped cells to SLVT"

# Add a VDD strap on M6 halfway between every two neighbouring straps
set layer [$tech findLayer M6]
set centers {}
set width 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] <= [$box getDY]} continue
      lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      set width [$box getDY]
    }
  }
}
set centers [lsort -integer -unique $centers]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set added 0
foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
  set middle [expr {($low + $high) / 2}]
  odb::dbSBox_create $swire $layer [$core xMin] [expr {$middle - $width / 2}] \
    [$core xMax] [expr {$middle - $width / 2 + $width}] STRIPE
  incr added
}
puts "make_bad_targets: added $added M6 straps"

file mkdir [file dirname $::env(PIBC_BAD_DB)]
write_db $::env(PIBC_BAD_DB)
puts "make_bad_targets: wrote $::env(PIBC_BAD_DB)"
