// pibc macro clock rule checker

`timescale 1ns/1ps

// Macro clock rule of the pibc plan, section Clock gating, Macro clock rule.
// pibc_clock_rule_tb binds one checker to each macro clock pin, on the macro
// module, so that it sits on the macro instance in the RTL and in the
// netlists alike. A checker sees the macro's own pins, and the bench's core
// clock and core reset by name. This package holds what the checkers share;
// pibc_tb reads it at the end of a run.
package pibc_clock_rule;
  // Edges of clk left out after rst_n falls and after it rises. rst_n reaches
  // the gates at once on entry, but a netlist started from a random state
  // takes its first assertion at the first edge. On exit the two-flop
  // reset_sync holds the core reset for two edges.
  localparam int ENTRY_EDGES = 1;
  localparam int EXIT_EDGES  = 2;
  localparam int PORTS       = 25;

  bit              bound               = 1'b0;
  real             period_ns           = 0.0;
  int              ports               = 0;
  longint unsigned pulses_checked      = 0;
  longint unsigned reset_edges_checked = 0;
endpackage

// One macro clock pin and the enable of its port
module pibc_clock_rule_check (
  input logic clk,
  input logic rst_n,
  input logic mclk,
  input logic enable
);
  int unsigned edges_low;
  int unsigned edges_high;
  bit          pulsed;
  bit          must_pulse;
  bit          need_enable;
  logic        enable_seen;

  initial begin
    pibc_clock_rule::ports++;
    edges_low   = 0;
    edges_high  = 0;
    pulsed      = 1'b0;
    must_pulse  = 1'b0;
    need_enable = 1'b0;
  end

  // rst_n changes only between edges
  always @(posedge clk) begin
    if (rst_n) begin
      edges_high++;
      edges_low = 0;
    end else begin
      edges_low++;
      edges_high = 0;
    end
  end

  // Judge the edge just past in reset, then sample the enable for the next
  // edge a quarter period after the falling edge, away from every edge
  always @(negedge clk) begin
    if (must_pulse) begin
      if (!pulsed) begin
        $display("BENCH FAIL macro clock rule: %m saw no clock pulse in reset (%0.3f ns)", $realtime);
        $finish;
      end
      pibc_clock_rule::reset_edges_checked++;
    end
    if (need_enable && enable_seen === 1'b1 && !pulsed) begin
      $display("BENCH FAIL macro clock rule: %m saw no pulse with its enable at 1 (%0.3f ns)", $realtime);
      $finish;
    end
    pulsed = 1'b0;
    #(pibc_clock_rule::period_ns / 4.0);
    enable_seen = enable;
    must_pulse  = !rst_n && edges_low >= pibc_clock_rule::ENTRY_EDGES;
    need_enable = rst_n && edges_high >= pibc_clock_rule::EXIT_EDGES;
  end

  always @(posedge mclk) begin
    pulsed = 1'b1;
    if (need_enable) begin
      if (enable_seen !== 1'b1) begin
        $display("BENCH FAIL macro clock rule: %m pulsed out of reset with its enable at %b (%0.3f ns)",
                 enable_seen, $realtime);
        $finish;
      end
      pibc_clock_rule::pulses_checked++;
    end
  end
endmodule
