# ============================================================================
# pin_order.tcl : pin order table of a database by die edge
# ============================================================================

# Usage: VIEW_DB=<db.odb> PIN_ORDER=<out.txt> openroad -exit scripts/pin_order.tcl

source flow/load.tcl
read_db $::env(VIEW_DB)
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# A signal pin is one shape on the die's edge. The clock domain is the one
# whose data reaches the pin in functional mode, or the clock itself.
set edges {north {} west {} east {} south {} }
set supplies {}
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [list $name [[[lindex $boxes 0] getTechLayer] getName] [llength $boxes]]
        continue
    }
    if {[llength $boxes] != 1} {
        error "pin_order: $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        error "pin_order: $name lies on no edge of the die"
    }
    set port [get_ports $name]
    set domains [lmap clock [get_property [sta::get_port_pin $port] clock_domains] { get_name $clock }]
    set domain [expr {[llength $domains] ? [join [lsort $domains] ,] : "-"}]
    dict lappend edges $edge [list $name [sta::port_direction $port] [[$box getTechLayer] getName] $position $domain]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set out [open $::env(PIN_ORDER) w]
puts $out "# $design_name pin order by die edge, written by scripts/pin_order.tcl from [file tail $::env(VIEW_DB)]"
puts $out "# Positions are pin centres in um from the die's lower left corner, along the edge."
puts $out "# Clock is the clock domain in functional mode. A dash marks scan_en, which no clock times."
foreach {edge order axis} {north increasing x west decreasing y east decreasing y south increasing x} {
    set pins [lsort -real -$order -index 3 [dict get $edges $edge]]
    set from [dict get {north "west to east" south "west to east" west "north to south" east "north to south"} $edge]
    puts $out ""
    puts $out "$edge edge, [llength $pins] pins, $from"
    puts $out [format "%-22s %-9s %-5s %9s  %s" pin direction layer ${axis}_um clock]
    foreach pin $pins {
        lassign $pin name direction layer position domain
        puts $out [format "%-22s %-9s %-5s %9s  %s" $name $direction $layer [um $position] $domain]
    }
}
puts $out ""
puts $out "supply pins, straps over the core"
puts $out [format "%-22s %-9s %-5s %9s" pin direction layer shapes]
foreach supply $supplies {
    lassign $supply name layer count
    puts $out [format "%-22s %-9s %-5s %9d" $name inout $layer $count]
}
close $out
puts "pin_order: [llength [$block getBTerms]] pins written to $::env(PIN_ORDER)"
