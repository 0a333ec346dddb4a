// ============================================================================
// gate_open_proof.v : link port region with its gate against an open gate
// ============================================================================

module gate_open_proof #(
  parameter LANES_ANYTIME = 0
);

  localparam CFG_W   = 108;
  localparam COSTS_W = 320;

  // ==========================================================================
  // Clock and free inputs
  // ==========================================================================

  // One step of the solver is half a clk_core cycle. Every input of the
  // region changes at a falling edge, as the flops and far ends that drive
  // it do in the gateway.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  (* anyseq *) wire [1+CFG_W+2*COSTS_W-1:0]   free_config;
  (* anyseq *) wire [1+2+128+3-1:0]           free_link;
  (* anyseq *) wire [4+2+3+1+1-1:0]           free_grant;
  (* anyseq *) wire [2+4+256+1-1:0]           free_lanes;

  reg                 rst           = 1'b0;
  reg [CFG_W-1:0]     cfg           = 0;
  reg [COSTS_W-1:0]   cost_min      = 0;
  reg [COSTS_W-1:0]   cost_val      = 0;
  reg                 rx_valid      = 1'b0;
  reg [1:0]           rx_vc         = 2'd0;
  reg [127:0]         rx_flit       = 0;
  reg [2:0]           tx_credit     = 3'd0;
  reg [3:0]           grant_select  = 4'd0;
  reg [1:0]           grant_number  = 2'd0;
  reg [2:0]           grant_port    = 3'd0;
  reg                 grant_level   = 1'b0;
  reg                 grant_lane    = 1'b0;
  reg [1:0]           lane_valid    = 2'd0;
  reg [3:0]           lane_vc       = 4'd0;
  reg [255:0]         lane_flit     = 0;
  reg                 toward_output = 1'b0;

  always @(negedge clk) begin
    {rst, cfg, cost_min, cost_val} <= free_config;
    {rx_valid, rx_vc, rx_flit, tx_credit} <= free_link;
    {grant_select, grant_number, grant_port, grant_level, grant_lane} <= free_grant;
    {lane_valid, lane_vc, lane_flit, toward_output} <= free_lanes;
  end

  wire       grant_valid = |grant_select;
  wire [1:0] grant_vc    = grant_valid ? {grant_select[3] | grant_select[2], grant_select[3] | grant_select[1]}
                                       : grant_number;

  // ==========================================================================
  // The two regions
  // ==========================================================================

  wire [2:0]   a_rx_credit,     b_rx_credit;
  wire [3:0]   a_stay_valid,    b_stay_valid;
  wire [23:0]  a_stay_tag,      b_stay_tag;
  wire [3:0]   a_move_valid,    b_move_valid;
  wire [23:0]  a_move_tag,      b_move_tag;
  wire [31:0]  a_stay_to,       b_stay_to;
  wire [31:0]  a_move_to,       b_move_to;
  wire [3:0]   a_skip_valid,    b_skip_valid;
  wire [3:0]   a_skip_head,     b_skip_head;
  wire [11:0]  a_skip_port,     b_skip_port;
  wire [3:0]   a_incoming,      b_incoming;
  wire         a_incoming_head, b_incoming_head;
  wire [7:0]   a_incoming_to,   b_incoming_to;
  wire         a_flit_valid,    b_flit_valid;
  wire [1:0]   a_flit_vc,       b_flit_vc;
  wire [127:0] a_flit_data,     b_flit_data;
  wire [15:0]  a_flit_select,   b_flit_select;
  wire [31:0]  a_drop_count,    b_drop_count;
  wire         a_input_busy,    b_input_busy;
  wire         a_tx_valid,      b_tx_valid;
  wire [1:0]   a_tx_vc,         b_tx_vc;
  wire [127:0] a_tx_flit,       b_tx_flit;
  wire         a_return_valid,  b_return_valid;
  wire [1:0]   a_return_vc,     b_return_vc;
  wire [31:0]  a_flit_count,    b_flit_count;
  wire         a_output_busy,   b_output_busy;
  wire [2047:0] a_state_whole,  b_state_whole;
  wire         a_input_valid,   b_input_valid;
  wire [1023:0] a_state_input,  b_state_input;
  wire         a_stage_valid,   b_stage_valid;
  wire [255:0] a_state_stage,   b_state_stage;
  wire         a_drop_valid,    b_drop_valid;
  wire [1:0]   a_state_drop,    b_state_drop;
  wire         a_seen_valid,    b_seen_valid;
  wire [1:0]   a_state_seen,    b_state_seen;
  wire         a_read_valid,    b_read_valid;
  wire [7:0]   a_state_read,    b_state_read;
  wire         a_sram_valid,    b_sram_valid;
  wire [5:0]   a_state_sram,    b_state_sram;
  wire [23:0]  a_skip_tag,      b_skip_tag;
  wire [23:0]  a_occupancy,     b_occupancy;
  wire [3:0]   a_granted_last,  b_granted_last;
  wire [7:0]   a_flit_vcs;
  wire [23:0]  a_credit_pending;

  // Gate of the region, as clock_regions and enable_merge form it. The ICG
  // latch is open while the clock is low, and the enable is steady then, so
  // the value of the step before the rising edge is the one it holds.
  wire enable = rst || a_input_busy || a_output_busy || toward_output || rx_valid || tx_credit[2];
  reg  enable_latched = 1'b0;

  always @($global_clock) begin
    if (!clk) enable_latched <= enable;
  end

  wire gated_clk = clk & enable_latched;

  region_link gated (
    .clk (gated_clk), .clk_core (clk), .rst (rst), .cfg (cfg), .cost_min (cost_min), .cost_val (cost_val),
    .rx_valid (rx_valid), .rx_vc (rx_vc), .rx_flit (rx_flit), .rx_credit (a_rx_credit),
    .stay_valid (a_stay_valid), .stay_tag (a_stay_tag), .move_valid (a_move_valid), .move_tag (a_move_tag),
    .stay_to (a_stay_to), .move_to (a_move_to), .skip_valid (a_skip_valid), .skip_head (a_skip_head),
    .skip_port (a_skip_port), .incoming (a_incoming), .incoming_head (a_incoming_head),
    .incoming_to (a_incoming_to), .grant_valid (grant_valid), .grant_select (grant_select),
    .grant_vc (grant_vc), .grant_port (grant_port), .grant_level (grant_level), .grant_lane (grant_lane),
    .flit_valid (a_flit_valid), .flit_vc (a_flit_vc), .flit_data (a_flit_data), .flit_select (a_flit_select),
    .drop_count (a_drop_count), .input_busy (a_input_busy), .lane_valid (lane_valid), .lane_vc (lane_vc),
    .lane_flit (lane_flit), .tx_valid (a_tx_valid), .tx_vc (a_tx_vc), .tx_flit (a_tx_flit),
    .tx_credit (tx_credit), .return_valid (a_return_valid), .return_vc (a_return_vc),
    .flit_count (a_flit_count), .output_busy (a_output_busy),
    .state_whole (a_state_whole), .input_valid (a_input_valid), .state_input (a_state_input),
    .stage_valid (a_stage_valid), .state_stage (a_state_stage), .drop_valid (a_drop_valid),
    .state_drop (a_state_drop), .seen_valid (a_seen_valid), .state_seen (a_state_seen),
    .read_valid (a_read_valid), .state_read (a_state_read), .sram_valid (a_sram_valid),
    .state_sram (a_state_sram), .skip_tag (a_skip_tag), .occupancy (a_occupancy),
    .granted_last (a_granted_last), .flit_vcs (a_flit_vcs), .credit_pending (a_credit_pending)
  );

  region_link open (
    .clk (clk), .clk_core (clk), .rst (rst), .cfg (cfg), .cost_min (cost_min), .cost_val (cost_val),
    .rx_valid (rx_valid), .rx_vc (rx_vc), .rx_flit (rx_flit), .rx_credit (b_rx_credit),
    .stay_valid (b_stay_valid), .stay_tag (b_stay_tag), .move_valid (b_move_valid), .move_tag (b_move_tag),
    .stay_to (b_stay_to), .move_to (b_move_to), .skip_valid (b_skip_valid), .skip_head (b_skip_head),
    .skip_port (b_skip_port), .incoming (b_incoming), .incoming_head (b_incoming_head),
    .incoming_to (b_incoming_to), .grant_valid (grant_valid), .grant_select (grant_select),
    .grant_vc (grant_vc), .grant_port (grant_port), .grant_level (grant_level), .grant_lane (grant_lane),
    .flit_valid (b_flit_valid), .flit_vc (b_flit_vc), .flit_data (b_flit_data), .flit_select (b_flit_select),
    .drop_count (b_drop_count), .input_busy (b_input_busy), .lane_valid (lane_valid), .lane_vc (lane_vc),
    .lane_flit (lane_flit), .tx_valid (b_tx_valid), .tx_vc (b_tx_vc), .tx_flit (b_tx_flit),
    .tx_credit (tx_credit), .return_valid (b_return_valid), .return_vc (b_return_vc),
    .flit_count (b_flit_count), .output_busy (b_output_busy),
    .state_whole (b_state_whole), .input_valid (b_input_valid), .state_input (b_state_input),
    .stage_valid (b_stage_valid), .state_stage (b_state_stage), .drop_valid (b_drop_valid),
    .state_drop (b_state_drop), .seen_valid (b_seen_valid), .state_seen (b_state_seen),
    .read_valid (b_read_valid), .state_read (b_state_read), .sram_valid (b_sram_valid),
    .state_sram (b_state_sram), .skip_tag (b_skip_tag), .occupancy (b_occupancy),
    .granted_last (b_granted_last), .flit_vcs (), .credit_pending ()
  );

  // ==========================================================================
  // What the rest of the gateway guarantees
  // ==========================================================================

  // grants as the allocator registers them, and heads that waited
  reg [3:0] granted_last = 4'd0;
  reg [3:0] waited       = 4'd0;
  genvar    v;

  always @(posedge clk) begin
    granted_last <= rst ? 4'd0 : grant_select;
    waited       <= rst ? 4'd0 : a_stay_valid & ~granted_last;
  end

  // Inputs are judged in the low phase, where the edge samples them. The
  // far end sends only on a credit. The allocator grants at most one VC, only
  // outside reset, and only a VC whose next flit the port shows: the head
  // after the last grant, or the flit behind it when that VC was granted.
  // A lane write reaches the output only while its grant is in flight,
  // which the request term of the gate covers. LANES_ANYTIME drops that
  // rule for the negative case, where the closed gate must lose a write.
  always @* begin
    if (!clk) begin
      assume ((grant_select & (grant_select - 4'd1)) == 4'd0);
      if (grant_valid) assume (!rst);
      if (|lane_valid && !LANES_ANYTIME) assume (toward_output);
    end
  end

  // far end credits, 32 per VC from every datapath reset
  generate
    for (v = 0; v < 4; v = v + 1) begin : far_end_vc
      reg [5:0] credit = 6'd32;

      always @(posedge clk) begin
        if (rst) begin
          credit <= 6'd32;
        end else begin
          credit <= credit - (rx_valid && rx_vc == v) + (a_rx_credit[2] && a_rx_credit[1:0] == v);
        end
      end

      always @* begin
        if (!clk) begin
          if (rx_valid && rx_vc == v) assume (credit != 6'd0);
          if (grant_select[v]) assume (granted_last[v] ? a_move_valid[v] : a_stay_valid[v]);
        end
      end

      // Every credit of the VC is at the far end, in the input register,
      // the route stage or the discard, queued, read, pending or on the
      // rx_credit pins.
      wire [8:0] held = {3'd0, credit}
                        + (a_input_valid && a_flit_vcs[7:6] == v)
                        + (a_stage_valid && a_flit_vcs[5:4] == v)
                        + (a_drop_valid && a_flit_vcs[3:2] == v)
                        + {3'd0, a_occupancy[v*6 +: 6]}
                        + (a_seen_valid && a_flit_vcs[1:0] == v)
                        + {3'd0, a_credit_pending[v*6 +: 6]}
                        + (a_rx_credit[2] && a_rx_credit[1:0] == v);

      always @* begin
        assert (held == 9'd32);
      end
    end
  endgenerate

  // ==========================================================================
  // Outputs as the rest of the gateway reads them
  // ==========================================================================

  // Valid bits, pins and counters are compared whole, and each field only
  // while the valid bit that its readers test is set.
  genvar k;

  always @* begin
    assert (a_rx_credit == b_rx_credit);
    assert (a_stay_valid == b_stay_valid);
    assert (a_move_valid == b_move_valid);
    assert (a_skip_valid == b_skip_valid);
    assert (a_incoming == b_incoming);
    assert (a_flit_valid == b_flit_valid);
    assert (a_flit_select == b_flit_select);
    assert (a_flit_data == b_flit_data);
    assert (a_drop_count == b_drop_count);
    assert (a_input_busy == b_input_busy);
    assert (a_tx_valid == b_tx_valid);
    assert (a_tx_vc == b_tx_vc);
    assert (a_tx_flit == b_tx_flit);
    assert (a_return_valid == b_return_valid);
    assert (a_flit_count == b_flit_count);
    assert (a_output_busy == b_output_busy);
    if (|a_incoming) assert (a_incoming_head == b_incoming_head && a_incoming_to == b_incoming_to);
    if (a_flit_valid) assert (a_flit_vc == b_flit_vc);
    if (a_return_valid) assert (a_return_vc == b_return_vc);
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : vc_fields
      always @* begin
        if (a_stay_valid[k]) assert (a_stay_tag[k*6 +: 6] == b_stay_tag[k*6 +: 6] && a_stay_to[k*8 +: 8] == b_stay_to[k*8 +: 8]);
        if (a_move_valid[k]) assert (a_move_tag[k*6 +: 6] == b_move_tag[k*6 +: 6] && a_move_to[k*8 +: 8] == b_move_to[k*8 +: 8]);
        if (a_skip_valid[k]) assert (a_skip_head[k] == b_skip_head[k] && a_skip_port[k*3 +: 3] == b_skip_port[k*3 +: 3]);
      end
    end
  endgenerate

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Registers that change only with a valid bit or a gate pin are the same
  // in both regions. Registers that load in every clocked cycle are the same
  // while the valid bit that their readers test is set. A link port's head
  // places are exactly the first three flits that its queue counts, and a
  // granted head was shown in the stay place. The allocator's owner flag of
  // a head outlives its wait by one cycle and reads the stay place then, so
  // that place is still valid one cycle after a wait.
  always @* begin
    assert (a_state_whole == b_state_whole);
    assert (a_input_valid == b_input_valid);
    if (a_input_valid) assert (a_state_input == b_state_input);
    assert (a_stage_valid == b_stage_valid);
    if (a_stage_valid) assert (a_state_stage == b_state_stage);
    assert (a_drop_valid == b_drop_valid);
    if (a_drop_valid) assert (a_state_drop == b_state_drop);
    assert (a_seen_valid == b_seen_valid);
    if (a_seen_valid) assert (a_state_seen == b_state_seen);
    assert (a_read_valid == b_read_valid);
    if (a_read_valid) assert (a_state_read == b_state_read);
    assert (a_sram_valid == b_sram_valid);
    if (a_sram_valid) assert (a_state_sram == b_state_sram);
    assert (a_granted_last == granted_last);
    assert (a_read_valid == |a_granted_last);
    if (a_read_valid) assert (a_state_read[6:5] == {a_granted_last[3] | a_granted_last[2], a_granted_last[3] | a_granted_last[1]});
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : place_invariants
      always @* begin
        if (a_skip_valid[k]) assert (a_skip_tag[k*6 +: 6] == b_skip_tag[k*6 +: 6]);
        assert (a_stay_valid[k] == (a_occupancy[k*6 +: 6] >= 6'd1));
        assert (a_move_valid[k] == (a_occupancy[k*6 +: 6] >= 6'd2));
        assert (a_skip_valid[k] == (a_occupancy[k*6 +: 6] >= 6'd3));
        if (a_granted_last[k]) assert (a_stay_valid[k]);
        if (waited[k]) assert (a_stay_valid[k]);
      end
    end
  endgenerate

  // states that the proof must not rule out
  always @* begin
    cover (a_flit_count != 32'd0 && a_drop_count != 32'd0 && !enable && !clk);
    cover (a_stay_valid == 4'b1111 && a_move_valid[0] && a_skip_valid[0] && a_drop_count != 32'd0);
    cover (a_rx_credit[2] && a_flit_valid && a_incoming != 4'd0);
  end

endmodule
