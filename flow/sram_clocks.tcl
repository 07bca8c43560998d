# pibc SRAM clock pins off the tree

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are therefore taken off before the
# tree is built, and clock_sinks.tcl puts each one on a leaf of the register
# tree of the same gated clock afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram_clocks: [$inst getName]/$pin is not connected"
    }

    # Note the registers on the same gated clock
    set flops {}
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
        lappend flops [[$load getInst] getName]
      }
    }
    lappend ::sram_clocks [list [$inst getName] $pin [$net getName] $flops]
    $iterm disconnect
  }
}
puts "sram_clocks: [llength $::sram_clocks] macro clock pins taken off the tree"
