// pibc macro clock rule bench

`timescale 1ns/1ps

// The top-level bench with the macro clock rule checked in every run. It runs
// pibc_tb as it stands, with its plusargs, and binds one checker to each of
// the 25 macro clock pins. The sign-off bench may not reach inside the
// design, so the binds live here, in a bench of their own.
module pibc_clock_rule_tb;

  pibc_tb bench ();

  initial begin
    pibc_clock_rule::bound = 1'b1;
  end

  bind fakeram7_64x256 pibc_clock_rule_check u_clock_rule (
    .clk (pibc_tb.clk), .rst_n (pibc_tb.rst_n), .mclk (clk), .enable (ce_in));
  bind fakeram_256x128 pibc_clock_rule_check u_clock_rule (
    .clk (pibc_tb.clk), .rst_n (pibc_tb.rst_n), .mclk (clk), .enable (ce_in));
  bind fakeram_256x64 pibc_clock_rule_check u_clock_rule (
    .clk (pibc_tb.clk), .rst_n (pibc_tb.rst_n), .mclk (clk), .enable (ce_in));
  bind fakeregfile_128x64 pibc_clock_rule_check u_read_clock_rule (
    .clk (pibc_tb.clk), .rst_n (pibc_tb.rst_n), .mclk (rclk), .enable (ren_in));
  bind fakeregfile_128x64 pibc_clock_rule_check u_write_clock_rule (
    .clk (pibc_tb.clk), .rst_n (pibc_tb.rst_n), .mclk (wclk), .enable (wen_in));

endmodule
