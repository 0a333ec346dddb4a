// ============================================================================
// reset_x_tb.sv : four-state power-up reset bench for Icarus
// ============================================================================

`timescale 1ps / 1ps

// Each checked output has its own number, under which its unknown samples
// are counted and its first one is kept.
`define CHECK_KNOWN(number, sig) \
  begin \
    names[number] = `"sig`"; \
    if ($isunknown(sig)) begin \
      if (unknown[number] == 0) first_ns[number] = $realtime / 1000.0; \
      unknown[number]++; \
    end \
  end

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic          clk_core = 1'b0;
  logic          clk_gl   = 1'b0;
  logic          clk_ring = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_gl_n   = 1'b0;
  logic          rst_ring_n = 1'b0;

  `include "gateway_pins.svh"

  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  sagebrush_gw dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_gl alternates half periods of 533 and 534 ps for 1066.667 ps.
  always #500 clk_core = ~clk_core;
  always begin
    #533 clk_gl = ~clk_gl;
    #534 clk_gl = ~clk_gl;
  end
  always #2000 clk_ring = ~clk_ring;

  // --------------------------------------------------------------------------
  // Reset sequence of the Integration Notes
  // --------------------------------------------------------------------------
  // All three pins fall together at power-up and stay low past the ring
  // minimum of 80 ns. The ring reset rises first, and the datapath resets
  // 32 clk_ring cycles later, since no configuration word is written.
  localparam int RING_LOW_PS     = 100_000;
  localparam int DATAPATH_GAP_PS = 32 * 4000 + 1_000;
  localparam int CHECK_FROM_PS   = 40_000;
  localparam int IDLE_AFTER_PS   = 400_000;

  localparam int OUTPUTS = 18;

  logic  checking = 1'b0;
  string names    [OUTPUTS];
  int    unknown  [OUTPUTS];
  real   first_ns [OUTPUTS];
  int    failed = 0;

  initial begin
    #(CHECK_FROM_PS) checking = 1'b1;
    #(RING_LOW_PS - CHECK_FROM_PS) rst_ring_n = 1'b1;
    #(DATAPATH_GAP_PS) rst_core_n = 1'b1;
    rst_gl_n = 1'b1;
    #(IDLE_AFTER_PS);
    for (int number = 0; number < OUTPUTS; number++) begin
      if (names[number] == "") $fatal(1, "reset_x: output %0d was never checked", number);
      if (unknown[number] != 0) begin
        $display("FAIL reset_x: %s unknown in %0d samples, the first at %0.3f ns", names[number],
                 unknown[number], first_ns[number]);
        failed++;
      end
    end
    $display("reset_x: %0d of %0d outputs unknown at some sample from %0d ns to %0d ns", failed, OUTPUTS,
             CHECK_FROM_PS / 1000, $time / 1000);
    if (failed != 0) $fatal(1, "reset_x: failed");
    $display("reset_x: passed");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checked outputs, each on the falling edge of its own clock
  // --------------------------------------------------------------------------

  // scan_out is left out. With scan_en low it shows the last flop of its
  // chain, a data register with no reset, which is unknown until written.
  always @(negedge clk_core) if (checking) begin
    `CHECK_KNOWN(0, lnk0_tx_valid)   `CHECK_KNOWN(1, lnk0_rx_credit)
    `CHECK_KNOWN(2, lnk1_tx_valid)   `CHECK_KNOWN(3, lnk1_rx_credit)
    `CHECK_KNOWN(4, lnk2_tx_valid)   `CHECK_KNOWN(5, lnk2_rx_credit)
    `CHECK_KNOWN(6, lnk3_tx_valid)   `CHECK_KNOWN(7, lnk3_rx_credit)
    `CHECK_KNOWN(8, lnk4_tx_valid)   `CHECK_KNOWN(9, lnk4_rx_credit)
    `CHECK_KNOWN(10, lnk5_tx_valid)  `CHECK_KNOWN(11, lnk5_rx_credit)
  end

  always @(negedge clk_gl) if (checking) begin
    `CHECK_KNOWN(12, glb0_tx_valid)  `CHECK_KNOWN(13, glb0_rx_credit)
    `CHECK_KNOWN(14, glb1_tx_valid)  `CHECK_KNOWN(15, glb1_rx_credit)
  end

  always @(negedge clk_ring) if (checking) begin
    `CHECK_KNOWN(16, ring_out_valid) `CHECK_KNOWN(17, ring_out_data)
  end

endmodule
