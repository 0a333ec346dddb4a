# ============================================================================
# detail_route.tcl : detailed route on the global route's guides
# ============================================================================

source flow/load.tcl
read_db $build_dir/global_route.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
puts "detail_route: [detailed_route_num_drvs] violations left"

write_db $build_dir/routed.odb
