// ============================================================================
// enable_merge.sv : last OR of a link port's gate enable
// ============================================================================

module enable_merge (
  input  logic held,
  input  logic rx_valid,
  input  logic credit_valid,
  output logic enable
);

  // A kit cell keeps the link pins on the last gate ahead of the clock gate.
  // Synthesis otherwise folds them into the front of the enable logic, where
  // the tree below the gate leaves them too little of the period.
  OR3x2_ASAP7_75t_L merge (
    .A (held),
    .B (rx_valid),
    .C (credit_valid),
    .Y (enable)
  );

endmodule
