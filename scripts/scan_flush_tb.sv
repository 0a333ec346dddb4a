// ============================================================================
// scan_flush_tb.sv : shifts a pattern through every scan chain
// ============================================================================

`timescale 1ps / 1ps

module scan_flush_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA      = 128;
  localparam int HALF_PS    = 5000;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic          clk_core = 1'b0;
  logic          clk_gl   = 1'b0;
  logic          clk_ring = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          rst_gl_n   = 1'b1;
  logic          rst_ring_n = 1'b1;

  `include "gateway_pins.svh"

  logic          scan_en = 1'b1;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  sagebrush_gw dut (.*);

  // --------------------------------------------------------------------------
  // Chains of the netlist
  // --------------------------------------------------------------------------
  int          clock_of   [CHAINS];
  int          length     [CHAINS];
  int          inverted   [CHAINS];
  logic        sent [CHAINS * MAX_CYCLES];
  logic        seen [CHAINS * MAX_CYCLES];
  logic [30:0] lfsr = 31'h2545_f491;
  int          failures = 0;
  int          judged = 0;

  initial begin
    string name;
    int    value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), name))
        $fatal(1, "scan_flush: no clock given for chain %0d", chain);
      clock_of[chain] = name == "clk_core" ? 0 : name == "clk_gl" ? 1 : name == "clk_ring" ? 2 : -1;
      if (clock_of[chain] < 0) $fatal(1, "scan_flush: chain %0d has unknown clock %s", chain, name);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "scan_flush: no length given for chain %0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        $fatal(1, "scan_flush: no inversion given for chain %0d", chain);
      inverted[chain] = value;
      if (length[chain] < 1 || length[chain] + EXTRA > MAX_CYCLES)
        $fatal(1, "scan_flush: chain %0d length %0d is out of range", chain, length[chain]);
    end
  end

  // --------------------------------------------------------------------------
  // Shift on one clock, the others held low
  // --------------------------------------------------------------------------
  function automatic string clock_name(input int clock);
    return clock == 0 ? "clk_core" : clock == 1 ? "clk_gl" : "clk_ring";
  endfunction

  function automatic string polarity(input int invert);
    if (invert != 0) return "inverted";
    return "not inverted";
  endfunction

  task automatic pulse(input int clock, input logic level);
    case (clock)
      0: clk_core = level;
      1: clk_gl   = level;
      2: clk_ring = level;
    endcase
  endtask

  task automatic shift(input int clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_of[chain] == clock && length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] != clock) continue;
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        scan_in[chain] = lfsr[0];
        sent[chain * MAX_CYCLES + cycle] = lfsr[0];
      end
      #(HALF_PS) pulse(clock, 1'b1);
      #(HALF_PS) pulse(clock, 1'b0);
      for (int chain = 0; chain < CHAINS; chain++)
        if (clock_of[chain] == clock) seen[chain * MAX_CYCLES + cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_of[chain] == clock) judge(chain, length[chain] + EXTRA);
  endtask

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------
  // After L edges the bit sent before edge n - L + 1 stands at scan_out,
  // inverted once for each QN and inverter on the way.
  function automatic int mismatches(input int chain, input int cycles, input int delay, input int invert,
                                    input int from);
    int count = 0;
    for (int cycle = from; cycle <= cycles; cycle++)
      if (seen[chain * MAX_CYCLES + cycle] !== (sent[chain * MAX_CYCLES + cycle - delay + 1] ^ invert[0]))
        count++;
    return count;
  endfunction

  task automatic judge(input int chain, input int cycles);
    int wrong;
    int unknown = 0;
    int found = 0;
    int found_invert = 0;
    judged++;
    // Icarus 13 finds every word unknown with $isunknown on a computed index
    // of an array in an automatic task, so the levels are compared instead.
    for (int cycle = length[chain]; cycle <= cycles; cycle++)
      if (seen[chain * MAX_CYCLES + cycle] !== 1'b0 && seen[chain * MAX_CYCLES + cycle] !== 1'b1) unknown++;
    wrong = mismatches(chain, cycles, length[chain], inverted[chain], length[chain]);
    if (wrong == 0) begin
      $display("scan_flush: chain %0d on %s, %0d flops, %s: PASS", chain, clock_name(clock_of[chain]), length[chain],
               polarity(inverted[chain]));
      return;
    end

    // the delay and polarity that the last EXTRA cycles fit, if any
    for (int delay = 1; delay <= cycles - EXTRA + 1 && found == 0; delay++)
      for (int invert = 0; invert < 2 && found == 0; invert++)
        if (mismatches(chain, cycles, delay, invert, cycles - EXTRA + 1) == 0) begin
          found = delay;
          found_invert = invert;
        end
    $display("FAIL scan_flush: chain %0d on %s: %0d of %0d bits wrong and %0d unknown at scan_out[%0d]",
             chain, clock_name(clock_of[chain]), wrong, cycles - length[chain] + 1, unknown, chain);
    if (found != 0)
      $display("FAIL scan_flush: chain %0d shifts as %0d flops %s, the netlist has %0d %s", chain, found,
               polarity(found_invert), length[chain], polarity(inverted[chain]));
    else
      $display("FAIL scan_flush: chain %0d fits no length up to %0d", chain, cycles - EXTRA + 1);
    failures++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #(HALF_PS);
    shift(0);
    shift(1);
    shift(2);
    if (judged != CHAINS) $fatal(1, "scan_flush: %0d of %0d chains shifted", judged, CHAINS);
    if (failures != 0) $fatal(1, "scan_flush: %0d chains failed", failures);
    $display("scan_flush: passed");
    $finish;
  end

endmodule
