// ============================================================================
// reset_sync.sv : reset pin synchronizer for one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic pin_synced;

  sync_2ff #(.WIDTH(1)) pin_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (pin_synced)
  );

  assign rst = ~pin_synced;

endmodule
