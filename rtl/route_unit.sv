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
  input  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_min,
  input  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_val,

  // flit on the rx pins, ahead of the input register
  input  logic [1:0]                              rx_vc,
  input  logic [13:0]                             rx_head,

  // head in the input register
  input  logic [13:0]                             head_in,
  output logic [2:0]                              out_port,
  output logic [NUM_PORTS-1:0]                    out_to,
  output logic [13:0]                             head_out,
  output logic                                    input_enabled,
  output logic                                    route_error
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1 ^ 16'(PORT);

  logic [15:0]                     lfsr;
  logic [3:0]                      rx_target;
  logic [3:0]                      live_group;
  logic [7:0]                      live_port_enable;
  logic [ROUTE_ENTRY_W-1:0]        entry_advanced;
  logic [ROUTE_ENTRY_W-1:0]        entry_held;
  logic                            usable_advanced;
  logic                            usable_held;
  logic [ROUTE_ENTRY_W-1:0]        entry_next;
  logic [NUM_VCS-1:0][COST_W-1:0]  valiant_by_vc;
  logic [NUM_VCS-1:0]              rx_line;
  logic [NUM_PORTS-1:0][COST_W-1:0] minimal_pick;

  logic [CFG_W-1:0]                config_copy;
  logic [3:0]                      target;
  logic [15:0]                     target_line;
  logic                            local_target;
  logic [2:0]                      valiant_port;
  logic                            valiant_usable;
  logic [NUM_VCS-1:0][COST_W-1:0]  valiant_costs;
  logic [NUM_VCS-1:0]              cost_line;
  logic [COST_W-1:0]               valiant_cost;
  logic [NUM_PORTS-1:0][COST_W-1:0] minimal_costs;

  logic [7:0]                      port_enable;
  logic [2:0]                      dst_port;
  logic                            decided;
  logic                            valiant;
  logic [3:0]                      candidate;
  logic [15:0]                     route_enabled;
  logic [ROUTE_ENTRY_W-1:0]        minimal_entry;
  logic [2:0]                      minimal_port;
  logic [NUM_PORTS-1:0]            minimal_to;
  logic                            minimal_valid;
  logic                            minimal_enabled;
  logic [NUM_PORTS-1:0]            valiant_cheaper;
  logic                            ugal;
  logic                            valiant_allowed;
  logic                            take_valiant;
  logic                            local_error;

  // Fibonacci LFSR, x^16 + x^14 + x^13 + x^11 + 1, shifting right
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else if (advance) begin
      lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  // ==========================================================================
  // Input edge
  // ==========================================================================

  // The configuration, the target group, the Valiant candidate's entry and
  // costs, and the minimal costs at the arrival VC are registered at the
  // head's input edge, which the rx valid term of the port gate opens. The
  // route stage then works from port flops, and every part of its decision
  // sees the configuration of the cycle before that edge. The costs are two
  // edges old at the decision, the oldest that the UGAL rules accept.
  assign rx_target = rx_head[HF_VALIANT] ? rx_head[HF_INT_GROUP +: 4] : rx_head[HF_DST_GROUP +: 4];
  assign live_group = cfg_group_id(cfg);
  assign live_port_enable = cfg_port_enable(cfg);

  // both candidates for the next edge are looked up, the advance selects
  assign entry_advanced = cfg_route(cfg, lfsr[4:1]);
  assign entry_held = cfg_route(cfg, lfsr[3:0]);
  assign entry_next = advance ? entry_advanced : entry_held;

  assign usable_advanced = (lfsr[4:1] != live_group) && entry_advanced[4] && entry_advanced[3]
                           && live_port_enable[entry_advanced[2:0]];
  assign usable_held = (lfsr[3:0] != live_group) && entry_held[4] && entry_held[3]
                       && live_port_enable[entry_held[2:0]];

  for (genvar v = 0; v < NUM_VCS; v++) begin : valiant_vc
    assign valiant_by_vc[v] = cost_val[{entry_next[2:0], 2'(v)}];
    assign rx_line[v] = (rx_vc == 2'(v));
  end

  always_ff @(posedge clk) begin
    config_copy <= cfg;
    target <= rx_target;
    target_line <= 16'(1) << rx_target;
    local_target <= (rx_target == live_group);
    valiant_port <= entry_next[2:0];
    valiant_usable <= advance ? usable_advanced : usable_held;
    valiant_costs <= valiant_by_vc;
    minimal_costs <= minimal_pick;
  end

  // The pins select the minimal costs by decoded lines, so each pin drives
  // four gates and each line a quarter of the cost bits. The Valiant cost is
  // registered for every VC and selected in the route stage, because its
  // lookup from the LFSR and the pins of the port lie far apart.
  always_comb begin
    minimal_pick = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        minimal_pick[p] = minimal_pick[p] | ({COST_W{rx_line[v]}} & cost_min[{3'(p), 2'(v)}]);
      end
    end
  end

  // The route stage selects the Valiant cost by its own one-hot copy of the
  // input register's VC, which keeps the 40 select loads off the queue write
  // and the VC decode off the cost compare.
  register_copy #(
    .WIDTH (NUM_VCS)
  ) vc_copy (
    .clk (clk),
    .d   (rx_line),
    .q   (cost_line)
  );

  // ==========================================================================
  // Route stage
  // ==========================================================================

  assign port_enable = cfg_port_enable(config_copy);
  always_comb begin
    valiant_cost = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      valiant_cost = valiant_cost | ({COST_W{cost_line[v]}} & valiant_costs[v]);
    end
  end
  assign dst_port = head_in[HF_DST_PORT +: 3];
  assign decided = head_in[HF_DECIDED];
  assign valiant = head_in[HF_VALIANT];
  assign candidate = lfsr[3:0];
  assign input_enabled = port_enable[PORT];

  // port enable of each group's table entry
  for (genvar g = 0; g < 16; g++) begin : group_enable
    logic [ROUTE_ENTRY_W-1:0] entry;
    assign entry = cfg_route(config_copy, 4'(g));
    assign route_enabled[g] = port_enable[entry[2:0]];
  end

  // The minimal entry is selected by a one-hot target, and its port is
  // decoded from every entry ahead of the select.
  always_comb begin
    minimal_entry = '0;
    minimal_to = '0;
    minimal_enabled = 1'b0;
    for (int g = 0; g < 16; g++) begin
      logic [ROUTE_ENTRY_W-1:0] entry;
      entry = cfg_route(config_copy, 4'(g));
      minimal_entry = minimal_entry | ({ROUTE_ENTRY_W{target_line[g]}} & entry);
      minimal_enabled = minimal_enabled | (target_line[g] & route_enabled[g]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        minimal_to[p] = minimal_to[p] | (target_line[g] & (entry[2:0] == 3'(p)));
      end
    end
  end

  assign minimal_port = minimal_entry[2:0];
  assign minimal_valid = minimal_entry[4];

  // The Valiant cost is compared with the cost of every port while the
  // table is read, and the minimal port picks the result.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : cost_compare
    assign valiant_cheaper[p] = (valiant_cost < minimal_costs[p]);
  end

  assign ugal = !decided && !valiant && !local_target;
  assign valiant_allowed = valiant_usable && (candidate != target);
  assign take_valiant = ugal && valiant_allowed && ((|(valiant_cheaper & minimal_to)) || !minimal_enabled);

  // output port, also one-hot for the allocator
  always_comb begin
    if (local_target) begin
      out_port = dst_port;
    end else if (take_valiant) begin
      out_port = valiant_port;
    end else begin
      out_port = minimal_port;
    end
  end

  // Each candidate is decoded before the choice, so the decode runs beside
  // the cost compare.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (local_target) begin
        out_to[p] = (dst_port == 3'(p));
      end else if (take_valiant) begin
        out_to[p] = (valiant_port == 3'(p));
      end else begin
        out_to[p] = minimal_to[p];
      end
    end
  end

  // Route errors. A Valiant port is always enabled, so a remote head fails
  // only on an invalid entry, or on a disabled minimal port that UGAL cannot
  // leave, and the cost compare stays off this path.
  assign local_error = (dst_port >= 3'd6) || !port_enable[dst_port];
  assign route_error = local_target ? local_error
                                    : !minimal_valid || (!minimal_enabled && !(ugal && valiant_allowed));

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
