// ============================================================================
// sagebrush_ref_pkg.sv : reference model for routing, credits, registers
// ============================================================================

package sagebrush_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and field positions
  // ==========================================================================
  localparam int PORTS        = 8;
  localparam int LOCAL_PORTS  = 6;
  localparam int VCS          = 4;
  localparam int GROUPS       = 16;
  localparam int QUEUE_FLITS  = 32;
  localparam int EGRESS_FLITS = 64;

  localparam int HEAD_LONG      = 0;
  localparam int HEAD_DST_GROUP = 1;
  localparam int HEAD_DST_PORT  = 5;
  localparam int HEAD_DECIDED   = 8;
  localparam int HEAD_VALIANT   = 9;
  localparam int HEAD_INT_GROUP = 10;

  localparam int RING_ADDRESS = 32;
  localparam int RING_WRITE   = 40;
  localparam int RING_DONE    = 41;
  localparam int RING_STATION = 42;

  localparam bit [7:0] ADDRESS_GROUP_ID    = 8'h00;
  localparam bit [7:0] ADDRESS_BIAS        = 8'h01;
  localparam bit [7:0] ADDRESS_HOP_WEIGHT  = 8'h02;
  localparam bit [7:0] ADDRESS_PORT_ENABLE = 8'h03;
  localparam bit [7:0] ADDRESS_ID          = 8'h04;
  localparam bit [7:0] ADDRESS_ROUTE       = 8'h10;
  localparam bit [7:0] ADDRESS_FLIT_COUNT  = 8'h20;
  localparam bit [7:0] ADDRESS_DROP_COUNT  = 8'h28;

  localparam bit [31:0] BLOCK_ID = 32'h5347_0001;

  typedef bit [127:0] flit_t;
  typedef bit [47:0]  ring_word_t;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  typedef struct packed {
    bit       valid;
    bit       valiant_ok;
    bit [2:0] port;
  } route_entry_t;

  typedef struct {
    bit [3:0]     group_id;
    bit [7:0]     bias;
    bit [3:0]     weight_min;
    bit [3:0]     weight_val;
    bit [7:0]     port_enable;
    route_entry_t route[GROUPS];
  } config_t;

  function automatic config_t config_reset();
    config_t c;
    c.group_id    = 4'h0;
    c.bias        = 8'h00;
    c.weight_min  = 4'h1;
    c.weight_val  = 4'h2;
    c.port_enable = 8'hFF;
    for (int g = 0; g < GROUPS; g++) begin
      c.route[g] = '0;
    end
    return c;
  endfunction

  function automatic bit is_flit_count(bit [7:0] address);
    return address >= ADDRESS_FLIT_COUNT && address < ADDRESS_FLIT_COUNT + 8;
  endfunction

  function automatic bit is_drop_count(bit [7:0] address);
    return address >= ADDRESS_DROP_COUNT && address < ADDRESS_DROP_COUNT + 8;
  endfunction

  function automatic bit is_counter(bit [7:0] address);
    return is_flit_count(address) || is_drop_count(address);
  endfunction

  // Counters are held by the caller, so a counter address reads 0 here.
  function automatic bit [31:0] register_read(config_t c, bit [7:0] address);
    if (address == ADDRESS_GROUP_ID)    return {28'h0, c.group_id};
    if (address == ADDRESS_BIAS)        return {24'h0, c.bias};
    if (address == ADDRESS_HOP_WEIGHT)  return {24'h0, c.weight_val, c.weight_min};
    if (address == ADDRESS_PORT_ENABLE) return {24'h0, c.port_enable};
    if (address == ADDRESS_ID)          return BLOCK_ID;
    if (address >= ADDRESS_ROUTE && address < ADDRESS_ROUTE + GROUPS) begin
      return {27'h0, c.route[address - ADDRESS_ROUTE]};
    end
    return 32'h0;
  endfunction

  function automatic void register_write(ref config_t c, input bit [7:0] address, input bit [31:0] data);
    if (address == ADDRESS_GROUP_ID)    c.group_id    = data[3:0];
    if (address == ADDRESS_BIAS)        c.bias        = data[7:0];
    if (address == ADDRESS_HOP_WEIGHT)  c.weight_min  = data[3:0];
    if (address == ADDRESS_HOP_WEIGHT)  c.weight_val  = data[7:4];
    if (address == ADDRESS_PORT_ENABLE) c.port_enable = data[7:0];
    if (address >= ADDRESS_ROUTE && address < ADDRESS_ROUTE + GROUPS) begin
      c.route[address - ADDRESS_ROUTE] = data[4:0];
    end
  endfunction

  function automatic bit register_writable(bit [7:0] address);
    return address <= ADDRESS_PORT_ENABLE || (address >= ADDRESS_ROUTE && address < ADDRESS_ROUTE + GROUPS);
  endfunction

  // ==========================================================================
  // Ring words
  // ==========================================================================
  function automatic ring_word_t ring_word(bit [3:0] station, bit write, bit [7:0] address, bit [31:0] data);
    ring_word_t w;
    w = '0;
    w[31:0]                      = data;
    w[RING_ADDRESS +: 8]         = address;
    w[RING_WRITE]                = write;
    w[RING_STATION +: 4]         = station;
    return w;
  endfunction

  // Result of one word at a station whose registers are c (counter data is patched by the caller)
  function automatic ring_word_t ring_execute(ref config_t c, input ring_word_t w, input bit [3:0] station);
    ring_word_t out;
    out = w;
    if (w[RING_STATION +: 4] != station || w[RING_DONE]) return out;
    if (w[RING_WRITE]) begin
      if (register_writable(w[RING_ADDRESS +: 8])) register_write(c, w[RING_ADDRESS +: 8], w[31:0]);
    end else begin
      out[31:0] = register_read(c, w[RING_ADDRESS +: 8]);
    end
    out[RING_DONE] = 1'b1;
    return out;
  endfunction

  // ==========================================================================
  // LFSR
  // ==========================================================================
  function automatic bit [15:0] lfsr_seed(int port);
    return 16'hACE1 ^ 16'(port);
  endfunction

  // x^16 + x^14 + x^13 + x^11 + 1, shifting right
  function automatic bit [15:0] lfsr_next(bit [15:0] state);
    bit feedback;
    feedback = state[0] ^ state[2] ^ state[3] ^ state[5];
    return {feedback, state[15:1]};
  endfunction

  // ==========================================================================
  // Route function
  // ==========================================================================
  typedef struct {
    int       port;
    bit [1:0] vc;
    flit_t    head;
    bit       valiant;
  } route_choice_t;

  // Depths of each output VC that the gateway may use, when the caller knows
  // them. A depth that moved inside the register age the interface allows
  // has low below high, and either end is a legal input to the decision.
  typedef struct {
    bit known;
    int low[PORTS][VCS];
    int high[PORTS][VCS];
  } depth_view_t;

  function automatic flit_t head_make(bit long_packet, bit [3:0] dst_group, bit [2:0] dst_port, bit decided,
                                      bit valiant, bit [3:0] int_group, bit [113:0] payload);
    flit_t h;
    h = '0;
    h[HEAD_LONG]            = long_packet;
    h[HEAD_DST_GROUP +: 4]  = dst_group;
    h[HEAD_DST_PORT +: 3]   = dst_port;
    h[HEAD_DECIDED]         = decided;
    h[HEAD_VALIANT]         = valiant;
    h[HEAD_INT_GROUP +: 4]  = int_group;
    h[127:14]               = payload;
    return h;
  endfunction

  function automatic void add_choice(ref route_choice_t choices[$], input int port, input bit [1:0] vc,
                                     input flit_t head, input bit valiant);
    route_choice_t r;
    foreach (choices[i]) begin
      if (choices[i].port == port && choices[i].vc == vc && choices[i].head == head) return;
    end
    r.port    = port;
    r.vc      = vc;
    r.head    = head;
    r.valiant = valiant;
    choices.push_back(r);
  endfunction

  // Legal outcomes of one head under one configuration. Every candidate in
  // candidates is a possible LFSR value; the UGAL choice is exact only when
  // depths are known and settled. Returns 1 when a route error is possible.
  function automatic bit route_head(config_t c, int in_port, bit [1:0] in_vc, flit_t head,
                                    bit [3:0] candidates[$], depth_view_t depths,
                                    ref route_choice_t choices[$]);
    bit [3:0]     group;
    bit           decided;
    bit           valiant;
    bit [3:0]     int_group;
    bit [3:0]     dst_group;
    bit [2:0]     dst_port;
    bit [3:0]     target;
    int           minimal;
    bit [1:0]     out_vc;
    bit           ugal;
    bit           error;
    flit_t        out_head;

    group     = c.group_id;
    decided   = head[HEAD_DECIDED];
    valiant   = head[HEAD_VALIANT];
    int_group = head[HEAD_INT_GROUP +: 4];
    dst_group = head[HEAD_DST_GROUP +: 4];
    dst_port  = head[HEAD_DST_PORT +: 3];
    error     = 0;

    // intermediate reached
    if (in_port >= LOCAL_PORTS && valiant && int_group == group) valiant = 0;

    // target and minimal port
    target = valiant ? int_group : dst_group;
    if (target == group) begin
      if (dst_port >= 6) return 1;
      minimal = dst_port;
    end else begin
      if (!c.route[target].valid) return 1;
      minimal = c.route[target].port;
    end

    // level
    out_vc = {in_vc[1], (in_port >= LOCAL_PORTS) ? 1'b1 : in_vc[0]};

    ugal = in_port < LOCAL_PORTS && !decided && !valiant && target != group;
    if (!ugal) begin
      out_head = head;
      out_head[HEAD_VALIANT] = valiant;
      if (in_port >= LOCAL_PORTS) out_head[HEAD_DECIDED] = 1'b1;
      if (!c.port_enable[minimal]) return 1;
      add_choice(choices, minimal, out_vc, out_head, 0);
      return 0;
    end

    // UGAL over every candidate intermediate group
    foreach (candidates[i]) begin
      bit [3:0] candidate;
      bit       allowed;
      int       valiant_port;
      bit       take_valiant;
      bit       take_minimal;
      candidate    = candidates[i];
      valiant_port = c.route[candidate].port;
      allowed      = candidate != group && candidate != target && c.route[candidate].valid &&
                     c.route[candidate].valiant_ok && c.port_enable[valiant_port];
      if (!allowed) begin
        take_valiant = 0;
        take_minimal = 1;
      end else if (!c.port_enable[minimal]) begin
        take_valiant = 1;
        take_minimal = 0;
      end else if (depths.known) begin
        int min_low;
        int min_high;
        int val_low;
        int val_high;
        min_low      = depths.low[minimal][out_vc] * c.weight_min;
        min_high     = depths.high[minimal][out_vc] * c.weight_min;
        val_low      = depths.low[valiant_port][out_vc] * c.weight_val + c.bias;
        val_high     = depths.high[valiant_port][out_vc] * c.weight_val + c.bias;
        take_valiant = val_low < min_high;
        take_minimal = val_high >= min_low;
      end else begin
        take_valiant = 1;
        take_minimal = 1;
      end

      if (take_minimal) begin
        if (!c.port_enable[minimal]) begin
          error = 1;
        end else begin
          out_head = head;
          out_head[HEAD_DECIDED] = 1'b1;
          add_choice(choices, minimal, out_vc, out_head, 0);
        end
      end
      if (take_valiant) begin
        out_head = head;
        out_head[HEAD_DECIDED]        = 1'b1;
        out_head[HEAD_VALIANT]        = 1'b1;
        out_head[HEAD_INT_GROUP +: 4] = candidate;
        add_choice(choices, valiant_port, out_vc, out_head, 1);
      end
    end
    return error;
  endfunction

  // ==========================================================================
  // Credit accounting
  // ==========================================================================

  // Far-end sender: 32 credits per VC, never sends without one
  class sender_credits;
    int count[VCS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (count[v]) count[v] = QUEUE_FLITS;
    endfunction

    function bit can_send(int vc);
      return count[vc] > 0;
    endfunction

    function bit spend(int vc);
      if (count[vc] == 0) return 0;
      count[vc]--;
      return 1;
    endfunction

    // Returns 0 when the return lifts the count above the queue size
    function bit give_back(int vc);
      count[vc]++;
      return count[vc] <= QUEUE_FLITS;
    endfunction

    function bit all_back();
      foreach (count[v]) if (count[v] != QUEUE_FLITS) return 0;
      return 1;
    endfunction
  endclass

  // Far-end receiver: flits held per VC until their credit is returned
  class receiver_credits;
    int held[VCS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (held[v]) held[v] = 0;
    endfunction

    // Returns 0 when the gateway sent without a credit
    function bit receive(int vc);
      held[vc]++;
      return held[vc] <= QUEUE_FLITS;
    endfunction

    function void give_back(int vc);
      held[vc]--;
    endfunction
  endclass

  // The gateway's own count of one output VC, saturating at 32
  class output_credits;
    int count[PORTS][VCS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (count[p, v]) count[p][v] = QUEUE_FLITS;
    endfunction

    function void sent(int port, int vc);
      count[port][vc]--;
    endfunction

    function void returned(int port, int vc);
      if (count[port][vc] < QUEUE_FLITS) count[port][vc]++;
    endfunction

    function int depth(int port, int vc);
      return QUEUE_FLITS - count[port][vc];
    endfunction
  endclass

endpackage
