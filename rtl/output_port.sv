// ============================================================================
// output_port.sv : output buffer, output register and credit capture
// ============================================================================

module output_port
  import sagebrush_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int DEPTH = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  // two crossbar write lanes
  input  logic [1:0]                    lane_valid,
  input  logic [1:0][1:0]               lane_vc,
  input  logic [1:0][FLIT_W-1:0]        lane_flit,

  // output register, to the tx pins or the egress FIFO
  output logic                          tx_valid,
  output logic [1:0]                    tx_vc,
  output logic [FLIT_W-1:0]             tx_flit,

  // credit return from the far end, ports 0 to 5
  input  logic [2:0]                    tx_credit,
  output logic                          return_valid,
  output logic [1:0]                    return_vc,

  output logic [COUNT_W-1:0]            flit_count,
  output logic                          busy
);

  localparam bit GLOBAL = (PORT >= NUM_LOCAL);
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][1:0]          entry_vc;
  logic [DEPTH-1:0][FLIT_W-1:0]   entry_flit;
  logic [POINTER_W-1:0]           head;
  logic [POINTER_W-1:0]           tail;
  logic [POINTER_W-1:0]           tail_second;
  logic [COUNT_BITS-1:0]          count;
  logic                           write_first;
  logic                           write_second;
  logic [1:0]                     first_vc;
  logic [FLIT_W-1:0]              first_flit;
  logic                           drain;

  function automatic logic [POINTER_W-1:0] wrap_add(input logic [POINTER_W-1:0] pointer,
                                                   input logic [1:0] step);
    int sum;
    sum = int'(pointer) + int'(step);
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    wrap_add = POINTER_W'(sum);
  endfunction

  // lane 0 is written ahead of lane 1
  assign write_first = lane_valid[0] || lane_valid[1];
  assign write_second = lane_valid[0] && lane_valid[1];
  assign first_vc = lane_valid[0] ? lane_vc[0] : lane_vc[1];
  assign first_flit = lane_valid[0] ? lane_flit[0] : lane_flit[1];
  assign tail_second = wrap_add(tail, 2'd1);
  assign drain = (count != '0);

  // output buffer
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_first && tail == POINTER_W'(e)) begin
        entry_vc[e] <= first_vc;
        entry_flit[e] <= first_flit;
      end else if (write_second && tail_second == POINTER_W'(e)) begin
        entry_vc[e] <= lane_vc[1];
        entry_flit[e] <= lane_flit[1];
      end
    end
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= wrap_add(head, {1'b0, drain});
      tail <= wrap_add(tail, {write_second, write_first && !write_second});
      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(drain);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    tx_valid <= drain && !rst;
    if (drain) begin
      tx_vc <= entry_vc[head];
      tx_flit <= entry_flit[head];
    end
  end

  // flits sent
  event_counter #(
    .WIDTH (COUNT_W)
  ) sent_counter (
    .clk       (clk),
    .rst       (rst),
    .increment (drain),
    .count     (flit_count)
  );

  // credit capture, behind the port gate with the other port registers
  if (!GLOBAL) begin : link_credit
    always_ff @(posedge clk) begin
      return_valid <= tx_credit[2] && !rst;
      return_vc <= tx_credit[1:0];
    end
  end else begin : no_credit
    assign return_valid = 1'b0;
    assign return_vc = 2'd0;
  end

  assign busy = drain || tx_valid || return_valid;

endmodule
