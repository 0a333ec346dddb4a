// ============================================================================
// kit_flop.sv : behaviour of the kit flop that register_copy places
// ============================================================================

module DFFHQNx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
