# ============================================================================
# write_netlist.tcl : gate-level Verilog of a database, supply pins optional
# ============================================================================

# Usage: NETLIST_DB=<db.odb> NETLIST=<out.v> [NETLIST_SUPPLIES=1] openroad -exit scripts/write_netlist.tcl

source flow/settings.tcl
read_db $::env(NETLIST_DB)

set block [ord::get_db_block]
set faults 0

# A net that carries a port's name but is not the port's net is written as
# that port bit all the same, so the port gets a second driver.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }]
        puts "FAIL write_netlist: net [$net getName] is not the net of port [$bterm getName] (driven by $drivers)"
        incr faults
    }
}

# Verilog gives nets and instances one name space, so a net named as an
# instance is declared twice.
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set clashes {}
foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} { lappend clashes [$net getName] }
}
if {[llength $clashes]} {
    puts "FAIL write_netlist: [llength $clashes] nets are named as instances, such as [lrange $clashes 0 4]"
    incr faults
}

# Taps, fill and decap have no function and no Liberty view.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
if {[info exists ::env(NETLIST_SUPPLIES)] && $::env(NETLIST_SUPPLIES)} {
    write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST)
} else {
    write_verilog -remove_cells $physical $::env(NETLIST)
}

if {$faults} {
    file delete $::env(NETLIST)
    exit 1
}
puts "write_netlist: [file tail $::env(NETLIST_DB)] written to $::env(NETLIST)"
