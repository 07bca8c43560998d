// Four-phase handshake, receiving side

module hs_receive #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req,
  input  logic [WIDTH-1:0] data_in,
  output logic             ack,

  input  logic             allow,
  output logic [WIDTH-1:0] data,
  output logic             strobe
);

  logic req_seen;
  logic capture;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign capture = req_seen && !ack && allow;

  // acknowledge, then release when the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack    <= 1'b0;
      strobe <= 1'b0;
    end else begin
      strobe <= capture;
      if (capture) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // capture the held data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= '0;
    end else if (capture) begin
      data <= data_in;
    end
  end

endmodule
