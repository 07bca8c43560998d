# pibc SRAM clock gates

# The tree builder gives macro clock pins a tree of their own, which clocks
# them well ahead of the registers. Each SRAM clock pin therefore gets a
# gate of its own, placed at the pin, so that it hangs one gate below a tap
# tree sink like every register group. The wrappers' own gates are moved
# there, and a pin on a shared gate gets a clone of it. A pin loads its gate
# like 50 flops (25 fF), so the gate is the largest clock gate of the kit.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} continue

    # Find the unit's clock gate
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram_clocks: [$inst getName]/$pin is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "sram_clocks: [$inst getName]/$pin is not clocked by a clock gate"
    }
    set gate [$driver getInst]

    # Move a gate that clocks this pin alone to the pin
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {$loads == 1} {
      $gate swapMaster $sram_master
      lassign [$iterm getAvgXY] found x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr sram_gates
      continue
    }

    # Clone the gate at the pin
    set name [string map {/ _ . _ \\ {} [ {} ] {}} [$inst getName]]_$pin
    set clone [odb::dbInst_create $block $sram_master "[$gate getName]_sram_$name"]
    foreach gate_pin {CLK ENA SE} {
      [$clone findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "clknet_sram_$name"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    $iterm disconnect
    $iterm connect $clone_net
    lassign [$iterm getAvgXY] found x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr sram_gates
  }
}
puts "sram_clocks: $sram_gates SRAM clock pins on gates of their own"
