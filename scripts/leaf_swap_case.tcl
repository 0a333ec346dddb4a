# ============================================================================
# leaf_swap_case.tcl : the clock-leaf step of the Vt-only stage on a bad swap
# ============================================================================

# Usage, from the repository root, once eco2/eco.odb and its extraction are
# built:
#   LEAF_CASE_ENDPOINT='input_ports[3].port.granted_last[1]_reg/D' \
#       openroad -no_init -exit scripts/leaf_swap_case.tcl
# The endpoint must be one whose capture register's leaf buffer is SLVT.
# The script first asks eco_vt_leaf_swap (flow/eco_vt_steps.tcl) for a swap
# straight to RVT, skipping LVT, and fails unless that swap is taken back;
# then it asks for the LVT step that the stage takes and prints whether it
# was kept. Nothing is written.

source flow/load.tcl
read_db $build_dir/eco2/eco.odb
source flow/checks.tcl
source flow/eco_common.tcl
source flow/eco_steps.tcl
source flow/eco_vt_steps.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco2/eco.spef
}
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set fastest_vt SL
set swapped_insts [dict create]
set endpoint $::env(LEAF_CASE_ENDPOINT)

set eco_vt_order {SL R}
set line [eco_vt_leaf_swap $endpoint]
puts "leaf_swap_case: RVT step: $line"
if {![string match "*taken back*" $line] || [dict size $swapped_insts] != 0} {
    puts "leaf_swap_case: FAIL, the RVT step was not taken back"
    exit 1
}
set eco_vt_order {SL L R}
puts "leaf_swap_case: LVT step: [eco_vt_leaf_swap $endpoint]"
puts "leaf_swap_case: PASS, the RVT step was taken back"
