// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], d};
    end
  end

  assign q = stages[1];

endmodule
