// ============================================================================
// config_handshake.sv : configuration copy and counter snapshot across clocks
// ============================================================================

module config_handshake
  import sagebrush_pkg::*;
#(
  parameter int               COUNT_BITS   = 32,
  parameter logic [CFG_W-1:0] CONFIG_RESET = '0
) (
  // ring side
  input  logic                  clk_ring,
  input  logic                  rst_ring,
  input  logic [CFG_W-1:0]      config_ring,
  output logic [COUNT_BITS-1:0] counts_ring,

  // far side
  input  logic                  clk_far,
  input  logic                  rst_far,
  output logic [CFG_W-1:0]      config_far,
  output logic                  config_far_changed,
  input  logic [COUNT_BITS-1:0] counts_far,

  // far side reset, synchronized on clk_ring
  output logic                  rst_far_at_ring
);

  logic                  request;
  logic                  acknowledge;
  logic                  request_far;
  logic                  acknowledge_ring;
  logic                  rst_ring_at_far;
  logic                  ring_side_reset;
  logic                  far_side_reset;
  logic                  copy_reset;
  logic                  load;
  logic                  finish;
  logic                  capture;
  logic [CFG_W-1:0]      send_config;
  logic                  send_changed;
  logic [CFG_W-1:0]      acknowledged_config;
  logic                  acknowledged_valid;
  logic [COUNT_BITS-1:0] counts_held;

  // ===========================================================================
  // Reset crossings
  // ===========================================================================
  // Both halves are held while either reset is asserted.
  sync_2ff #(.WIDTH(1)) far_reset_sync (
    .clk (clk_ring),
    .d   (rst_far),
    .q   (rst_far_at_ring)
  );

  sync_2ff #(.WIDTH(1)) ring_reset_sync (
    .clk (clk_far),
    .d   (rst_ring),
    .q   (rst_ring_at_far)
  );

  assign ring_side_reset = rst_ring | rst_far_at_ring;
  assign far_side_reset  = rst_far | rst_ring_at_far;

  // ===========================================================================
  // Ring side
  // ===========================================================================
  sync_2ff #(.WIDTH(1)) acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // The transfer repeats for as long as both sides are out of reset, so a
  // write lands in the next round and a transfer cut by a reset is resent.
  assign load   = ~ring_side_reset & ~request & ~acknowledge_ring;
  assign finish = request & acknowledge_ring;

  always_ff @(posedge clk_ring) begin
    if (ring_side_reset) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // held data, stable from load to the next load
  always_ff @(posedge clk_ring) begin
    if (load) begin
      send_config  <= config_ring;
      send_changed <= ~acknowledged_valid | (config_ring != acknowledged_config);
    end
  end

  // The acknowledged copy follows the far copy, so the changed flag compares
  // against what the far side holds, not against the previous load.
  always_ff @(posedge clk_ring) begin
    if (finish) begin
      acknowledged_config <= send_config;
    end
  end

  // The far copy takes its reset values only during a far side reset, and the
  // two sides can see a short overlap with the ring reset differently. The
  // first transfer after each far side reset is therefore marked changed.
  always_ff @(posedge clk_ring) begin
    if (rst_far_at_ring) begin
      acknowledged_valid <= 1'b0;
    end else if (finish) begin
      acknowledged_valid <= 1'b1;
    end
  end

  // counter snapshot
  always_ff @(posedge clk_ring) begin
    if (ring_side_reset) begin
      counts_ring <= '0;
    end else if (finish) begin
      counts_ring <= counts_held;
    end
  end

  // ===========================================================================
  // Far side
  // ===========================================================================
  sync_2ff #(.WIDTH(1)) request_sync (
    .clk (clk_far),
    .d   (request),
    .q   (request_far)
  );

  assign capture = request_far & ~acknowledge & ~far_side_reset;

  always_ff @(posedge clk_far) begin
    if (far_side_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_far;
    end
  end

  // A ring reset alone keeps the copy, so the running datapath routes on.
  // Reset values are loaded only while both resets are seen, as at power-up.
  assign copy_reset = rst_far & rst_ring_at_far;

  always_ff @(posedge clk_far) begin
    if (copy_reset) begin
      config_far <= CONFIG_RESET;
    end else if (capture) begin
      config_far <= send_config;
    end
  end

  // change pulse
  always_ff @(posedge clk_far) begin
    config_far_changed <= capture & send_changed;
  end

  // counters held for the ring side
  always_ff @(posedge clk_far) begin
    if (capture) begin
      counts_held <= counts_far;
    end
  end

endmodule
