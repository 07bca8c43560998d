# pibc before the clock tree

source $::env(PIBC_ROOT)/flow/sram_clocks.tcl
source $::env(PIBC_ROOT)/flow/gate_clone.tcl
