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

  // head of each input VC for both outcomes of the last grant, the flit
  // behind both, and the allocator's copy of the route stage register of
  // each input
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]             stay_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][TAG_W-1:0]  stay_tag,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]             move_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][TAG_W-1:0]  move_tag,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] stay_to,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] move_to,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]             skip_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]             skip_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]        skip_port,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]             incoming,
  input  logic [NUM_PORTS-1:0]                          incoming_head,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]           incoming_to,

  // grants, one per input
  output logic [NUM_PORTS-1:0]                    grant_valid,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]       grant_select,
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
  function automatic logic [1:0] vc_number(input logic [NUM_VCS-1:0] select);
    vc_number = {select[3] | select[2], select[3] | select[1]};
  endfunction

  function automatic logic vc_class(input logic [NUM_VCS-1:0] select);
    vc_class = select[3] | select[2];
  endfunction

  // Level of the flits that an input VC holds. A link port queues a flit on
  // a VC of its own level, and a global port every flit at level 1, so the
  // level bit of a tag is never read.
  function automatic logic vc_level(input int port, input int vc);
    vc_level = (port >= NUM_LOCAL) ? 1'b1 : vc[0];
  endfunction

  // copy of the qualifiers that the first stage of an input reads, one per
  // die edge: north links, west links, global ports
  function automatic int edge_group(input int port);
    edge_group = (port < 3) ? 0 : (port < NUM_LOCAL) ? 1 : 2;
  endfunction

  // Claimants of an output VC: every input, and a second one for each
  // global input, whose two VCs of a class share an output VC.
  localparam int CLAIMANTS = NUM_PORTS + NUM_PORTS - NUM_LOCAL;

  function automatic int claimant(input int port, input int vc);
    claimant = (port >= NUM_LOCAL && vc % 2 == 1) ? port + NUM_PORTS - NUM_LOCAL : port;
  endfunction

  // one-hot output VC {class, level} of a one-hot input VC select
  function automatic logic [NUM_VCS-1:0] output_vc_line(input int port, input logic [NUM_VCS-1:0] select);
    if (port >= NUM_LOCAL) begin
      output_vc_line = {select[3] | select[2], 1'b0, select[1] | select[0], 1'b0};
    end else begin
      output_vc_line = select;
    end
  endfunction

  function automatic logic [2:0] port_number(input logic [NUM_PORTS-1:0] to);
    port_number = {to[4] | to[5] | to[6] | to[7], to[2] | to[3] | to[6] | to[7], to[1] | to[3] | to[5] | to[7]};
  endfunction

  // qualifier of the output VC {class, level} at a one-hot output port
  function automatic logic lookup(input logic [NUM_PORTS-1:0] to, input logic class_bit, input logic level_bit,
                                  input logic [NUM_OUTPUT_VCS-1:0] ready);
    lookup = 1'b0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      lookup = lookup | (to[o] & ready[{3'(o), class_bit, level_bit}]);
    end
  endfunction

  // head or body qualifier of a flit at a one-hot output port, both looked
  // up before the head flag selects
  function automatic logic ready_at(input logic [NUM_PORTS-1:0] to, input logic head, input logic class_bit,
                                    input logic level_bit, input logic [NUM_OUTPUT_VCS-1:0] head_ready,
                                    input logic [NUM_OUTPUT_VCS-1:0] body_ready);
    ready_at = head ? lookup(to, class_bit, level_bit, head_ready) : lookup(to, class_bit, level_bit, body_ready);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  remaining;
  logic [NUM_OUTPUT_VCS-1:0]               ovc_busy;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       in1_mask;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     out1_last;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     out2_mask;

  logic [NUM_PORTS-1:0]                    match_valid;
  logic [NUM_PORTS-1:0]                    match_kept;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       match_select;
  logic [NUM_PORTS-1:0][2:0]               match_port;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     match_to;
  logic [NUM_PORTS-1:0]                    match_level;
  logic [NUM_PORTS-1:0]                    match_lane;
  logic [NUM_PORTS-1:0][1:0]               match_out_valid;
  logic [NUM_PORTS-1:0][1:0][NUM_VCS-1:0]  match_out_vc;
  logic [NUM_PORTS-1:0]                    spare_valid;
  logic [NUM_PORTS-1:0]                    toward_request;
  logic [NUM_PORTS-1:0]                    match_ahead;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       match_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       spare_select;
  logic [NUM_PORTS-1:0][2:0]               spare_port;
  logic [NUM_PORTS-1:0]                    spare_level;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     spare_to;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  target_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] target_to;

  logic [NUM_PORTS-1:0][OCCUPANCY_W-1:0]   predicted;
  logic [NUM_PORTS-1:0][OCCUPANCY_W-1:0]   predicted_next;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     hungry_at;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       granted_last;
  logic [NUM_PORTS-1:0][2:0]               in_flight;
  logic [1:0][6:0]                         egress_pending;
  logic [1:0][EGRESS_LAG-1:0]              egress_seen;

  // ==========================================================================
  // Credit counters and weighted costs
  // ==========================================================================

  logic [NUM_OUTPUT_VCS-1:0][1:0]           credit_increment;
  logic [NUM_OUTPUT_VCS-1:0]                spend;
  logic [NUM_OUTPUT_VCS-1:0][CREDIT_W-1:0]  credit_count;
  logic [NUM_OUTPUT_VCS-1:0]                nonzero_keep;
  logic [NUM_OUTPUT_VCS-1:0]                nonzero_spend;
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
    .nonzero_keep  (nonzero_keep),
    .nonzero_spend (nonzero_spend),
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

  logic [NUM_PORTS-1:0] open_two;
  logic [1:0]           egress_one_next;
  logic [1:0]           egress_two;

  // The egress space is compared a cycle ahead to keep the compare off the
  // grant path. Free entries less charges drop by at most three in a cycle
  // (two grants and one write seen in free_core first), hence the margin.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      egress_one_next[e] = !rst && ({1'b0, egress_free[e]} > {1'b0, egress_pending[e]} + 8'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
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
      if (o >= NUM_LOCAL) begin
        open_two[o] = open_two[o] && egress_two[o-NUM_LOCAL];
      end
    end
  end

  // A head needs a free output VC, every flit a credit and output space.
  // Outputs that would idle without a grant in this cycle are marked hungry.
  // The first stage offers flits of packets already under way first, which
  // frees their output VCs sooner, then flits for hungry outputs.
  logic [NUM_PORTS-1:0]       hungry_next;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : output_hunger
    assign hungry_next[o] = (predicted_next[o] <= OCCUPANCY_W'(1));
  end

  // Every input reads its own copy of the hungry flags, which keeps a
  // buffer tree across the allocator off the start of the first stage.
  for (genvar i = 0; i < NUM_PORTS; i++) begin : hunger_copy
    register_copy #(
      .WIDTH (NUM_PORTS)
    ) copy (
      .clk (clk),
      .d   (hungry_next),
      .q   (hungry_at[i])
    );
  end

  // last grant of each input VC, as the input port registers it
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        granted_last[i][v] <= grant_select[i][v] && !rst;
      end
    end
  end

  // Both qualifiers are registered from the next credit, space and busy
  // state, so that every lookup starts at a flop. Credit returns keep the
  // allocator clock running, so the flops never miss a count change. The
  // flops are written at the end of the second stage.
  logic [NUM_OUTPUT_VCS-1:0]        keep_ok;
  logic [NUM_OUTPUT_VCS-1:0]        spend_ok;
  logic [NUM_OUTPUT_VCS-1:0]        body_next;
  logic [NUM_OUTPUT_VCS-1:0]        head_next;
  logic [NUM_OUTPUT_VCS-1:0]        busy_next;
  logic [NUM_OUTPUT_VCS-1:0]        head_ok;
  logic [NUM_OUTPUT_VCS-1:0]        body_ok;
  logic [2:0][NUM_OUTPUT_VCS-1:0]   head_free_first;
  logic [2:0][NUM_OUTPUT_VCS-1:0]   body_ok_first;
  logic [NUM_OUTPUT_VCS-1:0]        claimed;

  // Declared ahead of the qualifier copies that read it, because synthesis
  // takes a name first met in a port connection as a new implicit net.
  logic [NUM_OUTPUT_VCS-1:0]        claimed_next;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0] owned;

  for (genvar w = 0; w < NUM_OUTPUT_VCS; w++) begin : output_vc_ready
    localparam int PORT = w / NUM_VCS;
    logic space_next;

    if (PORT >= NUM_LOCAL) begin : egress_space
      assign space_next = egress_one_next[PORT-NUM_LOCAL];
    end else begin : buffer_space
      assign space_next = 1'b1;
    end
    assign keep_ok[w] = nonzero_keep[w] && space_next;
    assign spend_ok[w] = nonzero_spend[w] && space_next;
  end

  // ==========================================================================
  // First stage: nominations and first switch iteration
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  port1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       level1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       eligible1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       urgent1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       continuing;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       rest1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       select1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       select1_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       spare1;
  logic [NUM_PORTS-1:0][2:0]               nominate1_port;
  logic [NUM_PORTS-1:0]                    nominate1_level;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     request1;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win1;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win1b;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       win1_vc;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       win1b_vc;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] to1;
  logic [NUM_PORTS-1:0]                    lane1_of;
  logic [NUM_PORTS-1:0]                    matched1;

  // Candidate heads of every VC, each looked up from its own flops. The
  // first-stage head qualifier is closed on claimed VCs, so the owner's
  // head reads the second stage's recheck of the same head instead. A
  // guessed VC's target came from a pick, so it is one-hot like the
  // candidates, and their ports are compared as an overlap.
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  stay_ready;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  stay_hungry;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  move_ready;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  move_hungry;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  incoming_ready;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  incoming_hungry;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  target_claimed;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  still_ready;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  move_same;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  incoming_same;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic class_bit;
        logic level_bit;
        class_bit = v[1];
        level_bit = vc_level(i, v);
        stay_ready[i][v] = ready_at(stay_to[i][v], stay_tag[i][v][TAG_HEAD], class_bit, level_bit,
                                    head_free_first[edge_group(i)], body_ok_first[edge_group(i)]);
        move_ready[i][v] = ready_at(move_to[i][v], move_tag[i][v][TAG_HEAD], class_bit, level_bit,
                                    head_free_first[edge_group(i)], body_ok_first[edge_group(i)]);
        incoming_ready[i][v] = ready_at(incoming_to[i], incoming_head[i], class_bit, level_bit,
                                        head_free_first[edge_group(i)], body_ok_first[edge_group(i)]);
        target_claimed[i][v] = lookup(target_to[i][v], class_bit, level_bit, claimed);
        move_same[i][v] = |(move_to[i][v] & target_to[i][v]);
        incoming_same[i][v] = |(incoming_to[i] & target_to[i][v]);
        stay_hungry[i][v] = |(stay_to[i][v] & hungry_at[i]);
        move_hungry[i][v] = |(move_to[i][v] & hungry_at[i]);
        incoming_hungry[i][v] = |(incoming_to[i] & hungry_at[i]);
      end
    end
  end

  // The first stage matches for the cycle after the second stage, so a VC
  // matched in the second stage now is expected to be granted there and the
  // first stage offers the flit behind it. With the last grant that flit is
  // the third in the queue (skip), which is offered only when it goes to the
  // output of the flit ahead of it. A match made on a guess that failed is
  // not guessed on again, which ends a run of wrong guesses after one cycle.
  // A lane-1 match is not guessed on when its VC holds no flit behind it.
  // Such a match is dropped on a lane clash, and the guess would then leave
  // the input with no request, so that its output's round robin passed it.
  // The incoming flit stands in for a place that the queue does not hold
  // yet. Every candidate is qualified from its own lookups, and the pick
  // only selects, to keep it off the lookups.
  //
  // The head behind the last flit of a packet may take the output VC that
  // the packet frees in the second stage now, unless another input holds
  // the claim on that VC. Only a guessed candidate can be that head, so the
  // stay candidate never needs it. The second stage's recheck and the claim
  // lookup come late, so they enter the qualifiers last.
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  guess1;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  head1;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic guess;
        logic one_ahead;
        logic pick_stay;
        logic pick_move;
        logic pick_skip;
        logic pick_incoming;
        logic skip_fits;
        logic skip_ready;
        logic release_last;
        logic release_move;
        logic release_incoming;
        logic owner_stay;
        logic behind;
        behind = granted_last[i][v] ? skip_valid[i][v] || (incoming[i][v] && move_valid[i][v])
                                    : move_valid[i][v] || incoming[i][v];
        guess = match_valid[i] && match_select[i][v] && !(match_ahead[i] && !granted_last[i][v])
                && !(match_lane[i] && !behind);
        one_ahead = granted_last[i][v] != guess;
        pick_stay = !granted_last[i][v] && !guess && stay_valid[i][v];
        pick_move = one_ahead && move_valid[i][v];
        pick_skip = granted_last[i][v] && guess && skip_valid[i][v];
        pick_incoming = incoming[i][v]
                        && ((!granted_last[i][v] && !guess && !stay_valid[i][v])
                            || (one_ahead && !move_valid[i][v] && stay_valid[i][v])
                            || (granted_last[i][v] && guess && !skip_valid[i][v] && move_valid[i][v]));

        // qualifiers from the first stage's own lookups
        skip_fits = (skip_port[i][v] == move_tag[i][v][TAG_PORT +: 3]);
        skip_ready = skip_fits && move_ready[i][v] && !(skip_head[i][v] && !move_tag[i][v][TAG_HEAD]);

        // candidates that need the recheck
        owner_stay = pick_stay && owned[i][v];
        release_last = guess && remaining[i][v] == 3'd1;
        release_move = release_last && move_same[i][v]
                       && ((pick_move && move_tag[i][v][TAG_HEAD]) || (pick_skip && skip_fits && skip_head[i][v]));
        release_incoming = release_last && pick_incoming && incoming_head[i] && incoming_same[i][v];

        guess1[i][v] = guess;
        head1[i][v] = (pick_stay && stay_tag[i][v][TAG_HEAD]) || (pick_move && move_tag[i][v][TAG_HEAD])
                      || (pick_skip && skip_head[i][v]) || (pick_incoming && incoming_head[i]);
        eligible1[i][v] = (pick_stay && stay_ready[i][v]) || (pick_move && move_ready[i][v])
                          || (pick_skip && skip_ready) || (pick_incoming && incoming_ready[i][v])
                          || (still_ready[i][v] && (owner_stay || ((release_move || release_incoming)
                                                                   && !target_claimed[i][v])));
        urgent1[i][v] = (pick_stay && stay_ready[i][v] && stay_hungry[i][v])
                        || ((pick_move && move_ready[i][v] || pick_skip && skip_ready) && move_hungry[i][v])
                        || (pick_incoming && incoming_ready[i][v] && incoming_hungry[i][v])
                        || (still_ready[i][v] && ((owner_stay && stay_hungry[i][v])
                                                  || (((release_move && move_hungry[i][v])
                                                       || (release_incoming && incoming_hungry[i][v]))
                                                      && !target_claimed[i][v])));
        port1[i][v] = ({3{pick_stay}} & stay_tag[i][v][TAG_PORT +: 3])
                      | ({3{pick_move || pick_skip}} & move_tag[i][v][TAG_PORT +: 3])
                      | ({3{pick_incoming}} & port_number(incoming_to[i]));
        level1[i][v] = vc_level(i, v);
        to1[i][v] = ({NUM_PORTS{pick_stay}} & stay_to[i][v]) | ({NUM_PORTS{pick_move || pick_skip}} & move_to[i][v])
                    | ({NUM_PORTS{pick_incoming}} & incoming_to[i]);
        continuing[i][v] = eligible1[i][v] && (!head1[i][v] || (pick_stay && owned[i][v]));
      end
    end
  end

  // Each input nominates a VC for this iteration and a spare one for the
  // second iteration. Flits of packets under way come first, then flits for
  // hungry outputs. The spare prefers an output that no nomination wanted in
  // the last cycle, which keeps it off the end of the first iteration.
  for (genvar i = 0; i < NUM_PORTS; i++) begin : input_first
    logic [NUM_VCS-1:0]  continuing_grant;
    logic [NUM_VCS-1:0]  continuing_next;
    logic [NUM_VCS-1:0]  urgent_grant;
    logic [NUM_VCS-1:0]  urgent_next;
    logic [NUM_VCS-1:0]  eligible_grant;
    logic [NUM_VCS-1:0]  eligible_next;

    // one arbiter per offer class, the class picked after arbitration
    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) continuing_arbiter (
      .request       (continuing[i]),
      .priority_mask (in1_mask[i]),
      .grant         (continuing_grant),
      .next_mask     (continuing_next)
    );

    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) urgent_arbiter (
      .request       (urgent1[i]),
      .priority_mask (in1_mask[i]),
      .grant         (urgent_grant),
      .next_mask     (urgent_next)
    );

    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) eligible_arbiter (
      .request       (eligible1[i]),
      .priority_mask (in1_mask[i]),
      .grant         (eligible_grant),
      .next_mask     (eligible_next)
    );

    always_comb begin
      if (|continuing[i]) begin
        select1[i] = continuing_grant;
        select1_next[i] = continuing_next;
      end else if (|urgent1[i]) begin
        select1[i] = urgent_grant;
        select1_next[i] = urgent_next;
      end else begin
        select1[i] = eligible_grant;
        select1_next[i] = eligible_next;
      end
    end

    // The spare is formed for each VC that the primary could take and then
    // picked by the primary grant, to keep the two arbiters side by side.
    logic [NUM_VCS-1:0]               open_out;
    logic [NUM_VCS-1:0][NUM_VCS-1:0]  rest_if;
    logic [NUM_VCS-1:0][NUM_VCS-1:0]  spare_if;

    for (genvar v = 0; v < NUM_VCS; v++) begin : open_vc
      assign open_out[v] = eligible1[i][v] && !(|(to1[i][v] & toward_request));
    end

    for (genvar p = 0; p < NUM_VCS; p++) begin : spare_choice
      localparam logic [NUM_VCS-1:0] OTHERS = ~(NUM_VCS'(1) << p);

      always_comb begin
        if (|(open_out & urgent1[i] & OTHERS)) begin
          rest_if[p] = open_out & urgent1[i] & OTHERS;
        end else if (|(open_out & OTHERS)) begin
          rest_if[p] = open_out & OTHERS;
        end else if (|(urgent1[i] & OTHERS)) begin
          rest_if[p] = urgent1[i] & OTHERS;
        end else begin
          rest_if[p] = eligible1[i] & OTHERS;
        end
      end

      round_robin_arbiter #(
        .WIDTH (NUM_VCS)
      ) spare (
        .request       (rest_if[p]),
        .priority_mask (in1_mask[i]),
        .grant         (spare_if[p]),
        .next_mask     ()
      );
    end

    always_comb begin
      rest1[i] = '0;
      spare1[i] = '0;
      for (int p = 0; p < NUM_VCS; p++) begin
        rest1[i] = rest1[i] | ({NUM_VCS{select1[i][p]}} & rest_if[p]);
        spare1[i] = spare1[i] | ({NUM_VCS{select1[i][p]}} & spare_if[p]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      nominate1_port[i] = 3'd0;
      nominate1_level[i] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        nominate1_port[i] = nominate1_port[i] | ({3{select1[i][v]}} & port1[i][v]);
        nominate1_level[i] = nominate1_level[i] | (select1[i][v] & level1[i][v]);
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        request1[o][i] = 1'b0;
        for (int v = 0; v < NUM_VCS; v++) begin
          request1[o][i] = request1[o][i] | (select1[i][v] && to1[i][v][o]);
        end
      end
    end
  end

  // Each output takes the first two inputs in round-robin order, the second
  // for lane 1 when the output has room for two flits. A second input on the
  // output VC of the first is dropped in the second stage. The pointer is
  // kept as the last first winner, and its mask is formed at the start of the
  // cycle where it waits for the requests anyway.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : output_first
    logic [NUM_PORTS-1:0] out1_mask;
    logic [NUM_PORTS-1:0] second_pick;

    always_comb begin
      out1_mask = out1_last[o] << 1;
      for (int step = 1; step < NUM_PORTS; step = step * 2) begin
        out1_mask = out1_mask | (out1_mask << step);
      end
    end

    round_robin_pair #(
      .WIDTH (NUM_PORTS)
    ) arbiter (
      .request       (request1[o]),
      .priority_mask (out1_mask),
      .first         (win1[o]),
      .second        (second_pick)
    );

    assign win1b[o] = open_two[o] ? second_pick : '0;

    always_comb begin
      win1_vc[o] = '0;
      win1b_vc[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        win1_vc[o] = win1_vc[o] | ({NUM_VCS{win1[o][i]}} & output_vc_line(i, select1[i]));
        win1b_vc[o] = win1b_vc[o] | ({NUM_VCS{win1b[o][i]}} & output_vc_line(i, select1[i]));
      end
    end
  end

  // An output with a request has a first winner, and one with two requests
  // a second, so the match flags of an output need not wait for its arbiter.
  logic [NUM_PORTS-1:0] request_two;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      logic below;
      below = 1'b0;
      request_two[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        request_two[o] = request_two[o] | (request1[o][i] & below);
        below = below | request1[o][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      matched1[i] = 1'b0;
      lane1_of[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        matched1[i] = matched1[i] | win1[o][i] | win1b[o][i];
        lane1_of[i] = lane1_of[i] | win1b[o][i];
      end
    end
  end

  // first-stage matches and spare nominations
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        target_port[i][v] <= port1[i][v];
        target_to[i][v] <= to1[i][v];
      end
      match_valid[i] <= matched1[i] && !rst;
      match_lane[i] <= lane1_of[i];
      match_ahead[i] <= |(select1[i] & guess1[i]);
      match_select[i] <= select1[i];
      match_port[i] <= nominate1_port[i];
      match_level[i] <= nominate1_level[i];
      for (int o = 0; o < NUM_PORTS; o++) begin
        match_to[i][o] <= request1[o][i];
      end
      spare_valid[i] <= (|rest1[i]) && !rst;
      spare_select[i] <= spare1[i];
      match_next[i] <= select1_next[i];

      // A match dropped in the second stage costs its VC no turn.
      if (rst) begin
        in1_mask[i] <= '0;
      end else if (match_kept[i]) begin
        in1_mask[i] <= match_next[i];
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      match_out_valid[o][0] <= (|request1[o]) && !rst;
      match_out_valid[o][1] <= request_two[o] && open_two[o] && !rst;
      match_out_vc[o][0] <= win1_vc[o];
      match_out_vc[o][1] <= win1b_vc[o];
      toward_request[o] <= (|request1[o]) && !rst;

      // an arbiter with any request has a first winner
      if (rst) begin
        out1_last[o] <= '0;
      end else if (|request1[o]) begin
        out1_last[o] <= win1[o];
      end
    end
  end

  // ==========================================================================
  // Second stage: match check, second iteration, credit qualify and spend
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       second_head;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       second_long;
  logic [NUM_PORTS-1:0]                    lane_open;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       vc_clear;
  logic [NUM_PORTS-1:0]                    spare_ready;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     request2;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win2;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     win2_next;
  logic [NUM_PORTS-1:0][1:0]               kept_at;
  logic [NUM_PORTS-1:0]                    lane_clash;
  logic [NUM_VCS-1:0][NUM_PORTS-1:0]       out_vc_matched;
  logic [NUM_PORTS-1:0]                    second_ok;
  logic [NUM_PORTS-1:0]                    late_at;
  logic [NUM_PORTS-1:0]                    late;
  logic [NUM_PORTS-1:0]                    match_take;
  logic [NUM_PORTS-1:0]                    spare_take;
  logic [NUM_PORTS-1:0]                    match_free;
  logic [NUM_PORTS-1:0]                    spare_free;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][2:0]  remaining_next;
  logic [NUM_PORTS-1:0][OCCUPANCY_W-1:0]   predicted_kept;
  logic [1:0][6:0]                         egress_kept;
  logic [NUM_PORTS-1:0][1:0]               grant_count;

  // The spare is registered as a VC select beside the targets of every VC,
  // which keeps the target mux off the end of the first stage.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      spare_port[i] = 3'd0;
      spare_level[i] = 1'b0;
      spare_to[i] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        spare_port[i] = spare_port[i] | ({3{spare_select[i][v]}} & target_port[i][v]);
        spare_level[i] = spare_level[i] | (spare_select[i][v] & vc_level(i, v));
        spare_to[i] = spare_to[i] | ({NUM_PORTS{spare_select[i][v]}} & target_to[i][v]);
      end
    end
  end

  // first-stage matches by output and output VC
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      lane_clash[o] = match_out_valid[o][0] && (|(match_out_vc[o][1] & match_out_vc[o][0]));
      for (int c = 0; c < NUM_VCS; c++) begin
        out_vc_matched[c][o] = (match_out_valid[o][0] && match_out_vc[o][0][c])
                               || (match_out_valid[o][1] && match_out_vc[o][1][c]);
      end
    end
  end

  // A nomination still holds when its VC's head goes to the same output VC.
  // Every VC is checked against its own registered target, with the lookups
  // of the first stage, and the nominations only select the results.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic stay_same;
        logic move_same;
        logic stay_fits;
        logic move_fits;
        logic [NUM_PORTS-1:0] matched_here;
        second_head[i][v] = granted_last[i][v] ? move_tag[i][v][TAG_HEAD] : stay_tag[i][v][TAG_HEAD];
        second_long[i][v] = granted_last[i][v] ? move_tag[i][v][TAG_LONG] : stay_tag[i][v][TAG_LONG];
        stay_same = stay_valid[i][v] && (|(stay_to[i][v] & target_to[i][v]));
        move_same = move_valid[i][v] && (|(move_to[i][v] & target_to[i][v]));

        // Both outcomes of the last grant are checked and the grant flag
        // selects, since the recheck also feeds the first stage.
        stay_fits = stay_same && ready_at(target_to[i][v], stay_tag[i][v][TAG_HEAD], v[1], vc_level(i, v),
                                          head_ok, body_ok);
        move_fits = move_same && ready_at(target_to[i][v], move_tag[i][v][TAG_HEAD], v[1], vc_level(i, v),
                                          head_ok, body_ok);
        still_ready[i][v] = granted_last[i][v] ? move_fits : stay_fits;
        matched_here = out_vc_matched[{v[1], vc_level(i, v)}];
        vc_clear[i][v] = !(|(target_to[i][v] & matched_here));
      end

      // A lane-1 match needs room for two flits and an output VC apart from
      // lane 0's. The match's own output is read from its request, so each
      // lane flag of an output has one load per input.
      lane_open[i] = |(match_to[i] & open_two & ~lane_clash);
      match_kept[i] = match_valid[i] && (|(match_select[i] & still_ready[i])) && (!match_lane[i] || lane_open[i]);

      // the output VC of the first-stage match at that output is kept out
      spare_ready[i] = spare_valid[i] && (|(spare_select[i] & still_ready[i] & vc_clear[i]));
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        request2[o][i] = spare_ready[i] && !match_kept[i] && spare_to[i][o];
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

  // Kept matches keep their lanes, the second iteration takes a free one.
  // An arbiter with any request has a winner, so the late grant of an output
  // is taken from its requests.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int l = 0; l < 2; l++) begin
        kept_at[o][l] = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          kept_at[o][l] = kept_at[o][l] | (match_kept[i] && match_to[i][o] && match_lane[i] == 1'(l));
        end
      end
      second_ok[o] = !(kept_at[o][0] && kept_at[o][1]) && (!(kept_at[o][0] || kept_at[o][1]) || open_two[o]);
      late_at[o] = (|request2[o]) && second_ok[o];
      grant_count[o] = 2'(kept_at[o][0]) + 2'(kept_at[o][1]) + 2'(late_at[o]);
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      logic spare_lane;
      late[i] = 1'b0;
      spare_lane = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        late[i] = late[i] | (win2[o][i] && second_ok[o]);
        spare_lane = spare_lane | (spare_to[i][o] && kept_at[o][0]);
      end
      grant_valid[i] = match_kept[i] || late[i];
      grant_lane[i] = match_kept[i] ? match_lane[i] : spare_lane;
      grant_vc[i] = match_kept[i] ? vc_number(match_select[i]) : vc_number(spare_select[i]);
      grant_port[i] = match_kept[i] ? match_port[i] : spare_port[i];
      grant_level[i] = match_kept[i] ? match_level[i] : spare_level[i];
      grant_select[i] = ({NUM_VCS{match_kept[i]}} & match_select[i]) | ({NUM_VCS{late[i]}} & spare_select[i]);
    end
  end

  // Output VC take and release per nomination, formed before the grant is
  // known so that the late grant only selects them.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      match_take[i] = |(match_select[i] & second_head[i] & second_long[i]);
      spare_take[i] = |(spare_select[i] & second_head[i] & second_long[i]);
      match_free[i] = 1'b0;
      spare_free[i] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        match_free[i] = match_free[i] | (match_select[i][v] && !second_head[i][v] && remaining[i][v] == 3'd1);
        spare_free[i] = spare_free[i] | (spare_select[i][v] && !second_head[i][v] && remaining[i][v] == 3'd1);
        if (second_head[i][v]) begin
          remaining_next[i][v] = second_long[i][v] ? 3'd4 : 3'd0;
        end else begin
          remaining_next[i][v] = remaining[i][v] - 3'd1;
        end
      end
    end
  end

  // Spend, busy and qualifiers of every output VC are formed for each input
  // that can win the second iteration at its port and for no late grant,
  // so that the late grant only selects the outcome.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < NUM_VCS; c++) begin
        int   w;
        logic kept_take;
        logic kept_free;
        logic kept_spend;
        logic kept_busy;
        logic kept_body;
        logic none;
        w = o * NUM_VCS + c;
        kept_take = 1'b0;
        kept_free = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          if (match_to[i][o] && {vc_class(match_select[i]), match_level[i]} == 2'(c)) begin
            kept_take = kept_take | (match_kept[i] && match_take[i]);
            kept_free = kept_free | (match_kept[i] && match_free[i]);
          end
        end
        kept_spend = (kept_at[o][0] && match_out_vc[o][0][c]) || (kept_at[o][1] && match_out_vc[o][1][c]);
        kept_busy = (ovc_busy[w] && !kept_free) || kept_take;
        kept_body = kept_spend ? spend_ok[w] : keep_ok[w];

        none = !(|request2[o]);
        spend[w] = kept_spend;
        busy_next[w] = none && kept_busy;
        body_next[w] = none && kept_body;
        head_next[w] = none && kept_body && !kept_busy;
        for (int i = 0; i < NUM_PORTS; i++) begin
          logic hit;
          logic late_busy;
          logic late_body;
          hit = second_ok[o] && {vc_class(spare_select[i]), spare_level[i]} == 2'(c);
          late_busy = (ovc_busy[w] && !(kept_free || (hit && spare_free[i])))
                      || kept_take || (hit && spare_take[i]);
          late_body = (kept_spend || hit) ? spend_ok[w] : keep_ok[w];
          spend[w] = spend[w] | (win2[o][i] && hit);
          busy_next[w] = busy_next[w] | (win2[o][i] && late_busy);
          body_next[w] = body_next[w] | (win2[o][i] && late_body);
          head_next[w] = head_next[w] | (win2[o][i] && late_body && !late_busy);
        end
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
          remaining[i][v] <= remaining_next[i][v];
        end
      end
    end
  end

  // qualifiers, and output VCs held from head grant to last grant
  logic [NUM_OUTPUT_VCS-1:0] ready_reset;
  logic [NUM_OUTPUT_VCS-1:0] body_load;
  logic [NUM_OUTPUT_VCS-1:0] head_load;

  for (genvar w = 0; w < NUM_OUTPUT_VCS; w++) begin : ready_reset_value
    assign ready_reset[w] = (w / NUM_VCS < NUM_LOCAL);
  end

  assign body_load = rst ? ready_reset : body_next;
  assign head_load = rst ? ready_reset : head_next;

  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_OUTPUT_VCS; w++) begin
      ovc_busy[w] <= busy_next[w] && !rst;
    end
  end

  // The second stage reads these flops. The first stage reads its own copy
  // of both qualifiers at each die edge, so no flop drives every lookup, and
  // its head qualifier is closed on claimed VCs.
  always_ff @(posedge clk) begin
    head_ok <= head_load;
    body_ok <= body_load;
  end

  for (genvar g = 0; g < 3; g++) begin : ready_copy
    register_copy #(
      .WIDTH (2 * NUM_OUTPUT_VCS)
    ) copy (
      .clk (clk),
      .d   ({head_load & ~claimed_next, body_load}),
      .q   ({head_free_first[g], body_ok_first[g]})
    );
  end

  // ==========================================================================
  // Output VC claims
  // ==========================================================================

  // While an output VC is held, or still claimed, the next owner is picked
  // among the input VCs whose queue head waits for it, and only that head
  // may take the VC. The pick counts on from the owner, or with no owner
  // from the head granted on the VC in the last cycle, so that it goes on
  // from the last grant of either phase. Neither needs a pointer, because
  // the owner flag of a granted head is still set in the cycle in which its
  // claim passes on, and the stay register still holds a head granted in
  // the last cycle.
  //
  // A level-1 output VC counts by input, in the cyclic order of the switch
  // allocator starting at input 6, and the two VCs of a global input share
  // one turn, the less recently granted one first, so the claims go on in
  // the order in which the free VC was served.
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                waiting;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                marked;
  logic [NUM_OUTPUT_VCS-1:0][CLAIMANTS-1:0]         claim_won;
  logic [NUM_PORTS-NUM_LOCAL-1:0][1:0]              odd_first;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        waiting[i][v] = stay_valid[i][v] && stay_tag[i][v][TAG_HEAD] && !granted_last[i][v];
        marked[i][v] = owned[i][v] || (granted_last[i][v] && stay_tag[i][v][TAG_HEAD]);
      end
    end
  end

  // last granted VC of each global VC pair
  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_PORTS - NUM_LOCAL; g++) begin
      for (int c = 0; c < 2; c++) begin
        if (rst) begin
          odd_first[g][c] <= 1'b0;
        end else if (granted_last[NUM_LOCAL+g][2*c]) begin
          odd_first[g][c] <= 1'b1;
        end else if (granted_last[NUM_LOCAL+g][2*c+1]) begin
          odd_first[g][c] <= 1'b0;
        end
      end
    end
  end

  for (genvar w = 0; w < NUM_OUTPUT_VCS; w++) begin : output_vc_claim
    localparam int PORT = w / NUM_VCS;
    localparam logic [1:0] CLASS_LEVEL = 2'(w % NUM_VCS);

    logic [CLAIMANTS-1:0] pending;
    logic [CLAIMANTS-1:0] anchor;
    logic                 hold;
    logic                 pass;

    // A waiting head is never granted in the last cycle, so the anchor of
    // a pending head is its owner flag.
    always_comb begin
      pending = '0;
      anchor = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if ({v[1], vc_level(i, v)} == CLASS_LEVEL) begin
            pending[claimant(i, v)] = waiting[i][v] && stay_to[i][v][PORT];
            anchor[claimant(i, v)] = marked[i][v] && stay_to[i][v][PORT];
          end
        end
      end
      hold = |(pending & anchor);
      pass = !hold && (ovc_busy[w] || claimed[w]);
    end

    assign claimed_next[w] = (|pending) && (hold || ovc_busy[w] || claimed[w]);

    if (CLASS_LEVEL[0] == 1'b0) begin : by_claimant
      logic [CLAIMANTS-1:0] above;
      logic [CLAIMANTS-1:0] winner;

      always_comb begin
        above = anchor << 1;
        for (int step = 1; step < CLAIMANTS; step = step * 2) begin
          above = above | (above << step);
        end
      end

      round_robin_arbiter #(
        .WIDTH (CLAIMANTS)
      ) arbiter (
        .request       (pending),
        .priority_mask (above),
        .grant         (winner),
        .next_mask     ()
      );

      assign claim_won[w] = {CLAIMANTS{pass}} & winner;
    end else begin : by_input
      localparam int CLASS = int'(CLASS_LEVEL[1]);

      // Position k of the arbiter is input (k + 6) mod 8. With no anchor the
      // order starts at the global inputs, whose second VC would otherwise
      // wait through most of two turns of the link inputs.
      logic [NUM_PORTS-1:0]           request;
      logic [NUM_PORTS-1:0]           turn;
      logic [NUM_PORTS-1:0]           above;
      logic [NUM_PORTS-1:0]           winner;
      logic [NUM_PORTS-NUM_LOCAL-1:0] even_pick;

      always_comb begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          request[(i + 2) % NUM_PORTS] = pending[claimant(i, 2*CLASS+1)];
          turn[(i + 2) % NUM_PORTS] = anchor[claimant(i, 2*CLASS+1)];
        end
        for (int g = 0; g < NUM_PORTS - NUM_LOCAL; g++) begin
          request[g] = request[g] | pending[claimant(NUM_LOCAL+g, 2*CLASS)];
          turn[g] = turn[g] | anchor[claimant(NUM_LOCAL+g, 2*CLASS)];
          even_pick[g] = pending[claimant(NUM_LOCAL+g, 2*CLASS)]
                         && !(pending[claimant(NUM_LOCAL+g, 2*CLASS+1)] && odd_first[g][CLASS]);
        end
        above = turn << 1;
        for (int step = 1; step < NUM_PORTS; step = step * 2) begin
          above = above | (above << step);
        end
      end

      round_robin_arbiter #(
        .WIDTH (NUM_PORTS)
      ) arbiter (
        .request       (request),
        .priority_mask (above),
        .grant         (winner),
        .next_mask     ()
      );

      always_comb begin
        claim_won[w] = '0;
        for (int i = 0; i < NUM_LOCAL; i++) begin
          claim_won[w][claimant(i, 2*CLASS+1)] = pass && winner[(i + 2) % NUM_PORTS];
        end
        for (int g = 0; g < NUM_PORTS - NUM_LOCAL; g++) begin
          claim_won[w][claimant(NUM_LOCAL+g, 2*CLASS)] = pass && winner[g] && even_pick[g];
          claim_won[w][claimant(NUM_LOCAL+g, 2*CLASS+1)] = pass && winner[g] && !even_pick[g];
        end
      end
    end
  end

  // The claim flags are registered from the claims formed at the last edge,
  // which keeps the OR of every owner off the first stage. They equal the
  // owner flags at their heads' ports, because an owner's head has waited
  // and so keeps its port at the next edge.
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_OUTPUT_VCS; w++) begin
      claimed[w] <= claimed_next[w] && !rst;
    end
  end

  // owner flag of each queue head
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        logic won;
        won = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          won = won | claim_won[{3'(o), v[1], vc_level(i, v)}][claimant(i, v)];
        end
        owned[i][v] <= !rst && waiting[i][v] && (owned[i][v] || won);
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
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      predicted_kept[o] = predicted[o] - OCCUPANCY_W'(predicted[o] != '0)
                          + OCCUPANCY_W'(kept_at[o][0]) + OCCUPANCY_W'(kept_at[o][1]);
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (rst) begin
        predicted_next[o] = '0;
      end else begin
        predicted_next[o] = late_at[o] ? predicted_kept[o] + OCCUPANCY_W'(1) : predicted_kept[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      predicted[o] <= predicted_next[o];
      if (rst) begin
        in_flight[o] <= 3'd0;
      end else begin
        in_flight[o] <= {in_flight[o][1:0], grant_count[o] != 2'd0};
      end
    end
  end

  // egress entries charged from grant until free_core shows the write
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      egress_kept[e] = egress_pending[e] - 7'(egress_seen[e][EGRESS_LAG-1])
                       + 7'(kept_at[NUM_LOCAL+e][0]) + 7'(kept_at[NUM_LOCAL+e][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst) begin
        egress_pending[e] <= 7'd0;
        egress_seen[e] <= '0;
      end else begin
        egress_pending[e] <= late_at[NUM_LOCAL+e] ? egress_kept[e] + 7'd1 : egress_kept[e];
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
        toward_output[o] = toward_output[o] || (spare_valid[i] && spare_to[i][o]);
      end
    end
  end

  assign busy = (|stay_valid) || (|incoming) || (|match_valid) || (|spare_valid) || (|in_flight) || (|owned)
                || (|predicted) || (|egress_pending) || (|egress_seen) || (|return_valid)
                || (|egress_credit) || cost_refresh || cfg_changed;

endmodule
