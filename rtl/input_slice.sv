// Input port register slice

module input_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic             take;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = ready;
  assign take     = in_valid && ready;

  // Keep ready in its own register, low in reset, so that the port refuses beats until the cycle after reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      ready      <= 1'b1;
      out_valid  <= take || skid_valid;
      skid_valid <= 1'b0;
    end else if (take) begin
      ready      <= 1'b0;
      skid_valid <= 1'b1;
    end
  end

  // load the output register, or park the beat in the skid entry
  always_ff @(posedge clk) begin
    if ((out_ready || !out_valid) && (take || skid_valid)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (take && out_valid && !out_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
