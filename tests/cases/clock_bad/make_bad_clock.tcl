# Clock tree with one late register

read_db $::env(PIBC_CHECK_DB)
set block [ord::get_db_block]

# Find the port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {A CLK} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Pick the first scan flop on clk
set flop ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "make_bad_clock: no scan flop on clk"
}

# Put 20 buffers in series on its clock pin, placed on the flop
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 20} {incr stage} {
  set buffer [odb::dbInst_create $block $master bad_delay_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block bad_delay_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "make_bad_clock: 20 buffers on the clock pin of [$flop getName]"

file mkdir [file dirname $::env(PIBC_BAD_DB)]
write_db $::env(PIBC_BAD_DB)
puts "make_bad_clock: wrote $::env(PIBC_BAD_DB)"
