// ============================================================================
// clock_gate.sv : regional clock gate on the kit ICG cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The x4 drive has the same clock pin load on the trunk as the x1 and x2
  // cells and a stiffer edge into the tree below the gate.
  ICGx4_ASAP7_75t_R icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
