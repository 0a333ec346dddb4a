// ============================================================================
// allocator.sv : two-stage VC and switch allocator with credit counts
// ============================================================================

module allocator
  import sagebrush_pkg::*;
#(
  parameter int OUTPUT_BUFFER_DEPTH = 2
) (
  input  logic                                    clk,
  input  logic                                    clk_core,
  input  logic                                    rst,
  input  logic [CFG_W-1:0]                        cfg,
  input  logic                                    cfg_changed,

  // head of each input VC, first stage
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       first_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       first_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       first_long,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  first_port,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       first_level,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       after_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       after_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  after_port,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       after_level,

  // head of each input VC, second stage
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       second_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       second_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       second_long,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  second_port,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       second_level,

  // grants, one per input
  output logic [NUM_PORTS-1:0]                    grant_valid,
  output logic [NUM_PORTS-1:0][1:0]               grant_vc,
  output logic [NUM_PORTS-1:0][2:0]               grant_port,
  output logic [NUM_PORTS-1:0]                    grant_level,
  output logic [NUM_PORTS-1:0]                    grant_lane,

  // credit returns and egress space
  input  logic [NUM_LOCAL-1:0]                    return_valid,
  input  logic [NUM_LOCAL-1:0][1:0]               return_vc,
  input  logic [1:0][NUM_VCS-1:0][1:0]            egress_credit,
  input  logic [1:0][6:0]                         egress_free,
  input  logic [1:0]                              egress_write,

  // weighted costs for the route stages
  output logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_min,
  output logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_val,

  output logic [NUM_PORTS-1:0]                    toward_output,
  output logic                                    busy
);

  localparam int DEPTH = OUTPUT_BUFFER_DEPTH;
  localparam int OCCUPANCY_W = $clog2(DEPTH + 1);

  // free_core shows an egress write one edge after it, and the charge is kept
  // one edge longer than that.
  localparam int EGRESS_LAG = 2;

  // VC number and class of a one-hot VC select
  function automatic logic [1:0] match_vc_number(input logic [NUM_VCS-1:0] select);
    match_vc_number = {select[3] | select[2], select[3] | select[1]};
  endfunction

  function automatic logic match_vc_class(input logic [NUM_VCS-1:0] select);
    match_vc_class = select[3] | select[2];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  hold_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       hold_level;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  remaining;
  logic [NUM_OUTPUT_VCS-1:0]               ovc_busy;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       in1_mask;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     out1_mask;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     out2_mask;

  logic [NUM_PORTS-1:0]                    match_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       match_select;
  logic [NUM_PORTS-1:0][2:0]               match_port;
  logic [NUM_PORTS-1:0]                    match_level;
  logic [NUM_PORTS-1:0]                    match_out_valid;
  logic [NUM_PORTS-1:0][1:0]               match_out_vc;
  logic [NUM_PORTS-1:0]                    spare_valid;
  logic [NUM_PORTS-1:0]                    toward_request;
  logic [NUM_PORTS-1:0]                    match_ahead;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       spare_select;
  logic [NUM_PORTS-1:0][2:0]               spare_port;
  logic [NUM_PORTS-1:0]                    spare_level;

  logic [NUM_PORTS-1:0][OCCUPANCY_W-1:0]   predicted;
  logic [NUM_PORTS-1:0][2:0]               in_flight;
  logic [1:0][6:0]                         egress_pending;
  logic [1:0][EGRESS_LAG-1:0]              egress_seen;

  // ==========================================================================
  // Credit counters and weighted costs
  // ==========================================================================

  logic [NUM_OUTPUT_VCS-1:0][1:0]           credit_increment;
  logic [NUM_OUTPUT_VCS-1:0]                spend;
  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W-1:0]  credit_count;
  logic [NUM_OUTPUT_VCS-1:0]                credit_nonzero;
  logic                                     cost_refresh;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < NUM_VCS; c++) begin
        if (o < NUM_LOCAL) begin
          credit_increment[o*NUM_VCS+c] = {1'b0, return_valid[o] && return_vc[o] == 2'(c)};
        end else begin
          credit_increment[o*NUM_VCS+c] = egress_credit[o-NUM_LOCAL][c];
        end
      end
    end
  end

  credit_counters counters (
    .clk         (clk_core),
    .rst         (rst),
    .increment   (credit_increment),
    .spend       (spend),
    .cfg_changed (cfg_changed),
    .count       (credit_count),
    .nonzero     (credit_nonzero),
    .refresh     (cost_refresh)
  );

  route_costs costs (
    .clk      (clk),
    .cfg      (cfg),
    .count    (credit_count),
    .cost_min (cost_min),
    .cost_val (cost_val)
  );

  // ==========================================================================
  // Output space: buffer occupancy at arrival, egress FIFO entries
  // ==========================================================================

  logic [NUM_PORTS-1:0] open_one;
  logic [NUM_PORTS-1:0] open_two;
  logic [1:0]           egress_one;
  logic [1:0]           egress_two;

  // The egress space is compared a cycle ahead to keep the compare off the
  // grant path. Free entries less charges drop by at most three in a cycle
  // (two grants and one write seen in free_core first), hence the margin.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      egress_one[e] <= !rst && ({1'b0, egress_free[e]} > {1'b0, egress_pending[e]} + 8'd3);
      egress_two[e] <= !rst && ({1'b0, egress_free[e]} > {1'b0, egress_pending[e]} + 8'd4);
    end
  end

  // The buffer drains one flit per cycle, so one arrival always fits and a
  // second one fits while the occupancy predicted at arrival is below DEPTH.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (predicted[o] == '0) begin
        open_two[o] = (DEPTH >= 2);
      end else begin
        open_two[o] = (predicted[o] < OCCUPANCY_W'(DEPTH));
      end
      open_one[o] = 1'b1;
      if (o >= NUM_LOCAL) begin
        open_one[o] = egress_one[o-NUM_LOCAL];
        open_two[o] = open_two[o] && egress_two[o-NUM_LOCAL];
      end
    end
  end

  // A head needs a free output VC, every flit a credit and output space.
  // Outputs that would idle without a grant in this cycle are marked hungry.
  logic [NUM_PORTS-1:0]       hungry;
  logic [NUM_OUTPUT_VCS-1:0]  head_ok;
  logic [NUM_OUTPUT_VCS-1:0]  body_ok;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : output_hunger
    assign hungry[o] = (predicted[o] <= OCCUPANCY_W'(1));
  end

  for (genvar w = 0; w < NUM_OUTPUT_VCS; w++) begin : output_vc_ready
    assign body_ok[w] = credit_nonzero[w] && open_one[w/NUM_VCS];
    assign head_ok[w] = body_ok[w] && !ovc_busy[w];
  end

  // ==========================================================================
  // First stage: nominations and first switch iteration
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  port1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       level1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       eligible1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       urgent1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       offer1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       rest1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       select1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       select1_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       spare1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       spare1_next;
  logic [NUM_PORTS-1:0]                    nominate1;
  logic [NUM_PORTS-1:0][2:0]               nominate1_port;
  logic [NUM_PORTS-1:0]                    nominate1_level;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     request1;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win1;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win1_next;
  logic [NUM_PORTS-1:0]                    matched1;

  // A VC matched in the second stage now is expected to be granted there, so
  // the first stage offers the flit behind it. A match made on that guess is
  // not repeated in the next cycle, so a failed guess costs one cycle.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic [4:0] index;
        logic       valid;
        logic       head;
        if (match_valid[i] && match_select[i][v] && !match_ahead[i]) begin
          valid = after_valid[i][v];
          head = after_head[i][v];
          port1[i][v] = after_port[i][v];
          level1[i][v] = after_level[i][v];
        end else begin
          valid = first_valid[i][v];
          head = first_head[i][v];
          port1[i][v] = first_head[i][v] ? first_port[i][v] : hold_port[i][v];
          level1[i][v] = first_head[i][v] ? first_level[i][v] : hold_level[i][v];
        end
        index = {port1[i][v], v[1], level1[i][v]};
        eligible1[i][v] = valid && (head ? head_ok[index] : body_ok[index]);
        urgent1[i][v] = eligible1[i][v] && hungry[port1[i][v]];
      end
      offer1[i] = (|urgent1[i]) ? urgent1[i] : eligible1[i];
    end
  end

  // Each input nominates a VC for this iteration and a spare one, the next in
  // round-robin order, for the second iteration.
  for (genvar i = 0; i < NUM_PORTS; i++) begin : input_first
    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) primary (
      .request       (offer1[i]),
      .priority_mask (in1_mask[i]),
      .grant         (select1[i]),
      .next_mask     (select1_next[i])
    );

    logic [NUM_VCS-1:0] open_out;
    for (genvar v = 0; v < NUM_VCS; v++) begin : open_vc
      assign open_out[v] = eligible1[i][v] && !select1[i][v] && !(|win1[port1[i][v]]);
    end
    assign rest1[i] = (|(open_out & urgent1[i])) ? (open_out & urgent1[i]) : (|open_out) ? open_out : (|(urgent1[i] & ~select1[i])) ? (urgent1[i] & ~select1[i]) : (eligible1[i] & ~select1[i]);

    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) spare (
      .request       (rest1[i]),
      .priority_mask (in1_mask[i]),
      .grant         (spare1[i]),
      .next_mask     (spare1_next[i])
    );
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      nominate1[i] = |offer1[i];
      nominate1_port[i] = 3'd0;
      nominate1_level[i] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        nominate1_port[i] = nominate1_port[i] | ({3{select1[i][v]}} & port1[i][v]);
        nominate1_level[i] = nominate1_level[i] | (select1[i][v] & level1[i][v]);
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        request1[o][i] = nominate1[i] && nominate1_port[i] == 3'(o);
      end
    end
  end

  // output arbiters
  for (genvar o = 0; o < NUM_PORTS; o++) begin : output_first
    round_robin_arbiter #(
      .WIDTH (NUM_PORTS)
    ) arbiter (
      .request       (request1[o]),
      .priority_mask (out1_mask[o]),
      .grant         (win1[o]),
      .next_mask     (win1_next[o])
    );
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      matched1[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        matched1[i] = matched1[i] | win1[o][i];
      end
    end
  end

  // first-stage matches and spare nominations
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      logic [2:0] spare_port_next;
      logic       spare_level_next;
      spare_port_next = 3'd0;
      spare_level_next = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        spare_port_next = spare_port_next | ({3{spare1[i][v]}} & port1[i][v]);
        spare_level_next = spare_level_next | (spare1[i][v] & level1[i][v]);
      end
      match_valid[i] <= matched1[i] && !rst;
      match_ahead[i] <= |(select1[i] & match_select[i]) && match_valid[i] && !match_ahead[i];
      match_select[i] <= select1[i];
      match_port[i] <= nominate1_port[i];
      match_level[i] <= nominate1_level[i];
      spare_valid[i] <= (|rest1[i]) && !rst;
      spare_select[i] <= spare1[i];
      spare_port[i] <= spare_port_next;
      spare_level[i] <= spare_level_next;
      if (rst) begin
        in1_mask[i] <= '0;
      end else if (matched1[i]) begin
        in1_mask[i] <= select1_next[i];
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      logic [1:0] winner_vc;
      winner_vc = 2'd0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        winner_vc = winner_vc | ({2{win1[o][i]}} & {match_vc_class(select1[i]), nominate1_level[i]});
      end
      match_out_valid[o] <= (|win1[o]) && !rst;
      toward_request[o] <= (|request1[o]) && !rst;
      match_out_vc[o] <= winner_vc;
      if (rst) begin
        out1_mask[o] <= '0;
      end else if (|win1[o]) begin
        out1_mask[o] <= win1_next[o];
      end
    end
  end

  // ==========================================================================
  // Second stage: match check, second iteration, credit qualify and spend
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  port2;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       level2;
  logic [NUM_PORTS-1:0]                    match_kept;
  logic [NUM_PORTS-1:0]                    spare_ready;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     request2;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win2;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win2_next;
  logic [NUM_PORTS-1:0]                    kept_at;
  logic [NUM_PORTS-1:0]                    second_ok;
  logic [NUM_PORTS-1:0]                    late_at;
  logic [NUM_PORTS-1:0]                    late;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       grant_select;
  logic [NUM_PORTS-1:0]                    grant_head;
  logic [NUM_PORTS-1:0]                    grant_long;
  logic [NUM_PORTS-1:0]                    grant_last;
  logic [NUM_PORTS-1:0][1:0]               grant_count;

  // A nomination still holds when its VC's head goes to the same output VC,
  // looked up at the nominated index so that the lookup starts at flops.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      logic       match_same;
      logic       spare_same;
      logic       match_head;
      logic       spare_head;
      logic [4:0] match_index;
      logic [4:0] spare_index;
      for (int v = 0; v < NUM_VCS; v++) begin
        port2[i][v] = second_head[i][v] ? second_port[i][v] : hold_port[i][v];
        level2[i][v] = second_head[i][v] ? second_level[i][v] : hold_level[i][v];
      end
      match_same = 1'b0;
      spare_same = 1'b0;
      match_head = 1'b0;
      spare_head = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        match_same = match_same | (match_select[i][v] && second_valid[i][v]
                                   && port2[i][v] == match_port[i] && level2[i][v] == match_level[i]);
        spare_same = spare_same | (spare_select[i][v] && second_valid[i][v]
                                   && port2[i][v] == spare_port[i] && level2[i][v] == spare_level[i]);
        match_head = match_head | (match_select[i][v] && second_head[i][v]);
        spare_head = spare_head | (spare_select[i][v] && second_head[i][v]);
      end
      match_index = {match_port[i], match_vc_class(match_select[i]), match_level[i]};
      spare_index = {spare_port[i], match_vc_class(spare_select[i]), spare_level[i]};
      match_kept[i] = match_valid[i] && match_same && (match_head ? head_ok[match_index] : body_ok[match_index]);

      // the output VC of the first-stage match at that output is kept out
      spare_ready[i] = spare_valid[i] && spare_same && (spare_head ? head_ok[spare_index] : body_ok[spare_index])
                       && !(match_out_valid[spare_port[i]]
                            && match_out_vc[spare_port[i]] == {match_vc_class(spare_select[i]), spare_level[i]});
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        request2[o][i] = spare_ready[i] && !match_kept[i] && spare_port[i] == 3'(o);
      end
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : output_second
    round_robin_arbiter #(
      .WIDTH (NUM_PORTS)
    ) arbiter (
      .request       (request2[o]),
      .priority_mask (out2_mask[o]),
      .grant         (win2[o]),
      .next_mask     (win2_next[o])
    );
  end

  // lane 0 takes the kept match, lane 1 the second iteration
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      kept_at[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        kept_at[o] = kept_at[o] | (match_kept[i] && match_port[i] == 3'(o));
      end
      second_ok[o] = !kept_at[o] || open_two[o];
      late_at[o] = (|win2[o]) && second_ok[o];
      grant_count[o] = 2'(kept_at[o]) + 2'(late_at[o]);
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      late[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        late[i] = late[i] | (win2[o][i] && second_ok[o]);
      end
      grant_valid[i] = match_kept[i] || late[i];
      grant_lane[i] = !match_kept[i];
      grant_vc[i] = match_kept[i] ? match_vc_number(match_select[i]) : match_vc_number(spare_select[i]);
      grant_port[i] = match_kept[i] ? match_port[i] : spare_port[i];
      grant_level[i] = match_kept[i] ? match_level[i] : spare_level[i];
      grant_select[i] = match_kept[i] ? match_select[i] : (late[i] ? spare_select[i] : '0);
      grant_head[i] = |(grant_select[i] & second_head[i]);
      grant_long[i] = |(grant_select[i] & second_long[i]);
      grant_last[i] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        grant_last[i] = grant_last[i] | (grant_select[i][v] && remaining[i][v] == 3'd1);
      end
    end
  end

  // spend, one per output VC and cycle
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < NUM_VCS; c++) begin
        logic late_spend;
        late_spend = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          late_spend = late_spend
                       | (win2[o][i] && {match_vc_class(spare_select[i]), spare_level[i]} == 2'(c));
        end
        spend[o*NUM_VCS+c] = (kept_at[o] && match_out_vc[o] == 2'(c)) || (late_spend && second_ok[o]);
      end
    end
  end

  // ==========================================================================
  // State updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rst) begin
          remaining[i][v] <= 3'd0;
        end else if (grant_select[i][v]) begin
          if (grant_head[i]) begin
            remaining[i][v] <= grant_long[i] ? 3'd4 : 3'd0;
            hold_port[i][v] <= grant_port[i];
            hold_level[i][v] <= grant_level[i];
          end else begin
            remaining[i][v] <= remaining[i][v] - 3'd1;
          end
        end
      end
    end
  end

  // output VC held from head grant to last grant
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_OUTPUT_VCS; w++) begin
      logic take;
      logic free;
      take = 1'b0;
      free = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant_valid[i] && {grant_port[i], grant_vc[i][1], grant_level[i]} == 5'(w)) begin
          take = take | (grant_head[i] && grant_long[i]);
          free = free | (!grant_head[i] && grant_last[i]);
        end
      end
      if (rst) begin
        ovc_busy[w] <= 1'b0;
      end else begin
        ovc_busy[w] <= (ovc_busy[w] && !free) || take;
      end
    end
  end

  // second-iteration pointers move on its grants
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (rst) begin
        out2_mask[o] <= '0;
      end else if (late_at[o]) begin
        out2_mask[o] <= win2_next[o];
      end
    end
  end

  // buffer occupancy predicted at arrival, and grants in flight
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (rst) begin
        predicted[o] <= '0;
        in_flight[o] <= 3'd0;
      end else begin
        predicted[o] <= predicted[o] + OCCUPANCY_W'(grant_count[o]) - OCCUPANCY_W'(predicted[o] != '0);
        in_flight[o] <= {in_flight[o][1:0], grant_count[o] != 2'd0};
      end
    end
  end

  // egress entries charged from grant until free_core shows the write
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst) begin
        egress_pending[e] <= 7'd0;
        egress_seen[e] <= '0;
      end else begin
        egress_pending[e] <= egress_pending[e] + 7'(grant_count[NUM_LOCAL+e])
                             - 7'(egress_seen[e][EGRESS_LAG-1]);
        egress_seen[e] <= {egress_seen[e][EGRESS_LAG-2:0], egress_write[e]};
      end
    end
  end

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      toward_output[o] = toward_request[o] || (|in_flight[o]);
      for (int i = 0; i < NUM_PORTS; i++) begin
        toward_output[o] = toward_output[o] || (spare_valid[i] && spare_port[i] == 3'(o));
      end
    end
  end

  assign busy = (|first_valid) || (|second_valid) || (|match_valid) || (|spare_valid) || (|in_flight)
                || (|predicted) || (|egress_pending) || (|egress_seen) || (|return_valid)
                || (|egress_credit) || cost_refresh || cfg_changed;

endmodule
