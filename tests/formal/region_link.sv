// ============================================================================
// region_link.sv : one link port region, as gate 0 to 5 clocks it
// ============================================================================

module region_link
  import sagebrush_pkg::*;
#(
  parameter int PORT = 5
) (
  input  logic                                   clk,
  input  logic                                   clk_core,
  input  logic                                   rst,
  input  logic [CFG_W-1:0]                       cfg,
  input  logic [NUM_OUTPUT_VCS*COST_W-1:0]       cost_min,
  input  logic [NUM_OUTPUT_VCS*COST_W-1:0]       cost_val,
  input  logic                                   rx_valid,
  input  logic [1:0]                             rx_vc,
  input  logic [FLIT_W-1:0]                      rx_flit,
  output logic [2:0]                             rx_credit,
  output logic [NUM_VCS-1:0]                     stay_valid,
  output logic [NUM_VCS*TAG_W-1:0]               stay_tag,
  output logic [NUM_VCS-1:0]                     move_valid,
  output logic [NUM_VCS*TAG_W-1:0]               move_tag,
  output logic [NUM_VCS*NUM_PORTS-1:0]           stay_to,
  output logic [NUM_VCS*NUM_PORTS-1:0]           move_to,
  output logic [NUM_VCS-1:0]                     skip_valid,
  output logic [NUM_VCS-1:0]                     skip_head,
  output logic [NUM_VCS*3-1:0]                   skip_port,
  output logic [NUM_VCS-1:0]                     incoming,
  output logic                                   incoming_head,
  output logic [NUM_PORTS-1:0]                   incoming_to,
  input  logic                                   grant_valid,
  input  logic [NUM_VCS-1:0]                     grant_select,
  input  logic [1:0]                             grant_vc,
  input  logic [2:0]                             grant_port,
  input  logic                                   grant_level,
  input  logic                                   grant_lane,
  output logic                                   flit_valid,
  output logic [1:0]                             flit_vc,
  output logic [FLIT_W-1:0]                      flit_data,
  output logic [2*NUM_PORTS-1:0]                 flit_select,
  output logic [COUNT_W-1:0]                     drop_count,
  output logic                                   input_busy,
  input  logic [1:0]                             lane_valid,
  input  logic [3:0]                             lane_vc,
  input  logic [2*FLIT_W-1:0]                    lane_flit,
  output logic                                   tx_valid,
  output logic [1:0]                             tx_vc,
  output logic [FLIT_W-1:0]                      tx_flit,
  input  logic [2:0]                             tx_credit,
  output logic                                   return_valid,
  output logic [1:0]                             return_vc,
  output logic [COUNT_W-1:0]                     flit_count,
  output logic                                   output_busy,

  // region state that the invariants of the proof name
  output logic [2047:0]                          state_whole,
  output logic                                   input_valid,
  output logic [1023:0]                          state_input,
  output logic                                   stage_valid,
  output logic [255:0]                           state_stage,
  output logic                                   drop_valid,
  output logic [1:0]                             state_drop,
  output logic                                   seen_valid,
  output logic [1:0]                             state_seen,
  output logic                                   read_valid,
  output logic [7:0]                             state_read,
  output logic                                   sram_valid,
  output logic [5:0]                             state_sram,
  output logic [NUM_VCS*TAG_W-1:0]               skip_tag,
  output logic [NUM_VCS*6-1:0]                   occupancy,
  output logic [NUM_VCS-1:0]                     granted_last,
  output logic [7:0]                             flit_vcs,
  output logic [NUM_VCS*6-1:0]                   credit_pending
);

  logic                             queue_read;
  logic [6:0]                       queue_address;
  logic [NUM_VCS*6-1:0]             read_gray;

  // the top ties the global queue inputs of a link port to 0
  input_port #(
    .PORT (PORT)
  ) port (
    .clk           (clk),
    .clk_core      (clk_core),
    .rst           (rst),
    .cfg           (cfg),
    .cost_min      (cost_min),
    .cost_val      (cost_val),
    .rx_valid      (rx_valid),
    .rx_vc         (rx_vc),
    .rx_flit       (rx_flit),
    .rx_credit     (rx_credit),
    .queue_read    (queue_read),
    .queue_address (queue_address),
    .queue_data    ('0),
    .write_gray    ('0),
    .read_gray     (read_gray),
    .queue_tags    ('0),
    .stay_valid    (stay_valid),
    .stay_tag      (stay_tag),
    .move_valid    (move_valid),
    .move_tag      (move_tag),
    .stay_to       (stay_to),
    .move_to       (move_to),
    .skip_valid    (skip_valid),
    .skip_head     (skip_head),
    .skip_port     (skip_port),
    .incoming      (incoming),
    .incoming_head (incoming_head),
    .incoming_to   (incoming_to),
    .grant_valid   (grant_valid),
    .grant_select  (grant_select),
    .grant_vc      (grant_vc),
    .grant_port    (grant_port),
    .grant_level   (grant_level),
    .grant_lane    (grant_lane),
    .flit_valid    (flit_valid),
    .flit_vc       (flit_vc),
    .flit_data     (flit_data),
    .flit_select   (flit_select),
    .drop_count    (drop_count),
    .busy          (input_busy)
  );

  output_port #(
    .PORT  (PORT),
    .DEPTH (2)
  ) out (
    .clk          (clk),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_vc      (lane_vc),
    .lane_flit    (lane_flit),
    .tx_valid     (tx_valid),
    .tx_vc        (tx_vc),
    .tx_flit      (tx_flit),
    .tx_credit    (tx_credit),
    .return_valid (return_valid),
    .return_vc    (return_vc),
    .flit_count   (flit_count),
    .busy         (output_busy)
  );

  // Registers that take a new value in every clocked cycle, grouped by the
  // valid bit that their readers test, and the registers that change only
  // with a valid bit or a pin of the gate enable, which are compared whole.
  assign state_whole = {
    port.link_side.packet_remaining, port.link_side.packet_drop, port.link_side.packet_port,
    port.link_side.route.lfsr, port.write_pointer, port.link_side.link_tag,
    port.link_side.drop_counter.count, port.link_side.drop_counter.chunk_full,
    port.link_side.read_valid_seen, port.link_side.credit_pending, port.link_side.credit_mask,
    port.read_pointer, port.link_side.queue_low.macro.rdata_out, port.link_side.queue_high.macro.rdata_out,
    out.entry_vc, out.entry_flit, out.head, out.tail, out.count,
    out.sent_counter.count, out.sent_counter.chunk_full
  };
  assign input_valid = port.link_side.in_valid;
  assign state_input = {
    port.link_side.in_vc, port.link_side.in_flit, port.link_side.in_head,
    port.link_side.route.config_copy, port.link_side.route.target, port.link_side.route.target_line,
    port.link_side.route.local_target, port.link_side.route.valiant_port, port.link_side.route.valiant_usable,
    port.link_side.route.valiant_costs, port.link_side.route.minimal_costs, port.link_side.route.cost_line
  };
  assign stage_valid = port.link_side.stage_valid;
  assign state_stage = {port.link_side.stage_vc, port.link_side.stage_flit, port.link_side.stage_tag,
                        port.link_side.stage_slot};
  assign drop_valid  = port.link_side.drop_valid;
  assign state_drop  = port.link_side.drop_vc;
  assign seen_valid  = port.link_side.read_valid_seen;
  assign state_seen  = port.link_side.read_vc_seen;
  assign read_valid  = queue_read;
  assign state_read  = {port.read_vc, port.read_port, port.read_lane, port.read_level};
  assign sram_valid  = port.sram_valid;
  assign state_sram  = {port.sram_port, port.sram_lane, port.sram_vc};
  assign skip_tag    = port.skip_tag;
  assign occupancy   = port.occupancy;
  assign granted_last = port.granted_last;

  // VCs of the input register, route stage, discard and read, and the
  // credits that the port owes, for the count of each VC's credits
  assign flit_vcs = {port.link_side.in_vc, port.link_side.stage_vc, port.link_side.drop_vc,
                     port.link_side.read_vc_seen};
  assign credit_pending = port.link_side.credit_pending;

endmodule
