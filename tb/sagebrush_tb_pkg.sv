// ============================================================================
// sagebrush_tb_pkg.sv : packets, random numbers and configuration history
// ============================================================================

package sagebrush_tb_pkg;

  import sagebrush_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so a run repeats whatever seeds the simulator is given
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function flit_t wide();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Packets
  // ==========================================================================
  typedef enum int {
    PACKET_QUEUED,
    PACKET_SENDING,
    PACKET_SENT,
    PACKET_DELIVERING,
    PACKET_DELIVERED,
    PACKET_FLUSHED
  } packet_state_t;

  class packet;
    int unsigned   uid;
    int            epoch;
    int            in_port;
    bit [1:0]      in_vc;
    int            seq;
    int            length;
    flit_t         flits[5];
    int            gap;
    packet_state_t state;
    int            flits_sent;
    int            flits_delivered;
    realtime       arrival[5];
    longint        arrival_edge;
    bit            evaluated;
    bit            may_drop;
    route_choice_t choices[$];
    bit            exact_ugal;
    bit            check_latency;
    int            aimed;
    int            out_port;
    bit [1:0]      out_vc;
    longint        delivery_index;

    function new(int unsigned id, int port, bit [1:0] vc, flit_t head, int flit_count, prng random);
      uid             = id;
      epoch           = 0;
      in_port         = port;
      in_vc           = vc;
      seq             = -1;
      length          = flit_count;
      gap             = 0;
      state           = PACKET_QUEUED;
      flits_sent      = 0;
      flits_delivered = 0;
      arrival_edge    = 0;
      evaluated       = 0;
      may_drop        = 0;
      exact_ugal      = 0;
      check_latency   = 0;
      aimed           = -1;
      out_port        = -1;
      out_vc          = 0;
      delivery_index  = -1;
      foreach (arrival[i]) arrival[i] = 0;

      // head carries the uid in its payload, data flits carry it in bits 31:0
      flits[0]                     = head;
      flits[0][HEAD_LONG]          = (flit_count == 5);
      flits[0][45:14]              = id;
      for (int i = 1; i < 5; i++) begin
        flits[i]        = random.wide();
        flits[i][31:0]  = id;
        flits[i][34:32] = 3'(i);
      end
    endfunction

    function string describe();
      return $sformatf("packet %0d (in %0d vc %0d seq %0d, %0d flits, head %h)",
                       uid, in_port, in_vc, seq, length, flits[0][13:0]);
    endfunction
  endclass

  // ==========================================================================
  // Configuration history
  // ==========================================================================

  // Every register state the datapath may be using. A state applies from
  // the cycle its word executed, and is certain from start_certain on.
  class config_history;
    config_t configs[$];
    realtime start_earliest[$];
    realtime start_certain[$];

    function void add(config_t c, realtime earliest, realtime certain);
      configs.push_back(c);
      start_earliest.push_back(earliest);
      start_certain.push_back(certain);
    endfunction

    // A ring reset clears transfers in flight, so no later state is certain
    // until the reset values have had time to arrive.
    function void cancel_pending(realtime now);
      foreach (start_certain[i]) begin
        if (start_certain[i] > now) start_certain[i] = 1.0e18;
      end
    endfunction

    function void window(realtime arrival, realtime margin, output int first, output int last);
      first = 0;
      last  = 0;
      foreach (configs[i]) begin
        if (start_certain[i] <= arrival) first = i;
        if (start_earliest[i] <= arrival + margin) last = i;
      end
      if (last < first) last = first;
    endfunction

    function config_t latest();
      return configs[configs.size() - 1];
    endfunction

    function realtime settled_at();
      return start_certain[start_certain.size() - 1];
    endfunction
  endclass

endpackage
