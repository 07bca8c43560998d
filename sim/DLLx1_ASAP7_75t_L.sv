// Simulation model of the kit's low-transparent latch

module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
