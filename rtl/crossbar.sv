// ============================================================================
// crossbar.sv : 8x8 flit crossbar with two write lanes per output
// ============================================================================

module crossbar
  import sagebrush_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                        in_valid,
  input  logic [NUM_PORTS-1:0][2*NUM_PORTS-1:0]       in_select,
  input  logic [NUM_PORTS-1:0][1:0]                   in_vc,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]            in_flit,
  output logic [NUM_PORTS-1:0][1:0]                   out_valid,
  output logic [NUM_PORTS-1:0][1:0][1:0]              out_vc,
  output logic [NUM_PORTS-1:0][1:0][FLIT_W-1:0]       out_flit
);

  // one-hot AND-OR selection, at most one input per lane
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int l = 0; l < 2; l++) begin
        out_valid[o][l] = 1'b0;
        out_vc[o][l] = 2'd0;
        out_flit[o][l] = '0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          out_valid[o][l] = out_valid[o][l] | (in_valid[i] & in_select[i][2*o+l]);
          out_vc[o][l] = out_vc[o][l] | ({2{in_select[i][2*o+l]}} & in_vc[i]);
          out_flit[o][l] = out_flit[o][l] | ({FLIT_W{in_select[i][2*o+l]}} & in_flit[i]);
        end
      end
    end
  end

endmodule
