# ============================================================================
# eco_route.tcl : detailed route of the repaired block
# ============================================================================

# The route runs in a session of its own, without the timing data of the
# repair.
source flow/load.tcl
read_db $build_dir/eco_global_route.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/eco_common.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every signal wire is destroyed and the router starts from the guides,
# which the repair session updated for the changed nets only. With the
# unchanged nets held as special wires, so that only the changed nets
# moved, 91 markers against held nets stayed from the 6th round on, and
# memory rose from 22 to 46 GB within two minutes of a stubborn-tile round
# (trial e2b). With the unchanged wires kept as they were, the first round
# read 6,987,028 markers and the router crashed (trial e2c).
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed, guides kept"

set route_start [clock seconds]
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set route_markers [detailed_route_num_drvs]
puts [format "eco: detailed route %.1f min, %d markers left" \
    [expr {([clock seconds] - $route_start) / 60.0}] $route_markers]
if {$route_markers != 0} {
    write_db $build_dir/eco_unfinished.odb
    error "eco: $route_markers markers left"
}
write_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------------

# The parasitics come before the SDC, so that the port budgets count from
# the register nearest the extracted mean clock arrival (see eco.tcl).
set_flow_rc
extract_routed $build_dir/eco.spef
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_eco_figures eco_after
report_figures eco
check_slvt_share $block $slvt_share_max
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/eco_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_paths.rpt
puts "eco: route session [eco_minutes] min, peak memory [peak_memory] GB"
