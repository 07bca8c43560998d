// Stream register slice with skid entry

module stream_reg #(
  parameter int             WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_CLEAR = '0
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !skid_valid;

  // load the output register, or park the beat in the skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid  <= in_valid || skid_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  // Bits set in RESET_CLEAR are cleared in reset, for a flag that must fall
  // with out_valid. The other data bits have no reset.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_out_data
    always_ff @(posedge clk) begin
      if (!rst_n && RESET_CLEAR[bit_index]) begin
        out_data[bit_index] <= 1'b0;
      end else if (out_ready || !out_valid) begin
        out_data[bit_index] <= skid_valid ? skid_data[bit_index] : in_data[bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && out_valid && !out_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
