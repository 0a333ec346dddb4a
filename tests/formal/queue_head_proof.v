// ============================================================================
// queue_head_proof.v : VC 3 place terms of global input port 7
// ============================================================================

module queue_head_proof #(
  parameter JUMP       = 0,
  parameter INVARIANTS = 1
);

  // ==========================================================================
  // Clock and free inputs
  // ==========================================================================

  // One step of the solver is half a clk_core cycle. The inputs change at
  // falling edges. clk_gl is slower than clk_core, so the write pointer of
  // a VC seen on clk_core moves by at most one flit in a cycle.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  (* anyseq *) wire [1+4+1-1:0]       free_control;
  (* anyseq *) wire [4+3+1+1-1:0]     free_grant;
  (* anyseq *) wire [128+768-1:0]     free_queue;

  reg         rst           = 1'b0;
  reg [3:0]   write_step    = 4'd0;
  reg         other_busy    = 1'b0;
  reg [3:0]   grant_select  = 4'd0;
  reg [2:0]   grant_port    = 3'd0;
  reg         grant_level   = 1'b0;
  reg         grant_lane    = 1'b0;
  reg [127:0] queue_data    = 0;
  reg [767:0] queue_tags    = 0;

  always @(negedge clk) begin
    {rst, write_step, other_busy} <= free_control;
    {grant_select, grant_port, grant_level, grant_lane} <= free_grant;
    {queue_data, queue_tags} <= free_queue;
  end

  wire       grant_valid = |grant_select;
  wire [1:0] grant_vc    = {grant_select[3] | grant_select[2], grant_select[3] | grant_select[1]};

  // Write pointers of the clk_gl side, reset with the datapath. JUMP lets a
  // pointer move by two flits in one clk_core cycle, as a clk_gl faster than
  // clk_core could, which the negative case uses.
  reg  [5:0]  write_pointer [0:3];
  wire [23:0] write_gray;
  wire [23:0] read_gray;
  genvar      v;

  generate
    for (v = 0; v < 4; v = v + 1) begin : pointer_vc
      initial write_pointer[v] = 6'd0;

      always @(posedge clk) begin
        if (rst) begin
          write_pointer[v] <= 6'd0;
        end else begin
          write_pointer[v] <= write_pointer[v] + write_step[v] + (JUMP && write_step[v] && other_busy);
        end
      end

      assign write_gray[v*6 +: 6] = write_pointer[v] ^ (write_pointer[v] >> 1);
    end
  endgenerate

  // ==========================================================================
  // The port behind its gate
  // ==========================================================================

  wire [3:0] stay_valid;
  wire [3:0] move_valid;
  wire       busy;
  wire       stay_kept;
  wire       move_kept;
  wire       queued_two;
  wire       skip_valid;
  wire       granted_last;
  wire [5:0] port_write;
  wire [5:0] port_read;
  wire [5:0] sync_first;
  wire [5:0] sync_second;

  // The gate opens on the port's own busy term, the reset, and terms from
  // outside the port, which are left free.
  reg enable_latched = 1'b0;

  always @($global_clock) begin
    if (!clk) enable_latched <= rst || busy || other_busy;
  end

  queue_head_probe original (
    .clk (clk & enable_latched), .clk_core (clk), .rst (rst), .queue_data (queue_data),
    .write_gray (write_gray), .read_gray (read_gray), .queue_tags (queue_tags),
    .stay_valid (stay_valid), .move_valid (move_valid),
    .grant_valid (grant_valid), .grant_select (grant_select), .grant_vc (grant_vc), .grant_port (grant_port),
    .grant_level (grant_level), .grant_lane (grant_lane), .busy (busy),
    .stay_kept (stay_kept), .move_kept (move_kept), .queued_two (queued_two),
    .skip_valid (skip_valid), .granted_last (granted_last), .write_pointer (port_write),
    .read_pointer (port_read), .sync_first (sync_first), .sync_second (sync_second)
  );

  // ==========================================================================
  // What the rest of the gateway guarantees
  // ==========================================================================

  // A datapath reset lasts 20 clk_core cycles at least, and three are
  // enough to clear the pointer synchronizer.
  reg [3:0] reset_at = 4'd0;
  reg [3:0] granted  = 4'd0;

  always @(posedge clk) begin
    reset_at <= {reset_at[2:0], rst};
    granted  <= rst ? 4'd0 : grant_select;
  end

  // Judged in the low phase, where the edge samples them: a reset, once
  // asserted, is held for three edges. The allocator grants at most one VC,
  // only outside reset, and only a VC whose next flit the port shows. The
  // far end sends only on a credit, so a VC holds at most 32 flits past
  // the port's read pointer.
  always @* begin
    if (!clk) begin
      if (reset_at[0] && !(reset_at[1] && reset_at[2])) assume (rst);
      assume ((grant_select & (grant_select - 4'd1)) == 4'd0);
      if (grant_valid) assume (!rst);
    end
  end

  generate
    for (v = 0; v < 4; v = v + 1) begin : limits_vc
      wire [5:0] read_pointer;
      genvar     b;

      for (b = 0; b < 6; b = b + 1) begin : gray_bit
        assign read_pointer[b] = ^(read_gray[v*6 +: 6] >> b);
      end

      always @* begin
        if (!clk) begin
          if (write_step[v]) assume (write_pointer[v] - read_pointer < 6'd32);
          if (grant_select[v]) assume (granted[v] ? move_valid[v] : stay_valid[v]);
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Invariants of VC 3
  // ==========================================================================

  // The harness keeps the pointer after each of the last three edges.
  reg [5:0] pointer_1 = 6'd0;
  reg [5:0] pointer_2 = 6'd0;
  reg [5:0] pointer_3 = 6'd0;

  always @(posedge clk) begin
    pointer_1 <= write_pointer[3];
    pointer_2 <= pointer_1;
    pointer_3 <= pointer_2;
  end

  wire [5:0] occupancy = port_write - port_read;
  wire [5:0] sent      = write_pointer[3] - port_read;
  wire [1:0] places    = stay_valid[3] + move_valid[3] + skip_valid;
  wire [5:0] shown     = (occupancy > 6'd3) ? 6'd3 : occupancy;

  // The synchronizer delays the Gray pointer by two edges and the port's
  // pointer by one more, and a reset empties every stage behind it. The
  // read side is the port's own Gray pointer. Places fill from the front,
  // never exceed the flits queued, and lag them by one flit at most. A
  // granted head was shown in the stay place.
  always @* begin
    if (INVARIANTS) begin
      assert (sync_first == (pointer_1 ^ (pointer_1 >> 1)));
      assert (sync_second == (pointer_2 ^ (pointer_2 >> 1)));
      assert (reset_at[0] ? port_write == 6'd0 : port_write == pointer_3);
      assert (!reset_at[0] || (write_pointer[3] == 6'd0 && port_read == 6'd0 && !granted_last));
      assert (!reset_at[0] || (!stay_valid[3] && !move_valid[3] && !skip_valid));
      assert (reset_at[0] || write_pointer[3] - pointer_1 <= 6'd1);
      assert (reset_at[1] ? pointer_1 == 6'd0 : pointer_1 - pointer_2 <= 6'd1);
      assert (reset_at[2] ? pointer_2 == 6'd0 : pointer_2 - pointer_3 <= 6'd1);
      assert (!reset_at[3] || pointer_3 == 6'd0);
      assert (reset_at[0] || !reset_at[1] || (reset_at[2] && reset_at[3]));
      assert (read_gray[18 +: 6] == (port_read ^ (port_read >> 1)));
      assert (sent <= 6'd32);
      assert (occupancy <= sent);
      assert (!skip_valid || move_valid[3]);
      assert (!move_valid[3] || stay_valid[3]);
      assert ({4'd0, places} <= occupancy);
      assert ({4'd0, places} + 6'd1 >= shown);
      assert (!granted_last || stay_valid[3]);
      assert (granted_last == granted[3]);
    end
  end

  // ==========================================================================
  // The mutated AND never decides
  // ==========================================================================

  // Mutant 105 sets stay_kept to 1 in move_next_valid = move_kept ||
  // (stay_kept && queued_two), which changes it only in this state.
  always @* begin
    assert (!(!stay_kept && !move_kept && queued_two));
  end

  // states that the proof must not rule out
  always @* begin
    cover (granted_last && stay_valid[3] && move_valid[3] && skip_valid && occupancy == 6'd5);
    cover (!granted_last && stay_valid[3] && !move_valid[3] && occupancy == 6'd2);
    cover (sent == 6'd32 && port_read != 6'd0);
  end

endmodule
