// ============================================================================
// credit_counters.sv : output VC credit counts on the free-running clock
// ============================================================================

module credit_counters
  import sagebrush_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic [NUM_OUTPUT_VCS-1:0][1:0]           increment,
  input  logic [NUM_OUTPUT_VCS-1:0]                spend,
  input  logic                                     cfg_changed,
  output logic [NUM_OUTPUT_VCS-1:0][CREDIT_W-1:0]  count,
  output logic [NUM_OUTPUT_VCS-1:0]                nonzero_keep,
  output logic [NUM_OUTPUT_VCS-1:0]                nonzero_spend,
  output logic                                     refresh
);

  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W:0]    sum_keep;
  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W:0]    sum_spend;
  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W-1:0]  next_keep;
  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W-1:0]  next_spend;
  logic [NUM_OUTPUT_VCS-1:0]                changed;

  // Both outcomes are formed from the early increment, and the late spend only
  // selects, to keep the count update off the end of the grant path. The
  // allocator registers its credit qualifiers from the two nonzero outcomes.
  for (genvar w = 0; w < NUM_OUTPUT_VCS; w++) begin : counter
    assign sum_keep[w] = {1'b0, count[w]} + {5'd0, increment[w]};
    assign sum_spend[w] = sum_keep[w] - 7'd1;
    assign next_keep[w] = (sum_keep[w] > 7'(CREDIT_MAX)) ? CREDIT_W'(CREDIT_MAX) : sum_keep[w][CREDIT_W-1:0];
    assign next_spend[w] = (sum_spend[w] > 7'(CREDIT_MAX)) ? CREDIT_W'(CREDIT_MAX) : sum_spend[w][CREDIT_W-1:0];
    assign changed[w] = (increment[w] != 2'd0);
    assign nonzero_keep[w] = (next_keep[w] != '0);
    assign nonzero_spend[w] = (next_spend[w] != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        count[w] <= CREDIT_W'(CREDIT_MAX);
      end else begin
        count[w] <= spend[w] ? next_spend[w] : next_keep[w];
      end
    end
  end

  // Costs are refreshed on the cycle after a return. After a spend the
  // allocator gate is held open by the grant in flight.
  always_ff @(posedge clk) begin
    refresh <= rst || (|changed) || cfg_changed;
  end

endmodule
