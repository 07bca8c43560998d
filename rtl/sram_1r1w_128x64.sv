// Index bank register file wrapper

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        clk_enable,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Gate each port's clock on its enable. The enables are latched like the
  // macro's own, so an idle port only stops drawing clock power. The gates
  // stay open in reset, like the unit's, because the enables are unknown
  // until the unit's first reset edge.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (clk_enable && (rd_en || !rst_n)),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (clk_enable && (wr_en || !rst_n)),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // The Liberty gives no active level for ren_in and wen_in. The kit's
  // model of its sibling fakeregfile_32x46 reads and writes when they are 1,
  // so they are driven active high.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
