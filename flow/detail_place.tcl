# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================

source flow/load.tcl
read_db $build_dir/global_place.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/padding.tcl
read_checked_sdc constraints/func.sdc
set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Ports and design rules
# ----------------------------------------------------------------------------

# scan_en, which buffer_ports leaves out under case analysis, already drives
# only the first buffer of its tree.
pad_crossbar $block
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_main

estimate_parasitics -placement
repair_design
detailed_placement
report_figures design_repair

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
# A bound on passes ends the stage in reasonable time while the RTL still
# misses by far.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_figures placed
check_constrained
check_slvt_share $block $slvt_share_max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/placed_paths.rpt

write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
