// ============================================================================
// reset_unit.sv : datapath and ring resets for the three domains
// ============================================================================

module reset_unit (
  input  logic clk_core,
  input  logic clk_gl,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_gl_n,
  input  logic rst_ring_n,
  output logic rst_core,
  output logic rst_gl,
  output logic rst_ring
);

  logic core_pin_at_core;
  logic gl_pin_at_core;
  logic core_pin_at_gl;
  logic gl_pin_at_gl;

  // Each datapath pin is synchronized on its own in both domains. The pins are
  // never combined ahead of a synchronizer, because each first stage must see
  // a single asynchronous source. No register follows the synchronizers, so a
  // register with this reset reads its reset value after the third edge.

  // ---------------------------------------------------------------------------
  // clk_core
  // ---------------------------------------------------------------------------
  reset_sync core_pin_core_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (core_pin_at_core)
  );

  reset_sync gl_pin_core_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_gl_n),
    .rst       (gl_pin_at_core)
  );

  assign rst_core = core_pin_at_core | gl_pin_at_core;

  // ---------------------------------------------------------------------------
  // clk_gl
  // ---------------------------------------------------------------------------
  reset_sync core_pin_gl_sync (
    .clk       (clk_gl),
    .rst_n_pin (rst_core_n),
    .rst       (core_pin_at_gl)
  );

  reset_sync gl_pin_gl_sync (
    .clk       (clk_gl),
    .rst_n_pin (rst_gl_n),
    .rst       (gl_pin_at_gl)
  );

  assign rst_gl = core_pin_at_gl | gl_pin_at_gl;

  // ---------------------------------------------------------------------------
  // clk_ring
  // ---------------------------------------------------------------------------
  reset_sync ring_pin_sync (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .rst       (rst_ring)
  );

endmodule
