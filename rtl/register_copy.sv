// ============================================================================
// register_copy.sv : register copy that synthesis keeps apart
// ============================================================================

module register_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Kit flops, because synthesis merges a behavioural copy with the register
  // that it copies, whatever its attributes, and the copy is there to be
  // placed near its own loads. Each flop stores the inverse so that its QN
  // gives the value.
  for (genvar b = 0; b < WIDTH; b++) begin : copy_bit
    DFFHQNx1_ASAP7_75t_L flop (
      .D   (~d[b]),
      .CLK (clk),
      .QN  (q[b])
    );
  end

endmodule
