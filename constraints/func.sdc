# pibc functional mode

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Default to ideal clocks
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Define the core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the APB clock
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate clocks once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, so that the scan multiplexers pass functional data.
# Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The
# procedure that finds it comes with the sign-off tool, which has it loaded
# already.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_TCL)
}
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Constrain the descriptor and index stream
set_input_delay {*}$core -max 330 [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" desc_*]
set_output_delay {*}$core -max 330 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" desc_*]

# Constrain the residual stream
set_input_delay {*}$core -max 380 [get_ports -filter "direction == input" resid_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" resid_*]
set_output_delay {*}$core -max 380 [get_ports -filter "direction == output" resid_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" resid_*]

# Constrain the sample stream
set_input_delay {*}$core -max 380 [get_ports -filter "direction == input" sample_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" sample_*]
set_output_delay {*}$core -max 380 [get_ports -filter "direction == output" sample_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" sample_*]

# Constrain the AXI4 master
set_input_delay {*}$core -max 470 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 470 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# Constrain the APB port
set_input_delay {*}$apb -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# Constrain the resets at half the period. OpenSTA takes no input delay on a
# clock's own port, so clk and pclk have none.
set_input_delay {*}$core -max 470.5 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 2000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# Constrain the scan pins at half the core period. They are static in this
# mode, where scan_en is held low above.
set_input_delay {*}$core -max 470.5 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 470.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Configuration and status cross between clk and pclk on four-phase handshakes
# through sync_2ff, with the data held until the far side acknowledges. Each
# crossing is bounded to one period of the capturing clock, so that held data
# settles before the synchronized request.

# Bound the status crossing into the APB domain to one pclk period
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk] -to [get_clocks pclk]

# Bound the configuration crossing into the core to one clk period
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]

# Drop hold from clk to pclk, which are unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Drop hold from pclk to clk, which are unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the asynchronous core reset into its reset_sync to one clk period
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]

# Bound the asynchronous APB reset into its reset_sync to one pclk period
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]

# Drop hold on both reset pins, which are asynchronous
set_false_path -hold -from [get_ports {rst_n presetn}]

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
