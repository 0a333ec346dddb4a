// ============================================================================
// gateway_pins.svh : functional pins of sagebrush_gw for the check benches
// ============================================================================

// Inputs are idle and outputs are free. Clocks, resets and scan pins are
// declared by each bench.
  logic          lnk0_rx_valid = 1'b0, lnk1_rx_valid = 1'b0, lnk2_rx_valid = 1'b0;
  logic          lnk3_rx_valid = 1'b0, lnk4_rx_valid = 1'b0, lnk5_rx_valid = 1'b0;
  logic [1:0]    lnk0_rx_vc = '0, lnk1_rx_vc = '0, lnk2_rx_vc = '0;
  logic [1:0]    lnk3_rx_vc = '0, lnk4_rx_vc = '0, lnk5_rx_vc = '0;
  logic [127:0]  lnk0_rx_flit = '0, lnk1_rx_flit = '0, lnk2_rx_flit = '0;
  logic [127:0]  lnk3_rx_flit = '0, lnk4_rx_flit = '0, lnk5_rx_flit = '0;
  logic [2:0]    lnk0_tx_credit = '0, lnk1_tx_credit = '0, lnk2_tx_credit = '0;
  logic [2:0]    lnk3_tx_credit = '0, lnk4_tx_credit = '0, lnk5_tx_credit = '0;
  logic [2:0]    lnk0_rx_credit, lnk1_rx_credit, lnk2_rx_credit;
  logic [2:0]    lnk3_rx_credit, lnk4_rx_credit, lnk5_rx_credit;
  logic          lnk0_tx_valid, lnk1_tx_valid, lnk2_tx_valid;
  logic          lnk3_tx_valid, lnk4_tx_valid, lnk5_tx_valid;
  logic [1:0]    lnk0_tx_vc, lnk1_tx_vc, lnk2_tx_vc, lnk3_tx_vc, lnk4_tx_vc, lnk5_tx_vc;
  logic [127:0]  lnk0_tx_flit, lnk1_tx_flit, lnk2_tx_flit, lnk3_tx_flit, lnk4_tx_flit, lnk5_tx_flit;

  logic          glb0_rx_valid = 1'b0, glb1_rx_valid = 1'b0;
  logic [1:0]    glb0_rx_vc = '0, glb1_rx_vc = '0;
  logic [127:0]  glb0_rx_flit = '0, glb1_rx_flit = '0;
  logic [2:0]    glb0_tx_credit = '0, glb1_tx_credit = '0;
  logic [2:0]    glb0_rx_credit, glb1_rx_credit;
  logic          glb0_tx_valid, glb1_tx_valid;
  logic [1:0]    glb0_tx_vc, glb1_tx_vc;
  logic [127:0]  glb0_tx_flit, glb1_tx_flit;

  logic          ring_in_valid   = 1'b0;
  logic [47:0]   ring_in_data    = '0;
  logic [3:0]    ring_in_station = 4'd5;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
