# ============================================================================
# global_place_ci.tcl : global placement for wirelength alone, for CI
# ============================================================================

# CI's checks of the floorplan, the scan chains, the four-state reset run
# and the early sign-off read the netlist and the floorplan after the scan
# stitch, which global_place.tcl makes once the cells have places. Its
# timing and routability modes took 46 minutes of the fourth build's
# placement on 12 threads, and this run 5 minutes on 4 threads. This
# script runs global_place.tcl unchanged with the placer's call for
# wirelength alone, into CI's own build folder, so the release flow keeps
# one placement script. The placement that it leaves is for those checks
# only; no later stage reads it.

rename global_placement global_placement_modes
proc global_placement {args} {
    set kept [lmap arg $args { expr {$arg in {-timing_driven -routability_driven} ? [continue] : $arg} }]
    puts "global_place_ci: global_placement $kept"
    global_placement_modes {*}$kept
}
source flow/global_place.tcl
