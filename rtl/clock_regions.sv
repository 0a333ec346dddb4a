// ============================================================================
// clock_regions.sv : regional clock gates of clk_core and their enables
// ============================================================================

module clock_regions
  import sagebrush_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [NUM_PORTS-1:0]    input_busy,
  input  logic [NUM_PORTS-1:0]    output_busy,
  input  logic [NUM_PORTS-1:0]    toward_output,
  input  logic [NUM_LOCAL-1:0]    rx_valid,
  input  logic [NUM_LOCAL-1:0]    tx_credit_valid,
  input  logic                    allocator_busy,
  output logic [NUM_PORTS-1:0]    port_clock,
  output logic                    allocator_clock
);

  logic [NUM_PORTS-1:0] port_held;
  logic [NUM_PORTS-1:0] port_enable;
  logic                 allocator_enable;

  // enables are combinational so that the edge a new flit needs is never lost
  for (genvar p = 0; p < NUM_PORTS; p++) begin : port_region
    assign port_held[p] = rst || input_busy[p] || output_busy[p] || toward_output[p];

    if (p < NUM_LOCAL) begin : link_pins
      enable_merge merge (
        .held         (port_held[p]),
        .rx_valid     (rx_valid[p]),
        .credit_valid (tx_credit_valid[p]),
        .enable       (port_enable[p])
      );
    end else begin : global_pins
      assign port_enable[p] = port_held[p];
    end

    clock_gate gate (
      .clk         (clk_core),
      .enable      (port_enable[p]),
      .test_enable (scan_en),
      .gclk        (port_clock[p])
    );
  end

  // allocator and crossbar
  assign allocator_enable = rst || allocator_busy;

  clock_gate allocator_gate (
    .clk         (clk_core),
    .enable      (allocator_enable),
    .test_enable (scan_en),
    .gclk        (allocator_clock)
  );

endmodule
