// ============================================================================
// round_robin_pair.sv : first two round-robin winners with prefix logic
// ============================================================================

module round_robin_pair #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_one;
  logic [WIDTH-1:0] masked_two;
  logic [WIDTH-1:0] request_one;
  logic [WIDTH-1:0] request_two;
  logic             masked_none;
  logic             masked_single;

  assign masked = request & priority_mask;

  // Prefix counts of set bits below each position, saturating at two, for
  // the masked and the whole request. Both are formed side by side.
  always_comb begin
    masked_one = masked << 1;
    masked_two = '0;
    request_one = request << 1;
    request_two = '0;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      masked_two = masked_two | (masked_two << step) | (masked_one & (masked_one << step));
      masked_one = masked_one | (masked_one << step);
      request_two = request_two | (request_two << step) | (request_one & (request_one << step));
      request_one = request_one | (request_one << step);
    end
  end

  assign masked_none = !(|masked);
  assign masked_single = !masked_none && !(|(masked & masked_one));

  // Masked requests come first, then every request from the bottom. A masked
  // request is passed twice in that order, so its second place on the second
  // pass is removed against the first winner.
  assign first = (masked & ~masked_one) | ({WIDTH{masked_none}} & request & ~request_one);
  assign second = ((masked & masked_one & ~masked_two)
                   | ({WIDTH{masked_none}} & request & request_one & ~request_two)
                   | ({WIDTH{masked_single}} & request & ~request_one))
                  & ~first;

endmodule
