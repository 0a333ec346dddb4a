// ============================================================================
// sagebrush_pkg.sv : shared field layouts and sizes
// ============================================================================

package sagebrush_pkg;

  // sizes
  localparam int NUM_PORTS  = 8;
  localparam int NUM_LOCAL  = 6;
  localparam int NUM_VCS    = 4;
  localparam int FLIT_W     = 128;
  localparam int QUEUE_SLOTS = 32;
  localparam int CREDIT_W   = 6;
  localparam int COST_W     = 10;
  localparam int EGRESS_DEPTH = 64;

  // head flit fields
  localparam int HF_LONG      = 0;
  localparam int HF_DST_GROUP = 1;
  localparam int HF_DST_PORT  = 5;
  localparam int HF_DECIDED   = 8;
  localparam int HF_VALIANT   = 9;
  localparam int HF_INT_GROUP = 10;

  // route tag: {head, long, level, port}
  localparam int TAG_W = 6;

  // Route tag fields. Every queued flit carries the output port and level of
  // its packet, and a head also its long bit, so the allocator needs no copy
  // of the route of a packet under way.
  localparam int TAG_PORT  = 0;
  localparam int TAG_LEVEL = 3;
  localparam int TAG_LONG  = 4;
  localparam int TAG_HEAD  = 5;

  // output VC index {port, class, level}
  localparam int NUM_OUTPUT_VCS = NUM_PORTS * NUM_VCS;
  localparam int CREDIT_MAX     = 32;

  // configuration copy layout
  localparam int CFG_GROUP_ID = 0;
  localparam int CFG_BIAS     = 4;
  localparam int CFG_WEIGHT_MIN = 12;
  localparam int CFG_WEIGHT_VAL = 16;
  localparam int CFG_PORT_ENABLE = 20;
  localparam int CFG_ROUTE    = 28;
  localparam int ROUTE_ENTRY_W = 5;
  localparam int CFG_W        = CFG_ROUTE + 16 * ROUTE_ENTRY_W;

  // counters toward the ring target
  localparam int COUNT_W = 32;

  // ring word fields
  localparam int RING_W       = 48;
  localparam int RW_DATA      = 0;
  localparam int RW_ADDRESS   = 32;
  localparam int RW_WRITE     = 40;
  localparam int RW_DONE      = 41;
  localparam int RW_STATION   = 42;

  function automatic logic [3:0] cfg_group_id(input logic [CFG_W-1:0] cfg);
    cfg_group_id = cfg[CFG_GROUP_ID +: 4];
  endfunction

  function automatic logic [7:0] cfg_bias(input logic [CFG_W-1:0] cfg);
    cfg_bias = cfg[CFG_BIAS +: 8];
  endfunction

  function automatic logic [3:0] cfg_weight_min(input logic [CFG_W-1:0] cfg);
    cfg_weight_min = cfg[CFG_WEIGHT_MIN +: 4];
  endfunction

  function automatic logic [3:0] cfg_weight_val(input logic [CFG_W-1:0] cfg);
    cfg_weight_val = cfg[CFG_WEIGHT_VAL +: 4];
  endfunction

  function automatic logic [7:0] cfg_port_enable(input logic [CFG_W-1:0] cfg);
    cfg_port_enable = cfg[CFG_PORT_ENABLE +: 8];
  endfunction

  // route entry: {valid, valiant_ok, port[2:0]}
  function automatic logic [ROUTE_ENTRY_W-1:0] cfg_route(input logic [CFG_W-1:0] cfg, input logic [3:0] group);
    cfg_route = cfg[CFG_ROUTE + ROUTE_ENTRY_W * group +: ROUTE_ENTRY_W];
  endfunction

endpackage
