// ============================================================================
// fakeregfile_free.sv : register file whose read returns a free word
// ============================================================================

// The word read is left undriven, and the proof script drives it from one
// free input that both copies share, so every read of the two copies returns
// the same arbitrary data.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule
