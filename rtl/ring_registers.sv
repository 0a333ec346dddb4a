// ============================================================================
// ring_registers.sv : ring word pass-through and register map
// ============================================================================

module ring_registers
  import sagebrush_pkg::*;
#(
  parameter logic [CFG_W-1:0] CONFIG_RESET = '0
) (
  input  logic                clk_ring,
  input  logic                rst_ring,
  input  logic                rst_config,
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  input  logic [3:0]          ring_in_station,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,
  output logic [CFG_W-1:0]    config_ring,
  input  logic [16*32-1:0]    counts
);

  localparam logic [31:0] BLOCK_ID = 32'h5347_0001;

  // register addresses
  localparam logic [7:0] ADDRESS_GROUP_ID    = 8'h00;
  localparam logic [7:0] ADDRESS_BIAS        = 8'h01;
  localparam logic [7:0] ADDRESS_HOP_WEIGHT  = 8'h02;
  localparam logic [7:0] ADDRESS_PORT_ENABLE = 8'h03;
  localparam logic [7:0] ADDRESS_ID          = 8'h04;
  localparam logic [3:0] PAGE_ROUTE          = 4'h1;
  localparam logic [3:0] PAGE_COUNTERS       = 4'h2;

  logic        execute;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] result_data;
  logic [3:0]  route_index;

  // ===========================================================================
  // Word decode
  // ===========================================================================
  assign address     = ring_in_data[RW_ADDRESS +: 8];
  assign write_data  = ring_in_data[RW_DATA +: 32];
  assign route_index = address[3:0];
  assign execute     = ~rst_ring & ring_in_valid & (ring_in_data[RW_STATION +: 4] == ring_in_station) & ~ring_in_data[RW_DONE];
  assign write       = execute & ring_in_data[RW_WRITE];

  // ===========================================================================
  // Read mux
  // ===========================================================================
  always_comb begin
    read_data = '0;
    if (address == ADDRESS_GROUP_ID) begin
      read_data[3:0] = config_ring[CFG_GROUP_ID +: 4];
    end
    if (address == ADDRESS_BIAS) begin
      read_data[7:0] = config_ring[CFG_BIAS +: 8];
    end
    if (address == ADDRESS_HOP_WEIGHT) begin
      read_data[3:0] = config_ring[CFG_WEIGHT_MIN +: 4];
      read_data[7:4] = config_ring[CFG_WEIGHT_VAL +: 4];
    end
    if (address == ADDRESS_PORT_ENABLE) begin
      read_data[7:0] = config_ring[CFG_PORT_ENABLE +: 8];
    end
    if (address == ADDRESS_ID) begin
      read_data = BLOCK_ID;
    end
    if (address[7:4] == PAGE_ROUTE) begin
      read_data[ROUTE_ENTRY_W-1:0] = config_ring[CFG_ROUTE + ROUTE_ENTRY_W * route_index +: ROUTE_ENTRY_W];
    end
    if (address[7:4] == PAGE_COUNTERS) begin
      read_data = counts[32 * address[3:0] +: 32];
    end
  end

  assign result_data = ring_in_data[RW_WRITE] ? write_data : read_data;

  // ===========================================================================
  // Registers
  // ===========================================================================
  always_ff @(posedge clk_ring) begin
    if (rst_config) begin
      config_ring <= CONFIG_RESET;
    end else begin
      if (write && address == ADDRESS_GROUP_ID) begin
        config_ring[CFG_GROUP_ID +: 4] <= write_data[3:0];
      end
      if (write && address == ADDRESS_BIAS) begin
        config_ring[CFG_BIAS +: 8] <= write_data[7:0];
      end
      if (write && address == ADDRESS_HOP_WEIGHT) begin
        config_ring[CFG_WEIGHT_MIN +: 4] <= write_data[3:0];
        config_ring[CFG_WEIGHT_VAL +: 4] <= write_data[7:4];
      end
      if (write && address == ADDRESS_PORT_ENABLE) begin
        config_ring[CFG_PORT_ENABLE +: 8] <= write_data[7:0];
      end
      // Route entries decode to constant slices, because a variable part-select
      // on the left is written by Yosys as a select that Verilator misreads.
      for (int entry = 0; entry < 16; entry++) begin
        if (write && address[7:4] == PAGE_ROUTE && route_index == 4'(entry)) begin
          config_ring[CFG_ROUTE + ROUTE_ENTRY_W * entry +: ROUTE_ENTRY_W] <= write_data[ROUTE_ENTRY_W-1:0];
        end
      end
    end
  end

  // ===========================================================================
  // Pass-through register
  // ===========================================================================
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_data <= '0;
    end else if (execute) begin
      ring_out_data <= {ring_in_data[RING_W-1:RW_DONE+1], 1'b1, ring_in_data[RW_DONE-1:RW_DATA+32], result_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
