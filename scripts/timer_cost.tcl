# ============================================================================
# timer_cost.tcl : time of setup slack updates after Vt swaps
# ============================================================================

# Usage: PROBE_DB=<routed.odb> PROBE_SPEF=<routed.spef> openroad -exit scripts/timer_cost.tcl

source flow/load.tcl
read_db $::env(PROBE_DB)
source flow/checks.tcl
source flow/figures.tcl
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PROBE_SPEF)
}
set t0 [clock milliseconds]
puts "probe: initial worst [sta::worst_slack -max -corner slow] in [expr {[clock milliseconds]-$t0}] ms"
set block [ord::get_db_block]

# First 20 LVT NAND2 cells in netlist order
set names {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match "_*" $name] && [string match "NAND2x1_*_L" $master]} {
        lappend names $name
    }
    if {[llength $names] >= 20} {
        break
    }
}

# Each cell to SLVT and back, with and without the reconvergence credit
foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    sta::worst_slack -max -corner slow
    set t0      [clock milliseconds]
    set updates 0
    foreach name $names {
        set master [[[$block findInst $name] getMaster] getName]
        replace_cell $name [regsub {_L$} $master _SL]
        sta::worst_slack -max -corner slow
        replace_cell $name $master
        sta::worst_slack -max -corner slow
        incr updates 2
    }
    puts "probe: crpr $crpr, $updates updates of worst setup slack in [expr {[clock milliseconds] - $t0}] ms"
}
