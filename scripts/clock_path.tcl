# ============================================================================
# clock_path.tcl : the clock path to the latest sinks of a clock, stage by
# stage, and the latest leaves with their parents
# ============================================================================

# Usage: CLOCK_DB=<db.odb> [CLOCK=clk_core] openroad -exit scripts/clock_path.tcl
# Reads the clock SPEF that scripts/check_clocks.tcl writes beside a routed
# database (<db>_clocks.spef), so that check runs first. A report, not a check.

source flow/load.tcl
read_db $::env(CLOCK_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $::env(CLOCK_DB)]_clocks.spef
if {![file exists $spef]} {
    puts "clock_path: no $spef; run scripts/check_clocks.tcl on the database first"
    exit 1
}
read_spef $spef
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc arrival {iterm} { return [get_property [get_pins [pin_name $iterm]] arrival_max_rise] }
proc driver {net} {
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { return $other } }
    return ""
}
proc um {value} { return [expr {$value / double($::dbu)}] }

# Sinks of the clock by arrival, latest first
set rows {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock==1"] {
    lappend rows [list [get_property $pin arrival_max_rise] $pin]
}
if {![llength $rows]} {
    puts "clock_path: no register of $clock"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clock_path: %s, %d sinks, latest %.1f ps, earliest %.1f ps" $clock [llength $rows] \
    [lindex $rows 0 0] [lindex $rows end 0]]

# Latest leaves: each leaf buffer once, with its latest sink, its parent and
# the parent's stage delay (arrival at the leaf input less that at the parent
# input) and wire span (driver to the farthest leaf input, Manhattan)
puts "clock_path: latest leaves (leaf, latest sink arrival, parent, parent stage delay, parent fanout, parent span)"
set seen [dict create]
foreach row $rows {
    lassign $row value pin
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [driver [$iterm getNet]]
    if {$leaf eq ""} continue
    set leaf_inst [$leaf getInst]
    if {[dict exists $seen $leaf_inst]} continue
    dict set seen $leaf_inst 1
    set leaf_in [lindex [lmap it [$leaf_inst getITerms] { expr {[$it isInputSignal] && [$it getNet] ne "NULL" ? $it : [continue]} }] 0]
    set parent [driver [$leaf_in getNet]]
    if {$parent eq ""} continue
    set parent_inst [$parent getInst]
    set parent_in [lindex [lmap it [$parent_inst getITerms] { expr {[$it isInputSignal] && [$it getNet] ne "NULL" && ![string match *GCLK* [[$it getMTerm] getName]] ? $it : [continue]} }] 0]
    lassign [$parent_inst getLocation] px py
    set span 0
    set fanout 0
    foreach it [[$leaf_in getNet] getITerms] {
        if {![$it isInputSignal]} continue
        incr fanout
        lassign [$it getAvgXY] ok sx sy
        set span [expr {max($span, abs($sx - $px) + abs($sy - $py))}]
    }
    puts [format "  %-44s %6.1f  %-36s %5.1f ps  %2d  %5.1f um" [$leaf_inst getName] $value [$parent_inst getName] \
        [expr {[arrival $leaf_in] - [arrival $parent_in]}] $fanout [um $span]]
    if {[dict size $seen] >= 15} break
}

# The path to the latest sink, from the sink back to the port: each stage's
# driver, its place, its fanout, the distance to the pin on the path and the
# arrival at that pin
puts "clock_path: path to [get_full_name [lindex $rows 0 1]]"
set iterm [sta::sta_to_db_pin [lindex $rows 0 1]]
while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
        puts "  port [[lindex [$net getBTerms] 0] getName]"
        break
    }
    set drv [driver $net]
    if {$drv eq ""} {
        puts "clock_path: no driver on [$net getName]"
        exit 1
    }
    set inst [$drv getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lassign [$iterm getAvgXY] ok sx sy
    puts [format "  %-44s %-24s at (%5.1f, %5.1f)  fanout %3d  %5.1f um to the pin  arrival there %5.1f ps" \
        [$inst getName] $master [um $x] [um $y] [expr {[llength [$net getITerms]] - 1}] \
        [um [expr {abs($sx - $x) + abs($sy - $y)}]] [arrival $iterm]]
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}
