# ============================================================================
# write_constraints.tcl : stand-alone SDC of one mode from a database
# ============================================================================

# Usage: VIEW_DB=<db.odb> MODE=<func|shift> SPEF_SLOW=<slow.spef> SPEF_FAST=<fast.spef>
#        SDC=<out.sdc> openroad -exit scripts/write_constraints.tcl

source flow/load.tcl
source flow/checks.tcl
read_db $::env(VIEW_DB)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# The port delays count from the register nearest the mean clock arrival,
# which the sign-off helper finds on the extracted tree. write_sdc keeps
# that register's clock pin as the delay's reference pin, so the written
# file needs neither the helper nor this flow.
set ::clock_tree_built 1
read_checked_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# With SE held at 1, the kit's ICG has a conditional falling arc from CLK
# to GCLK that is true, and OpenSTA then drops the unconditional arc, so no
# rising edge passes and every gated register goes untimed (27,046
# endpoints in shift mode on d4). Where the mode holds scan_en at 1, the
# constant is moved from the port to the scan flops' SE pins. The static
# port then reaches only the gates' SE pins, which keep a setup bound, as
# the reset pins do, with hold unchecked.
if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
    set block [ord::get_db_block]
    set leaves {}
    set gates  {}
    set nets   [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend gates [$inst getName]
            } else {
                lappend leaves [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $leaves
    set_input_delay 0 -clock clk_core [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    puts "write_constraints: scan_en held at [llength $leaves] pins, [llength $gates] clock gates left open"
}
check_constrained

write_sdc -no_timestamp $::env(SDC)
puts "write_constraints: $::env(MODE) mode written to $::env(SDC)"
