# ============================================================================
# final.tcl : final database, DEF and netlist
# ============================================================================

source flow/load.tcl
read_db $build_dir/eco_vt.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The clock cells are marked dont_touch in the tree stage, and
# global_connect passes such cells by, so the mark is taken off before
# their supplies are joined.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}

# Fill and decap go in after detailed route, where no signal routes on M1.
# Every flavour in use needs its own filler, or the fill stops (DPL-0050).
set fill_masters {}
foreach vt [list $vt_main {*}$vt_repair] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies $block
check_constrained

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Fill, decap and taps carry no function, so the netlist leaves them out.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
puts "final: [llength [$block getInsts]] instances written"
