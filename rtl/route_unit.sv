// ============================================================================
// route_unit.sv : head route, UGAL choice and LFSR of a link port
// ============================================================================

module route_unit
  import sagebrush_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    advance,
  input  logic [CFG_W-1:0]                        cfg,
  input  logic [1:0]                              arrival_vc,
  input  logic [13:0]                             head_in,
  input  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_min,
  input  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_val,
  output logic [2:0]                              out_port,
  output logic [13:0]                             head_out,
  output logic                                    route_error
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1 ^ 16'(PORT);

  logic [15:0]              lfsr;
  logic [3:0]               group;
  logic [7:0]               port_enable;
  logic [3:0]               dst_group;
  logic [2:0]               dst_port;
  logic                     decided;
  logic                     valiant;
  logic [3:0]               int_group;
  logic [3:0]               target;
  logic                     local_target;
  logic [ROUTE_ENTRY_W-1:0] minimal_entry;
  logic [ROUTE_ENTRY_W-1:0] valiant_entry;
  logic [2:0]               minimal_port;
  logic [2:0]               valiant_port;
  logic [3:0]               candidate;
  logic                     ugal;
  logic                     valiant_allowed;
  logic [COST_W-1:0]        minimal_cost;
  logic [COST_W-1:0]        valiant_cost;
  logic                     take_valiant;

  // Fibonacci LFSR, x^16 + x^14 + x^13 + x^11 + 1, shifting right
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else if (advance) begin
      lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  // head fields
  assign group = cfg_group_id(cfg);
  assign port_enable = cfg_port_enable(cfg);
  assign dst_group = head_in[HF_DST_GROUP +: 4];
  assign dst_port = head_in[HF_DST_PORT +: 3];
  assign decided = head_in[HF_DECIDED];
  assign valiant = head_in[HF_VALIANT];
  assign int_group = head_in[HF_INT_GROUP +: 4];

  // target and minimal port
  assign target = valiant ? int_group : dst_group;
  assign local_target = (target == group);
  assign minimal_entry = cfg_route(cfg, target);
  assign minimal_port = minimal_entry[2:0];

  // Valiant candidate
  assign candidate = lfsr[3:0];
  assign valiant_entry = cfg_route(cfg, candidate);
  assign valiant_port = valiant_entry[2:0];
  assign ugal = !decided && !valiant && !local_target;
  assign valiant_allowed = (candidate != group) && (candidate != target) && valiant_entry[4]
                           && valiant_entry[3] && port_enable[valiant_port];

  // cost compare on registered weighted costs, output VC {class, arrival level}
  assign minimal_cost = cost_min[{minimal_port, arrival_vc}];
  assign valiant_cost = cost_val[{valiant_port, arrival_vc}];
  assign take_valiant = ugal && valiant_allowed
                        && ((valiant_cost < minimal_cost) || !port_enable[minimal_port]);

  // output port and route errors
  always_comb begin
    if (local_target) begin
      out_port = dst_port;
    end else if (take_valiant) begin
      out_port = valiant_port;
    end else begin
      out_port = minimal_port;
    end
  end

  assign route_error = local_target ? (dst_port >= 3'd6) || !port_enable[dst_port]
                                    : !minimal_entry[4] || !port_enable[out_port];

  // head rewrite
  always_comb begin
    head_out = head_in;
    head_out[HF_DECIDED] = decided || ugal;
    head_out[HF_VALIANT] = valiant || take_valiant;
    if (take_valiant) begin
      head_out[HF_INT_GROUP +: 4] = candidate;
    end
  end

endmodule
