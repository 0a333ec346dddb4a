// ============================================================================
// sagebrush_tb.sv : self-checking top-level testbench of the gateway
// ============================================================================

module sagebrush_tb;

  import sagebrush_ref_pkg::*;
  import sagebrush_tb_pkg::*;
  import sagebrush_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DATAPATH_MIN = 20.0;
  localparam realtime RING_MIN     = 80.0;
  localparam int      LINE_PACKETS = 10;
  localparam int      FAIR_PACKETS = 24;
  localparam int      REMOTE_HEADS = LOCAL_PORTS * LOCAL_PORTS * (GROUPS - 1);
  localparam int      DISCARD_RUN  = 71000;
  localparam int      CLAIM_OUTPUT = 5;
  localparam int      CLAIM_VC     = 1;
  localparam int      CLAIM_QUEUED = 3;
  localparam int      CLAIM_BURSTS = 8;
  localparam int      CLAIM_BURST  = 100;
  localparam int      CLAIM_SPREAD = 16;
  localparam int      ALONE_OFF    = 2;
  localparam int      ALONE_BEFORE = 300;
  localparam int      ALONE_AFTER  = 700;
  localparam realtime RANDOM_LEAD  = 30.0;
  localparam realtime EDGE_MARGIN  = 0.2;
  localparam realtime NEAR_GAP     = 2.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         clk_core;
  logic         clk_gl;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_gl_n;
  logic         rst_ring_n;

  logic         rx_valid  [PORTS];
  logic [1:0]   rx_vc     [PORTS];
  logic [127:0] rx_flit   [PORTS];
  logic [2:0]   rx_credit [PORTS];
  logic         tx_valid  [PORTS];
  logic [1:0]   tx_vc     [PORTS];
  logic [127:0] tx_flit   [PORTS];
  logic [2:0]   tx_credit [PORTS];

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic [3:0]   ring_in_station;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sagebrush_gw dut (
    .clk_core        (clk_core),
    .clk_gl          (clk_gl),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_gl_n        (rst_gl_n),
    .rst_ring_n      (rst_ring_n),
    .lnk0_rx_valid  (rx_valid[0]),  .lnk0_rx_vc  (rx_vc[0]),  .lnk0_rx_flit  (rx_flit[0]),  .lnk0_rx_credit  (rx_credit[0]),
    .lnk0_tx_valid  (tx_valid[0]),  .lnk0_tx_vc  (tx_vc[0]),  .lnk0_tx_flit  (tx_flit[0]),  .lnk0_tx_credit  (tx_credit[0]),
    .lnk1_rx_valid  (rx_valid[1]),  .lnk1_rx_vc  (rx_vc[1]),  .lnk1_rx_flit  (rx_flit[1]),  .lnk1_rx_credit  (rx_credit[1]),
    .lnk1_tx_valid  (tx_valid[1]),  .lnk1_tx_vc  (tx_vc[1]),  .lnk1_tx_flit  (tx_flit[1]),  .lnk1_tx_credit  (tx_credit[1]),
    .lnk2_rx_valid  (rx_valid[2]),  .lnk2_rx_vc  (rx_vc[2]),  .lnk2_rx_flit  (rx_flit[2]),  .lnk2_rx_credit  (rx_credit[2]),
    .lnk2_tx_valid  (tx_valid[2]),  .lnk2_tx_vc  (tx_vc[2]),  .lnk2_tx_flit  (tx_flit[2]),  .lnk2_tx_credit  (tx_credit[2]),
    .lnk3_rx_valid  (rx_valid[3]),  .lnk3_rx_vc  (rx_vc[3]),  .lnk3_rx_flit  (rx_flit[3]),  .lnk3_rx_credit  (rx_credit[3]),
    .lnk3_tx_valid  (tx_valid[3]),  .lnk3_tx_vc  (tx_vc[3]),  .lnk3_tx_flit  (tx_flit[3]),  .lnk3_tx_credit  (tx_credit[3]),
    .lnk4_rx_valid  (rx_valid[4]),  .lnk4_rx_vc  (rx_vc[4]),  .lnk4_rx_flit  (rx_flit[4]),  .lnk4_rx_credit  (rx_credit[4]),
    .lnk4_tx_valid  (tx_valid[4]),  .lnk4_tx_vc  (tx_vc[4]),  .lnk4_tx_flit  (tx_flit[4]),  .lnk4_tx_credit  (tx_credit[4]),
    .lnk5_rx_valid  (rx_valid[5]),  .lnk5_rx_vc  (rx_vc[5]),  .lnk5_rx_flit  (rx_flit[5]),  .lnk5_rx_credit  (rx_credit[5]),
    .lnk5_tx_valid  (tx_valid[5]),  .lnk5_tx_vc  (tx_vc[5]),  .lnk5_tx_flit  (tx_flit[5]),  .lnk5_tx_credit  (tx_credit[5]),
    .glb0_rx_valid  (rx_valid[6]),  .glb0_rx_vc  (rx_vc[6]),  .glb0_rx_flit  (rx_flit[6]),  .glb0_rx_credit  (rx_credit[6]),
    .glb0_tx_valid  (tx_valid[6]),  .glb0_tx_vc  (tx_vc[6]),  .glb0_tx_flit  (tx_flit[6]),  .glb0_tx_credit  (tx_credit[6]),
    .glb1_rx_valid  (rx_valid[7]),  .glb1_rx_vc  (rx_vc[7]),  .glb1_rx_flit  (rx_flit[7]),  .glb1_rx_credit  (rx_credit[7]),
    .glb1_tx_valid  (tx_valid[7]),  .glb1_tx_vc  (tx_vc[7]),  .glb1_tx_flit  (tx_flit[7]),  .glb1_tx_credit  (tx_credit[7]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_station (ring_in_station),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  gateway_bench bench;
  string        test_name;
  string        part;
  int           seed;
  real          period_ns;
  realtime      watchdog_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    clk_core = 1'b0;
    wait (bench != null);
    #(0.05);
    forever begin
      #(bench.half_core);
      clk_core = ~clk_core;
    end
  end

  initial begin : gl_clock
    clk_gl = 1'b0;
    wait (bench != null);
    #(0.31);
    forever begin
      #(bench.half_gl);
      clk_gl = ~clk_gl;
    end
  end

  initial begin : ring_clock
    clk_ring = 1'b0;
    wait (bench != null);
    #(0.77);
    forever begin
      #(bench.half_ring);
      clk_ring = ~clk_ring;
    end
  end

  // Handles are checked because a gate-level start may fill the clocks
  // with ones, which gives an edge before the bench exists.
  always @(posedge clk_core) if (bench != null) bench.core_edge();
  always @(posedge clk_gl) if (bench != null) bench.gl_edge();
  always @(posedge clk_ring) if (bench != null) bench.ring_edge();

  // ==========================================================================
  // Far ends, stepped at the falling edge of their clock
  // ==========================================================================
  always @(negedge clk_core) if (bench != null) begin
    for (int p = 0; p < LOCAL_PORTS; p++) begin
      bench.port_step(p, tx_valid[p], tx_vc[p], tx_flit[p], rx_credit[p]);
      rx_valid[p]  = bench.drive_rx_valid[p];
      rx_vc[p]     = bench.drive_rx_vc[p];
      rx_flit[p]   = bench.drive_rx_flit[p];
      tx_credit[p] = bench.drive_tx_credit[p];
    end
  end

  always @(negedge clk_gl) if (bench != null) begin
    for (int p = LOCAL_PORTS; p < PORTS; p++) begin
      bench.port_step(p, tx_valid[p], tx_vc[p], tx_flit[p], rx_credit[p]);
      rx_valid[p]  = bench.drive_rx_valid[p];
      rx_vc[p]     = bench.drive_rx_vc[p];
      rx_flit[p]   = bench.drive_rx_flit[p];
      tx_credit[p] = bench.drive_tx_credit[p];
    end
  end

  always @(negedge clk_ring) if (bench != null) begin
    bench.ring_step(ring_out_valid, ring_out_data);
    ring_in_valid   = bench.drive_ring_valid;
    ring_in_data    = bench.drive_ring_data;
    ring_in_station = bench.ring_station;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void set_datapath_pin(int which, bit level);
    if (!level && rst_core_n && rst_gl_n) bench.datapath_reset_begin();
    if (bench.pin_low[which] == level) bench.datapath_pin(which, level);
    if (which == 0) rst_core_n = level;
    if (which == 1) rst_gl_n   = level;
    if (rst_core_n && rst_gl_n && bench.datapath_low) bench.datapath_reset_end();
  endfunction

  function automatic void set_ring_pin(bit level);
    if (!level && rst_ring_n) bench.ring_reset_begin();
    rst_ring_n = level;
    if (level && bench.ring_low) bench.ring_reset_end();
  endfunction

  task automatic pulse_datapath(bit core, bit gl, realtime length);
    if (core) set_datapath_pin(0, 0);
    if (gl) set_datapath_pin(1, 0);
    #(length);
    if (core) set_datapath_pin(0, 1);
    if (gl) set_datapath_pin(1, 1);
  endtask

  task automatic pulse_ring(realtime length);
    set_ring_pin(0);
    #(length);
    set_ring_pin(1);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(int id);
    while (bench.ring_completed <= id) @(posedge clk_core);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    int id;
    id = bench.ring_post(ring_word(bench.ring_station, 0, address, 32'(bench.random.next())), 0);
    wait_ring(id);
    data = bench.ring_results[id];
  endtask

  task automatic wait_settled();
    while ($realtime < bench.history.settled_at()) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Command server
  // ==========================================================================

  // The simulator inlines every task at each call, so the long procedures
  // run in this one process and the runs only post commands to it.
  localparam int COMMAND_DRAIN     = 1;
  localparam int COMMAND_PROBE     = 2;
  localparam int COMMAND_CONFIGURE = 3;
  localparam int COMMAND_COUNTERS  = 4;

  int      command;
  int      command_argument;
  config_t command_config;
  bit      command_busy;

  task automatic run_command(int code, int argument);
    command          = code;
    command_argument = argument;
    command_busy     = 1;
    while (command_busy) @(posedge clk_core);
  endtask

  task automatic drain_body(int limit);
    longint last_total;
    int     quiet;
    int     waited;
    bench.traffic(TRAFFIC_OFF, 0);
    for (int p = 0; p < PORTS; p++) begin
      bench.credit_policy[p] = CREDIT_FULL;
      bench.credit_hold[p]   = 4'h0;
    end
    quiet      = 0;
    waited     = 0;
    last_total = bench.tx_total;
    while (quiet < 120) begin
      @(posedge clk_core);
      waited++;
      if (bench.tx_total != last_total || !bench.senders_idle() || !bench.link_credits_home()) quiet = 0;
      else quiet++;
      last_total = bench.tx_total;
      if (waited > limit) begin
        bench.report_stuck();
        break;
      end
    end
    repeat (40) @(posedge clk_core);
    bench.account();
  endtask

  // Exactly 32 flits reach a stalled far end on every probed output VC
  task automatic probe_body(bit [7:0] outputs);
    longint base[PORTS][VCS];
    bit [7:0] probed;
    int       quiet;
    longint   last_total;
    for (int round = 0; round < 2; round++) begin
      probed = outputs & ((round == 0) ? 8'h3F : 8'hC0);
      if (probed == 0) continue;
      for (int o = 0; o < PORTS; o++) begin
        for (int v = 0; v < VCS; v++) base[o][v] = bench.tx_vc_count[o][v];
      end
      bench.probe_send(probed);
      quiet      = 0;
      last_total = bench.tx_total;
      while (quiet < 150) begin
        @(posedge clk_core);
        if (bench.tx_total != last_total || !bench.senders_idle()) quiet = 0;
        else quiet++;
        last_total = bench.tx_total;
      end
      bench.probe_check(probed, base);
      drain_body(3000);
    end
  endtask

  initial begin : command_server
    int id;
    command_busy = 0;
    wait (bench != null);
    forever begin
      @(posedge clk_core);
      if (command_busy) begin
        case (command)
          COMMAND_DRAIN: begin
            drain_body(command_argument);
          end
          COMMAND_PROBE: begin
            probe_body(8'(command_argument));
          end
          COMMAND_CONFIGURE: begin
            id = bench.post_config(command_config);
            while (bench.ring_completed <= id) @(posedge clk_core);
            bench.refresh_groups();
            while ($realtime < bench.history.settled_at()) @(posedge clk_core);
          end
          COMMAND_COUNTERS: begin
            id = bench.post_counter_reads();
            while (bench.ring_completed <= id) @(posedge clk_core);
          end
          default: begin
            bench.error($sformatf("bench: unknown command %0d", command));
          end
        endcase
        command_busy = 0;
      end
    end
  end

  task automatic drain(int limit);
    run_command(COMMAND_DRAIN, limit);
  endtask

  task automatic probe_credits(bit [7:0] outputs);
    run_command(COMMAND_PROBE, outputs);
  endtask

  task automatic configure(config_t c);
    command_config = c;
    run_command(COMMAND_CONFIGURE, 0);
  endtask

  task automatic check_counters_exact();
    run_command(COMMAND_COUNTERS, 0);
  endtask

  task automatic quiet_checks();
    drain(4000);
    check_counters_exact();
  endtask

  task automatic full_checks();
    quiet_checks();
    probe_credits(8'hFF);
    check_counters_exact();
  endtask

  task automatic bring_up();
    fork
      pulse_datapath(1, 1, DATAPATH_MIN);
      pulse_ring(RING_MIN);
    join
    wait_core(20);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    longint  start_tally[PORTS];
    realtime start_time;
    realtime span;
    real     sum;
    real     rate;
    int      measure;
    measure = 30000;
    void'($value$plusargs("cycles=%d", measure));
    bring_up();
    configure(bench.base_config(4'd5));
    bench.traffic_long_permille = 500;
    bench.traffic_dest_mask     = 8'hFF;
    bench.traffic(TRAFFIC_UNIFORM, 1000);
    wait_core(1000);
    start_time = $realtime;
    for (int o = 0; o < PORTS; o++) start_tally[o] = bench.tx_tally[o];
    wait_core(measure);
    span = $realtime - start_time;
    sum  = 0;
    for (int o = 0; o < PORTS; o++) begin
      rate = real'(bench.tx_tally[o] - start_tally[o]) / (span / bench.port_period(o));
      $display("output %0d: %0.3f flits per cycle", o, rate);
      sum += rate;
    end
    $display("FIGURE throughput_permille %0d", int'(sum / PORTS * 1000.0 + 0.5));
    quiet_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (bench.drop_confirmed[p] != 0) bench.error($sformatf("workload: %0d flits dropped at input %0d", bench.drop_confirmed[p], p));
    end
  endtask

  task automatic run_reset_random();
    string     which;
    bit [31:0] value;
    bit        core;
    bit        gl;
    which = "all";
    void'($value$plusargs("reset=%s", which));
    core = which != "gl";
    gl   = which != "core";
    #(10.0);

    // power-up, the ring pin low with the chosen datapath pins
    if (which == "all") begin
      fork
        pulse_datapath(1, 1, DATAPATH_MIN);
        pulse_ring(RING_MIN);
      join
    end else begin
      fork
        pulse_ring(RING_MIN);
        begin
          #(RANDOM_LEAD);
          pulse_datapath(core, gl, DATAPATH_MIN);
        end
      join
    end
    wait_core(24);

    // reset values and zeroed counters
    for (int a = 0; a < 48; a++) ring_read(8'(a), value);
    check_counters_exact();

    // ring reset alone, then the same datapath pins 23.3 ns after it
    configure(bench.base_config(4'd9));
    pulse_ring(RING_MIN);
    #(23.3);
    pulse_datapath(core, gl, DATAPATH_MIN);
    wait_core(24);

    // written values kept and zeroed counters
    for (int a = 0; a < 48; a++) ring_read(8'(a), value);
    check_counters_exact();

    bench.traffic_long_permille = 500;
    bench.traffic_gap_max       = 3;
    bench.traffic(TRAFFIC_RANDOM, 700);
    wait_core(2500);
    full_checks();
  endtask

  task automatic run_sparse();
    packet   pk;
    config_t c;
    bring_up();
    configure(bench.base_config(4'd3));

    // isolated one-flit packets from every input to every output
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (o == p) continue;
        pk = bench.queue_to(p, (p + o) % VCS, o, 1);
        pk.check_latency = (p < LOCAL_PORTS && o < LOCAL_PORTS);
        wait_core(36);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      void'(bench.queue_to(p, p % VCS, (p + 3) % PORTS, 5));
      wait_core(40);
    end
    if (bench.latency_checked != 30) begin
      bench.error($sformatf("sparse: %0d head latencies checked, expected 30", bench.latency_checked));
    end

    // every local output VC from every other local input, heads of both lengths
    for (int p = 0; p < LOCAL_PORTS; p++) begin
      for (int o = 0; o < LOCAL_PORTS; o++) begin
        for (int v = 0; v < VCS; v++) begin
          if (o == p) continue;
          pk = bench.queue_to(p, v, o, ((p + o + v) % 2 == 0) ? 5 : 1);
          pk.check_latency = 1;
          wait_core(pk.length == 5 ? 20 : 14);
        end
      end
    end
    if (bench.latency_checked != 150) begin
      bench.error($sformatf("sparse: %0d head latencies checked, expected 150", bench.latency_checked));
    end

    // remote heads from every local input over every table entry, with
    // the table turned so that each entry names each local port in turn
    for (int shift = 0; shift < LOCAL_PORTS; shift++) begin
      c = bench.base_config(4'd3);
      for (int g = 0; g < GROUPS; g++) c.route[g].port = 3'((g + shift) % LOCAL_PORTS);
      configure(c);
      for (int p = 0; p < LOCAL_PORTS; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (g == 3) continue;
          pk = bench.queue_packet(p, (p + g) % VCS, head_make(0, 4'(g), 3'(bench.random.below(6)), 1, 0,
                                                              4'(bench.random.below(16)), 0), 1);
          pk.aimed         = (g + shift) % LOCAL_PORTS;
          pk.check_latency = 1;
          wait_core(14);
        end
      end
    end
    if (bench.latency_checked != 150 + REMOTE_HEADS) begin
      bench.error($sformatf("sparse: %0d head latencies checked, expected %0d", bench.latency_checked,
                            150 + REMOTE_HEADS));
    end
    configure(bench.base_config(4'd3));
    quiet_checks();
    probe_credits(8'hFF);

    // input queue full: 32 flits out to a stalled far end, 32 more queued
    bench.credit_policy[3] = CREDIT_STALL;
    bench.credit_policy[5] = CREDIT_STALL;
    for (int k = 0; k < 14; k++) void'(bench.queue_to(0, 2, 3, 5));
    for (int k = 0; k < 14; k++) void'(bench.queue_to(7, 1, 5, 5));
    wait_core(200);
    if (bench.send_credits[0].count[2] != 0 || bench.send_credits[7].count[1] != 0) begin
      bench.error($sformatf("queue full: inputs 0 and 7 hold %0d and %0d credits, expected 0", bench.send_credits[0].count[2],
                            bench.send_credits[7].count[1]));
    end
    if (bench.held[3].held[2] != QUEUE_FLITS || bench.held[5].held[1] != QUEUE_FLITS) begin
      bench.error($sformatf("queue full: far ends of outputs 3 and 5 hold %0d and %0d flits, expected 32",
                            bench.held[3].held[2], bench.held[5].held[1]));
    end
    bench.credit_policy[3] = CREDIT_FULL;
    bench.credit_policy[5] = CREDIT_FULL;
    drain(3000);

    // a credit returned while the count is 32 is ignored, on every output VC
    for (int v = 0; v < VCS; v++) begin
      for (int o = 0; o < PORTS; o++) bench.spurious_credit[o] = v + 1;
      wait_core(12);
    end
    probe_credits(8'hFF);
    check_counters_exact();
  endtask

  // Depths are set by stalling far ends; each head then has one legal choice
  task automatic run_ugal_exact();
    config_t c;
    packet   pk;
    int      fill;
    c = bench.base_config(4'd6);
    c.weight_min = 4'd1;
    c.weight_val = 4'd2;
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = (g < 8) ? 3'd2 : 3'd4;
    end
    for (int trial = 0; trial < 4; trial++) begin
      c.bias = (trial == 0) ? 8'd0 : (trial == 1) ? 8'd10 : (trial == 2) ? 8'd20 : 8'd40;
      fill   = (trial == 0) ? 0 : 20;
      configure(c);

      // depth on output 2, request class level 0
      bench.credit_policy[2] = CREDIT_STALL;
      for (int k = 0; k < fill / 5; k++) void'(bench.queue_to(0, 0, 2, 5));
      wait_core(80);
      for (int k = 0; k < 12; k++) begin
        pk = bench.queue_packet(1, 0, head_make(0, 4'(k % 8 == 6 ? 7 : k % 8), 3'd0, 0, 0, 0, 0), 1);
        pk.exact_ugal = 1;
        wait_core(20);
      end
      wait_core(60);
      bench.credit_policy[2] = CREDIT_FULL;
      drain(3000);
    end

    // Large weights on response level 1, with output 4 one flit shallower
    // than output 2. Each probe moves one cost by 15, so the two costs meet
    // within the bias of 16 again and again, and every cost bit decides.
    c.weight_min = 4'd15;
    c.weight_val = 4'd15;
    c.bias       = 8'd16;
    configure(c);
    bench.credit_policy[2] = CREDIT_STALL;
    bench.credit_policy[4] = CREDIT_STALL;
    for (int k = 0; k < 4; k++) void'(bench.queue_to(0, 3, 4, 5));
    for (int k = 0; k < 4; k++) void'(bench.queue_to(0, 3, 2, 5));
    void'(bench.queue_to(0, 3, 2, 1));
    wait_core(120);
    for (int k = 0; k < 12; k++) begin
      pk = bench.queue_packet(1, 3, head_make(0, 4'(k % 8 == 6 ? 7 : k % 8), 3'd0, 0, 0, 0, 0), 1);
      pk.exact_ugal = 1;
      wait_core(20);
    end
    wait_core(60);
    bench.credit_policy[2] = CREDIT_FULL;
    bench.credit_policy[4] = CREDIT_FULL;
    drain(3000);

    // minimal output disabled: Valiant is taken when allowed
    c.port_enable = 8'b1111_1011;
    configure(c);
    for (int k = 0; k < 12; k++) begin
      pk = bench.queue_packet(3, 2, head_make(0, 4'(k % 8 == 6 ? 5 : k % 8), 3'd0, 0, 0, 0, 0), 1);
      pk.exact_ugal = 1;
      wait_core(20);
    end
    drain(3000);
    configure(bench.base_config(4'd6));
    if (bench.exact_valiant_seen == 0 || bench.exact_minimal_seen == 0) begin
      bench.error($sformatf("UGAL: %0d Valiant and %0d minimal decisions with known depths", bench.exact_valiant_seen,
                            bench.exact_minimal_seen));
    end
  endtask

  // Heads from whichever input's LFSR offers a Valiant port not yet tried
  // on that VC, until every port but the minimal one m has been offered.
  task automatic ugal_valiant_sweep(int m, bit [3:0] vcs);
    packet     pk;
    bit [7:0]  offered;
    bit [15:0] state;
    int        source;
    for (int v = 0; v < VCS; v++) begin
      if (!vcs[v]) continue;
      offered = 8'(1) << m;
      for (int tries = 0; tries < 80 && offered != 8'hFF; tries++) begin
        source = -1;
        for (int q = 0; q < LOCAL_PORTS; q++) begin
          if (source < 0 && bench.lfsr_exact(q, state) && state[3:0] != 4'd6 && !offered[state[2:0]]) source = q;
        end
        if (source >= 0) begin
          void'(bench.lfsr_exact(source, state));
          offered[state[2:0]] = 1'b1;
        end else begin

          // otherwise a head moves on an LFSR whose next candidate is useful
          for (int q = 0; q < LOCAL_PORTS; q++) begin
            if (source < 0 && bench.lfsr_exact(q, state)) begin
              state = lfsr_next(state);
              if (state[3:0] != 4'd6 && !offered[state[2:0]]) source = q;
            end
          end
          if (source < 0) source = tries % LOCAL_PORTS;
          if (!bench.lfsr_exact(source, state)) bench.error($sformatf("UGAL: LFSR of input %0d not known", source));
        end
        pk = bench.queue_packet(source, v, head_make(0, (state[3:0] == 4'(m)) ? 4'(m + 8) : 4'(m), 3'd0, 0, 0, 0, 0), 1);
        pk.exact_ugal = 1;
        wait_core(20);
      end
      if (offered != 8'hFF) bench.error($sformatf("UGAL: Valiant ports %b offered on vc %0d", offered, v));
    end
  endtask

  // Every output VC as the minimal choice. Empty, it ties with an empty
  // Valiant VC and stays minimal. With one flit held on each of its VCs, a
  // Valiant weight of 15 and no bias, an empty Valiant VC wins. A bias of 1
  // written while the allocator is idle makes a tie again, which the first
  // head sees only if the costs were refreshed on the new bias.
  task automatic ugal_every_output_vc();
    config_t c;
    int      minimal_before;
    int      valiant_before;
    c = bench.base_config(4'd6);
    c.weight_min = 4'd1;
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = 3'(g % PORTS);
    end
    minimal_before = bench.exact_minimal_seen;
    valiant_before = bench.exact_valiant_seen;
    for (int m = 0; m < PORTS; m++) begin
      c.bias       = 8'd0;
      c.weight_val = 4'd1;
      configure(c);
      ugal_valiant_sweep(m, 4'hF);
      drain(3000);

      c.weight_val = 4'd15;
      configure(c);
      bench.credit_hold[m] = 4'hF;
      for (int v = 0; v < VCS; v++) void'(bench.queue_to((m + 2) % LOCAL_PORTS, v, m, 1));
      wait_core(40);
      ugal_valiant_sweep(m, 4'hF);

      c.bias = 8'd1;
      configure(c);
      ugal_valiant_sweep(m, 4'b0001 << (m % VCS));
      drain(3000);
    end
    if (bench.exact_minimal_seen - minimal_before < 200 || bench.exact_valiant_seen - valiant_before < 100) begin
      bench.error($sformatf("UGAL over every output VC: %0d minimal and %0d Valiant decisions with known depths",
                            bench.exact_minimal_seen - minimal_before, bench.exact_valiant_seen - valiant_before));
    end
  endtask

  // A local credit return lands on the count d edges after a head's input
  // edge, with one flit held on the minimal output VC and an empty Valiant
  // VC. From d = -2 down the head must see the return and tie minimal, from
  // d = 1 up it must not and goes Valiant, and at -1 and 0 either is legal.
  // This pins the register age of the costs at two cycles from both sides.
  task automatic ugal_depth_boundary();
    config_t   c;
    packet     pk;
    bit [15:0] state;
    int        source;
    int        minimal;
    int        filler;
    int        valiant_port;
    int        offset;
    int        v;
    int        expect_minimal;
    int        expect_valiant;
    int        expect_open;
    int        minimal_before;
    int        valiant_before;
    int        open_before;
    c = bench.base_config(4'd6);
    c.weight_min = 4'd1;
    c.weight_val = 4'd1;
    c.bias       = 8'd0;
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = 3'(g % PORTS);
    end
    configure(c);
    minimal_before = bench.exact_minimal_seen;
    valiant_before = bench.exact_valiant_seen;
    open_before    = bench.exact_open_seen;
    expect_minimal = 0;
    expect_valiant = 0;
    expect_open    = 0;

    for (int trial = 0; trial < 24; trial++) begin
      offset = (trial % 6) - 3;
      v      = trial / 6;

      // source with a usable candidate, a local minimal port off its path
      source = -1;
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        if (source < 0 && bench.lfsr_exact(q, state) && state[3:0] != 4'd6) source = q;
      end
      if (source < 0) begin
        bench.error("UGAL depth boundary: no input with a known usable LFSR");
        break;
      end
      void'(bench.lfsr_exact(source, state));
      valiant_port = state[3:0] % PORTS;
      minimal = (trial + 1) % LOCAL_PORTS;
      while (minimal == source || minimal == valiant_port) minimal = (minimal + 1) % LOCAL_PORTS;
      filler = (minimal + 1) % LOCAL_PORTS;
      while (filler == source || filler == minimal) filler = (filler + 1) % LOCAL_PORTS;

      // one flit held on the minimal output VC
      bench.credit_policy[minimal] = CREDIT_STALL;
      void'(bench.queue_to(filler, v, minimal, 1));
      wait_core(30);
      if (bench.held[minimal].held[v] != 1) begin
        bench.error($sformatf("UGAL depth boundary: output %0d vc %0d holds %0d flits, expected 1", minimal, v,
                              bench.held[minimal].held[v]));
      end

      // The return is driven at the next falling edge and lands on the
      // count two edges later. The head is driven at the falling edge after
      // it is queued, so its input edge is the next one.
      if (offset >= 1) begin
        pk = bench.queue_packet(source, v, head_make(0, 4'(minimal), 3'd0, 0, 0, 0, 0), 1);
        wait_core(offset - 1);
        bench.credit_release[minimal] = 1;
      end else begin
        bench.credit_release[minimal] = 1;
        wait_core(1 - offset);
        pk = bench.queue_packet(source, v, head_make(0, 4'(minimal), 3'd0, 0, 0, 0, 0), 1);
      end
      pk.exact_ugal = 1;
      if (offset <= -2) expect_minimal++;
      else if (offset >= 1) expect_valiant++;
      else expect_open++;
      wait_core(30);
      bench.credit_policy[minimal] = CREDIT_FULL;
      wait_core(30);
    end

    drain(3000);
    if (bench.exact_minimal_seen - minimal_before != expect_minimal ||
        bench.exact_valiant_seen - valiant_before != expect_valiant ||
        bench.exact_open_seen - open_before != expect_open) begin
      bench.error($sformatf("UGAL depth boundary: %0d minimal, %0d Valiant and %0d open, expected %0d, %0d and %0d",
                            bench.exact_minimal_seen - minimal_before, bench.exact_valiant_seen - valiant_before,
                            bench.exact_open_seen - open_before, expect_minimal, expect_valiant, expect_open));
    end
  endtask

  // The same boundary on a global minimal port, whose return reaches the
  // count between the third clk_core edge after its clk_gl capture and the
  // fifth after the following clk_gl edge. The return is driven at a known
  // clk_gl falling edge and heads enter from 0 to 11 clk_core edges later.
  // Early heads must go Valiant and late ones minimal, and between them
  // either is legal.
  task automatic ugal_global_depth_boundary();
    config_t   c;
    packet     pk;
    bit [15:0] state;
    int        source;
    int        minimal;
    int        target;
    int        filler;
    int        delay;
    int        v;
    realtime   capture;
    realtime   earliest;
    realtime   latest;
    realtime   oldest;
    int        expect_minimal;
    int        expect_valiant;
    int        expect_open;
    int        minimal_before;
    int        valiant_before;
    int        open_before;
    c = bench.base_config(4'd6);
    c.weight_min = 4'd1;
    c.weight_val = 4'd1;
    c.bias       = 8'd0;
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = 3'(g % PORTS);
    end
    configure(c);
    minimal_before = bench.exact_minimal_seen;
    valiant_before = bench.exact_valiant_seen;
    open_before    = bench.exact_open_seen;
    expect_minimal = 0;
    expect_valiant = 0;
    expect_open    = 0;

    for (int trial = 0; trial < 24; trial++) begin
      delay = trial % 12;
      v     = (trial < 12) ? 0 : 3;

      // source with a usable candidate, and the global port off its path
      source = -1;
      for (int q = 0; q < LOCAL_PORTS; q++) begin
        if (source < 0 && bench.lfsr_exact(q, state) && state[3:0] != 4'd6) source = q;
      end
      if (source < 0) begin
        bench.error("UGAL global depth boundary: no input with a known usable LFSR");
        break;
      end
      void'(bench.lfsr_exact(source, state));
      minimal = (state[3:0] % PORTS == 6) ? 7 : 6;
      target  = (minimal == 6) ? 14 : 7;
      filler  = (source + 1) % LOCAL_PORTS;

      // one flit held on the global minimal output VC
      bench.credit_policy[minimal] = CREDIT_STALL;
      void'(bench.queue_to(filler, v, minimal, 1));
      wait_core(40);
      if (bench.held[minimal].held[v] != 1) begin
        bench.error($sformatf("UGAL global depth boundary: output %0d vc %0d holds %0d flits, expected 1", minimal, v,
                              bench.held[minimal].held[v]));
      end

      // Released just after a falling clk_gl edge, the return is driven at
      // the next one and captured half a clk_gl period later.
      @(negedge clk_gl);
      #(0.1);
      bench.credit_release[minimal] = 1;
      capture = $realtime - 0.1 + 3.0 * bench.half_gl;
      wait_core(delay);
      pk = bench.queue_packet(source, v, head_make(0, 4'(target), 3'd0, 0, 0, 0, 0), 1);
      pk.exact_ugal = 1;
      wait_core(30);
      if (bench.credit_release[minimal] != 0) bench.error("UGAL global depth boundary: the credit was not returned");

      earliest = bench.core_edge_after(capture, RETURN_GL_MIN);
      latest   = bench.core_edge_after(capture + 2.0 * bench.half_gl, RETURN_GL_MAX);
      oldest   = pk.arrival[0] - COST_AGE * 2.0 * bench.half_core;
      if (latest <= oldest + 0.0001) expect_minimal++;
      else if (earliest > pk.arrival[0] + 0.0001) expect_valiant++;
      else expect_open++;
      bench.credit_policy[minimal] = CREDIT_FULL;
      wait_core(30);
    end

    drain(3000);
    if (expect_minimal == 0 || expect_valiant == 0) begin
      bench.error($sformatf("UGAL global depth boundary: %0d heads had to go minimal and %0d Valiant, both must be seen",
                            expect_minimal, expect_valiant));
    end
    if (bench.exact_minimal_seen - minimal_before != expect_minimal ||
        bench.exact_valiant_seen - valiant_before != expect_valiant ||
        bench.exact_open_seen - open_before != expect_open) begin
      bench.error($sformatf("UGAL global depth boundary: %0d minimal, %0d Valiant and %0d open, expected %0d, %0d and %0d",
                            bench.exact_minimal_seen - minimal_before, bench.exact_valiant_seen - valiant_before,
                            bench.exact_open_seen - open_before, expect_minimal, expect_valiant, expect_open));
    end
    $display("UGAL global depth boundary: %0d minimal, %0d Valiant and %0d open", expect_minimal, expect_valiant,
             expect_open);
  endtask

  // The global boundary on both global outputs and all four VCs, with the
  // release swept over the 15 phases of clk_gl against clk_core and heads
  // from 0 to 11 clk_core edges after it. For each output, heads that must
  // see the credit and heads that must not are both required.
  task automatic global_return_boundary();
    config_t   c;
    packet     pk;
    bit [15:0] state;
    int        source;
    int        minimal;
    int        target;
    int        filler;
    int        delay;
    int        v;
    realtime   capture;
    realtime   earliest;
    realtime   latest;
    realtime   oldest;
    int        expect_minimal [2];
    int        expect_valiant [2];
    int        expect_open;
    int        minimal_before;
    int        valiant_before;
    int        open_before;
    c = bench.base_config(4'd6);
    c.weight_min = 4'd1;
    c.weight_val = 4'd1;
    c.bias       = 8'd0;
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = 3'(g % PORTS);
    end
    configure(c);
    minimal_before = bench.exact_minimal_seen;
    valiant_before = bench.exact_valiant_seen;
    open_before    = bench.exact_open_seen;
    expect_minimal = '{0, 0};
    expect_valiant = '{0, 0};
    expect_open    = 0;

    for (int trial = 0; trial < 96; trial++) begin
      minimal = LOCAL_PORTS + trial / 48;
      target  = (minimal == 6) ? 14 : 7;
      v       = (trial / 12) % VCS;
      delay   = trial % 12;

      // a source whose candidate is allowed and leads off the minimal port,
      // else a local head moves one LFSR on
      source = -1;
      for (int tries = 0; tries < 12 && source < 0; tries++) begin
        for (int q = 0; q < LOCAL_PORTS; q++) begin
          if (source < 0 && bench.lfsr_exact(q, state) && state[3:0] != 4'd6 && state[3:0] != 4'(target) &&
              state[2:0] != 3'(minimal)) source = q;
        end
        if (source < 0) begin
          void'(bench.queue_to(tries % LOCAL_PORTS, 0, (tries + 1) % LOCAL_PORTS, 1));
          wait_core(20);
        end
      end
      if (source < 0) begin
        bench.error("global return boundary: no input with a known usable LFSR");
        break;
      end
      filler = (source + 1) % LOCAL_PORTS;

      // one flit held on the global minimal output VC
      bench.credit_policy[minimal] = CREDIT_STALL;
      void'(bench.queue_to(filler, v, minimal, 1));
      wait_core(40);
      if (bench.held[minimal].held[v] != 1) begin
        bench.error($sformatf("global return boundary: output %0d vc %0d holds %0d flits, expected 1", minimal, v,
                              bench.held[minimal].held[v]));
      end

      // Released just after a falling clk_gl edge, the return is driven at
      // the next one and captured half a clk_gl period later. The number of
      // clk_gl cycles waited first sets the phase against clk_core.
      repeat (trial % 15 + 1) @(negedge clk_gl);
      #(0.1);
      bench.credit_release[minimal] = 1;
      capture = $realtime - 0.1 + 3.0 * bench.half_gl;
      wait_core(delay);
      pk = bench.queue_packet(source, v, head_make(0, 4'(target), 3'd0, 0, 0, 0, 0), 1);
      pk.exact_ugal = 1;
      wait_core(30);
      if (bench.credit_release[minimal] != 0) bench.error("global return boundary: the credit was not returned");

      earliest = bench.core_edge_after(capture, RETURN_GL_MIN);
      latest   = bench.core_edge_after(capture + 2.0 * bench.half_gl, RETURN_GL_MAX);
      oldest   = pk.arrival[0] - COST_AGE * 2.0 * bench.half_core;
      if (latest <= oldest + 0.0001) expect_minimal[minimal - LOCAL_PORTS]++;
      else if (earliest > pk.arrival[0] + 0.0001) expect_valiant[minimal - LOCAL_PORTS]++;
      else expect_open++;
      bench.credit_policy[minimal] = CREDIT_FULL;
      wait_core(30);
    end

    drain(3000);
    for (int k = 0; k < 2; k++) begin
      if (expect_minimal[k] == 0 || expect_valiant[k] == 0) begin
        bench.error($sformatf("global return boundary: %0d heads had to go minimal and %0d Valiant on output %0d, both must be seen",
                              expect_minimal[k], expect_valiant[k], LOCAL_PORTS + k));
      end
    end
    if (bench.exact_minimal_seen - minimal_before != expect_minimal.sum() ||
        bench.exact_valiant_seen - valiant_before != expect_valiant.sum() ||
        bench.exact_open_seen - open_before != expect_open) begin
      bench.error($sformatf("global return boundary: %0d minimal, %0d Valiant and %0d open, expected %0d, %0d and %0d",
                            bench.exact_minimal_seen - minimal_before, bench.exact_valiant_seen - valiant_before,
                            bench.exact_open_seen - open_before, expect_minimal.sum(), expect_valiant.sum(), expect_open));
    end
    $display("global return boundary: output 6 %0d minimal and %0d Valiant, output 7 %0d and %0d, %0d open",
             expect_minimal[0], expect_valiant[0], expect_minimal[1], expect_valiant[1], expect_open);
  endtask

  task automatic run_routing();
    config_t c;
    bring_up();
    c = bench.base_config(4'd6);
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6) && (g != 13);
      c.route[g].valiant_ok = (g % 5 != 2);
      c.route[g].port       = 3'(bench.random.below(8));
    end
    c.route[0]   = '{valid: 1, valiant_ok: 1, port: 3'd6};
    c.route[1]   = '{valid: 1, valiant_ok: 1, port: 3'd7};
    c.bias       = 8'd3;
    c.weight_min = 4'd2;
    c.weight_val = 4'd3;

    // LFSRs are known exactly only until a head is discarded
    ugal_every_output_vc();
    ugal_depth_boundary();
    ugal_global_depth_boundary();
    global_return_boundary();
    configure(c);

    // back-to-back one-flit packets on one VC to different outputs
    for (int k = 0; k < 48; k++) void'(bench.queue_to(2, 1, k % PORTS, 1));
    for (int k = 0; k < 48; k++) void'(bench.queue_to(6, 3, (k + 3) % PORTS, 1));
    drain(3000);

    // random heads: local, remote, Valiant, escalation and route errors
    bench.traffic_long_permille = 400;
    bench.traffic_gap_max       = 4;
    bench.traffic(TRAFFIC_RANDOM, 600);
    wait_core(1500);
    c.bias                = 8'd0;
    c.route[3].valiant_ok = 0;
    c.port_enable         = 8'b1101_1111;
    configure(c);
    wait_core(1000);
    c.group_id    = 4'd11;
    c.port_enable = 8'hFF;
    configure(c);
    wait_core(1000);
    quiet_checks();

    run_ugal_exact();
    if (bench.valiant_seen == 0 || bench.minimal_seen == 0) bench.error("routing: Valiant and minimal choices were not both seen");
    full_checks();
  endtask

  task automatic run_egress_full();
    longint    start;
    bit [31:0] value;
    bring_up();
    configure(bench.base_config(4'd2));
    bench.traffic_long_permille = 500;
    bench.traffic_dest_mask     = 8'b1100_0000;
    bench.traffic(TRAFFIC_UNIFORM, 1000);
    for (int p = LOCAL_PORTS; p < PORTS; p++) bench.traffic_mode[p] = TRAFFIC_OFF;
    wait_core(1500);

    // clk_gl held slow: the egress FIFO fills with grants in flight
    bench.half_gl = 8.0 * bench.half_gl;
    wait_core(1200);
    for (int o = LOCAL_PORTS; o < PORTS; o++) begin
      ring_read(8'(ADDRESS_FLIT_COUNT + o), value);
      $display("egress %0d: %0d flits written, %0d sent", o, value, bench.tx_tally[o]);
    end
    wait_core(300);
    bench.half_gl = bench.half_gl / 8.0;
    wait_core(500);

    // the global far ends hold their credits, and the gateway stops at 32
    bench.credit_policy[6] = CREDIT_STALL;
    bench.credit_policy[7] = CREDIT_STALL;
    wait_core(400);
    start = bench.tx_tally[6] + bench.tx_tally[7];
    wait_core(200);
    if (bench.tx_tally[6] + bench.tx_tally[7] != start) bench.error("egress: flits sent to far ends holding their credits");
    bench.credit_policy[6]   = CREDIT_RANDOM;
    bench.credit_permille[6] = 300;
    bench.credit_policy[7]   = CREDIT_FULL;
    wait_core(800);
    full_checks();
  endtask

  // One isolated transfer crosses each clock boundary while a reset lands
  task automatic reset_trial(int which, realtime offset);
    bench.credit_policy[2] = CREDIT_STALL;
    bench.credit_policy[7] = CREDIT_STALL;
    void'(bench.queue_to(6, 1, 2, 5));
    void'(bench.queue_to(6, 1, 2, 1));
    void'(bench.queue_to(0, 3, 7, 5));
    void'(bench.queue_to(0, 3, 7, 1));
    wait_core(24);
    bench.credit_policy[7] = CREDIT_FULL;
    void'(bench.queue_to(7, 2, 4, 5));
    void'(bench.queue_to(5, 0, 6, 5));
    #(offset);
    pulse_datapath(which == 0, which == 1, DATAPATH_MIN);

    // first allowed cycle: every link sends at once
    for (int p = 0; p < PORTS; p++) void'(bench.queue_to(p, p % VCS, (p + 1) % PORTS, 1));
    bench.credit_policy[2] = CREDIT_FULL;
  endtask

  task automatic run_reset_traffic();
    config_t   c;
    config_t   other;
    config_t   next;
    bit [31:0] value;
    int        id;
    bring_up();
    c = bench.base_config(4'd7);
    configure(c);
    bench.traffic_long_permille = 500;

    // datapath resets against crossings in flight
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < 24; k++) begin
        reset_trial(which, 0.37 * k + 0.11 * which);
        wait_core(60);
        drain(3000);
        probe_credits(8'b1100_0100);
      end
    end

    // each reset alone in mid-traffic, cutting a configuration write
    other = c;
    other.group_id = 4'd8;
    other.route[7] = '{valid: 1, valiant_ok: 0, port: 3'd6};
    other.route[8] = '0;
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k < 10; k++) begin
        next = (k % 2 == 0) ? other : c;
        bench.traffic(TRAFFIC_RANDOM, 300);
        wait_core(100);
        id = bench.ring_post(ring_word(bench.ring_station, 1, ADDRESS_GROUP_ID, {28'h0, next.group_id}), 0);
        id = bench.ring_post(ring_word(bench.ring_station, 1, 8'(ADDRESS_ROUTE + 7), {27'h0, next.route[7]}), 0);
        id = bench.ring_post(ring_word(bench.ring_station, 1, 8'(ADDRESS_ROUTE + 8), {27'h0, next.route[8]}), 0);
        wait_ring(id);
        #(4.0 * k + 1.3 * which + 0.7);
        if (which == 2) begin
          pulse_ring(RING_MIN);
          configure(next);
          ring_read(ADDRESS_GROUP_ID, value);
          if (value[3:0] != next.group_id) bench.error("ring: write in the first allowed cycle was lost");
        end else begin
          pulse_datapath(which == 0, which == 1, DATAPATH_MIN);
        end
        bench.refresh_groups();
        wait_core(300);
      end
    end
    configure(c);
    full_checks();
  endtask

  // ==========================================================================
  // Port enable written around a head
  // ==========================================================================
  localparam int ALIGN_STREAM  = 170;
  localparam int ALIGN_UNKNOWN = 99;

  // One write of PORT_ENABLE[bit_index] against a stream on input p, which
  // sends a flit in every cycle. Its heads are for output o, or for group
  // remote when that is not negative, whose minimal port is then o and
  // whose Valiant path the bias shuts while o is enabled. Five-flit packets start at the
  // cycles in long_at, on VCs of their own, and one-flit heads fill the
  // other cycles. Within two cycles of a long head every cycle carries a
  // head, and the data flits go elsewhere. Heads use the old enable up to
  // one edge and the new one from there on, and every packet is accepted or
  // discarded whole. A head on the old value leaves on o exactly when the
  // bit was set. The first head on the new value gives switch_at, in
  // cycles of the stream, and places returns each long head's edge less
  // that edge where the heads beside the switch are one cycle apart.
  task automatic enable_trial(int p, int o, int bit_index, int remote, int long_at[$], output int switch_at,
                              output int places[$], output real after_write);
    config_t c;
    packet   sent[$];
    packet   longs[$];
    packet   pk;
    int      open_vc [VCS];
    int      next_long;
    int      v;
    int      rotation;
    int      first_new;
    bit      old_value;
    bit      on_output;
    bit      near;
    flit_t   head;
    int      t;
    c           = bench.cfg_now;
    old_value   = c.port_enable[bit_index];
    switch_at   = ALIGN_UNKNOWN;
    after_write = 0.0;
    places.delete();
    long_at.sort();
    foreach (open_vc[k]) open_vc[k] = 0;

    // packets queued and scripted in one step, so no cycle sends them early
    @(posedge clk_ring);
    rotation  = 0;
    next_long = 0;
    t         = 0;
    while (t < ALIGN_STREAM || open_vc.sum() > 0) begin
      near = 0;
      foreach (long_at[i]) near = near || (t >= long_at[i] - 2 && t <= long_at[i] + 2);
      v    = -1;
      head = (remote < 0) ? bench.head_to(o) : head_make(0, 4'(remote), 3'(bench.random.below(6)), 0, 0, 0, 0);
      if (next_long < long_at.size() && t == long_at[next_long]) begin
        for (int k = 0; k < VCS; k++) if (v < 0 && open_vc[(rotation + k) % VCS] == 0) v = (rotation + k) % VCS;
        pk = bench.queue_packet(p, v, head, 5);
        longs.push_back(pk);
        sent.push_back(pk);
        open_vc[v] = 4;
        next_long++;
      end else if (!near && open_vc.sum() > 0) begin
        foreach (longs[i]) if (v < 0 && open_vc[longs[i].in_vc] > 0) v = longs[i].in_vc;
        open_vc[v]--;
      end else begin
        for (int k = 0; k < VCS; k++) if (v < 0 && open_vc[(rotation + k) % VCS] == 0) v = (rotation + k) % VCS;
        sent.push_back(bench.queue_packet(p, v, head, 1));
      end
      rotation++;
      bench.script_push(p, v);
      t++;
    end
    c.port_enable[bit_index] = !old_value;
    void'(bench.ring_post(ring_word(bench.ring_station, 1, ADDRESS_PORT_ENABLE, {24'h0, c.port_enable}), 0));
    wait_core(t + 100);
    wait_settled();

    // heads on o, then heads elsewhere or discarded, or the reverse
    sent.sort() with (item.arrival_edge);
    first_new = -1;
    foreach (sent[i]) begin
      if (sent[i].state == PACKET_DELIVERED && sent[i].flits_delivered == sent[i].length) begin
        on_output = (sent[i].out_port == o);
      end else if (sent[i].state == PACKET_SENT && sent[i].flits_delivered == 0) begin
        on_output = 0;
      end else begin
        bench.error($sformatf("enable at a head: %s is not whole (%0d of %0d flits delivered)", sent[i].describe(),
                              sent[i].flits_delivered, sent[i].length));
        continue;
      end
      if (first_new < 0 && on_output != old_value) begin
        first_new = i;
      end else if (first_new >= 0 && on_output == old_value) begin
        bench.error($sformatf("enable at a head: %s at edge %0d took the old PORT_ENABLE[%0d] after %s at edge %0d took the new",
                              sent[i].describe(), sent[i].arrival_edge, bit_index, sent[first_new].describe(),
                              sent[first_new].arrival_edge));
      end
    end
    if (first_new <= 0) begin
      bench.error($sformatf("enable at a head: input %0d, PORT_ENABLE[%0d] to %0d, %s", p, bit_index, !old_value,
                            (first_new < 0) ? "no head took the new value" : "the first head took the new value"));
      return;
    end
    switch_at   = int'(sent[first_new].arrival_edge - sent[0].arrival_edge);
    after_write = (sent[first_new].arrival[0] - bench.history.start_earliest[bench.history.start_earliest.size() - 1]) /
                  (2.0 * bench.half_core);
    if (sent[first_new].arrival_edge - sent[first_new - 1].arrival_edge == 1) begin
      foreach (longs[i]) places.push_back(int'(longs[i].arrival_edge - sent[first_new].arrival_edge));
    end
  endtask

  // Every input port, with its own enable, the enable of a local output and
  // the enable of a remote group's minimal output, in each direction, with a
  // long head one cycle before the switch, at it and one cycle after. The
  // copy takes a write at the end of a transfer round, so the switch falls
  // on a few edges that depend on the write's phase. Each switch edge seen
  // is kept, and later trials put a long head beside each.
  task automatic enable_at_head();
    config_t c;
    int      o;
    int      bit_index;
    int      remote;
    int      switch_at;
    int      switches[$];
    int      long_at[$];
    int      places[$];
    int      offset;
    bit      seen [2][3];
    bit      direction;
    bit      known;
    bit      done;
    real     after_write;
    real     earliest;
    real     latest;
    for (int p = 0; p < LOCAL_PORTS; p++) begin
      for (int side = 0; side < 3; side++) begin
        o         = (p + 1 + side) % LOCAL_PORTS;
        bit_index = (side == 0) ? p : o;
        remote    = (side == 2) ? 9 + p : -1;
        c = bench.base_config(4'd4);
        if (remote >= 0) begin
          c.bias       = 8'd255;
          c.weight_min = 4'd1;
          c.weight_val = 4'd1;
          c.route[remote].port = 3'(o);
        end
        configure(c);
        switches.delete();
        foreach (seen[d, k]) seen[d][k] = 0;
        earliest = 1.0e9;
        latest   = -1.0e9;
        for (int trial = 0; trial < 24; trial++) begin

          // the write flips the bit, so the direction alternates
          direction = bench.cfg_now.port_enable[bit_index];
          offset    = ((trial / 2) % 3) - 1;
          long_at.delete();
          foreach (switches[i]) if (long_at.size() < 3) long_at.push_back(switches[i] + offset);
          enable_trial(p, o, bit_index, remote, long_at, switch_at, places, after_write);
          if (switch_at == ALIGN_UNKNOWN) break;
          known = 0;
          foreach (switches[i]) known = known || (switches[i] == switch_at);
          if (!known) switches.push_back(switch_at);
          foreach (places[i]) if (places[i] >= -1 && places[i] <= 1) seen[direction][places[i] + 1] = 1;
          if (after_write < earliest) earliest = after_write;
          if (after_write > latest) latest = after_write;
          done = 1;
          foreach (seen[d, k]) done = done && seen[d][k];
          if (done && bench.cfg_now.port_enable[bit_index]) break;
        end
        $display("enable at a head: input %0d, PORT_ENABLE[%0d]%s, switch %0.1f to %0.1f cycles after the write", p,
                 bit_index, (remote >= 0) ? $sformatf(" as minimal port of group %0d", remote) : "", earliest, latest);
        foreach (seen[d, k]) begin
          if (!seen[d][k]) begin
            bench.error($sformatf("enable at a head: input %0d, PORT_ENABLE[%0d] to %0d, no long head %0d cycles from the switch",
                                  p, bit_index, d, k - 1));
          end
        end
      end
    end
    configure(bench.base_config(4'd4));
    quiet_checks();
  endtask

  task automatic run_port_enable();
    config_t c;
    packet   pk;
    bring_up();
    c = bench.base_config(4'd4);
    configure(c);

    // output 3 disabled with a packet half sent
    bench.credit_policy[3] = CREDIT_STALL;
    for (int k = 0; k < 6; k++) void'(bench.queue_to(0, 1, 3, 5));
    pk = bench.queue_to(0, 1, 3, 5);
    wait_core(120);
    c.port_enable[3] = 0;
    configure(c);
    for (int k = 0; k < 6; k++) void'(bench.queue_to(1, k % VCS, 3, 1 + 4 * (k % 2)));
    for (int k = 0; k < 6; k++) void'(bench.queue_to(3, k % VCS, k, 1 + 4 * (k % 2)));
    wait_core(100);
    bench.credit_policy[3] = CREDIT_FULL;
    wait_core(200);
    if (pk.state != PACKET_DELIVERED) bench.error("enable: packet in flight did not finish on its disabled output");
    c.port_enable[3] = 1;
    configure(c);
    quiet_checks();

    // input enable sampled at the head only
    pk = bench.queue_to(4, 2, 1, 5);
    pk.gap = 60;
    wait_core(30);
    c.port_enable[4] = 0;
    configure(c);
    wait_core(300);
    pk = bench.queue_to(4, 3, 2, 5);
    pk.gap = 60;
    wait_core(30);
    c.port_enable[4] = 1;
    configure(c);
    wait_core(300);
    quiet_checks();
    enable_at_head();

    // global ports and links switched off and on under random traffic
    bench.traffic_long_permille = 500;
    bench.traffic_gap_max       = 6;
    bench.traffic(TRAFFIC_RANDOM, 500);
    for (int k = 0; k < 8; k++) begin
      c.port_enable = 8'(bench.random.next()) | 8'b0000_0001;
      configure(c);
      wait_core(250);
    end
    c.port_enable = 8'hFF;
    configure(c);
    full_checks();
  endtask

  task automatic run_ring();
    bit [31:0]  value;
    int         id;
    config_t    c;
    ring_word_t w;
    bring_up();

    // every address after reset
    for (int a = 0; a < 256; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 32'(bench.random.next())), 0);
    wait_ring(id);

    // writes to every address, then read back
    for (int a = 0; a < 256; a++) id = bench.ring_post(ring_word(bench.ring_station, 1, 8'(a), 32'(bench.random.next())), 0);
    for (int a = 0; a < 256; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 32'(bench.random.next())), 0);
    wait_ring(id);

    // other stations, and words already done, pass unchanged
    for (int k = 0; k < 64; k++) begin
      w = 48'(bench.random.next());
      w[47:46] = 2'b00;
      if (w[RING_STATION +: 4] == bench.ring_station) w[RING_DONE] = 1'b1;
      id = bench.ring_post(w, 0);
    end
    for (int a = 0; a < 32; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 0), 0);
    wait_ring(id);

    // ring reset with words sent during it, and a new station number
    bench.inject_in_reset = 1;
    set_ring_pin(0);
    #(RING_MIN / 2);
    bench.ring_station = 4'hC;
    #(RING_MIN / 2);
    set_ring_pin(1);
    bench.inject_in_reset = 0;
    for (int a = 0; a < 32; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 0), 0);
    id = bench.ring_post(ring_word(4'h9, 0, ADDRESS_ID, 0), 0);
    wait_ring(id);

    // reset values only with a datapath pin low for RESET_OVERLAP of the ring reset
    c = bench.base_config(4'd6);
    c.bias = 8'h5A;
    c.weight_min = 4'h3;
    c.weight_val = 4'h7;
    c.port_enable = 8'hBE;
    for (int k = 0; k < 3; k++) begin
      configure(c);
      case (k)
        0: fork
             pulse_ring(RING_MIN);
             begin
               #(RING_MIN - RESET_OVERLAP - EDGE_MARGIN);
               pulse_datapath(0, 1, DATAPATH_MIN);
             end
           join
        1: begin
             pulse_datapath(1, 0, DATAPATH_MIN);
             #(RESET_OVERLAP + EDGE_MARGIN);
             pulse_ring(RING_MIN);
           end
        default: begin
             pulse_ring(RING_MIN);
             #(RESET_OVERLAP + EDGE_MARGIN);
             pulse_datapath(1, 1, DATAPATH_MIN);
           end
      endcase
      wait_core(40);
      for (int a = 0; a < 32; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 0), 0);
      wait_ring(id);
    end

    // counters read while they count, then exactly
    c = bench.base_config(4'd1);
    configure(c);
    bench.traffic_long_permille = 300;
    bench.traffic(TRAFFIC_RANDOM, 800);
    for (int k = 0; k < 6; k++) begin
      for (int a = 0; a < 16; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(ADDRESS_FLIT_COUNT + a), 0), 0);
      wait_ring(id);
      c.port_enable = 8'hFF ^ (8'h1 << k);
      configure(c);
    end
    c.port_enable = 8'hFF;
    configure(c);

    // a write takes effect between the old and the new value
    c.group_id = 4'd2;
    configure(c);
    wait_core(300);
    quiet_checks();
  endtask

  // ==========================================================================
  // Sharing of one output
  // ==========================================================================
  task automatic log_service(int o, int cycles);
    bench.service_log[o].delete();
    bench.service_on = 1;
    wait_core(cycles);
    bench.service_on = 0;
  endtask

  function automatic void service_counts(int o, output int counts[PORTS], output int longest);
    int run;
    foreach (counts[p]) counts[p] = 0;
    longest = 0;
    run     = 0;
    foreach (bench.service_log[o][k]) begin
      counts[bench.service_log[o][k]]++;
      run = (k > 0 && bench.service_log[o][k] == bench.service_log[o][k - 1]) ? run + 1 : 1;
      if (run > longest) longest = run;
    end
  endfunction

  // Three inputs on three output VCs of one output take turns
  task automatic round_robin_output(int target);
    int inputs[3];
    int counts[PORTS];
    int longest;
    int total;
    inputs = '{(target + 1) % PORTS, (target + 3) % PORTS, (target + 6) % PORTS};
    foreach (inputs[k]) begin
      for (int m = 0; m < 60; m++) void'(bench.queue_to(inputs[k], k, target, 1));
    end
    wait_core(30);
    log_service(target, 90);
    service_counts(target, counts, longest);
    total = bench.service_log[target].size();
    if (longest > 2) bench.error($sformatf("round robin: output %0d sent %0d flits in a row from one input", target, longest));
    foreach (inputs[k]) begin
      if (4 * counts[inputs[k]] < total) begin
        bench.error($sformatf("round robin: output %0d sent %0d of %0d flits from input %0d", target, counts[inputs[k]], total,
                              inputs[k]));
      end
    end
    drain(3000);
  endtask

  // A packet stalled for credits on one output VC must not cost the other
  // VCs of its input their turn on another output.
  task automatic stalled_neighbour(int held_input, int stalled_vc, int offset);
    int       stalled_output;
    int       target;
    int       other_input;
    int       stream_vc;
    bit [1:0] held_vc;
    int       counts[PORTS];
    int       longest;
    int       total;
    stalled_output = (held_input + offset) % PORTS;
    target         = (held_input + offset + 1) % PORTS;
    other_input    = (held_input + 1) % PORTS;
    stream_vc      = (stalled_vc + 1) % VCS;
    held_vc        = (held_input < LOCAL_PORTS) ? 2'(stalled_vc) : {1'(stalled_vc / 2), 1'b1};

    // 32 credits go, the seventh packet stops after its second flit
    bench.credit_hold[stalled_output] = 4'b0001 << held_vc;
    for (int k = 0; k < 7; k++) void'(bench.queue_to(held_input, stalled_vc, stalled_output, 5));
    wait_core(110);

    for (int m = 0; m < 120; m++) begin
      void'(bench.queue_to(held_input, stream_vc, target, 1));
      void'(bench.queue_to(other_input, (stalled_vc + 2) % VCS, target, 1));
      void'(bench.queue_to(other_input, (stalled_vc + 3) % VCS, target, 1));
    end
    wait_core(40);
    log_service(target, 80);
    service_counts(target, counts, longest);
    total = bench.service_log[target].size();
    if (4 * counts[held_input] < total) begin
      bench.error($sformatf("round robin: input %0d with a packet stalled on output %0d sent %0d of %0d flits on output %0d",
                            held_input, stalled_output, counts[held_input], total, target));
    end
    bench.credit_hold[stalled_output] = 4'h0;
    drain(3000);
  endtask

  // Output full_output is kept at a full buffer by two inputs. The source
  // holds a full queue toward it on two VCs and sends on its other two VCs
  // to an idle output, whose flits come first because that output is hungry.
  task automatic hungry_first(int source, int parity);
    int      full_output;
    int      idle_output;
    int      feed[2];
    longint  start;
    realtime since;
    real     rate;
    full_output = (source + 2) % PORTS;
    idle_output = (source + 4) % LOCAL_PORTS;
    if (idle_output == full_output) idle_output = (idle_output + 1) % LOCAL_PORTS;
    feed = '{(source + 3) % PORTS, (source + 5) % PORTS};
    for (int m = 0; m < 250; m++) begin
      void'(bench.queue_to(feed[0], m % 2, full_output, 1));
      void'(bench.queue_to(feed[1], 2 + m % 2, full_output, 1));
    end
    wait_core(20);

    // exactly the credits of two VCs, so the link is free once they are sent
    for (int m = 0; m < 2 * QUEUE_FLITS; m++) begin
      void'(bench.queue_to(source, parity + 2 * (m % 2), full_output, 1));
    end
    wait_core(100);
    for (int m = 0; m < 180; m++) void'(bench.queue_to(source, 1 - parity + 2 * (m % 2), idle_output, 1));
    wait_core(40);
    start = bench.tx_tally[idle_output];
    since = $realtime;
    wait_core(100);

    // counted in cycles of the source link, which may be the slower clock
    rate = real'(bench.tx_tally[idle_output] - start) / (($realtime - since) / bench.port_period(source));
    $display("hungry output %0d beside full output %0d: %0.3f flit per cycle of input %0d", idle_output, full_output, rate,
             source);
    if (rate < 0.9) begin
      bench.error($sformatf("hungry output: output %0d took %0.2f flit per cycle from input %0d beside the full output %0d",
                            idle_output, rate, source, full_output));
    end
    drain(3000);
  endtask

  // Two inputs send five-flit packets on VC 0 into one output, which starts
  // stalled so that both wait. A packet that has ended may not hand its
  // output VC to the next packet of its own input while the other waits.
  task automatic round_robin_long(int target, int first, int second);
    packet order[$];
    int    longest;
    int    run;
    bench.credit_policy[target] = CREDIT_STALL;
    for (int k = 0; k < 10; k++) begin
      order.push_back(bench.queue_to(first, 0, target, 5));
      order.push_back(bench.queue_to(second, 0, target, 5));
    end
    wait_core(60);
    bench.credit_policy[target] = CREDIT_FULL;
    drain(3000);
    order.sort() with (item.delivery_index);
    longest = 0;
    run     = 0;
    foreach (order[i]) begin
      run = (i > 0 && order[i].in_port == order[i - 1].in_port) ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    if (longest > 2) begin
      bench.error($sformatf("round robin: output %0d gave %0d five-flit packets in a row to one of inputs %0d and %0d",
                            target, longest, first, second));
    end
  endtask

  task automatic run_contention();
    packet  order[$];
    int     longest;
    int     run;
    longint start;
    bring_up();
    configure(bench.base_config(4'd12));

    // two input VCs on one output VC: round robin
    bench.credit_policy[4] = CREDIT_STALL;
    for (int k = 0; k < 30; k++) begin
      void'(bench.queue_to(1, 0, 4, 1));
      void'(bench.queue_to(2, 0, 4, 1));
    end
    wait_core(60);
    bench.credit_policy[4] = CREDIT_FULL;
    drain(3000);
    for (int i = bench.packets.size() - 1; i >= 0 && order.size() < 60; i--) begin
      if (bench.packets[i].out_port == 4 && bench.packets[i].in_vc == 0 && bench.packets[i].length == 1 &&
          (bench.packets[i].in_port == 1 || bench.packets[i].in_port == 2)) order.push_back(bench.packets[i]);
    end
    order.sort() with (item.delivery_index);
    longest = 0;
    run     = 0;
    for (int i = 0; i < 50 && i < order.size(); i++) begin
      run = (i > 0 && order[i].in_port == order[i - 1].in_port) ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    if (order.size() != 60 || longest > 2) begin
      bench.error($sformatf("round robin: %0d packets, longest run from one input %0d", order.size(), longest));
    end

    // two input VCs on one output VC with five-flit packets, one of them
    // from the output's own port: turns alternate
    for (int o = 0; o < LOCAL_PORTS; o++) round_robin_long(o, o, (o + 3) % LOCAL_PORTS);

    // two flits for one output in one cycle, and credit returns as grants
    for (int k = 0; k < 60; k++) begin
      void'(bench.queue_to(0, 1, 5, 5));
      void'(bench.queue_to(3, 2, 5, 5));
    end
    wait_core(100);
    start = bench.tx_tally[5];
    wait_core(400);
    if (bench.tx_tally[5] - start < 390) begin
      bench.error($sformatf("output 5 sent %0d flits in 400 cycles with two inputs waiting", bench.tx_tally[5] - start));
    end
    drain(3000);

    // every output shared in turn, beside stalled packets and full buffers
    for (int o = 0; o < PORTS; o++) round_robin_output(o);
    for (int k = 0; k < PORTS * VCS; k++) stalled_neighbour(k % PORTS, k / PORTS, 3 + k / PORTS);
    for (int k = 0; k < PORTS; k++) hungry_first(k, k % 2);

    // a credit returned at a count of 32 is ignored
    bench.spurious_credit[1] = 1;
    wait_core(10);
    bench.spurious_credit[6] = 4;
    wait_core(10);

    // flits during a datapath reset are neither taken nor credited
    bench.inject_in_reset = 1;
    pulse_datapath(1, 0, DATAPATH_MIN);
    bench.inject_in_reset = 0;
    wait_core(30);
    check_counters_exact();
    bench.inject_in_reset = 1;
    pulse_datapath(0, 1, DATAPATH_MIN);
    bench.inject_in_reset = 0;
    wait_core(30);
    check_counters_exact();
    full_checks();
  endtask

  // ==========================================================================
  // Line rate of one stream
  // ==========================================================================

  // Back-to-back packets on one VC of one input into an idle output. After
  // the head, the k-th flit must leave within k cycles of the slower link,
  // plus one cycle of the output's clock for each clock crossing.
  task automatic line_rate_pair(int source, int target, int vc, output real rate);
    packet   stream[$];
    realtime sent;
    int      flits;
    int      crossings;
    realtime slower;
    realtime allowed;
    realtime span;
    realtime late;
    int      late_flit;
    flits = 0;
    for (int k = 0; k < LINE_PACKETS; k++) begin
      stream.push_back(bench.queue_to(source, vc, target, (k % 2 == 0) ? 1 : 5));
      flits += (k % 2 == 0) ? 1 : 5;
    end
    bench.stream_times.delete();
    bench.stream_on = 1;
    while (bench.stream_times.size() < flits) @(posedge clk_core);
    bench.stream_on = 0;

    slower    = (bench.port_period(source) > bench.port_period(target)) ? bench.port_period(source)
                                                                      : bench.port_period(target);
    crossings = int'(source >= LOCAL_PORTS) + int'(target >= LOCAL_PORTS);
    late      = 0;
    late_flit = -1;
    for (int k = 1; k < flits; k++) begin
      allowed = k * slower + crossings * bench.port_period(target) + 0.01;
      if (bench.stream_times[k] - bench.stream_times[0] - allowed > late) begin
        late      = bench.stream_times[k] - bench.stream_times[0] - allowed;
        late_flit = k;
      end
    end
    // the far end must have sent the stream back to back
    sent = stream[0].arrival[0];
    foreach (stream[m]) begin
      for (int i = 0; i < stream[m].length; i++) begin
        if (stream[m].arrival[i] - sent > 0.01) bench.error($sformatf("bench: stream of input %0d was not sent back to back", source));
        sent = stream[m].arrival[i] + bench.port_period(source);
      end
    end

    span = bench.stream_times[flits - 1] - bench.stream_times[0];
    rate = (flits - 1) * slower / span;
    $display("line rate: input %0d vc %0d to output %0d, %0d flits in %0.3f ns after the head, %0.3f flit per cycle of the slower link",
             source, vc, target, flits - 1, span, rate);
    if (late_flit >= 0) begin
      bench.error($sformatf("line rate: input %0d vc %0d to output %0d, flit %0d left %0.3f ns late, %0.3f flit per cycle",
                            source, vc, target, late_flit, late, rate));
    end
    drain(3000);
  endtask

  task automatic run_line_rate();
    real rate;
    real worst;
    bring_up();
    configure(bench.base_config(4'd7));
    worst = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      line_rate_pair(p, (p + 1) % LOCAL_PORTS, p % VCS, rate);
      if (rate < worst) worst = rate;
      line_rate_pair(p, (p < LOCAL_PORTS) ? LOCAL_PORTS + p % 2 : PORTS - 1 - (p - LOCAL_PORTS), (p + 2) % VCS, rate);
      if (rate < worst) worst = rate;
    end

    // the other two VCs of every input
    for (int p = 0; p < PORTS; p++) begin
      line_rate_pair(p, (p + 2) % LOCAL_PORTS, (p + 1) % VCS, rate);
      if (rate < worst) worst = rate;
      line_rate_pair(p, (p + 3) % LOCAL_PORTS, (p + 3) % VCS, rate);
      if (rate < worst) worst = rate;
    end
    $display("line rate: lowest %0.3f flit per cycle of the slower link over 32 pairs, 1.000 required", worst);
    full_checks();
  endtask

  // ==========================================================================
  // Fair share of one output
  // ==========================================================================

  // Every other input streams one-flit packets on all four VCs into one
  // output, so every wait there falls under the bound.
  task automatic fair_share_output(int target, bit long_packets);
    int      heads;
    int      length;
    int      queued;
    longint  start;
    int      judged;
    int      flits[PORTS];
    int      served[PORTS];
    int      longest[PORTS];
    int      gap[PORTS];
    bench.fair_worst[target] = 0;
    bench.vc_worst[target]   = 0;
    judged = bench.fair_judged[target];
    heads  = bench.vc_judged[target];
    start  = bench.tx_tally[target];
    queued = 0;
    for (int p = 0; p < PORTS; p++) begin
      flits[p] = 0;
      if (p == target) continue;
      for (int v = 0; v < VCS; v++) begin
        for (int m = 0; m < FAIR_PACKETS; m++) begin
          length = ((m + p + v) % 2 == 1 && long_packets) ? 5 : 1;
          void'(bench.queue_to(p, v, target, length));
          queued   += length;
          flits[p] += length;
        end
      end
    end
    bench.service_log[target].delete();
    bench.service_on = 1;
    while (bench.tx_tally[target] - start < queued) @(posedge clk_core);
    bench.service_on = 0;

    // turns of each input in the order the output sent them
    foreach (served[p]) begin
      served[p]  = 0;
      longest[p] = 0;
      gap[p]     = 0;
    end
    foreach (bench.service_log[target][k]) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p == target) continue;
        if (bench.service_log[target][k] == p) begin
          served[p]++;
          gap[p] = 0;
        end else if (served[p] < flits[p]) begin
          gap[p]++;
          if (gap[p] > longest[p]) longest[p] = gap[p];
        end
      end
    end
    judged = bench.fair_judged[target] - judged;
    heads  = bench.vc_judged[target] - heads;
    $display("fair share: output %0d, %0d waits judged, longest %0d grants to other input VCs, bound %0d", target, judged,
             bench.fair_worst[target], FAIR_BOUND);
    $display("fair share: output %0d, %0d head waits judged, longest %0d heads of other input VCs on one output VC, bound %0d",
             target, heads, bench.vc_worst[target], VC_BOUND);
    for (int p = 0; p < PORTS; p++) begin
      if (p == target) continue;
      $display("fair share: output %0d, input %0d longest %0d flits of other inputs between its own", target, p, longest[p]);
    end
    if (judged < (PORTS - 1) * VCS * (FAIR_PACKETS - 4)) begin
      bench.error($sformatf("fair share: output %0d, only %0d waits fell under the bound", target, judged));
    end
    drain(3000);
  endtask

  task automatic run_fair_share();
    bring_up();
    configure(bench.base_config(4'd10));
    for (int o = 0; o < PORTS; o++) fair_share_output(o, 0);
    for (int o = 0; o < PORTS; o++) fair_share_output(o, 1);
    full_checks();
  endtask

  // ==========================================================================
  // Claims of one output VC
  // ==========================================================================

  // Output 5 VC 1 has ten claimants: VC 1 of every link input, and VCs 0
  // and 1 of both global inputs, whose level 0 leaves at level 1. The
  // global VC long_input.0 sends five-flit packets, which hold the output
  // VC so that claims form, and the other nine send one-flit packets. Each
  // claimant keeps three packets between its far end and the output.
  // The order of the claims is most at risk while the output VC is free and
  // unclaimed, which happens most as the claimants start. The pass is
  // therefore a series of short bursts, each claimant starting up to
  // CLAIM_SPREAD cycles late, and each burst runs dry before the next.
  task automatic claim_wait_pass(int long_input);
    int    inputs[$];
    int    vcs[$];
    int    start[$];
    packet outstanding[$];
    int    judged;
    int    length;
    int    count;
    for (int p = 0; p < LOCAL_PORTS; p++) begin
      inputs.push_back(p);
      vcs.push_back(1);
      start.push_back(0);
    end
    for (int p = LOCAL_PORTS; p < PORTS; p++) begin
      for (int v = 0; v < 2; v++) begin
        inputs.push_back(p);
        vcs.push_back(v);
        start.push_back(0);
      end
    end
    bench.vc_worst[CLAIM_OUTPUT] = 0;
    judged = bench.vc_judged[CLAIM_OUTPUT];

    for (int b = 0; b < CLAIM_BURSTS; b++) begin
      bench.claim_start(CLAIM_OUTPUT, CLAIM_VC);
      foreach (start[k]) start[k] = bench.random.below(CLAIM_SPREAD + 1);
      for (int t = 0; t < CLAIM_BURST; t++) begin
        foreach (inputs[k]) begin
          if (t < start[k]) continue;
          length = (inputs[k] == long_input && vcs[k] == 0) ? 5 : 1;
          count  = 0;
          foreach (outstanding[j]) begin
            if (outstanding[j].in_port == inputs[k] && outstanding[j].in_vc == vcs[k] &&
                outstanding[j].state != PACKET_DELIVERED) count++;
          end
          for (; count < CLAIM_QUEUED; count++) begin
            outstanding.push_back(bench.queue_to(inputs[k], vcs[k], CLAIM_OUTPUT, length));
          end
        end
        while (outstanding.size() > 0 && outstanding[0].state == PACKET_DELIVERED) void'(outstanding.pop_front());
        @(posedge clk_core);
      end

      // burst runs dry
      while (outstanding.size() > 0) begin
        while (outstanding.size() > 0 && outstanding[0].state == PACKET_DELIVERED) void'(outstanding.pop_front());
        @(posedge clk_core);
      end
      wait_core(20);
    end
    bench.claim_stop();

    judged = bench.vc_judged[CLAIM_OUTPUT] - judged;
    $display("claim wait: five-flit packets on input %0d vc 0, %0d head waits judged on output %0d vc %0d, longest %0d heads of other input VCs, bound %0d",
             long_input, judged, CLAIM_OUTPUT, CLAIM_VC, bench.vc_worst[CLAIM_OUTPUT], VC_BOUND);
    if (bench.vc_worst[CLAIM_OUTPUT] > VC_BOUND) begin
      bench.verdict($sformatf("claim wait: five-flit packets on input %0d vc 0, input %0d vc %0d waited through %0d heads of other input VCs on output %0d vc %0d, at most %0d allowed",
                              long_input, bench.vc_worst_input[CLAIM_OUTPUT], bench.vc_worst_vc[CLAIM_OUTPUT],
                              bench.vc_worst[CLAIM_OUTPUT], CLAIM_OUTPUT, CLAIM_VC, VC_BOUND));
    end
    if (judged < CLAIM_BURSTS * CLAIM_BURST / 4) begin
      bench.error($sformatf("claim wait: five-flit packets on input %0d vc 0, only %0d head waits fell under the bound", long_input,
                            judged));
    end
    drain(3000);
  endtask

  task automatic run_claim_wait();
    bring_up();
    configure(bench.base_config(4'd10));
    claim_wait_pass(6);
    claim_wait_pass(7);
    check_counters_exact();
  endtask

  // ==========================================================================
  // Ring reset alone in mid-traffic
  // ==========================================================================

  // Output of a head sent in this test under the configuration c written
  // below, or -1 for a route error
  function automatic int alone_target(int p, flit_t head);
    bit [3:0] group;
    int       port;
    if (p == ALONE_OFF) return -1;
    group = head[HEAD_DST_GROUP +: 4];
    port  = head[HEAD_DST_PORT +: 3];
    if (group == 4'd5) return (port == ALONE_OFF) ? -1 : port;
    return (group == 4'd0) ? 6 : 7;
  endfunction

  // GROUP_ID 5, every route entry valid and port ALONE_OFF disabled. Every
  // input sends one-flit heads on all four VCs at full rate, for groups 0
  // and 1 (ports 6 and 7) and for local ports, with decided set so that
  // every head has one route. rst_ring_n is held low for its minimum in
  // mid-traffic. The datapath must route on the written configuration
  // throughout, so no head may go local for group 0, drop for lack of a
  // route or reach the disabled port.
  task automatic run_ring_reset_alone();
    config_t   c;
    packet     sent[$];
    packet     pk;
    flit_t     head;
    longint    expected_drop[PORTS];
    longint    off_start;
    bit [31:0] value;
    int        pick;
    int        id;
    int        target;
    int        wrong;
    int        delivered;
    int        dropped;
    string     first_wrong;
    string     counts_read;
    string     counts_written;
    bit        counts_differ;
    realtime   fall;
    c = bench.base_config(4'd5);
    for (int g = 0; g < GROUPS; g++) c.route[g].valid = 1;
    c.port_enable[ALONE_OFF] = 0;
    bring_up();
    configure(c);
    off_start = bench.tx_tally[ALONE_OFF];

    // traffic with the ring pulse in its middle
    fall = 0;
    for (int t = 0; t < ALONE_BEFORE + ALONE_AFTER + int'(RING_MIN); t++) begin
      if (t == ALONE_BEFORE) begin
        set_ring_pin(0);
        fall = $realtime;
        id = bench.ring_post(ring_word(bench.ring_station, 0, ADDRESS_ID, 0), 0);
      end
      if (!rst_ring_n && $realtime - fall >= RING_MIN - 0.001) set_ring_pin(1);
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          while (bench.send_queue[p][v].size() < 2) begin
            pick = bench.random.below(8);
            head = head_make(0, (pick == 0) ? 4'd0 : (pick == 1) ? 4'd1 : 4'd5, 3'(bench.random.below(6)), 1, 0, 0, 0);
            pk = bench.queue_packet(p, v, head, 1);
            pk.aimed = alone_target(p, head);
            sent.push_back(pk);
          end
        end
      end
      @(posedge clk_core);
    end
    wait_ring(id);
    drain(4000);

    // every packet where c sends it
    foreach (expected_drop[p]) expected_drop[p] = 0;
    wrong     = 0;
    delivered = 0;
    dropped   = 0;
    foreach (sent[k]) begin
      if (sent[k].flits_sent == 0) continue;
      target = alone_target(sent[k].in_port, sent[k].flits[0]);
      if (target < 0) expected_drop[sent[k].in_port] += sent[k].length;
      if (sent[k].state == PACKET_DELIVERED) delivered++;
      else dropped++;
      if (sent[k].state == PACKET_DELIVERED && sent[k].out_port == target) continue;
      if (sent[k].state != PACKET_DELIVERED && target < 0) continue;
      wrong++;
      if (wrong == 1) begin
        first_wrong = $sformatf("%s %s, which the written configuration %s", sent[k].describe(),
                                (sent[k].state == PACKET_DELIVERED) ? $sformatf("left on port %0d", sent[k].out_port) : "was dropped",
                                (target < 0) ? "drops" : $sformatf("sends to port %0d", target));
      end
    end
    $display("ring reset alone: %0d packets sent, %0d delivered, %0d dropped, %0d against the written configuration",
             sent.size(), delivered, dropped, wrong);
    if (wrong > 0) begin
      bench.verdict($sformatf("ring reset alone: %0d of %0d packets delivered or dropped against the written configuration, first %s",
                              wrong, sent.size(), first_wrong));
    end
    if (bench.tx_tally[ALONE_OFF] != off_start) begin
      bench.verdict($sformatf("ring reset alone: %0d flits left disabled port %0d", bench.tx_tally[ALONE_OFF] - off_start, ALONE_OFF));
    end
    counts_read    = "";
    counts_written = "";
    counts_differ  = 0;
    for (int p = 0; p < PORTS; p++) begin
      ring_read(8'(ADDRESS_DROP_COUNT + p), value);
      counts_read    = {counts_read, $sformatf(" %0d", value)};
      counts_written = {counts_written, $sformatf(" %0d", expected_drop[p])};
      if (longint'(value) != expected_drop[p]) counts_differ = 1;
    end
    if (counts_differ) begin
      bench.verdict($sformatf("ring reset alone: DROP_COUNT of ports 0 to 7 reads%s, the written configuration drops%s", counts_read,
                              counts_written));
    end

    // written values kept, then every port enabled for the credit probe
    for (int a = 0; a < 32; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 0), 0);
    wait_ring(id);
    c.port_enable = 8'hFF;
    configure(c);
    full_checks();
  endtask

  // ==========================================================================
  // Route costs after a datapath reset
  // ==========================================================================

  // Output 2 held 20 flits deep, then heads from input 1 decided on known depths
  task automatic cost_probe();
    packet pk;
    bench.credit_policy[2] = CREDIT_STALL;
    for (int k = 0; k < 4; k++) void'(bench.queue_to(0, 0, 2, 5));
    wait_core(80);
    for (int k = 0; k < 12; k++) begin
      pk = bench.queue_packet(1, 0, head_make(0, 4'(k % 8 == 6 ? 7 : k % 8), 3'd0, 0, 0, 0, 0), 1);
      pk.exact_ugal = 1;
      wait_core(20);
    end
    wait_core(60);
    bench.credit_policy[2] = CREDIT_FULL;
    drain(3000);
  endtask

  // Weights and bias are written so that every decision differs from that
  // of the reset values or of zero weights, and a datapath reset follows.
  // The first two resets lie far from any ring reset, so the copies are
  // kept. The last two fall a few ns after rst_ring_n rises, where either
  // outcome may occur, and the register reads settle which one did. The
  // route costs must then follow the copies without any further write.
  task automatic run_reset_costs();
    config_t c;
    int      id;
    int      kept;
    c = bench.base_config(4'd6);
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = (g < 8) ? 3'd2 : 3'd4;
    end
    bring_up();
    kept = 0;
    for (int trial = 0; trial < 4; trial++) begin
      c.weight_min = (trial % 2 == 0) ? 4'd1 : 4'd3;
      c.weight_val = (trial % 2 == 0) ? 4'd2 : 4'd1;
      c.bias       = (trial % 2 == 0) ? 8'd30 : 8'd10;
      configure(c);
      if (trial < 2) begin
        pulse_datapath(trial == 0, trial == 1, DATAPATH_MIN);
      end else begin
        pulse_ring(RING_MIN);
        #(NEAR_GAP + 4.0 * (trial - 2));
        pulse_datapath(trial == 2, trial == 3, DATAPATH_MIN);
      end
      wait_core(200);
      for (int a = 0; a < 32; a++) id = bench.ring_post(ring_word(bench.ring_station, 0, 8'(a), 0), 0);
      wait_ring(id);
      if (bench.cfg_now.group_id == c.group_id) kept++;
      bench.refresh_groups();
      cost_probe();
    end
    $display("reset costs: configuration kept after %0d of 4 datapath resets", kept);
    if (bench.exact_valiant_seen == 0 || bench.exact_minimal_seen == 0) begin
      bench.error($sformatf("reset costs: %0d Valiant and %0d minimal decisions with known depths", bench.exact_valiant_seen,
                            bench.exact_minimal_seen));
    end
    configure(bench.base_config(4'd6));
    full_checks();
  endtask

  // ==========================================================================
  // Datapath reset inside the window after a ring reset
  // ==========================================================================
  localparam int      WINDOW_TRIALS = 48;
  localparam realtime WINDOW_STEP   = 0.25;

  // A datapath pin falls 0 to 11.75 ns after rst_ring_n rises, where the
  // copies may take the reset values while the registers keep the written
  // ones. A GROUP_ID read settles the outcome. Once the copies have settled,
  // UGAL heads on idle outputs and the cost probe must follow the registers.
  // A head on an idle output goes minimal whatever the weights and bias, so
  // only the probe's held output tests them.
  task automatic run_reset_window();
    config_t   c;
    packet     pk;
    bit [31:0] value;
    int        kept;
    c = bench.base_config(4'd6);
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g].valid      = (g != 6);
      c.route[g].valiant_ok = 1;
      c.route[g].port       = (g < 8) ? 3'd2 : 3'd4;
    end
    c.weight_min = 4'd3;
    c.weight_val = 4'd1;
    c.bias       = 8'd10;
    bring_up();
    kept = 0;
    for (int trial = 0; trial < WINDOW_TRIALS; trial++) begin
      if (!bench.config_same(bench.cfg_now, c)) configure(c);
      pulse_ring(RING_MIN);
      #(WINDOW_STEP * trial);
      pulse_datapath(trial % 2 == 0, trial % 2 == 1, DATAPATH_MIN);

      // outcome
      ring_read(ADDRESS_GROUP_ID, value);
      if (value[3:0] == c.group_id) kept++;
      bench.refresh_groups();
      wait_settled();

      // idle outputs
      for (int p = 0; p < LOCAL_PORTS; p++) begin
        pk = bench.queue_packet(p, p % VCS, head_make(0, 4'(8 + p), 3'd0, 0, 0, 0, 0), 1);
        pk.exact_ugal = 1;
      end
      wait_core(40);

      cost_probe();
    end
    $display("reset window: registers kept after %0d of %0d datapath resets", kept, WINDOW_TRIALS);
    quiet_checks();
  endtask

  // ==========================================================================
  // Discard counts past the second counter byte
  // ==========================================================================

  // Every input is disabled under full load until each has discarded more
  // than 65,536 flits, the global inputs counted in clk_gl cycles, so every
  // DROP_COUNT carries into bit 16 before it is read exactly.
  task automatic run_discard();
    config_t c;
    bring_up();
    c = bench.base_config(4'd5);
    c.port_enable = 8'h00;
    configure(c);
    bench.traffic_long_permille = 1000;
    bench.traffic(TRAFFIC_UNIFORM, 1000);
    wait_core(DISCARD_RUN);
    quiet_checks();
    for (int p = 0; p < PORTS; p++) begin
      $display("discard: input %0d discarded %0d flits", p, bench.drop_confirmed[p]);
      if (bench.drop_confirmed[p] <= 65536) begin
        bench.error($sformatf("discard: input %0d discarded only %0d flits", p, bench.drop_confirmed[p]));
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    seed        = 1;
    period_ns   = 1.0;
    test_name   = "workload";
    watchdog_ns = 200000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(seed, period_ns);
    void'($value$plusargs("shown=%d", bench.shown));

    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p]  = 1'b0;
      rx_vc[p]     = 2'b00;
      rx_flit[p]   = '0;
      tx_credit[p] = 3'b000;
    end
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    ring_in_station = bench.ring_station;
    scan_en         = 1'b0;
    scan_in         = 8'h00;

    // every run pulls the resets itself, so the pins start high
    rst_core_n = 1'b1;
    rst_gl_n   = 1'b1;
    rst_ring_n = 1'b1;

    $display("run %s seed %0d clk_core %0.3f ns clk_gl %0.4f ns clk_ring %0.3f ns", test_name, seed,
             2.0 * bench.half_core, 2.0 * bench.half_gl, 2.0 * bench.half_ring);

    fork
      begin
        #(watchdog_ns);
        bench.error($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // a run may name several tests, separated by commas, done in turn
    part = "";
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k < test_name.len() && test_name[k] != ",") begin
        part = {part, string'(test_name[k])};
        continue;
      end
      case (part)
        "workload":         run_workload();
        "reset_random":     run_reset_random();
        "sparse":           run_sparse();
        "routing":          run_routing();
        "egress_full":      run_egress_full();
        "reset_traffic":    run_reset_traffic();
        "port_enable":      run_port_enable();
        "ring":             run_ring();
        "contention":       run_contention();
        "line_rate":        run_line_rate();
        "fair_share":       run_fair_share();
        "claim_wait":       run_claim_wait();
        "ring_reset_alone": run_ring_reset_alone();
        "reset_costs":      run_reset_costs();
        "reset_window":     run_reset_window();
        "discard":          run_discard();
        default:            bench.error($sformatf("unknown run %s", part));
      endcase
      part = "";
    end
    finish_run();
  end

  task automatic finish_run();
    bench.summary();
    $display("FIGURE cycles %0d", bench.core_edges);
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench.errors);
    end
    $finish;
  endtask

endmodule
