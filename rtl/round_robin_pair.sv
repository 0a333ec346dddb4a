// ============================================================================
// round_robin_pair.sv : first two round-robin winners with prefix logic
// ============================================================================

module round_robin_pair #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] first_next
);

  logic [2*WIDTH-1:0] order;
  logic [2*WIDTH-1:0] one_below;
  logic [2*WIDTH-1:0] two_below;
  logic [2*WIDTH-1:0] first_order;
  logic [2*WIDTH-1:0] second_order;
  logic [WIDTH-1:0]   first_below;

  // Masked requests come first in the doubled order. A masked request is seen
  // twice, and its second copy can only be the second set bit when it is the
  // sole request, so that case is removed after folding.
  assign order = {request, request & priority_mask};

  // prefix count of set bits below each position, saturating at two
  always_comb begin
    one_below = order << 1;
    two_below = '0;
    for (int step = 1; step < 2 * WIDTH; step = step * 2) begin
      two_below = two_below | (two_below << step) | (one_below & (one_below << step));
      one_below = one_below | (one_below << step);
    end
  end

  assign first_order = order & ~one_below;
  assign second_order = order & one_below & ~two_below;
  assign first = first_order[WIDTH-1:0] | first_order[2*WIDTH-1:WIDTH];
  assign second = (second_order[WIDTH-1:0] | second_order[2*WIDTH-1:WIDTH]) & ~first;

  // The pointer moves just above the first winner only. A second winner on
  // the output VC of the first is dropped later, and its input must then be
  // first in the next round.
  always_comb begin
    first_below = first << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      first_below = first_below | (first_below << step);
    end
  end

  assign first_next = first_below;

endmodule
