# ============================================================================
# eco_vt_steps.tcl : steps of the Vt-only repair (eco_vt.tcl)
# ============================================================================

# The cell takes the fastest flavour of its layout (::fastest_vt). The swap
# is made on the database, which the timer follows while it keeps each
# net's extracted parasitics. repair_timing is not used: it gives every net
# of a changed cell a placement estimate in place of its extraction, and its
# Vt move stopped with a crash in the global router's callback when no
# global route was loaded (trial on e5).

proc eco_vt_target {inst {vt {}}} {
    if {$vt eq ""} {
        set vt $::fastest_vt
    }
    set master [[$inst getMaster] getName]
    set target "[eco_layout_of $inst]_ASAP7_75t_$vt"
    set target_master [[ord::get_db] findMaster $target]
    if {$target eq $master || $target_master eq "NULL"} {
        return NULL
    }
    return $target_master
}

# Wire capacitance of a net at the slow corner, from its parasitics
proc eco_vt_wire_cap {net_name} {
    sta::redirect_string_begin
    report_net -corner slow $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> cap]} {
        error "eco_vt: no wire capacitance reported for $net_name"
    }
    return $cap
}

proc eco_vt_swap {inst why {vt {}}} {
    set target_master [eco_vt_target $inst $vt]
    set name [$inst getName]
    set caps {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend caps [$net getName] [eco_vt_wire_cap [$net getName]]
        }
    }
    set master [[$inst getMaster] getName]
    $inst swapMaster $target_master
    eco_vt_check_caps $name $caps
    dict set ::swapped_insts $name [list $master [$target_master getName] $why]
}

# Fails if a net's wire capacitance differs from the one recorded before a
# swap (pairs of net and capacitance), as it would if the timer had dropped
# the net's extraction for an estimate.
proc eco_vt_check_caps {name caps} {
    foreach {net cap} $caps {
        set after [eco_vt_wire_cap $net]
        if {abs($after - $cap) > 1e-3} {
            error "eco_vt: the swap of $name changed the wire capacitance of $net from $cap to $after"
        }
    }
}

proc eco_vt_candidate {path_end} {
    set best NULL
    set best_delay -1
    set previous ""
    foreach point [get_property $path_end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst    [eco_vt_logic_cell $pin $::fastest_vt]
        if {$previous ne "" && $inst ne "NULL"} {
            set delay [expr {$arrival - $previous}]
            if {$delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        set previous $arrival
    }
    return $best
}

# The combinational cell that drives a path pin, if it has flavour vt to
# take. Registers are left to eco_vt_register_candidate, and clock gates
# keep theirs, since a swap there moves the clock arrival of every register
# behind the gate.
proc eco_vt_logic_cell {pin vt} {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        return NULL
    }
    set inst   [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch] \
            || [eco_vt_target $inst $vt] eq "NULL"} {
        return NULL
    }
    return $inst
}

# The registers at the two ends of a setup path whose logic cells all have
# the fastest flavour: first the capture register, whose faster flavour
# asks less setup time, then the launch register, whose faster flavour
# gives its output sooner. The flavours of one register differ in clock-pin
# capacitance by about 3% (SDFHx1 at SS: 0.448, 0.462 and 0.476 fF for R, L
# and SL), which the timer takes into its leaf's delay. The hold passes of
# eco_vt.tcl take a swap back if a hold path through the register fails.
proc eco_vt_register_candidate {path_end} {
    set launch NULL
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set launch $pin
            break
        }
    }
    foreach pin [list [get_property $path_end endpoint] $launch] {
        set inst [eco_vt_register_cell $pin $::fastest_vt]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# The register that a path pin belongs to, if it has flavour vt to take;
# clock gates and the register files are left out.
proc eco_vt_register_cell {pin vt} {
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
        return NULL
    }
    set inst   [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch] \
            || [eco_vt_target $inst $vt] eq "NULL"} {
        return NULL
    }
    return $inst
}

# Hold: among the pins of the worst hold path to an endpoint, the cell with
# the most setup slack at its output, if that slack is at least the given
# room. The pins are taken from the path before any slack is read, since a
# slack query runs a search that leaves the path ends stale (the timer
# stopped on an assertion in trial v2).
proc eco_vt_hold_candidate {pins vt room_ps} {
    set best NULL
    set best_slack $room_ps
    foreach pin $pins {
        set inst [eco_vt_logic_cell $pin $vt]
        if {$inst eq "NULL"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack >= $best_slack} {
            set best $inst
            set best_slack $slack
        }
    }
    return $best
}

# Number of cells whose master changed since the snapshots. Fails if a
# cell is new, gone, moved, turned or of another layout, or if a net's pins
# changed.
proc eco_vt_check_layout {block before pins_before} {
    set swapped 0
    set changed {}
    dict for {name record} [eco_placement_snapshot $block] {
        if {![dict exists $before $name]} {
            lappend changed "$name is new"
            continue
        }
        lassign [dict get $before $name] layout status origin orient master
        lassign $record new_layout new_status new_origin new_orient new_master
        if {$layout ne $new_layout || $status ne $new_status || $origin ne $new_origin || $orient ne $new_orient} {
            lappend changed "$name moved or changed its layout"
        }
        if {$master ne $new_master} {
            incr swapped
        }
    }
    if {[dict size $before] != [llength [$block getInsts]]} {
        lappend changed "cell count [dict size $before] became [llength [$block getInsts]]"
    }
    set changed_nets [eco_changed_nets $block $pins_before]
    if {[llength $changed_nets]} {
        lappend changed "[llength $changed_nets] nets changed their pins, first [lindex $changed_nets 0]"
    }
    if {[llength $changed]} {
        error "eco_vt: the layout changed: [join [lrange $changed 0 9] {; }]"
    }
    return $swapped
}
