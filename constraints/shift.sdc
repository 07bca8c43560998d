# pibc scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Default to ideal clocks
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# The tester drives both clock pins from one 10 ns shift clock, so the two
# clocks are synchronous, and a chain that passes from one tree to the other
# is timed through its lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate clocks once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Constrain the core-side pins at half the period. OpenSTA takes no input
# delay on a clock's own port, so clk and pclk have none.
set core_inputs [get_ports -filter "direction == input" {rst_n desc_* resid_* sample_* m_axi_*}]
set core_outputs [get_ports -filter "direction == output" {desc_* resid_* sample_* m_axi_*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Constrain the APB-side pins at half the period
set apb_inputs [get_ports -filter "direction == input" {presetn apb_*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Constrain the scan pins at half the period. The chains on pclk are timed
# from clk as well, since the two shift clocks are one. scan_en is left free
# in this mode, so its paths to the SE pin of every scan flop and to the test
# enable of every clock gate are timed against the shift clock, and so are
# the capture paths into D.
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Drop hold from pclk into the D inputs of clk's scan flops. The pclk tree is
# shorter than the clk tree, so with one clock on both pins these paths fail
# hold. The tester pulses clk and pclk in separate capture cycles, and the
# paths are the functional crossings that func.sdc bounds. The chains' own
# pclk-to-clk step, through the lockup latch into SI, keeps its hold check.
set clk_scan_d {}
foreach flop [all_registers -clock clk -edge_triggered -cells] {
  if {[string match SDFH* [get_property $flop ref_name]]} {
    lappend clk_scan_d [get_pins -of_objects $flop -filter "name == D"]
  }
}
set_false_path -hold -from [get_clocks pclk] -to [get_pins $clk_scan_d]

# Bound both asynchronous resets into their reset_sync to the shift period
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]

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
