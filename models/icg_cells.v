// ============================================================================
// icg_cells.v : zero-delay models of the kit clock gate cells
// ============================================================================

// The Liberty views carry these cells as clock_gating_integrated_cell with
// no function, so read_liberty leaves them out. The latch is open while CLK
// is low, so the enable that stands at a rising edge is the one that passes
// it, and an unknown enable gives an unknown gated clock.
`define ICG_CELL(name)                                   \
module name (                                           \
  input  CLK,                                           \
  input  ENA,                                           \
  input  SE,                                            \
  output GCLK                                           \
);                                                      \
  reg enable_latched;                                   \
  always @(CLK or ENA or SE)                            \
    if (!CLK) enable_latched = ENA | SE;                \
  assign GCLK = CLK & enable_latched;                   \
endmodule

// RVT
`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx8DC_ASAP7_75t_R)

// LVT
`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)

// SLVT
`ICG_CELL(ICGx1_ASAP7_75t_SL)
`ICG_CELL(ICGx2_ASAP7_75t_SL)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx3_ASAP7_75t_SL)
`ICG_CELL(ICGx4_ASAP7_75t_SL)
`ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`ICG_CELL(ICGx5_ASAP7_75t_SL)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx8DC_ASAP7_75t_SL)

`undef ICG_CELL
