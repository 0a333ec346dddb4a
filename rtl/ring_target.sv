// ============================================================================
// ring_target.sv : register ring target with copies to clk_core and clk_gl
// ============================================================================

module ring_target
  import sagebrush_pkg::*;
(
  input  logic                 clk_ring,
  input  logic                 rst_ring,
  input  logic                 clk_core,
  input  logic                 rst_core,
  input  logic                 clk_gl,
  input  logic                 rst_gl,
  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  input  logic [3:0]           ring_in_station,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,
  output logic [CFG_W-1:0]     cfg_core,
  output logic                 cfg_core_changed,
  output logic [CFG_W-1:0]     cfg_gl,
  input  logic [8*32-1:0]      flit_count_core,
  input  logic [6*32-1:0]      drop_count_core,
  input  logic [2*32-1:0]      drop_count_gl
);

  // reset values of the register map
  localparam logic [CFG_W-1:0] CONFIG_RESET = (CFG_W'(8'hFF) << CFG_PORT_ENABLE)
                                             | (CFG_W'(4'h2)  << CFG_WEIGHT_VAL)
                                             | (CFG_W'(4'h1)  << CFG_WEIGHT_MIN);

  logic [CFG_W-1:0]    config_ring;
  logic [14*32-1:0]    counts_core_ring;
  logic [2*32-1:0]     counts_gl_ring;
  logic                rst_core_at_ring;
  logic                rst_config;

  // The registers take their reset values only while the datapath reset is
  // seen with the ring reset, so a ring reset alone keeps what was written.
  // rst_core is asserted for either datapath pin.
  assign rst_config = rst_ring & rst_core_at_ring;

  ring_registers #(
    .CONFIG_RESET (CONFIG_RESET)
  ) registers (
    .clk_ring        (clk_ring),
    .rst_ring        (rst_ring),
    .rst_config      (rst_config),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_station (ring_in_station),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .config_ring     (config_ring),
    .counts          ({counts_gl_ring, counts_core_ring})
  );

  // FLIT_COUNT[0..7] and DROP_COUNT[0..5]
  config_handshake #(
    .COUNT_BITS   (14 * 32),
    .CONFIG_RESET (CONFIG_RESET)
  ) core_handshake (
    .clk_ring           (clk_ring),
    .rst_ring           (rst_ring),
    .config_ring        (config_ring),
    .counts_ring        (counts_core_ring),
    .clk_far            (clk_core),
    .rst_far            (rst_core),
    .config_far         (cfg_core),
    .config_far_changed (cfg_core_changed),
    .counts_far         ({drop_count_core, flit_count_core}),
    .rst_far_at_ring    (rst_core_at_ring)
  );

  // DROP_COUNT[6..7]
  config_handshake #(
    .COUNT_BITS   (2 * 32),
    .CONFIG_RESET (CONFIG_RESET)
  ) gl_handshake (
    .clk_ring           (clk_ring),
    .rst_ring           (rst_ring),
    .config_ring        (config_ring),
    .counts_ring        (counts_gl_ring),
    .clk_far            (clk_gl),
    .rst_far            (rst_gl),
    .config_far         (cfg_gl),
    .config_far_changed (),
    .counts_far         (drop_count_gl),
    .rst_far_at_ring    ()
  );

endmodule
