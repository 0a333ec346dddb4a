# ============================================================================
# settings.tcl : implementation settings by flow stage
# ============================================================================

set design_name     sagebrush_gw
set build_dir       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design_name"}]
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
# Runs repeat exactly only at a fixed thread count
set thread_count    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT carries the flops and the logic, so the credit loop is LVT from
# synthesis on. Timing repair may swap cells to SLVT within the share limit.
# RVT is loaded for the RTL's clock gates. The clock buffers are SLVT, which
# took the trunk from 170.0 to 148.1 ps on p5 (run x6).
set vt_main         L
set vt_repair       {SL R}
set clock_vt        SL
set slvt_share_max  0.25
set macro_masters   {fakeregfile_128x64 fakeregfile_64x64}

# Weak cells congest M1 and M2, and DFFHQx4 has no scan twin. Scan flops and
# clock gates come only from the scan step and the RTL.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_dont_use  {SDF* ICG*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC's target leaves room for clock to output, setup, uncertainty, OCV and
# the wires and buffers that placement adds. At the full period it traded
# depth for area and built long serial chains.
set synth_delay_ps  650
set synth_driver    BUFx2_ASAP7_75t_$vt_main
set synth_load_ff   3.9

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Starting utilization counts cells with their scan twins and the macros,
# over the core area less the keep-out. The outline was derived from it at
# the RTL freeze and is fixed since, so that later RTL fits into it.
set utilization     0.46
set aspect_ratio    1.6
set core_margin     2.16
set die_width       299.214
set die_height      187.110

# Keep-out as fractions of the die's south and east edges
set keepout_width   0.25
set keepout_height  0.20

# Macro arrangement (um)
set macro_inset     10.0
set macro_channel   10.0
set macro_halo      2.0
set egress_gap      1.0
set egress_clearance 4.0

# Link slots on each edge, counted from the west or south end of the span
# that the edge leaves to the pairs. The global pairs share the east edge
# above the keep-out with clk_gl between them.
set link_slots {
    lnk0 north 0
    lnk1 north 1
    lnk2 north 2
    lnk3 west  2
    lnk4 west  1
    lnk5 west  0
    glb0 east  1
    glb1 east  0
}
set link_segment    44.0
set south_segment   {0.02 0.22}

# Pin layers by edge
set pin_layers {
    north {M5 M7}
    south {M5 M7}
    west  {M4 M6}
    east  {M4 M6}
}
set clock_pin_layers {
    clk_core M7
    clk_gl   M6
    clk_ring M7
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_master      TAPCELL_ASAP7_75t_$vt_main
set tap_distance    25

# Strap width, pitch per net and offset from the core's lower left to the
# centre of the first strap, a VSS one (um). VDD follows at half the pitch.
# M7 carries only narrow straps, one M7 track wide, that stack M6 onto M8,
# since the two run parallel and pdngen joins only crossing shapes. Their
# pitch is a whole number of M7 tracks.
# The worst drop lies at the edges that the bumps leave uncovered, and the
# M8 and M9 mesh sets most of it. M5 of 0.12 um every 5.4 um gave 1.72%
# (run ir-1, against 1.69% in s2 with 0.216 um every 4.32 um), and every
# 10.8 um gave 2.56% (ir-2). This grid, with M6 narrowed to 0.16 um and
# the crossbar area below, gave 2.12% on VSS and 1.88% on VDD (ir-3), which
# leaves 0.9 points of the 3% for a wider outline and more logic power.
set grid_straps {
    M5 {0.12  5.4   1.0}
    M6 {0.16  4.0   1.0}
    M7 {0.032 4.096 1.0}
    M8 {1.0   4.0   1.0}
    M9 {2.0   8.0   1.5}
}

# Crossbar area (um) that keeps one M5 strap of each net in light_keep, so
# that the buses cross half the M2 to M5 stacks. Its drop stayed at 1.97%
# (ir-3).
set light_area      {100 40 160 100}
set light_keep      2

# Straps over a register file, centred across its 8.36 um width and clear
# of its pin edge
set macro_straps {
    M5 {0.216 2.16 0.4}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain numbers on each clock
set scan_chains {
    clk_core {0 1 2 3 4 5}
    clk_gl   {6}
    clk_ring {7}
}
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers   {M2 M7}
set clock_layers    {M4 M7}

# The crossbar's multiplexers sat at the density cap where the buses meet,
# and global route overflowed there. A lower cap spreads them: overflow
# after three rounds fell from 20,505 to 4,309 for 0.4% more wire.
set place_density   0.52

# Sites of padding on each side of a crossbar cell (padding.tcl)
set crossbar_padding 1

set setup_margin_ps 0
set hold_margin_ps  5
set repair_tns_percent 100
set repair_passes   1000
set tree_repair_iterations 2500
