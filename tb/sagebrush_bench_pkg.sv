// ============================================================================
// sagebrush_bench_pkg.sv : link far ends, ring master and scoreboard
// ============================================================================

package sagebrush_bench_pkg;

  import sagebrush_ref_pkg::*;
  import sagebrush_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  // The specification gives no latency from a reset pin falling to the
  // outputs going quiet, so the outputs are judged only after this many
  // cycles of their own clock.
  localparam int      DATAPATH_GRACE = 8;
  localparam int      RING_GRACE     = 4;

  localparam int      FIRST_SEND     = 16;
  localparam int      FIRST_RING     = 8;
  localparam int      CONFIG_CYCLES  = 33;
  localparam realtime RESET_OVERLAP  = 12.0;
  localparam int      HEAD_LATENCY   = 7;
  localparam int      CREDIT_CYCLES  = 16;
  localparam int      DISCARD_SLACK  = 8;
  localparam realtime NEVER          = 1.0e18;

  // UGAL depth timing, in clk_core edges
  localparam int      COST_AGE       = 2;
  localparam int      RETURN_LOCAL   = 2;
  localparam int      RETURN_GL_MIN  = 3;
  localparam int      RETURN_GL_MAX  = 5;
  localparam int      SPEND_LEAD     = 3;
  localparam int      CHANGE_KEEP    = 64;

  // Wait bounds of an input VC at one output: grants of the output to other
  // input VCs, and for a head, grants of its output VC to other heads. A
  // wait is judged when the flit was queued FAIR_READY input cycles before
  // the last grant, and no other output and no low credit count were seen
  // within FAIR_QUIET cycles. The bench's count runs up to CREDIT_LOW
  // above the gateway's, by the flits and returns in flight.
  localparam int      FAIR_BOUND     = 59;
  localparam int      VC_BOUND       = 15;
  localparam int      FAIR_READY     = 12;
  localparam int      FAIR_QUIET     = 8;
  localparam int      CREDIT_LOW     = 8;

  // A head granted before another head's first chance leaves within this
  // many edges of that chance's exit, by the output buffer ahead of it.
  localparam int      BUFFER_SLACK   = 3;

  localparam int TRAFFIC_OFF     = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_RANDOM  = 2;

  localparam int CREDIT_FULL   = 0;
  localparam int CREDIT_STALL  = 1;
  localparam int CREDIT_RANDOM = 2;

  typedef struct {
    ring_word_t word;
    bit         exact;
    int         id;
  } ring_request_t;

  // One change of the gateway's count, between two clk_core edge times
  typedef struct {
    int      port;
    int      vc;
    int      delta;
    realtime earliest;
    realtime latest;
  } count_change_t;

  // Outcome of a ring reset for the registers and copies
  localparam int RING_KEEP  = 0;
  localparam int RING_RESET = 1;
  localparam int RING_OPEN  = 2;

  class gateway_bench;

    // ========================================================================
    // Run state
    // ========================================================================
    int      errors;
    int      shown;
    prng     random;
    realtime half_core;
    realtime half_gl;
    realtime half_ring;
    longint  core_edges;
    longint  gl_edges;
    longint  ring_edges;
    realtime core_edge_time;

    // reset state as the far ends see it
    bit      powered;
    bit      datapath_low;
    realtime datapath_fall;
    realtime datapath_rise;
    int      since_core;
    int      since_gl;
    int      epoch;
    bit      ring_armed;
    bit      ring_low;
    realtime ring_fall;
    realtime ring_rise;
    int      ring_since_release;
    int      ring_outcome;
    bit      pin_low        [2];
    realtime pin_fall       [2];
    realtime pin_rise       [2];
    bit      inject_in_reset;

    // pin values toward the gateway
    bit         drive_rx_valid  [PORTS];
    bit [1:0]   drive_rx_vc     [PORTS];
    flit_t      drive_rx_flit   [PORTS];
    bit [2:0]   drive_tx_credit [PORTS];
    bit         drive_ring_valid;
    ring_word_t drive_ring_data;

    // far-end senders
    sender_credits  send_credits   [PORTS];
    packet          send_queue     [PORTS][VCS][$];
    packet          send_current   [PORTS][VCS];
    longint         send_ready     [PORTS][VCS];
    int             seq_next       [PORTS][VCS];
    bit             send_enable    [PORTS];
    longint         returned_total [PORTS];
    longint         expired_total  [PORTS];
    realtime        last_due       [PORTS];
    realtime        deadline       [PORTS][$];

    // scripted senders, one VC a cycle (-1 idle) while a script is loaded
    int             script_vc      [PORTS][$];

    // far-end receivers
    receiver_credits held            [PORTS];
    output_credits   gateway_credits;
    count_change_t   count_changes[$];
    int              credit_policy   [PORTS];
    int              credit_permille [PORTS];
    int              credit_release  [PORTS];
    int              spurious_credit [PORTS];
    int              credit_rr       [PORTS];
    bit [3:0]        credit_hold     [PORTS];
    packet           rx_current      [PORTS][VCS];
    int              rx_index        [PORTS][VCS];
    int              last_seq        [PORTS][VCS][PORTS][VCS];
    longint          tx_tally        [PORTS];
    longint          tx_vc_count     [PORTS][VCS];
    longint          tx_total;
    bit              service_on;
    int              service_log     [PORTS][$];
    bit              stream_on;
    realtime         stream_times[$];

    // fair share of an output, from the pins
    packet           admitted        [PORTS][$];
    int              fair_port       [PORTS][VCS];
    realtime         fair_time       [PORTS][VCS];
    longint          fair_tally      [PORTS][VCS];
    realtime         served_at       [PORTS][PORTS];
    realtime         held_until      [PORTS][VCS];
    realtime         low_at          [PORTS][VCS];
    bit              under_way       [PORTS][VCS];
    realtime         under_way_until [PORTS][VCS];
    int              fair_judged     [PORTS];
    longint          fair_worst      [PORTS];
    longint          heads_on        [PORTS][VCS];
    longint          heads_seen      [PORTS][VCS];
    int              vc_judged       [PORTS];
    longint          vc_worst        [PORTS];
    int              vc_worst_input  [PORTS];
    int              vc_worst_vc     [PORTS];

    // first waits of the claimants of one output VC
    int              claim_port;
    int              claim_vc;
    longint          claim_edges[$];
    bit              claim_fresh     [PORTS][VCS];

    // scoreboard
    packet           packets[$];
    int unsigned     account_from;
    packet           eval_queue     [PORTS][$];
    bit [15:0]       lfsr_states    [LOCAL_PORTS][$];
    bit              lfsr_unknown   [LOCAL_PORTS];
    config_history   history;
    config_t         cfg_now;
    config_t         datapath_config;
    bit              ring_resets_copy;
    bit              config_open;
    config_t         cfg_alt;
    config_t         datapath_alt;
    int              open_resolved;
    longint          drop_certain   [PORTS];
    longint          drop_possible  [PORTS];
    longint          drop_confirmed [PORTS];
    int              valiant_seen;
    int              dropped_total;
    int              minimal_seen;
    int              exact_valiant_seen;
    int              exact_minimal_seen;
    int              exact_open_seen;
    int              latency_checked;

    // traffic generation
    int              traffic_mode     [PORTS];
    int              traffic_permille [PORTS];
    bit [3:0]        traffic_vc_mask  [PORTS];
    int              traffic_long_permille;
    int              traffic_gap_max;
    bit [7:0]        traffic_dest_mask;
    longint          traffic_budget;
    int              group_for_port   [PORTS][$];

    // ring master
    ring_request_t   ring_queue[$];
    bit              ring_expect_valid;
    ring_word_t      ring_expect_word;
    bit              ring_expect_exact;
    bit              ring_expect_counter;
    bit              ring_expect_open;
    ring_word_t      ring_expect_alt;
    int              ring_expect_id;
    bit [31:0]       ring_results[int];
    int              ring_completed;
    int              ring_next_id;
    bit [3:0]        ring_station;
    longint          ring_steps;
    longint          history_flit  [64][PORTS];
    longint          history_drop  [64][PORTS];
    int              history_epoch [64];

    // ========================================================================
    // Construction
    // ========================================================================
    function new(int seed, real period_ns);
      random    = new(64'(seed) ^ 64'h5A5A_0000_1234_0000);
      half_core = period_ns / 2.0;
      half_gl   = period_ns * 1.0666667 / 2.0;
      half_ring = period_ns * 4.0 / 2.0;
      errors    = 0;
      shown     = 40;
      core_edges = 0;
      gl_edges   = 0;
      ring_edges = 0;
      core_edge_time = 0;
      powered       = 0;
      datapath_low  = 0;
      datapath_fall = 0;
      datapath_rise = 0;
      since_core    = 0;
      since_gl      = 0;
      epoch         = 0;
      ring_armed    = 0;
      ring_low      = 0;
      ring_fall     = 0;
      ring_rise     = -NEVER;
      ring_outcome  = RING_KEEP;
      ring_since_release = 0;
      for (int k = 0; k < 2; k++) begin
        pin_low[k]  = 0;
        pin_fall[k] = -NEVER;
        pin_rise[k] = -NEVER;
      end
      inject_in_reset    = 0;
      account_from       = 0;
      tx_total           = 0;
      service_on         = 0;
      stream_on          = 0;
      valiant_seen       = 0;
      dropped_total      = 0;
      minimal_seen       = 0;
      exact_valiant_seen = 0;
      exact_minimal_seen = 0;
      exact_open_seen    = 0;
      latency_checked    = 0;
      traffic_long_permille = 500;
      traffic_gap_max       = 0;
      traffic_dest_mask     = 8'hFF;
      traffic_budget        = -1;
      ring_expect_valid   = 0;
      ring_expect_word    = 0;
      ring_expect_exact   = 0;
      ring_expect_counter = 0;
      ring_expect_id      = 0;
      ring_completed      = 0;
      ring_next_id        = 0;
      ring_station        = 4'h9;
      ring_steps          = 0;
      drive_ring_valid    = 0;
      drive_ring_data     = 0;
      history             = new();
      gateway_credits     = new();
      cfg_now             = config_reset();
      datapath_config     = config_reset();
      ring_resets_copy    = 0;
      config_open         = 0;
      cfg_alt             = config_reset();
      datapath_alt        = config_reset();
      open_resolved       = 0;
      ring_expect_open    = 0;
      ring_expect_alt     = 0;
      claim_port          = -1;
      claim_vc            = 0;
      for (int s = 0; s < 64; s++) begin
        history_epoch[s] = -1;
        for (int p = 0; p < PORTS; p++) begin
          history_flit[s][p] = 0;
          history_drop[s][p] = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        send_credits[p]     = new();
        held[p]             = new();
        send_enable[p]      = 1;
        credit_policy[p]    = CREDIT_FULL;
        credit_permille[p]  = 500;
        credit_release[p]   = 0;
        spurious_credit[p]  = 0;
        credit_rr[p]        = 0;
        credit_hold[p]      = 4'h0;
        tx_tally[p]         = 0;
        fair_judged[p]      = 0;
        fair_worst[p]       = 0;
        vc_judged[p]        = 0;
        vc_worst[p]         = 0;
        for (int q = 0; q < PORTS; q++) served_at[p][q] = -NEVER;
        returned_total[p]   = 0;
        expired_total[p]    = 0;
        last_due[p]         = 0;
        drop_certain[p]     = 0;
        drop_possible[p]    = 0;
        drop_confirmed[p]   = 0;
        traffic_mode[p]     = TRAFFIC_OFF;
        traffic_permille[p] = 0;
        traffic_vc_mask[p]  = 4'hF;
        drive_rx_valid[p]   = 0;
        drive_rx_vc[p]      = 0;
        drive_rx_flit[p]    = 0;
        drive_tx_credit[p]  = 0;
        for (int v = 0; v < VCS; v++) begin
          send_current[p][v]   = null;
          send_ready[p][v]     = 0;
          seq_next[p][v]       = 0;
          rx_current[p][v]     = null;
          rx_index[p][v]       = 0;
          tx_vc_count[p][v]    = 0;
          fair_port[p][v]       = -1;
          fair_time[p][v]       = -NEVER;
          fair_tally[p][v]      = 0;
          heads_on[p][v]        = 0;
          heads_seen[p][v]      = 0;
          held_until[p][v]      = -NEVER;
          low_at[p][v]          = -NEVER;
          under_way[p][v]       = 0;
          under_way_until[p][v] = -NEVER;
          claim_fresh[p][v]     = 0;
          for (int o = 0; o < PORTS; o++) begin
            for (int w = 0; w < VCS; w++) last_seq[p][v][o][w] = -1;
          end
        end
      end
      for (int p = 0; p < LOCAL_PORTS; p++) lfsr_restart(p);
    endfunction

    // ========================================================================
    // Queues of one port
    // ========================================================================

    // A queue in an array is only changed in a function given its index.
    // Changed directly in a loop over the index, Verilator 5.046 applies the
    // change to the wrong queues.
    function void lfsr_restart(int p);
      lfsr_states[p].delete();
      lfsr_states[p].push_back(lfsr_seed(p));
      lfsr_unknown[p] = 0;
    endfunction

    function void flush_port(int p);
      eval_queue[p].delete();
      deadline[p].delete();
      script_vc[p].delete();
      admitted[p].delete();
    endfunction

    function void admitted_push(int p, packet pk);
      admitted[p].push_back(pk);
      while (admitted[p].size() > 0 && (admitted[p][0].state == PACKET_DELIVERED || admitted[p][0].state == PACKET_FLUSHED)) begin
        void'(admitted[p].pop_front());
      end
    endfunction

    function void flush_sender(int p, int v);
      foreach (send_queue[p][v][i]) send_queue[p][v][i].state = PACKET_FLUSHED;
      send_queue[p][v].delete();
    endfunction

    function void script_push(int p, int v);
      script_vc[p].push_back(v);
    endfunction

    function int script_pop(int p);
      return script_vc[p].pop_front();
    endfunction

    function void clear_groups(int o);
      group_for_port[o].delete();
    endfunction

    function void add_group(int o, int g);
      group_for_port[o].push_back(g);
    endfunction

    // ========================================================================
    // Reporting and clocks
    // ========================================================================
    function void error(string text);
      errors++;
      if (errors <= shown) $display("ERROR %0.3f ns: %s", $realtime, text);
      if (errors == shown + 1) $display("ERROR further errors are counted but not printed");
    endfunction

    // The closing line of a test, printed whatever the count of errors before it
    function void verdict(string text);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    function realtime port_period(int p);
      return (p < LOCAL_PORTS) ? 2.0 * half_core : 2.0 * half_gl;
    endfunction

    function realtime port_half(int p);
      return (p < LOCAL_PORTS) ? half_core : half_gl;
    endfunction

    function longint port_edges(int p);
      return (p < LOCAL_PORTS) ? core_edges : gl_edges;
    endfunction

    function int since_release(int p);
      return (p < LOCAL_PORTS) ? since_core : since_gl;
    endfunction

    function void core_edge();
      core_edges++;
      core_edge_time = $realtime;
      if (powered && !datapath_low) since_core++;
    endfunction

    function void gl_edge();
      gl_edges++;
      if (powered && !datapath_low) since_gl++;
    endfunction

    function void ring_edge();
      ring_edges++;
      if (ring_armed && !ring_low) ring_since_release++;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================
    function void datapath_reset_begin();
      datapath_low  = 1;
      datapath_fall = $realtime;
      powered       = 1;
      since_core    = 0;
      since_gl      = 0;
      epoch++;
      for (int p = 0; p < PORTS; p++) begin
        send_credits[p].reset();
        held[p].reset();
        tx_tally[p]        = 0;
        drop_certain[p]    = 0;
        drop_possible[p]   = 0;
        drop_confirmed[p]  = 0;
        credit_release[p]  = 0;
        spurious_credit[p] = 0;
        flush_port(p);
        returned_total[p] = 0;
        expired_total[p]  = 0;
        last_due[p]       = 0;
        for (int v = 0; v < VCS; v++) begin
          flush_sender(p, v);
          send_current[p][v]   = null;
          send_ready[p][v]     = 0;
          seq_next[p][v]       = 0;
          rx_current[p][v]     = null;
          rx_index[p][v]       = 0;
          tx_vc_count[p][v]    = 0;
          fair_port[p][v]      = -1;
          under_way[p][v]      = 0;
          for (int o = 0; o < PORTS; o++) begin
            for (int w = 0; w < VCS; w++) last_seq[p][v][o][w] = -1;
          end
        end
      end
      for (int p = 0; p < LOCAL_PORTS; p++) lfsr_restart(p);
      gateway_credits.reset();
      count_changes.delete();
      for (int unsigned i = account_from; i < packets.size(); i++) begin
        if (packets[i].state != PACKET_DELIVERED) packets[i].state = PACKET_FLUSHED;
      end
      account_from = packets.size();
    endfunction

    function void datapath_reset_end();
      datapath_low  = 0;
      datapath_rise = $realtime;
    endfunction

    // Registers and copies take the reset values when the ring pin and one
    // datapath pin are low together for RESET_OVERLAP, and keep them when
    // the low times lie RESET_OVERLAP apart. Anything in between leaves both
    // outcomes open until a register read or a full rewrite tells them apart.
    function void outcome_reset(realtime overlap_from);
      ring_outcome     = RING_RESET;
      config_open      = 0;
      cfg_now          = config_reset();
      datapath_config  = config_reset();
      ring_resets_copy = 1;
      history.add(datapath_config, overlap_from, NEVER);
    endfunction

    function void outcome_open();
      if (ring_outcome != RING_KEEP) return;
      ring_outcome = RING_OPEN;
      config_open  = 1;
      cfg_alt      = config_reset();
      datapath_alt = config_reset();
      history.add(datapath_alt, $realtime, NEVER);
      history.add(datapath_config, $realtime, NEVER);
    endfunction

    // Overlap of datapath pin k with the ring low time, judged at a rise
    function void overlap_judge(int k);
      realtime from;
      from = (pin_fall[k] > ring_fall) ? pin_fall[k] : ring_fall;
      if ($realtime - from >= RESET_OVERLAP) begin
        if (ring_outcome != RING_RESET) outcome_reset(from);
      end else begin
        outcome_open();
      end
    endfunction

    function void datapath_pin(int k, bit level);
      if (!level) begin
        pin_low[k]  = 1;
        pin_fall[k] = $realtime;
        if (!ring_low && ring_armed && $realtime - ring_rise < RESET_OVERLAP) outcome_open();
      end else begin
        if (ring_low) overlap_judge(k);
        pin_low[k]  = 0;
        pin_rise[k] = $realtime;
      end
    endfunction

    function void ring_reset_begin();
      ring_low     = 1;
      ring_armed   = 1;
      ring_fall    = $realtime;
      ring_outcome = RING_KEEP;
      history.cancel_pending($realtime);
      ring_resets_copy = 0;
      for (int k = 0; k < 2; k++) begin
        if (!pin_low[k] && $realtime - pin_rise[k] < RESET_OVERLAP) outcome_open();
      end
      if (ring_expect_valid) begin
        ring_results[ring_expect_id] = 32'h0;
        ring_completed++;
      end
      ring_expect_valid = 0;
    endfunction

    function void ring_reset_end();
      for (int k = 0; k < 2; k++) begin
        if (pin_low[k]) overlap_judge(k);
      end
      ring_low           = 0;
      ring_rise          = $realtime;
      ring_since_release = 0;
      if (ring_resets_copy) history.start_certain[history.start_certain.size() - 1] = $realtime + CONFIG_CYCLES * 2.0 * half_ring;
    endfunction

    function bit config_same(config_t a, config_t b);
      for (int address = 0; address < 32; address++) begin
        if (register_read(a, 8'(address)) != register_read(b, 8'(address))) return 0;
      end
      return 1;
    endfunction

    // Settle an open outcome on the state now in cfg_now and datapath_config
    function void open_close();
      realtime certain;
      config_open = 0;
      open_resolved++;
      certain = (ring_rise > datapath_rise) ? ring_rise : datapath_rise;
      if ($realtime > certain) certain = $realtime;
      certain += CONFIG_CYCLES * 2.0 * half_ring;
      if (datapath_low) certain = NEVER;
      history.add(datapath_config, $realtime, certain);
    endfunction

    // ========================================================================
    // Packets and heads
    // ========================================================================
    function void refresh_groups();
      for (int o = 0; o < PORTS; o++) clear_groups(o);
      for (int g = 0; g < GROUPS; g++) begin
        if (g != datapath_config.group_id && datapath_config.route[g].valid) add_group(datapath_config.route[g].port, g);
      end
    endfunction

    // Head that reaches output o without UGAL
    function flit_t head_to(int o);
      bit [3:0] group;
      if (o < LOCAL_PORTS) return head_make(0, datapath_config.group_id, 3'(o), random.chance(500), 0, 4'(random.below(16)), 0);
      if (group_for_port[o].size() == 0) begin
        error($sformatf("bench: no group routes to port %0d", o));
        return head_make(0, datapath_config.group_id, 3'(0), 1, 0, 0, 0);
      end
      group = 4'(group_for_port[o][random.below(group_for_port[o].size())]);
      return head_make(0, group, 3'(random.below(6)), 1, 0, 4'(random.below(16)), 0);
    endfunction

    function flit_t random_head(int p);
      bit [3:0] group;
      bit [3:0] other;
      bit [3:0] middle;
      int       pick;
      group = datapath_config.group_id;
      other = 4'(random.below(15));
      if (other >= group) other++;
      pick = random.below(100);
      if (pick < 30) return head_make(0, group, 3'(random.below(6)), random.chance(500), 0, 4'(random.below(16)), 0);
      if (pick < 65) return head_make(0, other, 3'(random.below(6)), random.chance(400), 0, 4'(random.below(16)), 0);
      if (pick < 85) begin
        middle = (random.chance(p >= LOCAL_PORTS ? 600 : 200)) ? group : 4'(random.below(16));
        return head_make(0, random.chance(300) ? group : other, 3'(random.below(6)), 1, 1, middle, 0);
      end
      if (pick < 92) return head_make(0, group, 3'(6 + random.below(2)), random.chance(500), 0, 0, 0);
      return head_make(0, 4'(random.below(16)), 3'(random.below(8)), random.chance(500), random.chance(500),
                       4'(random.below(16)), 0);
    endfunction

    function packet new_packet(int p, int v, flit_t head, int length);
      packet pk;
      flit_t h;
      h = head;
      h[127:46] = 82'(random.wide());
      pk = new(packets.size(), p, 2'(v), h, length, random);
      pk.epoch = epoch;
      packets.push_back(pk);
      return pk;
    endfunction

    function packet queue_packet(int p, int v, flit_t head, int length);
      packet pk;
      pk = new_packet(p, v, head, length);
      send_queue[p][v].push_back(pk);
      return pk;
    endfunction

    // Packet whose head reaches output o without UGAL
    function packet queue_to(int p, int v, int o, int length);
      packet pk;
      pk = queue_packet(p, v, head_to(o), length);
      pk.aimed = o;
      return pk;
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================
    // A port returns one credit a cycle, so credits owed faster than that
    // fall due one cycle apart.
    function void push_deadline(int p, int v, realtime when);
      int i;
      i = deadline[p].size();
      while (i > 0 && deadline[p][i - 1] > when) i--;
      deadline[p].insert(i, when);
    endfunction

    function void count_drop_flit(packet pk, int i);
      if (pk.may_drop) drop_possible[pk.in_port]++;
      if (pk.may_drop && pk.choices.size() == 0) begin
        drop_certain[pk.in_port]++;
        push_deadline(pk.in_port, pk.in_vc, pk.arrival[i] + (CREDIT_CYCLES + DISCARD_SLACK) * port_period(pk.in_port));
      end
    endfunction

    // ========================================================================
    // Gateway count timing
    // ========================================================================

    // k-th clk_core edge after time t. Edges fall on whole picoseconds, so
    // an edge within 0.1 ps of t is the same edge and is not counted.
    function realtime core_edge_after(realtime t, int k);
      realtime period;
      longint  steps;
      period = 2.0 * half_core;
      steps  = longint'($floor((t - core_edge_time) / period + 0.0001)) + k;
      return core_edge_time + steps * period;
    endfunction

    function void count_change(int o, int v, int delta, realtime earliest, realtime latest);
      count_change_t change;
      change.port     = o;
      change.vc       = v;
      change.delta    = delta;
      change.earliest = earliest;
      change.latest   = latest;
      count_changes.push_back(change);
      while (count_changes.size() > 0 && count_changes[0].latest < $realtime - CHANGE_KEEP * 2.0 * half_core) begin
        void'(count_changes.pop_front());
      end
    endfunction

    // A return driven at this falling edge is captured at the next rising
    // edge of the port clock, and a local count takes it one clk_core edge
    // later. The register stages of the global path are not specified. Its
    // earliest count edge is the third clk_core edge after the capture, with
    // the Gray count on the pins and the count fed by the second synchronizer
    // flop. Its latest is the fifth after one more clk_gl register, which
    // allows one missed synchronizer sample and an increment register.
    function void note_return(int o, int v);
      realtime capture;
      capture = $realtime + port_half(o);
      if (o < LOCAL_PORTS) begin
        count_change(o, v, 1, core_edge_after($realtime, RETURN_LOCAL), core_edge_after($realtime, RETURN_LOCAL));
      end else begin
        count_change(o, v, 1, core_edge_after(capture, RETURN_GL_MIN),
                     core_edge_after(capture + port_period(o), RETURN_GL_MAX));
      end
    endfunction

    // A flit seen now left the output register half a cycle ago, and its
    // credit was spent at least three clk_core edges before that.
    function void note_spend(int o, int v);
      count_change(o, v, -1, -NEVER, $realtime - port_half(o) - SPEND_LEAD * 2.0 * half_core);
    endfunction

    // Depths a head captured at input_edge may be routed on. The costs may
    // come from the count after any edge from COST_AGE edges before the
    // input edge to the input edge itself. A change that can fall on an
    // edge inside that span leaves both depths legal.
    function void depth_view(realtime input_edge, ref depth_view_t view);
      realtime oldest;
      int      count_low  [PORTS][VCS];
      int      count_high [PORTS][VCS];
      oldest = input_edge - COST_AGE * 2.0 * half_core;
      foreach (count_low[o, v]) begin
        count_low[o][v]  = gateway_credits.count[o][v];
        count_high[o][v] = gateway_credits.count[o][v];
      end

      foreach (count_changes[i]) begin
        count_change_t change;
        change = count_changes[i];
        if (change.latest <= oldest + 0.0001) continue;
        if (change.earliest > input_edge + 0.0001) begin
          count_low[change.port][change.vc]  -= change.delta;
          count_high[change.port][change.vc] -= change.delta;
        end else if (change.delta > 0) begin
          count_low[change.port][change.vc] -= change.delta;
        end else begin
          count_high[change.port][change.vc] -= change.delta;
        end
      end

      foreach (count_low[o, v]) begin
        if (count_low[o][v] < 0) count_low[o][v] = 0;
        if (count_high[o][v] > QUEUE_FLITS) count_high[o][v] = QUEUE_FLITS;
        view.low[o][v]  = QUEUE_FLITS - count_high[o][v];
        view.high[o][v] = QUEUE_FLITS - count_low[o][v];
      end
    endfunction

    function void evaluate(packet pk);
      int          p;
      int          first;
      int          last;
      bit [3:0]    candidates[$];
      bit          accepted;
      depth_view_t depths;
      bit [15:0]   next_states[$];
      bit          seen;

      p = pk.in_port;
      history.window(pk.arrival[0], 2.0 * port_period(p), first, last);

      if (p < LOCAL_PORTS) begin
        if (lfsr_unknown[p]) begin
          for (int c = 0; c < GROUPS; c++) candidates.push_back(4'(c));
        end else begin
          foreach (lfsr_states[p][i]) begin
            seen = 0;
            foreach (candidates[j]) if (candidates[j] == lfsr_states[p][i][3:0]) seen = 1;
            if (!seen) candidates.push_back(lfsr_states[p][i][3:0]);
          end
        end
      end

      depths.known = pk.exact_ugal;
      if (pk.exact_ugal) depth_view(pk.arrival[0], depths);

      accepted  = 0;
      for (int i = first; i <= last; i++) begin
        config_t c;
        c = history.configs[i];
        if (!c.port_enable[p]) begin
          pk.may_drop = 1;
        end else begin
          accepted = 1;
          if (route_head(c, p, pk.in_vc, pk.flits[0], candidates, depths, pk.choices)) pk.may_drop = 1;
        end
      end

      // every head moves the LFSR, discarded heads included
      if (p < LOCAL_PORTS && !lfsr_unknown[p]) begin
        foreach (lfsr_states[p][i]) next_states.push_back(lfsr_next(lfsr_states[p][i]));
        lfsr_states[p].delete();
        foreach (next_states[i]) begin
          seen = 0;
          foreach (lfsr_states[p][j]) if (lfsr_states[p][j] == next_states[i]) seen = 1;
          if (!seen) lfsr_states[p].push_back(next_states[i]);
        end
        if (lfsr_states[p].size() > 8) lfsr_unknown[p] = 1;
      end

      pk.evaluated = 1;
      for (int i = 0; i < pk.flits_sent; i++) count_drop_flit(pk, i);
    endfunction

    // LFSR state of port p, when exactly one is possible
    function bit lfsr_exact(int p, output bit [15:0] state);
      state = 16'h0;
      if (lfsr_unknown[p] || lfsr_states[p].size() != 1) return 0;
      state = lfsr_states[p][0];
      return 1;
    endfunction

    function void evaluate_through(packet pk);
      packet front;
      while (!pk.evaluated && eval_queue[pk.in_port].size() > 0) begin
        front = eval_queue[pk.in_port].pop_front();
        evaluate(front);
      end
      if (!pk.evaluated) evaluate(pk);
    endfunction

    function string choice_text(packet pk);
      string s;
      s = pk.may_drop ? " drop" : "";
      foreach (pk.choices[i]) begin
        s = {s, $sformatf(" [port %0d vc %0d head %h]", pk.choices[i].port, pk.choices[i].vc, pk.choices[i].head[13:0])};
      end
      return s;
    endfunction

    // Waits of an input VC at output o since its last flit there, judged
    // only where the bounds apply: the flit was queued in time, every packet
    // in its input was aimed at o, and no credit count of the output VC ran
    // low. A head is held to the output VC bound, and to the output bound
    // as well when it found its output VC free and no other VC of its input
    // with a packet under way.
    function void fair_check(packet pk, int index, int o, int c);
      int      i;
      int      v;
      bit      applies;
      bit      switch_only;
      longint  others;
      realtime since;
      realtime quiet;
      i       = pk.in_port;
      v       = pk.in_vc;
      since   = fair_time[i][v];
      quiet   = since - FAIR_QUIET * port_period(o);
      applies = fair_port[i][v] == o && pk.arrival[index] + FAIR_READY * port_period(i) <= since && low_at[o][c] < quiet;
      for (int q = 0; q < PORTS; q++) begin
        if (q != o && served_at[i][q] > quiet) applies = 0;
      end
      if (applies) begin
        foreach (admitted[i][k]) begin
          if (admitted[i][k].state != PACKET_DELIVERED && admitted[i][k].state != PACKET_FLUSHED && admitted[i][k].aimed != o) applies = 0;
        end
      end

      // output VC bound
      if (applies && index == 0) begin
        others = heads_on[o][c] - heads_seen[i][v];
        vc_judged[o]++;
        if (others > vc_worst[o]) worst_head(o, i, v, others);
        if (others > VC_BOUND) begin
          error($sformatf("output %0d vc %0d: input %0d vc %0d waited through %0d heads of other input VCs, at most %0d allowed (%s)",
                          o, c, i, v, others, VC_BOUND, pk.describe()));
        end
      end

      // output bound
      switch_only = 1;
      if (index == 0) begin
        if (held_until[o][c] > since) switch_only = 0;
        for (int w = 0; w < VCS; w++) begin
          if (w != v && (under_way[i][w] || under_way_until[i][w] > since)) switch_only = 0;
        end
      end
      if (applies && switch_only) begin
        others = tx_tally[o] - 1 - fair_tally[i][v];
        fair_judged[o]++;
        if (others > fair_worst[o]) fair_worst[o] = others;
        if (others > FAIR_BOUND) begin
          error($sformatf("output %0d: input %0d vc %0d waited through %0d grants to other input VCs, at most %0d allowed (%s)",
                          o, i, v, others, FAIR_BOUND, pk.describe()));
        end
      end

      // A claimant's first head is counted from the edge at which it could
      // first be granted. Heads that leave later than that edge's exit plus
      // the buffer slack were granted during its wait. Global inputs have no
      // specified latency and are not judged here.
      if (index == 0 && o == claim_port && c == claim_vc) begin
        if (claim_fresh[i][v] && i < LOCAL_PORTS && low_at[o][c] < pk.arrival[0]) begin
          others = 0;
          foreach (claim_edges[k]) if (claim_edges[k] > pk.arrival_edge + HEAD_LATENCY + BUFFER_SLACK) others++;
          vc_judged[o]++;
          if (others > vc_worst[o]) worst_head(o, i, v, others);
          if (others > VC_BOUND) begin
            error($sformatf("output %0d vc %0d: input %0d vc %0d waited through %0d heads of other input VCs for its first head, at most %0d allowed (%s)",
                            o, c, i, v, others, VC_BOUND, pk.describe()));
          end
        end
        claim_fresh[i][v] = 0;
        claim_edges.push_back(core_edges);
      end

      if (index == 0) heads_on[o][c]++;
      heads_seen[i][v] = heads_on[o][c];
      fair_port[i][v]  = o;
      fair_time[i][v]  = $realtime;
      fair_tally[i][v] = tx_tally[o];
      served_at[i][o]  = $realtime;
      if (pk.length > 1 && index == 0) under_way[i][v] = 1;
      if (pk.length > 1 && index == pk.length - 1) begin
        under_way[i][v]       = 0;
        under_way_until[i][v] = $realtime;
        held_until[o][c]      = $realtime;
      end
    endfunction

    function void worst_head(int o, int i, int v, longint others);
      vc_worst[o]       = others;
      vc_worst_input[o] = i;
      vc_worst_vc[o]    = v;
    endfunction

    function void deliver(int o, int v, flit_t f);
      packet       pk;
      int unsigned uid;
      int          found;

      // data flits follow their head on the same output VC
      if (rx_current[o][v] != null) begin
        pk = rx_current[o][v];
        if (f != pk.flits[rx_index[o][v]]) begin
          error($sformatf("output %0d vc %0d: data flit %0d of %s is %h, expected %h", o, v, rx_index[o][v],
                          pk.describe(), f, pk.flits[rx_index[o][v]]));
        end
        push_deadline(pk.in_port, pk.in_vc, $realtime + CREDIT_CYCLES * port_period(pk.in_port));
        if (service_on) service_log[o].push_back(pk.in_port);
        fair_check(pk, rx_index[o][v], o, v);
        pk.flits_delivered++;
        rx_index[o][v]++;
        if (rx_index[o][v] == pk.length) begin
          pk.state = PACKET_DELIVERED;
          rx_current[o][v] = null;
        end
        return;
      end

      uid = f[45:14];
      if (uid >= packets.size()) begin
        error($sformatf("output %0d vc %0d: flit %h belongs to no packet sent", o, v, f));
        return;
      end
      pk = packets[uid];
      if (pk.flits[0][127:46] != f[127:46] || pk.flits[0][HEAD_LONG] != f[HEAD_LONG]) begin
        error($sformatf("output %0d vc %0d: flit %h is no head sent (uid %0d)", o, v, f, uid));
        return;
      end
      if (pk.state == PACKET_FLUSHED) begin
        error($sformatf("output %0d vc %0d: %s was sent before a datapath reset or was settled", o, v, pk.describe()));
        return;
      end
      if (pk.state == PACKET_DELIVERED || pk.state == PACKET_DELIVERING) begin
        error($sformatf("output %0d vc %0d: %s delivered twice", o, v, pk.describe()));
        return;
      end
      if (pk.flits_sent == 0) begin
        error($sformatf("output %0d vc %0d: %s delivered before it was sent", o, v, pk.describe()));
        return;
      end
      if (!pk.evaluated) evaluate_through(pk);

      found = -1;
      foreach (pk.choices[i]) begin
        if (pk.choices[i].port == o && pk.choices[i].vc == v && pk.choices[i].head == f) found = i;
      end
      if (found < 0) begin
        error($sformatf("output %0d vc %0d head %h: %s may only take:%s", o, v, f[13:0], pk.describe(), choice_text(pk)));
      end else if (pk.exact_ugal && pk.choices.size() > 1) begin
        exact_open_seen++;
        if (pk.choices[found].valiant) valiant_seen++;
        else minimal_seen++;
      end else if (pk.choices[found].valiant) begin
        valiant_seen++;
        if (pk.exact_ugal) exact_valiant_seen++;
      end else begin
        minimal_seen++;
        if (pk.exact_ugal) exact_minimal_seen++;
      end

      if (pk.seq <= last_seq[pk.in_port][pk.in_vc][o][v]) begin
        error($sformatf("output %0d vc %0d: %s overtaken by seq %0d of the same input VC", o, v, pk.describe(),
                        last_seq[pk.in_port][pk.in_vc][o][v]));
      end else begin
        last_seq[pk.in_port][pk.in_vc][o][v] = pk.seq;
      end

      if (pk.check_latency) begin
        latency_checked++;
        if (core_edges != pk.arrival_edge + HEAD_LATENCY) begin
          error($sformatf("output %0d: head of %s left %0d cycles after capture, expected %0d", o, pk.describe(),
                          core_edges - pk.arrival_edge, HEAD_LATENCY));
        end
      end

      push_deadline(pk.in_port, pk.in_vc, $realtime + CREDIT_CYCLES * port_period(pk.in_port));
      if (service_on) service_log[o].push_back(pk.in_port);
      fair_check(pk, 0, o, v);
      pk.out_port        = o;
      pk.out_vc          = 2'(v);
      pk.delivery_index  = tx_total;
      pk.flits_delivered = 1;
      if (pk.length == 1) begin
        pk.state = PACKET_DELIVERED;
      end else begin
        pk.state         = PACKET_DELIVERING;
        rx_current[o][v] = pk;
        rx_index[o][v]   = 1;
      end
    endfunction

    // Settles every packet of this reset epoch that can no longer move
    function void account();
      packet pk;
      for (int unsigned i = account_from; i < packets.size(); i++) begin
        pk = packets[i];
        if (pk.state == PACKET_SENT) begin
          if (!pk.evaluated) evaluate_through(pk);
          if (!pk.may_drop) error($sformatf("%s was lost; it may only take:%s", pk.describe(), choice_text(pk)));
          drop_confirmed[pk.in_port] += pk.length;
          dropped_total++;
          pk.state = PACKET_FLUSHED;
        end else if (pk.state == PACKET_DELIVERING) begin
          error($sformatf("%s stopped after %0d flits on output %0d", pk.describe(), pk.flits_delivered, pk.out_port));
          pk.state = PACKET_FLUSHED;
        end else if (pk.state == PACKET_QUEUED || pk.state == PACKET_SENDING) begin
          error($sformatf("bench: %s was never sent", pk.describe()));
          pk.state = PACKET_FLUSHED;
        end
      end
      account_from = packets.size();
    endfunction

    // ========================================================================
    // Link far ends
    // ========================================================================
    function void traffic_generate(int p);
      int    o;
      int    v;
      int    outputs[$];
      packet pk;
      if (traffic_mode[p] == TRAFFIC_OFF || traffic_budget == 0) return;
      if (traffic_mode[p] == TRAFFIC_UNIFORM) begin
        for (int j = 0; j < PORTS; j++) if (j != p && traffic_dest_mask[j]) outputs.push_back(j);
        for (v = 0; v < VCS; v++) begin
          if (traffic_vc_mask[p][v] && send_queue[p][v].size() == 0 && traffic_budget != 0) begin
            o = outputs[random.below(outputs.size())];
            pk = queue_packet(p, v, head_to(o), random.chance(traffic_long_permille) ? 5 : 1);
            pk.aimed = o;
            if (traffic_budget > 0) traffic_budget--;
          end
        end
      end else if (random.chance(traffic_permille[p])) begin
        v = random.below(VCS);
        if (traffic_vc_mask[p][v] && send_queue[p][v].size() < 2) begin
          pk = queue_packet(p, v, random_head(p), random.chance(traffic_long_permille) ? 5 : 1);
          if (traffic_gap_max > 0 && random.chance(200)) pk.gap = random.below(traffic_gap_max + 1);
          if (traffic_budget > 0) traffic_budget--;
        end
      end
    endfunction

    function void sender_step(int p, bit [2:0] credit);
      int    eligible[$];
      int    v;
      packet pk;
      int    i;

      // credits back from the gateway
      if (credit[2]) begin
        v = credit[1:0];
        returned_total[p]++;
        if (!send_credits[p].give_back(v)) error($sformatf("input %0d vc %0d: credit returned above 32", p, v));
      end

      // credit deadlines
      while (deadline[p].size() > 0) begin
        realtime due;
        due = deadline[p][0];
        if (due < last_due[p] + port_period(p)) due = last_due[p] + port_period(p);
        if (due > $realtime) break;
        void'(deadline[p].pop_front());
        last_due[p] = due;
        expired_total[p]++;
        if (returned_total[p] < expired_total[p]) begin
          error($sformatf("input %0d: credit overdue (%0d returned, %0d due)", p, returned_total[p], expired_total[p]));
          returned_total[p] = expired_total[p];
        end
      end

      // heads whose configuration window has closed
      while (eval_queue[p].size() > 0 && eval_queue[p][0].arrival[0] + 3.0 * port_period(p) <= $realtime) begin
        pk = eval_queue[p].pop_front();
        evaluate(pk);
      end

      traffic_generate(p);

      // a script names the VC of every cycle, and a VC that cannot send then is a bench fault
      if (script_vc[p].size() > 0 && send_enable[p] && since_release(p) >= FIRST_SEND) begin
        v = script_pop(p);
        if (v >= 0) begin
          if ((send_current[p][v] != null || send_queue[p][v].size() > 0) && send_credits[p].can_send(v)) begin
            eligible.push_back(v);
          end else begin
            error($sformatf("bench: script of input %0d cannot send on vc %0d", p, v));
          end
        end
      end else if (send_enable[p] && since_release(p) >= FIRST_SEND) begin
        for (int w = 0; w < VCS; w++) begin
          if ((send_current[p][w] != null || send_queue[p][w].size() > 0) && send_credits[p].can_send(w) &&
              port_edges(p) >= send_ready[p][w]) eligible.push_back(w);
        end
      end

      if (eligible.size() == 0) begin
        drive_rx_valid[p] = 0;
        drive_rx_vc[p]    = 2'(random.below(4));
        drive_rx_flit[p]  = random.wide();
        return;
      end

      v = eligible[random.below(eligible.size())];
      if (send_current[p][v] == null) send_current[p][v] = send_queue[p][v].pop_front();
      pk = send_current[p][v];
      i  = pk.flits_sent;
      void'(send_credits[p].spend(v));
      drive_rx_valid[p] = 1;
      drive_rx_vc[p]    = 2'(v);
      drive_rx_flit[p]  = pk.flits[i];
      pk.arrival[i]     = $realtime + port_half(p);
      if (i == 0) begin
        admitted_push(p, pk);
        pk.seq          = seq_next[p][v]++;
        pk.arrival_edge = port_edges(p) + 1;
        pk.state        = PACKET_SENDING;
        eval_queue[p].push_back(pk);
      end
      pk.flits_sent++;
      if (pk.evaluated) count_drop_flit(pk, i);
      send_ready[p][v] = port_edges(p) + 1 + pk.gap;
      if (pk.flits_sent == pk.length) begin
        if (pk.state == PACKET_SENDING) pk.state = PACKET_SENT;
        send_current[p][v] = null;
        send_ready[p][v]   = port_edges(p) + 1;
      end
    endfunction

    function void receiver_step(int o, bit valid, bit [1:0] vc, flit_t f);
      int pick;
      int w;

      // credit return for flits held since an earlier cycle
      pick = -1;
      if (spurious_credit[o] > 0) begin
        pick = spurious_credit[o] - 1;
        spurious_credit[o] = 0;
        if (gateway_credits.count[o][pick] < QUEUE_FLITS) note_return(o, pick);
        gateway_credits.returned(o, pick);
      end else if (credit_policy[o] == CREDIT_FULL || credit_release[o] > 0 ||
                   (credit_policy[o] == CREDIT_RANDOM && random.chance(credit_permille[o]))) begin
        for (int k = 0; k < VCS; k++) begin
          w = (credit_rr[o] + k) % VCS;
          if (pick < 0 && held[o].held[w] > 0 && !credit_hold[o][w]) pick = w;
        end
        if (pick >= 0) begin
          held[o].give_back(pick);
          if (gateway_credits.count[o][pick] < QUEUE_FLITS) note_return(o, pick);
          gateway_credits.returned(o, pick);
          credit_rr[o] = (pick + 1) % VCS;
          if (credit_release[o] > 0) credit_release[o]--;
        end
      end
      drive_tx_credit[o] = (pick >= 0) ? {1'b1, 2'(pick)} : {1'b0, 2'(random.below(4))};

      if (valid) begin
        if (!held[o].receive(vc)) error($sformatf("output %0d vc %0d: flit sent with no credit left", o, vc));
        gateway_credits.sent(o, vc);
        note_spend(o, vc);
        if (gateway_credits.count[o][vc] <= CREDIT_LOW) low_at[o][vc] = $realtime;
        if (stream_on) stream_times.push_back($realtime);
        tx_tally[o]++;
        tx_vc_count[o][vc]++;
        tx_total++;
        deliver(o, vc, f);
      end
    endfunction

    // One cycle of the far ends of link p, at the falling edge of its clock
    function void port_step(int p, logic tx_valid, logic [1:0] tx_vc, logic [127:0] tx_flit, logic [2:0] rx_credit);
      if (!powered) begin
        drive_rx_valid[p]  = 0;
        drive_tx_credit[p] = 0;
        return;
      end
      if (datapath_low) begin
        if ($realtime - datapath_fall >= DATAPATH_GRACE * port_period(p)) begin
          if (tx_valid !== 1'b0) error($sformatf("port %0d: tx_valid high during a datapath reset", p));
          if (rx_credit[2] !== 1'b0) error($sformatf("port %0d: credit returned during a datapath reset", p));
        end
        drive_tx_credit[p] = 0;
        drive_rx_valid[p]  = inject_in_reset;
        drive_rx_vc[p]     = 2'(random.below(4));
        drive_rx_flit[p]   = random.wide();
        return;
      end
      receiver_step(p, tx_valid === 1'b1, tx_vc, tx_flit);
      sender_step(p, (rx_credit[2] === 1'b1) ? rx_credit : 3'b000);
    endfunction

    // ========================================================================
    // Ring master
    // ========================================================================
    function void counter_range(bit [7:0] address, output longint low, output longint high, output bit known);
      int     index;
      int     back;
      longint slack;
      index = address[2:0];
      back  = int'((ring_steps - 35) % 64);
      known = ring_steps >= 35 && history_epoch[back] == epoch && !datapath_low &&
              $realtime - datapath_rise > 40.0 * 2.0 * half_ring;
      if (is_flit_count(address)) begin
        slack = (index < LOCAL_PORTS) ? 12 : EGRESS_FLITS + 16;
        low   = history_flit[back][index];
        high  = tx_tally[index] + slack;
      end else begin
        low  = history_drop[back][index];
        high = drop_possible[index] + 2;
      end
    endfunction

    function void ring_check(logic valid, logic [47:0] data);
      ring_word_t expected;
      ring_word_t seen;
      bit [7:0]   address;
      int         index;
      longint     low;
      longint     high;
      longint     want;
      bit         known;
      expected = ring_expect_word;
      seen     = data;
      address  = expected[RING_ADDRESS +: 8];
      index    = address[2:0];
      if (valid !== 1'b1) begin
        error($sformatf("ring: word %h did not come back one cycle later", expected));
      end else if (ring_expect_counter) begin
        if (seen[47:32] != expected[47:32]) error($sformatf("ring: counter read %h came back as %h", expected, seen));
        if (ring_expect_exact) begin
          want = is_flit_count(address) ? tx_tally[index] : drop_confirmed[index];
          if (seen[31:0] != want[31:0]) begin
            error($sformatf("ring: %s[%0d] reads %0d, expected %0d", is_flit_count(address) ? "FLIT_COUNT" : "DROP_COUNT",
                            index, seen[31:0], want));
          end
        end else begin
          counter_range(address, low, high, known);
          if (known && (longint'(seen[31:0]) < low || longint'(seen[31:0]) > high)) begin
            error($sformatf("ring: %s[%0d] reads %0d, expected %0d to %0d", is_flit_count(address) ? "FLIT_COUNT" : "DROP_COUNT",
                            index, seen[31:0], low, high));
          end
        end
      end else if (ring_expect_open && config_open && seen != expected && seen == ring_expect_alt) begin
        cfg_now         = cfg_alt;
        datapath_config = datapath_alt;
        open_close();
      end else if (ring_expect_open && config_open && seen != expected) begin
        error($sformatf("ring: word came back as %h, expected %h or %h", seen, expected, ring_expect_alt));
      end else if (seen != expected) begin
        error($sformatf("ring: word came back as %h, expected %h", seen, expected));
      end else if (ring_expect_open && config_open && seen != ring_expect_alt) begin
        open_close();
      end
      ring_results[ring_expect_id] = seen[31:0];
      ring_completed++;
      ring_expect_valid = 0;
    endfunction

    // One cycle of the ring master, at the falling edge of clk_ring
    function void ring_step(logic out_valid, logic [47:0] out_data);
      int            slot;
      ring_request_t request;
      bit [7:0]      address;
      bit            executed;

      if (!ring_armed) begin
        drive_ring_valid = 0;
        drive_ring_data  = 48'(random.next());
        return;
      end

      // tally history for counter reads
      ring_steps++;
      slot = int'(ring_steps % 64);
      history_epoch[slot] = epoch;
      for (int p = 0; p < PORTS; p++) begin
        history_flit[slot][p] = tx_tally[p];
        history_drop[slot][p] = drop_certain[p];
      end

      if (ring_low) begin
        if ($realtime - ring_fall >= RING_GRACE * 2.0 * half_ring && out_valid !== 1'b0) begin
          error("ring: ring_out_valid high during the ring reset");
        end
        // Words are sent only once the reset refuses them, because a word
        // taken before the third edge could write a register that is kept.
        drive_ring_valid = inject_in_reset && $realtime - ring_fall >= RING_GRACE * 2.0 * half_ring;
        drive_ring_data  = ring_word(ring_station, 1, 8'(random.below(5)), 32'(random.next()));
        return;
      end

      if (ring_expect_valid) begin
        ring_check(out_valid, out_data);
      end else if (out_valid !== 1'b0) begin
        error($sformatf("ring: word %h came out with none sent", out_data));
      end

      if (ring_since_release >= FIRST_RING && ring_queue.size() > 0) begin
        request  = ring_queue.pop_front();
        address  = request.word[RING_ADDRESS +: 8];
        executed = request.word[RING_STATION +: 4] == ring_station && !request.word[RING_DONE];
        ring_expect_word    = ring_execute(cfg_now, request.word, ring_station);
        ring_expect_valid   = 1;
        ring_expect_exact   = request.exact;
        ring_expect_counter = executed && !request.word[RING_WRITE] && is_counter(address);
        ring_expect_id      = request.id;
        ring_expect_open    = config_open && !ring_expect_counter;
        if (config_open) ring_expect_alt = ring_execute(cfg_alt, request.word, ring_station);
        if (executed && request.word[RING_WRITE] && register_writable(address)) begin
          void'(ring_execute(datapath_config, request.word, ring_station));
          if (config_open) begin
            void'(ring_execute(datapath_alt, request.word, ring_station));
            if (config_same(cfg_now, cfg_alt) && config_same(datapath_config, datapath_alt)) begin
              open_close();
            end else begin
              history.add(datapath_alt, $realtime + half_ring, NEVER);
              history.add(datapath_config, $realtime + half_ring, NEVER);
            end
          end else begin
            history.add(datapath_config, $realtime + half_ring, $realtime + half_ring + CONFIG_CYCLES * 2.0 * half_ring);
          end
        end
        drive_ring_valid = 1;
        drive_ring_data  = request.word;
      end else begin
        // an idle cycle carries a word for this station that must not execute
        drive_ring_valid = 0;
        drive_ring_data  = ring_word(ring_station, 1, 8'(random.below(5)), 32'(random.next()));
      end
    endfunction

    function int ring_post(ring_word_t word, bit exact);
      ring_request_t request;
      request.word  = word;
      request.exact = exact;
      request.id    = ring_next_id++;
      ring_queue.push_back(request);
      return request.id;
    endfunction

    function int post_config(config_t c);
      int id;
      id = ring_post(ring_word(ring_station, 1, ADDRESS_GROUP_ID, {28'h0, c.group_id}), 0);
      id = ring_post(ring_word(ring_station, 1, ADDRESS_BIAS, {24'h0, c.bias}), 0);
      id = ring_post(ring_word(ring_station, 1, ADDRESS_HOP_WEIGHT, {24'h0, c.weight_val, c.weight_min}), 0);
      id = ring_post(ring_word(ring_station, 1, ADDRESS_PORT_ENABLE, {24'h0, c.port_enable}), 0);
      for (int g = 0; g < GROUPS; g++) id = ring_post(ring_word(ring_station, 1, 8'(ADDRESS_ROUTE + g), {27'h0, c.route[g]}), 0);
      return id;
    endfunction

    function int post_counter_reads();
      int id;
      for (int p = 0; p < PORTS; p++) begin
        id = ring_post(ring_word(ring_station, 0, 8'(ADDRESS_FLIT_COUNT + p), 0), 1);
        id = ring_post(ring_word(ring_station, 0, 8'(ADDRESS_DROP_COUNT + p), 0), 1);
      end
      return id;
    endfunction

    // ========================================================================
    // Run helpers
    // ========================================================================
    function void traffic(int mode, int permille);
      for (int p = 0; p < PORTS; p++) begin
        traffic_mode[p]     = mode;
        traffic_permille[p] = permille;
        traffic_vc_mask[p]  = 4'hF;
      end
    endfunction

    function bit senders_idle();
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (send_current[p][v] != null || send_queue[p][v].size() > 0) return 0;
        end
      end
      return 1;
    endfunction

    function bit link_credits_home();
      for (int p = 0; p < PORTS; p++) begin
        if (!send_credits[p].all_back()) return 0;
        for (int v = 0; v < VCS; v++) if (held[p].held[v] != 0) return 0;
      end
      return 1;
    endfunction

    function void report_stuck();
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (send_credits[p].count[v] != QUEUE_FLITS) begin
            error($sformatf("drain: input %0d vc %0d holds %0d of 32 credits", p, v, send_credits[p].count[v]));
          end
          if (send_current[p][v] != null || send_queue[p][v].size() > 0) begin
            error($sformatf("drain: input %0d vc %0d could not send", p, v));
          end
          if (held[p].held[v] != 0) error($sformatf("drain: output %0d vc %0d far end holds %0d", p, v, held[p].held[v]));
        end
      end
    endfunction

    function void claim_start(int o, int c);
      claim_port = o;
      claim_vc   = c;
      claim_edges.delete();
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) claim_fresh[p][v] = 1;
      end
    endfunction

    function void claim_stop();
      claim_port = -1;
      claim_edges.delete();
    endfunction

    // Eight five-flit packets onto every probed output VC from a local input
    function void probe_send(bit [7:0] probed);
      int source;
      for (int o = 0; o < PORTS; o++) begin
        if (!probed[o]) continue;
        credit_policy[o] = CREDIT_STALL;
        source = (o < LOCAL_PORTS) ? (o + 1) % LOCAL_PORTS : o - LOCAL_PORTS;
        for (int v = 0; v < VCS; v++) begin
          for (int k = 0; k < 8; k++) void'(queue_to(source, v, o, 5));
        end
      end
    endfunction

    function void probe_check(bit [7:0] probed, longint base[PORTS][VCS]);
      for (int o = 0; o < PORTS; o++) begin
        if (!probed[o]) continue;
        for (int v = 0; v < VCS; v++) begin
          if (tx_vc_count[o][v] - base[o][v] != QUEUE_FLITS) begin
            error($sformatf("credit probe: output %0d vc %0d sent %0d flits to a stalled far end, expected 32", o, v,
                            tx_vc_count[o][v] - base[o][v]));
          end
        end
        credit_policy[o] = CREDIT_FULL;
      end
    endfunction

    function void summary();
      int delivered;
      delivered = 0;
      foreach (packets[i]) if (packets[i].state == PACKET_DELIVERED) delivered++;
      $display("summary: %0d packets, %0d delivered, %0d dropped, %0d flits out, %0d Valiant and %0d other heads",
               packets.size(), delivered, dropped_total, tx_total, valiant_seen, minimal_seen);
      $display("summary: UGAL with known depths %0d Valiant and %0d minimal, %0d with both legal",
               exact_valiant_seen, exact_minimal_seen, exact_open_seen);
      $display("summary: %0d head latencies, %0d ring words", latency_checked, ring_completed);
    endfunction

    function config_t base_config(bit [3:0] group);
      config_t c;
      c = config_reset();
      c.group_id = group;
      for (int g = 0; g < GROUPS; g++) begin
        c.route[g].valid      = (g != group);
        c.route[g].valiant_ok = 1;
        c.route[g].port       = (g % 4 == 0) ? 3'd6 : (g % 4 == 1) ? 3'd7 : 3'(g % 6);
      end
      return c;
    endfunction

  endclass

endpackage
