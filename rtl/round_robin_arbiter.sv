// ============================================================================
// round_robin_arbiter.sv : one-hot round-robin arbiter with prefix logic
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] grant_below;

  assign masked = request & priority_mask;

  // prefix OR of lower positions, log depth
  always_comb begin
    masked_below = masked << 1;
    request_below = request << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      masked_below = masked_below | (masked_below << step);
      request_below = request_below | (request_below << step);
    end
  end

  // masked requests first, then wrap around
  assign grant = (|masked) ? (masked & ~masked_below) : (request & ~request_below);

  // pointer moves just above the winner
  always_comb begin
    grant_below = grant << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      grant_below = grant_below | (grant_below << step);
    end
  end

  assign next_mask = grant_below;

endmodule
