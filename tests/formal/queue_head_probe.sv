// ============================================================================
// queue_head_probe.sv : input port 7 with its VC 3 place terms brought out
// ============================================================================

module queue_head_probe
  import sagebrush_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_core,
  input  logic                               rst,
  input  logic [FLIT_W-1:0]                  queue_data,
  input  logic [NUM_VCS*6-1:0]               write_gray,
  output logic [NUM_VCS*6-1:0]               read_gray,
  input  logic [NUM_VCS*QUEUE_SLOTS*TAG_W-1:0] queue_tags,
  output logic [NUM_VCS-1:0]                 stay_valid,
  output logic [NUM_VCS-1:0]                 move_valid,
  input  logic                               grant_valid,
  input  logic [NUM_VCS-1:0]                 grant_select,
  input  logic [1:0]                         grant_vc,
  input  logic [2:0]                         grant_port,
  input  logic                               grant_level,
  input  logic                               grant_lane,
  output logic                               busy,
  output logic                               stay_kept,
  output logic                               move_kept,
  output logic                               queued_two,
  output logic                               skip_valid,
  output logic                               granted_last,
  output logic [5:0]                         write_pointer,
  output logic [5:0]                         read_pointer,
  output logic [5:0]                         sync_first,
  output logic [5:0]                         sync_second
);

  logic [NUM_VCS-1:0] skip_valid_all;

  input_port #(
    .PORT (7)
  ) port (
    .clk           (clk),
    .clk_core      (clk_core),
    .rst           (rst),
    .cfg           ('0),
    .cost_min      ('0),
    .cost_val      ('0),
    .rx_valid      (1'b0),
    .rx_vc         (2'd0),
    .rx_flit       ('0),
    .rx_credit     (),
    .queue_read    (),
    .queue_address (),
    .queue_data    (queue_data),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .queue_tags    (queue_tags),
    .stay_valid    (stay_valid),
    .stay_tag      (),
    .move_valid    (move_valid),
    .move_tag      (),
    .stay_to       (),
    .move_to       (),
    .skip_valid    (skip_valid_all),
    .skip_head     (),
    .skip_port     (),
    .incoming      (),
    .incoming_head (),
    .incoming_to   (),
    .grant_valid   (grant_valid),
    .grant_select  (grant_select),
    .grant_vc      (grant_vc),
    .grant_port    (grant_port),
    .grant_level   (grant_level),
    .grant_lane    (grant_lane),
    .flit_valid    (),
    .flit_vc       (),
    .flit_data     (),
    .flit_select   (),
    .drop_count    (),
    .busy          (busy)
  );

  // the two operands of the mutated AND, and the term beside it
  assign stay_kept  = port.head_vc[3].global_places.stay_kept;
  assign move_kept  = port.head_vc[3].global_places.move_kept;
  assign queued_two = port.queued_two[3];

  // VC 3 state that the invariants of the proof name
  assign skip_valid    = skip_valid_all[3];
  assign granted_last  = port.granted_last[3];
  assign write_pointer = port.write_pointer[3];
  assign read_pointer  = port.read_pointer[3];
  assign sync_first    = port.global_side.write_pointer_sync.meta[18 +: 6];
  assign sync_second   = port.global_side.write_pointer_sync.q[18 +: 6];

endmodule
