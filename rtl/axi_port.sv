// AXI master port

module axi_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_len,

  output logic         r_valid,
  input  logic         r_ready,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [39:0]  aw_addr,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strb,

  output logic         b_valid,
  input  logic         b_ready,
  output logic [1:0]   b_resp,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // fixed burst fields: reads on ID 0, single-beat writes on ID 1, 32-byte INCR
  assign m_axi_arid    = 4'd0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_awid    = 4'd1;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wlast   = 1'b1;

  // Reads and writes each use one ID, so the response IDs are not read.
  logic [7:0] unused_ids;
  assign unused_ids = {m_axi_bid, m_axi_rid};

  stream_reg #(
    .WIDTH (48)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   ({ar_addr, ar_len}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_araddr, m_axi_arlen})
  );

  input_slice #(
    .WIDTH (259)
  ) u_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  ({r_data, r_resp, r_last})
  );

  stream_reg #(
    .WIDTH (40)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   (aw_addr),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (m_axi_awaddr)
  );

  stream_reg #(
    .WIDTH (288)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_data, w_strb}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wdata, m_axi_wstrb})
  );

  input_slice #(
    .WIDTH (2)
  ) u_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   (m_axi_bresp),
    .out_valid (b_valid),
    .out_ready (b_ready),
    .out_data  (b_resp)
  );

endmodule
