# ============================================================================
# trunk_trial.tcl : clk_core trunk latency, stage by stage
# ============================================================================

# Usage, on a placed database through the tree stage's own trunk and balance:
#   BUILD_DIR=<dir with placed.odb> [TRUNK_SCRIPT=flow/clock_tree.tcl] [TRUNK_OUT=<db.odb>] \
#     openroad -no_init -exit scripts/trunk_trial.tcl
# or on a built database, with placement estimates or a SPEF:
#   TRUNK_DB=<db.odb> [TRUNK_SPEF=<file.spef>] openroad -no_init -exit scripts/trunk_trial.tcl

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The tree stage's script is run up to its trunk rule, so that the trial
# builds exactly what the stage builds.
if {![info exists ::env(TRUNK_DB)]} {
    set script [expr {[info exists ::env(TRUNK_SCRIPT)] ? $::env(TRUNK_SCRIPT) : "flow/clock_tree.tcl"}]
    set file [open $script]
    set text [read $file]
    close $file
    set stop [string first "# Trunk rule and freeze" $text]
    if {$stop < 0} {
        error "trunk_trial: $script has no trunk rule section"
    }
    puts "trunk_trial: $script up to its trunk rule"
    eval [string range $text 0 [expr {$stop - 1}]]
    set parasitics "placement estimate"
    if {[info exists ::env(TRUNK_OUT)]} {
        write_db $::env(TRUNK_OUT)
    }
} else {
    source flow/load.tcl
    read_db $::env(TRUNK_DB)
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(TRUNK_SPEF)]} {
        read_spef $::env(TRUNK_SPEF)
        set parasitics "extracted"
    } else {
        set_flow_rc
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    # The timing graph is built by the first full update only.
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] && \
            [regexp {^regions\.(allocator_gate|port_region\[[0-7]\]\.gate)\.icg$} [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]]
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

proc late_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc place_of {inst} {
    set box [$inst getBBox]
    format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Half perimeter of a net's pins (um)
proc net_span {net} {
    set box [$net getTermBBox]
    expr {([$box dx] + [$box dy]) / double($::dbu)}
}

proc net_load {net} {
    set sta_net [sta::find_net [$net getName]]
    set corner [sta::find_scene slow]
    list [expr {[$sta_net pin_capacitance $corner max] * 1e15}] [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
}

# Buffers from clk_core to a gate's clock pin
proc trunk_chain {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

puts "trunk_trial: slow corner, $parasitics, the SDC's derates"
puts [format "%-38s %-28s %-16s %7s %7s %7s %6s %6s %7s" stage cell position input cell load_pin load_wire span wire]
set latencies {}
foreach gate $gates {
    set clock_pin [$gate getName]/CLK
    set previous [get_ports clk_core]
    foreach inst [trunk_chain $gate] {
        set input [late_arrival [$inst getName]/A]
        set output [late_arrival [$inst getName]/Y]
        set net [[$inst findITerm Y] getNet]
        lassign [net_load $net] pin_load wire_load
        lappend rows [list $inst $input $output $net $pin_load $wire_load]
    }
    set gate_arrival [late_arrival $clock_pin]
    set count [llength $rows]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $rows $index] inst input output net pin_load wire_load
        set arrival_next [expr {$index + 1 < $count ? [lindex $rows [expr {$index + 1}] 1] : $gate_arrival}]
        puts [format "  %-36s %-28s %-16s %7.1f %7.1f %7.1f %6.1f %6.1f %7.1f" [$inst getName] [[$inst getMaster] getName] \
            [place_of $inst] $input [expr {$output - $input}] $pin_load $wire_load [net_span $net] [expr {$arrival_next - $output}]]
    }
    puts [format "%-38s %-28s %-16s %7.1f" [$gate getName] [[$gate getMaster] getName] [place_of $gate] $gate_arrival]
    lappend latencies $gate_arrival
    unset rows
}
puts [format "trunk_trial: latest %.1f ps, earliest %.1f ps, spread %.1f ps" [tcl::mathfunc::max {*}$latencies] \
    [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
