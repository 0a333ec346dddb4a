// ============================================================================
// route_costs.sv : registered weighted costs of every output VC
// ============================================================================

module route_costs
  import sagebrush_pkg::*;
(
  input  logic                                     clk,
  input  logic [CFG_W-1:0]                         cfg,
  input  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W-1:0]  count,
  output logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]    cost_min,
  output logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]    cost_val
);

  logic [3:0] weight_min;
  logic [3:0] weight_val;
  logic [7:0] bias;

  assign weight_min = cfg_weight_min(cfg);
  assign weight_val = cfg_weight_val(cfg);
  assign bias = cfg_bias(cfg);

  // depth is 32 minus the count, at most 32 x 15 + 255 = 735
  for (genvar w = 0; w < NUM_OUTPUT_VCS; w++) begin : output_vc
    logic [CREDIT_W-1:0] depth;

    assign depth = CREDIT_W'(CREDIT_MAX) - count[w];

    always_ff @(posedge clk) begin
      cost_min[w] <= COST_W'(depth) * COST_W'(weight_min);
      cost_val[w] <= COST_W'(depth) * COST_W'(weight_val) + COST_W'(bias);
    end
  end

endmodule
