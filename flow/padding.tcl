# ============================================================================
# padding.tcl : placement padding of the crossbar cells
# ============================================================================

# The crossbar's AND-OR cells carry about 40 signal pins per um2 of their
# own area against 27 for the die's cells, and the router's markers of d4
# sat on their pins. The padding is held by the legalizer only, so every
# stage that legalizes sets it again.

# Crossbar cells: the fan-in cones of the output buffers' entry registers,
# back to the registers and register files that feed them
proc crossbar_cells {block} {
    set cells [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {[string match {output_ports*entry_*} [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend front [[$inst findITerm D] getNet]
        }
    }
    set visited [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
            dict set visited [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $cells $inst]} continue
                dict set cells $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    dict keys $cells
}

proc pad_crossbar {block} {
    set cells [crossbar_cells $block]
    if {[llength $cells] == 0} {
        error "padding: no crossbar cells found"
    }
    set_placement_padding -instances [lmap inst $cells { sta::find_instance [$inst getName] }] \
        -left $::crossbar_padding -right $::crossbar_padding
    puts "padding: [llength $cells] crossbar cells, $::crossbar_padding sites on each side"
}
