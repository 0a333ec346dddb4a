// ============================================================================
// global_ingress.sv : clk_gl side of a global input port
// ============================================================================

module global_ingress
  import sagebrush_pkg::*;
#(
  parameter int PORT = 6
) (
  input  logic                   clk_gl,
  input  logic                   rst_gl,
  input  logic [CFG_W-1:0]       cfg_gl,
  input  logic                   rx_valid,
  input  logic [1:0]             rx_vc,
  input  logic [FLIT_W-1:0]      rx_flit,
  output logic [2:0]             rx_credit,
  input  logic                   rclk,
  input  logic                   ren,
  input  logic [6:0]             raddr,
  output logic [FLIT_W-1:0]      rdata,
  output logic [4*6-1:0]         wr_gray,
  input  logic [4*6-1:0]         rd_gray,
  output logic [128*TAG_W-1:0]   tags,
  output logic [31:0]            drop_count
);

  // ===========================================================================
  // Input register
  // ===========================================================================
  logic              in_valid;
  logic [1:0]        in_vc;
  logic [FLIT_W-1:0] in_flit;

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_gl) begin
    in_vc   <= rx_vc;
    in_flit <= rx_flit;
  end

  // ===========================================================================
  // Route stage
  // ===========================================================================
  logic [2:0]               remaining [4];
  logic [2:0]               packet_port [4];
  logic                     packet_long [4];
  logic                     in_head;
  logic [3:0]               group_id;
  logic                     valiant_kept;
  logic [3:0]               target_group;
  logic                     local_target;
  logic [ROUTE_ENTRY_W-1:0] route_entry;
  logic [2:0]               route_port;
  logic                     route_error;

  logic              rs_valid;
  logic              rs_head;
  logic [1:0]        rs_vc;
  logic [FLIT_W-1:0] rs_flit;
  logic              rs_long;
  logic [2:0]        rs_port;
  logic              rs_error;
  logic [7:0]        rs_enable;

  assign in_head = remaining[in_vc] == 3'd0;
  assign group_id = cfg_group_id(cfg_gl);

  // steps 1 to 4 of the route function
  assign valiant_kept = in_flit[HF_VALIANT] & (in_flit[HF_INT_GROUP +: 4] != group_id);
  assign target_group = valiant_kept ? in_flit[HF_INT_GROUP +: 4] : in_flit[HF_DST_GROUP +: 4];
  assign local_target = target_group == group_id;
  assign route_entry  = cfg_route(cfg_gl, target_group);
  assign route_port   = local_target ? in_flit[HF_DST_PORT +: 3] : route_entry[2:0];
  assign route_error  = local_target ? (in_flit[HF_DST_PORT + 1 +: 2] == 2'b11) : ~route_entry[4];

  // packet length per VC
  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        remaining[v] <= 3'd0;
      end
    end else if (in_valid && in_head) begin
      remaining[in_vc] <= in_flit[HF_LONG] ? 3'd4 : 3'd0;
    end else if (in_valid) begin
      remaining[in_vc] <= remaining[in_vc] - 3'd1;
    end
  end

  always_ff @(posedge clk_gl) begin
    if (in_valid && in_head) begin
      packet_port[in_vc] <= route_port;
      packet_long[in_vc] <= in_flit[HF_LONG];
    end
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= in_valid;
    end
  end

  // A head leaves decided, at level 1, with valiant cleared at its intermediate group.
  always_ff @(posedge clk_gl) begin
    rs_head  <= in_head;
    rs_vc    <= in_vc;
    rs_error  <= route_error;
    rs_enable <= cfg_port_enable(cfg_gl);
    if (in_head) begin
      rs_flit  <= {in_flit[FLIT_W-1:HF_VALIANT+1], valiant_kept, 1'b1, in_flit[HF_DECIDED-1:0]};
      rs_long  <= in_flit[HF_LONG];
      rs_port  <= route_port;
    end else begin
      rs_flit  <= in_flit;
      rs_long  <= packet_long[in_vc];
      rs_port  <= packet_port[in_vc];
    end
  end

  // ===========================================================================
  // Discard and queue write
  // ===========================================================================
  logic              discarding [4];
  logic              head_drop;
  logic              drop;
  logic              keep;
  logic [5:0]        write_pointer [4];

  logic              write_enable;
  logic [6:0]        write_address;
  logic [FLIT_W-1:0] write_data;
  logic [TAG_W-1:0]  write_tag;
  logic              drop_event;
  logic [1:0]        drop_vc;

  // Steps 6 and 7, and the input enable sampled at the head. The enables
  // are taken on the route edge, so that a configuration update between the
  // two stages never pairs the old route with the new enables.
  assign head_drop   = rs_error | ~rs_enable[rs_port] | ~rs_enable[PORT];
  assign drop        = rs_head ? head_drop : discarding[rs_vc];
  assign keep        = rs_valid & ~drop;

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        discarding[v] <= 1'b0;
      end
    end else if (rs_valid && rs_head) begin
      discarding[rs_vc] <= head_drop;
    end
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        write_pointer[v] <= 6'd0;
      end
    end else if (keep) begin
      write_pointer[rs_vc] <= write_pointer[rs_vc] + 6'd1;
    end
  end

  // registers in front of the macro pins
  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      write_enable <= 1'b0;
      drop_event   <= 1'b0;
    end else begin
      write_enable <= keep;
      drop_event   <= rs_valid & drop;
    end
  end

  always_ff @(posedge clk_gl) begin
    write_address <= {rs_vc, write_pointer[rs_vc][4:0]};
    write_data    <= rs_flit;
    write_tag     <= {rs_head, rs_long, 1'b1, rs_port};
    drop_vc       <= rs_vc;
  end

  sram_128x64 queue_low (
    .wclk  (clk_gl),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[63:0])
  );

  sram_128x64 queue_high (
    .wclk  (clk_gl),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[127:64])
  );

  // ===========================================================================
  // Route tags and write pointers toward clk_core
  // ===========================================================================
  // The tag is written at the same edge as the macro and the Gray pointer, so
  // the reader never sees a slot before its tag and data are in place.
  logic [TAG_W-1:0] tag_array [128];

  always_ff @(posedge clk_gl) begin
    if (write_enable) begin
      tag_array[write_address] <= write_tag;
    end
  end

  for (genvar s = 0; s < 128; s++) begin : g_tags
    assign tags[s*TAG_W +: TAG_W] = tag_array[s];
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      wr_gray <= '0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        wr_gray[v*6 +: 6] <= write_pointer[v] ^ (write_pointer[v] >> 1);
      end
    end
  end

  // ===========================================================================
  // Credit return
  // ===========================================================================
  logic [4*6-1:0] read_gray_synced;
  logic [5:0]     read_pointer [4];
  logic [5:0]     credited_pointer [4];
  logic [5:0]     credited_pointer_plus [4];
  logic [5:0]     discard_pending [4];
  logic [3:0]     freed;
  logic [3:0]     discarded;
  logic [3:0]     pending;
  logic [3:0]     grant;
  logic [3:0]     take_freed;
  logic [3:0]     take_discarded;
  logic [3:0]     add_discarded;
  logic [1:0]     last_vc;
  logic [1:0]     grant_vc;

  sync_2ff #(.WIDTH(4*6)) read_pointer_sync (
    .clk (clk_gl),
    .d   (rd_gray),
    .q   (read_gray_synced)
  );

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        read_pointer[v] <= 6'd0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        for (int b = 0; b < 6; b++) begin
          read_pointer[v][b] <= ^(read_gray_synced[v*6 +: 6] >> b);
        end
      end
    end
  end

  // round robin over the VCs, starting after the last one served
  assign pending = freed | discarded;

  always_comb begin
    grant    = 4'b0000;
    grant_vc = 2'd0;
    for (int k = 4; k >= 1; k--) begin
      if (pending[2'(last_vc + 2'(k))]) begin
        grant    = 4'b0001 << 2'(last_vc + 2'(k));
        grant_vc = 2'(last_vc + 2'(k));
      end
    end
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      rx_credit <= 3'b000;
      last_vc   <= 2'd3;
    end else begin
      rx_credit <= {|pending, grant_vc};
      if (|pending) begin
        last_vc <= grant_vc;
      end
    end
  end

  // The flags freed and discarded are kept in flops, and their next values are
  // prepared for both outcomes of the grant, so the arbiter only drives the
  // final select. Freed is compared with the registered read pointer, which
  // can only make it late, never early.
  for (genvar v = 0; v < 4; v++) begin : g_credit_flags
    assign credited_pointer_plus[v] = credited_pointer[v] + 6'd1;
    assign take_freed[v]            = grant[v] & freed[v];
    assign take_discarded[v]        = grant[v] & ~freed[v];
    assign add_discarded[v]         = drop_event & (drop_vc == 2'(v));
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        credited_pointer[v] <= 6'd0;
        freed[v]            <= 1'b0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (take_freed[v]) begin
          credited_pointer[v] <= credited_pointer_plus[v];
          freed[v]            <= credited_pointer_plus[v] != read_pointer[v];
        end else begin
          freed[v]            <= credited_pointer[v] != read_pointer[v];
        end
      end
    end
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        discard_pending[v] <= 6'd0;
        discarded[v]       <= 1'b0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (add_discarded[v] && !take_discarded[v]) begin
          discard_pending[v] <= discard_pending[v] + 6'd1;
          discarded[v]       <= 1'b1;
        end else if (take_discarded[v] && !add_discarded[v]) begin
          discard_pending[v] <= discard_pending[v] - 6'd1;
          discarded[v]       <= discard_pending[v] != 6'd1;
        end else begin
          discarded[v]       <= discard_pending[v] != 6'd0;
        end
      end
    end
  end

  // ===========================================================================
  // Drop counter
  // ===========================================================================
  event_counter #(
    .WIDTH (32)
  ) drop_counter (
    .clk       (clk_gl),
    .rst       (rst_gl),
    .increment (drop_event),
    .count     (drop_count)
  );

endmodule
