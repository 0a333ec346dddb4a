// ============================================================================
// global_egress.sv : asynchronous egress FIFO toward a global channel
// ============================================================================

module global_egress
  import sagebrush_pkg::*;
(
  input  logic              clk_core,
  input  logic              wclk,
  input  logic              rst_core,
  input  logic              wr_valid,
  input  logic [1:0]        wr_vc,
  input  logic [FLIT_W-1:0] wr_flit,
  output logic [6:0]        free_core,
  output logic [4*2-1:0]    credit_inc_core,
  input  logic              clk_gl,
  input  logic              rst_gl,
  output logic              tx_valid,
  output logic [1:0]        tx_vc,
  output logic [FLIT_W-1:0] tx_flit,
  input  logic [2:0]        tx_credit
);

  function automatic logic [6:0] gray_of(input logic [6:0] value);
    gray_of = value ^ (value >> 1);
  endfunction

  // ===========================================================================
  // Write side, clk_core region clock
  // ===========================================================================
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [1:0] vc_array [64];

  assign write_pointer_next = write_pointer + 7'd1;

  // The Gray pointer moves at the same edge as the macro write, so the region
  // gate may close right after the last flit.
  always_ff @(posedge wclk) begin
    if (rst_core) begin
      write_pointer <= 7'd0;
      write_gray    <= 7'd0;
    end else if (wr_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= gray_of(write_pointer_next);
    end
  end

  always_ff @(posedge wclk) begin
    if (wr_valid) begin
      vc_array[write_pointer[5:0]] <= wr_vc;
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================
  logic              read_enable;
  logic [6:0]        read_pointer;
  logic [FLIT_W-1:0] read_data;

  sram_64x64_2clk fifo_low (
    .wclk  (wclk),
    .wen   (wr_valid),
    .waddr (write_pointer[5:0]),
    .wdata (wr_flit[63:0]),
    .rclk  (clk_gl),
    .ren   (read_enable),
    .raddr (read_pointer[5:0]),
    .rdata (read_data[63:0])
  );

  sram_64x64_2clk fifo_high (
    .wclk  (wclk),
    .wen   (wr_valid),
    .waddr (write_pointer[5:0]),
    .wdata (wr_flit[127:64]),
    .rclk  (clk_gl),
    .ren   (read_enable),
    .raddr (read_pointer[5:0]),
    .rdata (read_data[127:64])
  );

  // ===========================================================================
  // Read side, clk_gl
  // ===========================================================================
  logic [6:0] write_gray_gl;
  logic [6:0] read_gray;
  logic [6:0] read_pointer_next;
  logic       read_pending;
  logic [1:0] read_vc;

  sync_2ff #(.WIDTH(7)) write_pointer_sync (
    .clk (clk_gl),
    .d   (write_gray),
    .q   (write_gray_gl)
  );

  assign read_enable       = ~rst_gl & (read_gray != write_gray_gl);
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      read_pointer <= 7'd0;
      read_gray    <= 7'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray    <= gray_of(read_pointer_next);
    end
  end

  // The macro returns the word one edge after the read, so valid and VC wait a cycle.
  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk_gl) begin
    if (read_enable) begin
      read_vc <= vc_array[read_pointer[5:0]];
    end
  end

  // output register
  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_gl) begin
    tx_vc   <= read_vc;
    tx_flit <= read_data;
  end

  // ===========================================================================
  // Free entries seen on clk_core
  // ===========================================================================
  logic [6:0] read_gray_core;
  logic [6:0] read_pointer_core;

  sync_2ff #(.WIDTH(7)) read_pointer_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_pointer_core <= 7'd0;
    end else begin
      for (int b = 0; b < 7; b++) begin
        read_pointer_core[b] <= ^(read_gray_core >> b);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      free_core <= 7'd64;
    end else begin
      free_core <= 7'd64 - (write_pointer - read_pointer_core);
    end
  end

  // ===========================================================================
  // Far-end credits
  // ===========================================================================
  // Credits are counted per VC in 4-bit Gray counts on clk_gl. clk_core is the
  // faster clock, so a count moves by at most two between clk_core samples.
  logic [2:0] credit_in;
  logic [3:0] credit_count [4];
  logic [4*4-1:0] credit_gray;
  logic [4*4-1:0] credit_gray_core;
  logic [3:0] credit_seen [4];
  logic [3:0] credit_now [4];

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      credit_in <= 3'b000;
    end else begin
      credit_in <= tx_credit;
    end
  end

  always_ff @(posedge clk_gl) begin
    if (rst_gl) begin
      for (int v = 0; v < 4; v++) begin
        credit_count[v] <= 4'd0;
      end
      credit_gray <= '0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (credit_in[2] && credit_in[1:0] == 2'(v)) begin
          credit_count[v]       <= credit_count[v] + 4'd1;
          credit_gray[v*4 +: 4] <= (credit_count[v] + 4'd1) ^ ((credit_count[v] + 4'd1) >> 1);
        end
      end
    end
  end

  sync_2ff #(.WIDTH(4*4)) credit_sync (
    .clk (clk_core),
    .d   (credit_gray),
    .q   (credit_gray_core)
  );

  for (genvar v = 0; v < 4; v++) begin : g_credit
    for (genvar b = 0; b < 4; b++) begin : g_bit
      assign credit_now[v][b] = ^(credit_gray_core[v*4 +: 4] >> b);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int v = 0; v < 4; v++) begin
        credit_seen[v] <= 4'd0;
      end
      credit_inc_core <= '0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        credit_seen[v]          <= credit_now[v];
        credit_inc_core[v*2 +: 2] <= 2'(credit_now[v] - credit_seen[v]);
      end
    end
  end

endmodule
