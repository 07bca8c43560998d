// Residual port

module resid_in (
  input  logic         clk,
  input  logic         rst_n,
  output logic         idle,

  input  logic         resid_valid,
  output logic         resid_ready,
  input  logic [127:0] resid_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res
);

  localparam int DEPTH = 2;

  logic                       port_valid;
  logic                       port_ready;
  logic [127:0]               port_beat;
  logic [$clog2(DEPTH+1)-1:0] fill;

  input_slice #(
    .WIDTH (128)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (resid_valid),
    .in_ready  (resid_ready),
    .in_data   (resid_data),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  (port_beat)
  );

  stream_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_valid),
    .in_ready  (port_ready),
    .in_data   (port_beat),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res),
    .count     (fill)
  );

  assign idle = !port_valid && (fill == '0);

endmodule
