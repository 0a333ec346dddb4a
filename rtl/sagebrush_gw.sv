// ============================================================================
// sagebrush_gw.sv : Dragonfly group gateway top level
// ============================================================================

module sagebrush_gw
  import sagebrush_pkg::*;
#(
  parameter int OUTPUT_BUFFER_DEPTH = 2
) (
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_gl,
  input  logic                      clk_ring,
  input  logic                      rst_core_n,
  input  logic                      rst_gl_n,
  input  logic                      rst_ring_n,

  // intra-group link 0
  input  logic                      lnk0_rx_valid,
  input  logic [1:0]                lnk0_rx_vc,
  input  logic [127:0]              lnk0_rx_flit,
  output logic [2:0]                lnk0_rx_credit,
  output logic                      lnk0_tx_valid,
  output logic [1:0]                lnk0_tx_vc,
  output logic [127:0]              lnk0_tx_flit,
  input  logic [2:0]                lnk0_tx_credit,

  // intra-group link 1
  input  logic                      lnk1_rx_valid,
  input  logic [1:0]                lnk1_rx_vc,
  input  logic [127:0]              lnk1_rx_flit,
  output logic [2:0]                lnk1_rx_credit,
  output logic                      lnk1_tx_valid,
  output logic [1:0]                lnk1_tx_vc,
  output logic [127:0]              lnk1_tx_flit,
  input  logic [2:0]                lnk1_tx_credit,

  // intra-group link 2
  input  logic                      lnk2_rx_valid,
  input  logic [1:0]                lnk2_rx_vc,
  input  logic [127:0]              lnk2_rx_flit,
  output logic [2:0]                lnk2_rx_credit,
  output logic                      lnk2_tx_valid,
  output logic [1:0]                lnk2_tx_vc,
  output logic [127:0]              lnk2_tx_flit,
  input  logic [2:0]                lnk2_tx_credit,

  // intra-group link 3
  input  logic                      lnk3_rx_valid,
  input  logic [1:0]                lnk3_rx_vc,
  input  logic [127:0]              lnk3_rx_flit,
  output logic [2:0]                lnk3_rx_credit,
  output logic                      lnk3_tx_valid,
  output logic [1:0]                lnk3_tx_vc,
  output logic [127:0]              lnk3_tx_flit,
  input  logic [2:0]                lnk3_tx_credit,

  // intra-group link 4
  input  logic                      lnk4_rx_valid,
  input  logic [1:0]                lnk4_rx_vc,
  input  logic [127:0]              lnk4_rx_flit,
  output logic [2:0]                lnk4_rx_credit,
  output logic                      lnk4_tx_valid,
  output logic [1:0]                lnk4_tx_vc,
  output logic [127:0]              lnk4_tx_flit,
  input  logic [2:0]                lnk4_tx_credit,

  // intra-group link 5
  input  logic                      lnk5_rx_valid,
  input  logic [1:0]                lnk5_rx_vc,
  input  logic [127:0]              lnk5_rx_flit,
  output logic [2:0]                lnk5_rx_credit,
  output logic                      lnk5_tx_valid,
  output logic [1:0]                lnk5_tx_vc,
  output logic [127:0]              lnk5_tx_flit,
  input  logic [2:0]                lnk5_tx_credit,

  // global channel 0
  input  logic                      glb0_rx_valid,
  input  logic [1:0]                glb0_rx_vc,
  input  logic [127:0]              glb0_rx_flit,
  output logic [2:0]                glb0_rx_credit,
  output logic                      glb0_tx_valid,
  output logic [1:0]                glb0_tx_vc,
  output logic [127:0]              glb0_tx_flit,
  input  logic [2:0]                glb0_tx_credit,

  // global channel 1
  input  logic                      glb1_rx_valid,
  input  logic [1:0]                glb1_rx_vc,
  input  logic [127:0]              glb1_rx_flit,
  output logic [2:0]                glb1_rx_credit,
  output logic                      glb1_tx_valid,
  output logic [1:0]                glb1_tx_vc,
  output logic [127:0]              glb1_tx_flit,
  input  logic [2:0]                glb1_tx_credit,

  // register ring
  input  logic                      ring_in_valid,
  input  logic [47:0]               ring_in_data,
  input  logic [3:0]                ring_in_station,
  output logic                      ring_out_valid,
  output logic [47:0]               ring_out_data,

  // scan
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  // ==========================================================================
  // Link pins gathered by port
  // ==========================================================================

  // Ports 0 to 5 are the intra-group links, 6 and 7 the global channels.
  logic [NUM_PORTS-1:0]              pin_rx_valid;
  logic [NUM_PORTS-1:0][1:0]         pin_rx_vc;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]  pin_rx_flit;
  logic [NUM_PORTS-1:0][2:0]         pin_rx_credit;
  logic [NUM_PORTS-1:0]              pin_tx_valid;
  logic [NUM_PORTS-1:0][1:0]         pin_tx_vc;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]  pin_tx_flit;
  logic [NUM_PORTS-1:0][2:0]         pin_tx_credit;

  assign pin_rx_valid  = {glb1_rx_valid, glb0_rx_valid, lnk5_rx_valid, lnk4_rx_valid, lnk3_rx_valid, lnk2_rx_valid, lnk1_rx_valid, lnk0_rx_valid};
  assign pin_rx_vc     = {glb1_rx_vc, glb0_rx_vc, lnk5_rx_vc, lnk4_rx_vc, lnk3_rx_vc, lnk2_rx_vc, lnk1_rx_vc, lnk0_rx_vc};
  assign pin_rx_flit   = {glb1_rx_flit, glb0_rx_flit, lnk5_rx_flit, lnk4_rx_flit, lnk3_rx_flit, lnk2_rx_flit, lnk1_rx_flit, lnk0_rx_flit};
  assign pin_tx_credit = {glb1_tx_credit, glb0_tx_credit, lnk5_tx_credit, lnk4_tx_credit, lnk3_tx_credit, lnk2_tx_credit, lnk1_tx_credit, lnk0_tx_credit};

  assign {glb1_rx_credit, glb0_rx_credit, lnk5_rx_credit, lnk4_rx_credit, lnk3_rx_credit, lnk2_rx_credit, lnk1_rx_credit, lnk0_rx_credit} = pin_rx_credit;
  assign {glb1_tx_valid, glb0_tx_valid, lnk5_tx_valid, lnk4_tx_valid, lnk3_tx_valid, lnk2_tx_valid, lnk1_tx_valid, lnk0_tx_valid} = pin_tx_valid;
  assign {glb1_tx_vc, glb0_tx_vc, lnk5_tx_vc, lnk4_tx_vc, lnk3_tx_vc, lnk2_tx_vc, lnk1_tx_vc, lnk0_tx_vc} = pin_tx_vc;
  assign {glb1_tx_flit, glb0_tx_flit, lnk5_tx_flit, lnk4_tx_flit, lnk3_tx_flit, lnk2_tx_flit, lnk1_tx_flit, lnk0_tx_flit} = pin_tx_flit;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets and register ring
  // ==========================================================================

  logic                             rst_core;
  logic                             rst_gl;
  logic                             rst_ring;
  logic [CFG_W-1:0]                 cfg_core;
  logic                             cfg_core_changed;
  logic [CFG_W-1:0]                 cfg_gl;
  logic [NUM_PORTS-1:0][COUNT_W-1:0] flit_count;
  logic [NUM_PORTS-1:0][COUNT_W-1:0] drop_count;
  logic [1:0][COUNT_W-1:0]          drop_count_gl;

  reset_unit resets (
    .clk_core   (clk_core),
    .clk_gl     (clk_gl),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_gl_n   (rst_gl_n),
    .rst_ring_n (rst_ring_n),
    .rst_core   (rst_core),
    .rst_gl     (rst_gl),
    .rst_ring   (rst_ring)
  );

  ring_target ring (
    .clk_ring         (clk_ring),
    .rst_ring         (rst_ring),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .clk_gl           (clk_gl),
    .rst_gl           (rst_gl),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_station  (ring_in_station),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .cfg_core         (cfg_core),
    .cfg_core_changed (cfg_core_changed),
    .cfg_gl           (cfg_gl),
    .flit_count_core  (flit_count),
    .drop_count_core  (drop_count[NUM_LOCAL-1:0]),
    .drop_count_gl    (drop_count_gl)
  );

  // ==========================================================================
  // Clock regions
  // ==========================================================================

  logic [NUM_PORTS-1:0]  port_clock;
  logic                  allocator_clock;
  logic [NUM_PORTS-1:0]  input_busy;
  logic [NUM_PORTS-1:0]  output_busy;
  logic [NUM_PORTS-1:0]  toward_output;
  logic                  allocator_busy;
  logic [NUM_LOCAL-1:0]  tx_credit_valid;

  for (genvar k = 0; k < NUM_LOCAL; k++) begin : credit_pin
    assign tx_credit_valid[k] = pin_tx_credit[k][2];
  end

  clock_regions regions (
    .clk_core        (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .input_busy      (input_busy),
    .output_busy     (output_busy),
    .toward_output   (toward_output),
    .rx_valid        (pin_rx_valid[NUM_LOCAL-1:0]),
    .tx_credit_valid (tx_credit_valid),
    .allocator_busy  (allocator_busy),
    .port_clock      (port_clock),
    .allocator_clock (allocator_clock)
  );

  // ==========================================================================
  // Input ports
  // ==========================================================================

  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_min;
  logic [NUM_OUTPUT_VCS-1:0][COST_W-1:0]   cost_val;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]              stay_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][TAG_W-1:0]   stay_tag;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]              move_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][TAG_W-1:0]   move_tag;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] stay_to;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] move_to;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]              incoming;
  logic [NUM_PORTS-1:0]                           incoming_head;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]            incoming_to;
  logic [NUM_PORTS-1:0]                    grant_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       grant_select;
  logic [NUM_PORTS-1:0][1:0]               grant_vc;
  logic [NUM_PORTS-1:0][2:0]               grant_port;
  logic [NUM_PORTS-1:0]                    grant_level;
  logic [NUM_PORTS-1:0]                    grant_lane;
  logic [NUM_PORTS-1:0]                    flit_valid;
  logic [NUM_PORTS-1:0][1:0]               flit_vc;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]        flit_data;
  logic [NUM_PORTS-1:0][2*NUM_PORTS-1:0]   flit_select;
  logic [NUM_PORTS-1:0][2:0]               rx_credit;

  // Global queue read side. Link ports read their own queues, so their
  // entries are tied off or left unread.
  logic [NUM_PORTS-1:0]                                queue_read;
  logic [NUM_PORTS-1:0][6:0]                           queue_address;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]                    queue_data;
  logic [NUM_PORTS-1:0][NUM_VCS*6-1:0]                 write_gray;
  logic [NUM_PORTS-1:0][NUM_VCS*6-1:0]                 read_gray;
  logic [NUM_PORTS-1:0][NUM_VCS*QUEUE_SLOTS*TAG_W-1:0] queue_tags;

  assign queue_data[NUM_LOCAL-1:0] = '0;
  assign write_gray[NUM_LOCAL-1:0] = '0;
  assign queue_tags[NUM_LOCAL-1:0] = '0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : input_ports
    localparam bit LINK = (p < NUM_LOCAL);

    input_port #(
      .PORT (p)
    ) port (
      .clk           (port_clock[p]),
      .clk_core      (clk_core),
      .rst           (rst_core),
      .cfg           (cfg_core),
      .cost_min      (cost_min),
      .cost_val      (cost_val),
      .rx_valid      (LINK && pin_rx_valid[p]),
      .rx_vc         (LINK ? pin_rx_vc[p] : 2'd0),
      .rx_flit       (LINK ? pin_rx_flit[p] : '0),
      .rx_credit     (rx_credit[p]),
      .queue_read    (queue_read[p]),
      .queue_address (queue_address[p]),
      .queue_data    (queue_data[p]),
      .write_gray    (write_gray[p]),
      .read_gray     (read_gray[p]),
      .queue_tags    (queue_tags[p]),
      .stay_valid    (stay_valid[p]),
      .stay_tag      (stay_tag[p]),
      .move_valid    (move_valid[p]),
      .move_tag      (move_tag[p]),
      .stay_to       (stay_to[p]),
      .move_to       (move_to[p]),
      .incoming      (incoming[p]),
      .incoming_head (incoming_head[p]),
      .incoming_to   (incoming_to[p]),
      .grant_valid   (grant_valid[p]),
      .grant_select  (grant_select[p]),
      .grant_vc      (grant_vc[p]),
      .grant_port    (grant_port[p]),
      .grant_level   (grant_level[p]),
      .grant_lane    (grant_lane[p]),
      .flit_valid    (flit_valid[p]),
      .flit_vc       (flit_vc[p]),
      .flit_data     (flit_data[p]),
      .flit_select   (flit_select[p]),
      .drop_count    (drop_count[p]),
      .busy          (input_busy[p])
    );
  end

  // ==========================================================================
  // Allocator and crossbar
  // ==========================================================================

  logic [NUM_PORTS-1:0]               return_valid;
  logic [NUM_PORTS-1:0][1:0]          return_vc;
  logic [1:0][NUM_VCS-1:0][1:0]       egress_credit;
  logic [1:0][6:0]                    egress_free;
  logic [NUM_PORTS-1:0][1:0]          lane_valid;
  logic [NUM_PORTS-1:0][1:0][1:0]     lane_vc;
  logic [NUM_PORTS-1:0][1:0][FLIT_W-1:0] lane_flit;
  logic [NUM_PORTS-1:0]               out_valid;
  logic [NUM_PORTS-1:0][1:0]          out_vc;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]   out_flit;

  allocator #(
    .OUTPUT_BUFFER_DEPTH (OUTPUT_BUFFER_DEPTH)
  ) allocation (
    .clk           (allocator_clock),
    .clk_core      (clk_core),
    .rst           (rst_core),
    .cfg           (cfg_core),
    .cfg_changed   (cfg_core_changed),
    .stay_valid    (stay_valid),
    .stay_tag      (stay_tag),
    .move_valid    (move_valid),
    .move_tag      (move_tag),
    .stay_to       (stay_to),
    .move_to       (move_to),
    .incoming      (incoming),
    .incoming_head (incoming_head),
    .incoming_to   (incoming_to),
    .grant_valid   (grant_valid),
    .grant_select  (grant_select),
    .grant_vc      (grant_vc),
    .grant_port    (grant_port),
    .grant_level   (grant_level),
    .grant_lane    (grant_lane),
    .return_valid  (return_valid[NUM_LOCAL-1:0]),
    .return_vc     (return_vc[NUM_LOCAL-1:0]),
    .egress_credit (egress_credit),
    .egress_free   (egress_free),
    .egress_write  (out_valid[NUM_PORTS-1:NUM_LOCAL]),
    .cost_min      (cost_min),
    .cost_val      (cost_val),
    .toward_output (toward_output),
    .busy          (allocator_busy)
  );

  crossbar switch_fabric (
    .in_valid  (flit_valid),
    .in_select (flit_select),
    .in_vc     (flit_vc),
    .in_flit   (flit_data),
    .out_valid (lane_valid),
    .out_vc    (lane_vc),
    .out_flit  (lane_flit)
  );

  // ==========================================================================
  // Output ports
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : output_ports
    localparam bit LINK = (p < NUM_LOCAL);

    output_port #(
      .PORT  (p),
      .DEPTH (OUTPUT_BUFFER_DEPTH)
    ) port (
      .clk          (port_clock[p]),
      .rst          (rst_core),
      .lane_valid   (lane_valid[p]),
      .lane_vc      (lane_vc[p]),
      .lane_flit    (lane_flit[p]),
      .tx_valid     (out_valid[p]),
      .tx_vc        (out_vc[p]),
      .tx_flit      (out_flit[p]),
      .tx_credit    (LINK ? pin_tx_credit[p] : 3'd0),
      .return_valid (return_valid[p]),
      .return_vc    (return_vc[p]),
      .flit_count   (flit_count[p]),
      .busy         (output_busy[p])
    );
  end

  assign pin_rx_credit[NUM_LOCAL-1:0] = rx_credit[NUM_LOCAL-1:0];
  assign pin_tx_valid[NUM_LOCAL-1:0]  = out_valid[NUM_LOCAL-1:0];
  assign pin_tx_vc[NUM_LOCAL-1:0]     = out_vc[NUM_LOCAL-1:0];
  assign pin_tx_flit[NUM_LOCAL-1:0]   = out_flit[NUM_LOCAL-1:0];

  // ==========================================================================
  // Global channels
  // ==========================================================================

  for (genvar c = 0; c < 2; c++) begin : global_channels
    global_ingress #(
      .PORT (NUM_LOCAL + c)
    ) ingress (
      .clk_gl     (clk_gl),
      .rst_gl     (rst_gl),
      .cfg_gl     (cfg_gl),
      .rx_valid   (pin_rx_valid[NUM_LOCAL+c]),
      .rx_vc      (pin_rx_vc[NUM_LOCAL+c]),
      .rx_flit    (pin_rx_flit[NUM_LOCAL+c]),
      .rx_credit  (pin_rx_credit[NUM_LOCAL+c]),
      .rclk       (port_clock[NUM_LOCAL+c]),
      .ren        (queue_read[NUM_LOCAL+c]),
      .raddr      (queue_address[NUM_LOCAL+c]),
      .rdata      (queue_data[NUM_LOCAL+c]),
      .wr_gray    (write_gray[NUM_LOCAL+c]),
      .rd_gray    (read_gray[NUM_LOCAL+c]),
      .tags       (queue_tags[NUM_LOCAL+c]),
      .drop_count (drop_count_gl[c])
    );

    global_egress egress (
      .clk_core        (clk_core),
      .wclk            (port_clock[NUM_LOCAL+c]),
      .rst_core        (rst_core),
      .wr_valid        (out_valid[NUM_LOCAL+c]),
      .wr_vc           (out_vc[NUM_LOCAL+c]),
      .wr_flit         (out_flit[NUM_LOCAL+c]),
      .free_core       (egress_free[c]),
      .credit_inc_core (egress_credit[c]),
      .clk_gl          (clk_gl),
      .rst_gl          (rst_gl),
      .tx_valid        (pin_tx_valid[NUM_LOCAL+c]),
      .tx_vc           (pin_tx_vc[NUM_LOCAL+c]),
      .tx_flit         (pin_tx_flit[NUM_LOCAL+c]),
      .tx_credit       (pin_tx_credit[NUM_LOCAL+c])
    );
  end

endmodule
