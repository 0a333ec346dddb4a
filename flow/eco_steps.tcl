# ============================================================================
# eco_steps.tcl : steps of an ECO round on a routed block
# ============================================================================

# The Vt flavours of a cell share one layout, so a Vt swap needs neither a
# move nor new wires.
proc eco_layout_of {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}
}

# Layout, placement status, origin, orientation and master of every cell
proc eco_placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [eco_layout_of $inst] [$inst getPlacementStatus] \
            [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $snapshot
}

# Pins of every signal net, each with its cell's layout and place
proc eco_pin_snapshot {block} {
    set snapshot [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [eco_layout_of $inst] [$inst getOrigin] [$inst getOrient]
        }]
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

# Design rule repair with the scan enable tree in view. The functional case
# holds scan_en constant, so repair_design would pass its tree by, while its
# slew limit still holds. The clock gates' enable pins are among its loads,
# and a dont_touch load stops the repair (RSZ-3006), so the gates are free
# for this step only.
proc eco_repair_design {block slew_margin cap_margin args} {
    set clock_gates [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch] ? $inst : [continue]}
    }]
    foreach inst $clock_gates {
        $inst setDoNotTouch 0
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$args
    set_case_analysis 0 [get_ports scan_en]
    foreach inst $clock_gates {
        $inst setDoNotTouch 1
    }
}

# Legal placement of new and resized cells. Cells of unchanged layout are
# locked, so that only new and resized cells move; each moving cell gets
# a free site on each side. Returns the counts for the log.
proc eco_legalize {block before padding} {
    set counts [dict create new 0 resized 0 swapped 0 removed 0 moved 0]
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict incr counts new
            lappend moving [sta::find_instance $name]
            continue
        }
        lassign [dict get $before $name] layout status origin orient master
        if {$layout ne [eco_layout_of $inst]} {
            dict incr counts resized
            lappend moving [sta::find_instance $name]
            continue
        }
        if {$master ne [[$inst getMaster] getName]} {
            dict incr counts swapped
        }
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            dict incr counts removed
        }
    }
    if {[llength $moving]} {
        set_placement_padding -instances $moving -left $padding -right $padding
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        lassign [dict get $before $name] layout status origin orient
        if {[$inst getPlacementStatus] ne $status} {
            $inst setPlacementStatus $status
        }
        if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
            dict incr counts moved
        }
    }
    check_placement -verbose
    return $counts
}

# Nets whose pins were added, removed or moved since the snapshot
proc eco_changed_nets {block pins_before} {
    set changed {}
    dict for {name pins} [eco_pin_snapshot $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Violators of one design rule at one corner, a pin a line
proc eco_rule_violators {check corner} {
    sta::redirect_string_begin
    report_check_types -$check -violators -scenes $corner
    return [sta::redirect_string_end]
}

# Drivers of the nets that hold the pins over their slew limit, from a
# report of eco_rule_violators
proc eco_slew_drivers {block report} {
    set drivers [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set sta_inst [sta::find_instance $inst_name]
        if {$sta_inst eq "NULL"} {
            error "eco: no instance $inst_name in the slew report"
        }
        set inst [sta::sta_to_db_inst $sta_inst]
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$net getName]
            }
        }
    }
    return $drivers
}

# Nets with a load pin within the margin of its slew limit, on the
# parasitics in use
proc eco_slew_risk_nets {block limit_ps margin} {
    set_max_transition [expr {$limit_ps * (100 - $margin) / 100.0}] [current_design]
    set report [eco_rule_violators max_slew slow]
    set_max_transition $limit_ps [current_design]
    lsort -unique [dict values [eco_slew_drivers $block $report]]
}

# Repair of the named nets alone. Every other signal net is dont_touch for
# the call and gets its own setting back afterwards.
proc eco_repair_nets {block names slew_margin cap_margin args} {
    set chosen [dict create]
    foreach name $names {
        dict set chosen $name 1
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $chosen [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    eco_repair_design $block $slew_margin $cap_margin {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
    return [llength $held]
}
