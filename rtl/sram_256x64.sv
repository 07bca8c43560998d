// Staging bank SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        clk_enable,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // Gate the macro's clock on its chip enable. The enable is latched like
  // the macro's own, so an idle bank only stops drawing clock power. The
  // gate stays open in reset, like the unit's, because the chip enable is
  // unknown until the unit's first reset edge.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clk_enable && (ce || !rst_n)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
