# ============================================================================
# global_route.tcl : global route, route estimates and fill
# ============================================================================

source flow/load.tcl
read_db $build_dir/clock_tree.odb
source flow/checks.tcl
source flow/figures.tcl
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set congestion_iterations 12
set fill_cells            [list DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5]

# One adjustment on every layer. Taking more off M2 to M4 for pin access
# (0.50, 0.40 and 0.30, with 0.25 and 0.20 above) raised overflow from 224
# to 9,759, because the crossbar area has no spare tracks (runs grA, grB).
set route_adjustment 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Each round against overflow takes about a minute here. After ten, with
# overflow left, the router began to take the trunk's rule off one net at
# a time and to start the rounds again, which had no end in sight. The
# rule is therefore taken off the trunk before routing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/congestion_global_route.rpt

estimate_parasitics -global_routing
report_figures global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Placement estimates missed the detours round the crossbar, where a BUFx2
# drove 740 ps of slew into a long net (g5). Slew, capacitance and fan-out
# are repaired first, then setup and hold, each followed by an incremental
# route of the nets that moved.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
report_figures global_route_repaired_design

# Setup repair runs without reconvergence credit, as after the tree, and
# within a move bound, since clk_core still misses by more than the
# repair can recover.
set route_repair_iterations 2000
set ::sta_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes \
    -max_iterations $route_repair_iterations
set ::sta_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_timing.rpt

# ASAP7's technology LEF carries no antenna rules, so this reports the
# rule set as empty rather than repairing.
check_antennas -report_file $build_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and filler go in ahead of detailed routing, so the router sees
# their shapes and none is dropped beside a finished wire.
# Every flavour in use needs its own filler, or the fill stops (DPL-0050).
set fill_masters {}
foreach vt [list $vt_main {*}$vt_repair] {
    lappend fill_masters {*}[lmap cell $fill_cells { expr {"${cell}_ASAP7_75t_$vt"} }]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_figures global_route
report_worst_slack -min -digits 1
check_slvt_share $block $slvt_share_max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/global_route_hold.rpt

write_db $build_dir/global_route.odb
