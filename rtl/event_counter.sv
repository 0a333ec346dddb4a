// ============================================================================
// event_counter.sv : wrapping event counter with registered chunk carries
// ============================================================================

module event_counter #(
  parameter int WIDTH = 32,
  parameter int CHUNK = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              increment,
  output logic [WIDTH-1:0]  count
);

  localparam int CHUNKS = WIDTH / CHUNK;
  localparam logic [CHUNK-1:0] LAST_BUT_ONE = {{(CHUNK - 1){1'b1}}, 1'b0};

  logic [CHUNKS-1:0] chunk_full;
  logic [CHUNKS-1:0] carry;

  // A chunk steps when every chunk below it is all ones. Those flags are
  // flops, set with the step that fills their chunk, so no carry crosses
  // more than one chunk of logic in a cycle.
  always_comb begin
    carry[0] = increment;
    for (int c = 1; c < CHUNKS; c++) begin
      carry[c] = carry[c-1] && chunk_full[c-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHUNKS; c++) begin
      if (rst) begin
        count[c*CHUNK +: CHUNK] <= '0;
        chunk_full[c] <= 1'b0;
      end else if (carry[c]) begin
        count[c*CHUNK +: CHUNK] <= count[c*CHUNK +: CHUNK] + 1'b1;
        chunk_full[c] <= (count[c*CHUNK +: CHUNK] == LAST_BUT_ONE);
      end
    end
  end

endmodule
