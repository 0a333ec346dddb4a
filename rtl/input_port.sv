// ============================================================================
// input_port.sv : input queues, route stage and read pipeline of a port
// ============================================================================

module input_port
  import sagebrush_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                    clk,
  input  logic                                    clk_core,
  input  logic                                    rst,
  input  logic [CFG_W-1:0]                        cfg,
  input  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_min,
  input  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_val,

  // link receive side, ports 0 to 5
  input  logic                                    rx_valid,
  input  logic [1:0]                              rx_vc,
  input  logic [FLIT_W-1:0]                       rx_flit,
  output logic [2:0]                              rx_credit,

  // global queue read side, ports 6 and 7
  output logic                                    queue_read,
  output logic [6:0]                              queue_address,
  input  logic [FLIT_W-1:0]                       queue_data,
  input  logic [NUM_VCS*6-1:0]                    write_gray,
  output logic [NUM_VCS*6-1:0]                    read_gray,
  input  logic [NUM_VCS*QUEUE_SLOTS*TAG_W-1:0]    queue_tags,

  // head of each VC for the allocator, both outcomes of the last grant,
  // and the allocator's copy of the route stage register
  output logic [NUM_VCS-1:0]                      stay_valid,
  output logic [NUM_VCS-1:0][TAG_W-1:0]           stay_tag,
  output logic [NUM_VCS-1:0]                      move_valid,
  output logic [NUM_VCS-1:0][TAG_W-1:0]           move_tag,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]       stay_to,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]       move_to,
  output logic [NUM_VCS-1:0]                      skip_valid,
  output logic [NUM_VCS-1:0]                      skip_head,
  output logic [NUM_VCS-1:0][2:0]                 skip_port,
  output logic [NUM_VCS-1:0]                      incoming,
  output logic                                    incoming_head,
  output logic [NUM_PORTS-1:0]                    incoming_to,

  // grant from the allocator
  input  logic                                    grant_valid,
  input  logic [NUM_VCS-1:0]                      grant_select,
  input  logic [1:0]                              grant_vc,
  input  logic [2:0]                              grant_port,
  input  logic                                    grant_level,
  input  logic                                    grant_lane,

  // read-data register toward the crossbar
  output logic                                    flit_valid,
  output logic [1:0]                              flit_vc,
  output logic [FLIT_W-1:0]                       flit_data,
  output logic [2*NUM_PORTS-1:0]                  flit_select,

  output logic [COUNT_W-1:0]                      drop_count,
  output logic                                    busy
);

  localparam bit GLOBAL = (PORT >= NUM_LOCAL);

  // ==========================================================================
  // Queue state shared by both port kinds
  // ==========================================================================

  logic [NUM_VCS-1:0][5:0]                       write_pointer;
  logic [NUM_VCS-1:0][5:0]                       read_pointer;
  logic [NUM_VCS-1:0][5:0]                       read_pointer_next;
  logic [1:0]                                    read_vc;
  logic [NUM_VCS*QUEUE_SLOTS-1:0][TAG_W-1:0]     slot_tag;
  logic [FLIT_W-1:0]                             read_data;
  logic                                          bypass_valid;
  logic [1:0]                                    bypass_vc;
  logic [TAG_W-1:0]                              bypass_tag;
  logic                                          side_busy;

  // ==========================================================================
  // Link port: input register, route stage, queue write, credit return
  // ==========================================================================

  if (!GLOBAL) begin : link_side

    logic                          in_valid;
    logic [1:0]                    in_vc;
    logic [FLIT_W-1:0]             in_flit;
    logic [NUM_VCS-1:0][2:0]       packet_remaining;
    logic [NUM_VCS-1:0]            packet_drop;
    logic [NUM_VCS-1:0][2:0]       packet_port;
    logic                          in_head;
    logic                          in_long;
    logic [2:0]                    route_port;
    logic [NUM_PORTS-1:0]          route_to;
    logic [NUM_PORTS-1:0]          arrival_to;
    logic [13:0]                   route_head;
    logic                          route_error;
    logic                          input_enabled;
    logic [NUM_VCS-1:0]            head_next;
    logic                          head_accept;
    logic                          in_accept;
    logic                          in_discard;
    logic                          stage_valid;
    logic [1:0]                    stage_vc;
    logic [FLIT_W-1:0]             stage_flit;
    logic [TAG_W-1:0]              stage_tag;
    logic [4:0]                    stage_slot;
    logic [6:0]                    write_address;
    logic [NUM_VCS*QUEUE_SLOTS-1:0][4:0] link_tag;
    logic                          drop_valid;
    logic [1:0]                    drop_vc;
    logic                          read_valid_seen;
    logic [1:0]                    read_vc_seen;
    logic [NUM_VCS-1:0][5:0]       credit_pending;
    logic [NUM_VCS-1:0]            credit_waiting;
    logic [NUM_VCS-1:0]            credit_pick;
    logic [NUM_VCS-1:0]            credit_mask;
    logic [NUM_VCS-1:0]            credit_mask_next;
    logic [NUM_VCS-1:0]            credit_dequeue;
    logic [NUM_VCS-1:0]            credit_drop;

    // Packet framing per VC. Whether the flit on the pins is a head is
    // registered with it, from the framing after this edge, because the
    // head flag selects the whole route stage.
    assign in_long = in_flit[HF_LONG];

    for (genvar v = 0; v < NUM_VCS; v++) begin : framing_vc
      always_comb begin
        if (in_valid && in_vc == 2'(v)) begin
          head_next[v] = in_head ? !in_long : (packet_remaining[v] == 3'd1);
        end else begin
          head_next[v] = (packet_remaining[v] == 3'd0);
        end
      end
    end

    // input register
    always_ff @(posedge clk) begin
      in_valid <= rx_valid && !rst;
      in_vc <= rx_vc;
      in_flit <= rx_flit;
      in_head <= |(head_next & (NUM_VCS'(1) << rx_vc));
    end

    route_unit #(
      .PORT (PORT)
    ) route (
      .clk           (clk),
      .rst           (rst),
      .advance       (in_valid && in_head),
      .cfg           (cfg),
      .cost_min      (cost_min),
      .cost_val      (cost_val),
      .rx_vc         (rx_vc),
      .rx_head       (rx_flit[13:0]),
      .head_in       (in_flit[13:0]),
      .out_port      (route_port),
      .out_to        (route_to),
      .head_out      (route_head),
      .input_enabled (input_enabled),
      .route_error   (route_error)
    );

    // accept or discard, the input enable is sampled at the head
    assign head_accept = input_enabled && !route_error;
    assign in_accept = in_valid && (in_head ? head_accept : !packet_drop[in_vc]);
    assign in_discard = in_valid && !in_accept;

    always_ff @(posedge clk) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rst) begin
          packet_remaining[v] <= 3'd0;
          packet_drop[v] <= 1'b0;
        end else if (in_valid && in_vc == 2'(v)) begin
          if (in_head) begin
            packet_remaining[v] <= in_long ? 3'd4 : 3'd0;
            packet_drop[v] <= !head_accept;
            packet_port[v] <= route_port;
          end else begin
            packet_remaining[v] <= packet_remaining[v] - 3'd1;
          end
        end
      end
    end

    // route stage register
    always_ff @(posedge clk) begin
      stage_valid <= in_accept && !rst;
      stage_vc <= in_vc;
      if (in_head) begin
        stage_flit <= {in_flit[FLIT_W-1:14], route_head};
        stage_tag <= {1'b1, in_long, in_vc[0], route_port};
      end else begin
        stage_flit <= in_flit;
        stage_tag <= {1'b0, 1'b0, in_vc[0], packet_port[in_vc]};
      end
      drop_valid <= in_discard && !rst;
      drop_vc <= in_vc;
    end

    // The allocator reads its own copy of the stage register, placed at the
    // allocator, with the output port one-hot.
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        arrival_to[p] = in_head ? route_to[p] : (packet_port[in_vc] == 3'(p));
      end
    end

    register_copy #(
      .WIDTH (NUM_VCS + 1 + NUM_PORTS)
    ) allocator_copy (
      .clk (clk),
      .d   ({{NUM_VCS{in_accept && !rst}} & (NUM_VCS'(1) << in_vc), in_head, arrival_to}),
      .q   ({incoming, incoming_head, incoming_to})
    );

    // The write slot is looked up in the route stage, so the address decode
    // of the tag array starts at flops.
    always_ff @(posedge clk) begin
      if (stage_valid && stage_vc == in_vc) begin
        stage_slot <= write_pointer[in_vc][4:0] + 5'd1;
      end else begin
        stage_slot <= write_pointer[in_vc][4:0];
      end
    end

    // queue write, low and high halves
    assign write_address = {stage_vc, stage_slot};

    sram_128x64 queue_low (
      .wclk  (clk),
      .wen   (stage_valid),
      .waddr (write_address),
      .wdata (stage_flit[63:0]),
      .rclk  (clk),
      .ren   (queue_read),
      .raddr (queue_address),
      .rdata (read_data[63:0])
    );

    sram_128x64 queue_high (
      .wclk  (clk),
      .wen   (stage_valid),
      .waddr (write_address),
      .wdata (stage_flit[127:64]),
      .rclk  (clk),
      .ren   (queue_read),
      .raddr (queue_address),
      .rdata (read_data[127:64])
    );

    always_ff @(posedge clk) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rst) begin
          write_pointer[v] <= 6'd0;
        end else if (stage_valid && stage_vc == 2'(v)) begin
          write_pointer[v] <= write_pointer[v] + 6'd1;
        end
      end
      if (stage_valid) begin
        link_tag[write_address] <= {stage_tag[TAG_HEAD], stage_tag[TAG_LONG], stage_tag[TAG_PORT +: 3]};
      end
    end

    // the level of a link port's flit is the level of its own VC
    for (genvar k = 0; k < NUM_VCS * QUEUE_SLOTS; k++) begin : tag_slot
      assign slot_tag[k] = {link_tag[k][4], link_tag[k][3], k[5], link_tag[k][2:0]};
    end

    assign bypass_valid = stage_valid;
    assign bypass_vc = stage_vc;
    assign bypass_tag = stage_tag;

    // discarded flits counted
    event_counter #(
      .WIDTH (COUNT_W)
    ) drop_counter (
      .clk       (clk),
      .rst       (rst),
      .increment (drop_valid),
      .count     (drop_count)
    );

    // credit return, one per cycle from per-VC pending counts
    always_ff @(posedge clk) begin
      read_valid_seen <= queue_read && !rst;
      read_vc_seen <= read_vc;
    end

    for (genvar v = 0; v < NUM_VCS; v++) begin : credit_vc
      assign credit_dequeue[v] = read_valid_seen && read_vc_seen == 2'(v);
      assign credit_drop[v] = drop_valid && drop_vc == 2'(v);
      assign credit_waiting[v] = (credit_pending[v] != 6'd0);
    end

    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) credit_arbiter (
      .request       (credit_waiting),
      .priority_mask (credit_mask),
      .grant         (credit_pick),
      .next_mask     (credit_mask_next)
    );

    always_ff @(posedge clk) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rst) begin
          credit_pending[v] <= 6'd0;
        end else begin
          credit_pending[v] <= credit_pending[v] + 6'(credit_dequeue[v]) + 6'(credit_drop[v])
                               - 6'(credit_pick[v]);
        end
      end
      if (rst) begin
        credit_mask <= '0;
        rx_credit <= 3'd0;
      end else begin
        if (|credit_waiting) begin
          credit_mask <= credit_mask_next;
        end
        rx_credit <= {|credit_waiting, credit_pick[3] | credit_pick[2], credit_pick[3] | credit_pick[1]};
      end
    end

    assign read_gray = '0;
    assign side_busy = in_valid || stage_valid || drop_valid || read_valid_seen
                       || (|credit_waiting) || rx_credit[2];

  // ==========================================================================
  // Global port: read side of the queue written on clk_gl
  // ==========================================================================

  end else begin : global_side

    logic [NUM_VCS*6-1:0]      write_gray_sync;
    logic [NUM_VCS*6-1:0]      read_gray_next;

    // write pointers cross on the free-running clock, so a new flit opens the gate
    sync_2ff #(
      .WIDTH (NUM_VCS * 6)
    ) write_pointer_sync (
      .clk (clk_core),
      .d   (write_gray),
      .q   (write_gray_sync)
    );

    // Gray to binary is registered to keep its XOR chain off the allocator paths
    always_ff @(posedge clk) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int b = 0; b < 6; b++) begin
          write_pointer[v][b] <= !rst && (^(write_gray_sync[v*6 +: 6] >> b));
        end
      end
    end

    // Gray read pointers move with the read pointers, at the edge that
    // issues the read, so a slot is freed only once its read is issued.
    for (genvar v = 0; v < NUM_VCS; v++) begin : gray_vc
      assign read_gray_next[v*6 +: 6] = read_pointer_next[v] ^ (read_pointer_next[v] >> 1);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_gray <= '0;
      end else begin
        read_gray <= read_gray_next;
      end
    end

    assign slot_tag = queue_tags;
    assign incoming = '0;
    assign incoming_head = 1'b0;
    assign incoming_to = '0;
    assign read_data = queue_data;
    assign bypass_valid = 1'b0;
    assign bypass_vc = 2'd0;
    assign bypass_tag = '0;
    assign rx_credit = 3'd0;
    assign drop_count = '0;
    assign side_busy = (write_gray_sync != read_gray);

  end

  // ==========================================================================
  // Grant and queue read
  // ==========================================================================

  // The grant arrives late in the cycle, so it is only registered. The read
  // address is formed behind those flops, and each read pointer steps at the
  // edge that issues the read, one edge after the grant.
  logic [2:0]               read_port;
  logic                     read_lane;
  logic                     read_level;
  logic [NUM_VCS-1:0][5:0]  read_pointer_step;
  logic [NUM_VCS-1:0]       granted_last;

  always_ff @(posedge clk) begin
    queue_read <= grant_valid && !rst;
    read_vc <= grant_vc;
    read_port <= grant_port;
    read_lane <= grant_lane;
    read_level <= grant_level;
    for (int v = 0; v < NUM_VCS; v++) begin
      granted_last[v] <= grant_select[v] && !rst;
    end
  end

  assign queue_address = {read_vc, read_pointer[read_vc][4:0]};

  for (genvar v = 0; v < NUM_VCS; v++) begin : read_vc_pointer
    assign read_pointer_step[v] = read_pointer[v] + 6'd1;
    assign read_pointer_next[v] = granted_last[v] ? read_pointer_step[v] : read_pointer[v];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[v] <= 6'd0;
      end else begin
        read_pointer[v] <= read_pointer_next[v];
      end
    end
  end

  // ==========================================================================
  // Head of each VC for the allocator
  // ==========================================================================

  logic [NUM_VCS-1:0][5:0]        occupancy;
  logic [NUM_VCS-1:0]             stored;
  logic [NUM_VCS-1:0]             queued;
  logic [NUM_VCS-1:0]             queued_two;
  logic [NUM_VCS-1:0]             queued_three;
  logic [NUM_VCS-1:0]             arriving;
  logic [NUM_VCS-1:0][TAG_W-1:0]  skip_tag;

  // The head of the queue after the next edge is registered for both
  // outcomes of this cycle's grant, so the allocator selects between flops.
  // Until its read pointer steps, the occupancy still counts the flit of
  // the last grant, and the head slot is one past the pointer. The flit
  // behind both is registered too, because the first allocation stage
  // looks one grant further ahead than the second. The places move up from
  // the flops, and one place a cycle is looked up in the queue.
  for (genvar v = 0; v < NUM_VCS; v++) begin : head_vc
    logic [QUEUE_SLOTS-1:0] pointer_slot;
    logic [QUEUE_SLOTS-1:0] fetch_slot;
    logic [TAG_W-1:0]       fetched;
    logic [TAG_W-1:0]       stay_shifted;
    logic [TAG_W-1:0]       move_shifted;
    logic [TAG_W-1:0]       stay_next;
    logic [TAG_W-1:0]       move_next;
    logic [TAG_W-1:0]       skip_next;
    logic                   stay_next_valid;
    logic                   move_next_valid;
    logic                   skip_next_valid;

    assign occupancy[v] = write_pointer[v] - read_pointer[v];
    assign stored[v] = (occupancy[v] != 6'd0);
    assign queued[v] = granted_last[v] ? (occupancy[v][5:1] != 5'd0) : stored[v];
    assign queued_two[v] = granted_last[v] ? (occupancy[v] > 6'd2) : (occupancy[v][5:1] != 5'd0);
    assign queued_three[v] = granted_last[v] ? (occupancy[v] > 6'd3) : (occupancy[v] > 6'd2);
    assign arriving[v] = bypass_valid && bypass_vc == 2'(v);
    assign pointer_slot = QUEUE_SLOTS'(1) << read_pointer[v][4:0];

    always_comb begin
      fetched = '0;
      for (int k = 0; k < QUEUE_SLOTS; k++) begin
        fetched = fetched | ({TAG_W{fetch_slot[k]}} & slot_tag[v*QUEUE_SLOTS + k]);
      end
    end

    assign stay_shifted = granted_last[v] ? move_tag[v] : stay_tag[v];
    assign move_shifted = granted_last[v] ? skip_tag[v] : move_tag[v];

    // A link port writes every flit through the bypass, which the flops take
    // in the same edge, so only the third place is looked up.
    if (!GLOBAL) begin : link_places
      assign fetch_slot = granted_last[v] ? {pointer_slot[QUEUE_SLOTS-4:0], pointer_slot[QUEUE_SLOTS-1 -: 3]}
                                          : {pointer_slot[QUEUE_SLOTS-3:0], pointer_slot[QUEUE_SLOTS-1 -: 2]};
      assign stay_next = !queued[v] ? bypass_tag : stay_shifted;
      assign move_next = !queued_two[v] ? bypass_tag : move_shifted;
      assign skip_next = !queued_three[v] ? bypass_tag : fetched;
      assign stay_next_valid = queued[v] || arriving[v];
      assign move_next_valid = queued_two[v] || (queued[v] && arriving[v]);
      assign skip_next_valid = queued_three[v] || (queued_two[v] && arriving[v]);

    // A global queue fills from clk_gl without a bypass, so the first place
    // that the flops lack is looked up. When two flits appear in one cycle,
    // the second waits a cycle for its place.
    end else begin : global_places
      logic stay_kept;
      logic move_kept;
      logic skip_kept;

      assign stay_kept = granted_last[v] ? move_valid[v] : stay_valid[v];
      assign move_kept = granted_last[v] ? skip_valid[v] : move_valid[v];
      assign skip_kept = !granted_last[v] && skip_valid[v];

      always_comb begin
        logic [1:0] place;
        place = 2'(granted_last[v]) + 2'(stay_kept) + 2'(move_kept);
        fetch_slot = pointer_slot;
        for (int step = 0; step < 3; step++) begin
          if (2'(step) < place) begin
            fetch_slot = {fetch_slot[QUEUE_SLOTS-2:0], fetch_slot[QUEUE_SLOTS-1]};
          end
        end
      end

      assign stay_next = stay_kept ? stay_shifted : fetched;
      assign move_next = move_kept ? move_shifted : fetched;
      assign skip_next = skip_kept ? skip_tag[v] : fetched;
      assign stay_next_valid = stay_kept || queued[v];
      assign move_next_valid = move_kept || (stay_kept && queued_two[v]);
      assign skip_next_valid = skip_kept || (move_kept && queued_three[v]);
    end

    // output port of both heads, one-hot
    always_ff @(posedge clk) begin
      stay_valid[v] <= stay_next_valid && !rst;
      move_valid[v] <= move_next_valid && !rst;
      skip_valid[v] <= skip_next_valid && !rst;
      stay_tag[v] <= stay_next;
      move_tag[v] <= move_next;
      skip_tag[v] <= skip_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        stay_to[v][p] <= (stay_next[TAG_PORT +: 3] == 3'(p));
        move_to[v][p] <= (move_next[TAG_PORT +: 3] == 3'(p));
      end
    end

    assign skip_head[v] = skip_tag[v][TAG_HEAD];
    assign skip_port[v] = skip_tag[v][TAG_PORT +: 3];
  end

  // ==========================================================================
  // Read-data register
  // ==========================================================================

  logic        sram_valid;
  logic [2:0]  sram_port;
  logic        sram_lane;
  logic [1:0]  sram_vc;

  // SRAM output is valid after the read edge
  always_ff @(posedge clk) begin
    sram_valid <= queue_read && !rst;
    sram_port <= read_port;
    sram_lane <= read_lane;
    sram_vc <= {read_vc[1], read_level};
  end

  always_ff @(posedge clk) begin
    flit_valid <= sram_valid && !rst;
    flit_vc <= sram_vc;
    if (sram_valid) begin
      flit_data <= read_data;
    end
    for (int s = 0; s < 2 * NUM_PORTS; s++) begin
      flit_select[s] <= sram_valid && !rst && {sram_port, sram_lane} == 4'(s);
    end
  end

  assign busy = side_busy || (|stored) || queue_read || sram_valid || flit_valid;

endmodule
