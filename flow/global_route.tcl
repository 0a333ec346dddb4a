# ============================================================================
# global_route.tcl : global route and route estimates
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
# Resistance-aware layer assignment put the long nets higher: overflow 308
# against 342, clk_core -624.9 against -642.4 ps on the same tree (runs
# g1 and pass).
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose -resistance_aware \
    -congestion_report_file $build_dir/congestion_global_route.rpt

# Repair on global-route parasitics is left to the ECO stage, which repairs
# on extracted wires. Here repair_design routes the changed nets again after
# every buffer that it inserts. It passed 94,000 of 145,260 nets in 18
# minutes and then spent 15 on one long net (run rd1).

# ASAP7's technology LEF carries no antenna rules, so this reports the
# rule set as empty rather than repairing.
check_antennas -report_file $build_dir/antenna.rpt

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
