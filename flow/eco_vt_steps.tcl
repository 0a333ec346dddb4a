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

# ----------------------------------------------------------------------------
# Clock side: the capture register's leaf buffer
# ----------------------------------------------------------------------------

# Flavours from the fastest to the slowest
set eco_vt_order {SL L R}

# The clock buffer that drives the clock pin of the register that a path
# endpoint belongs to, if a slower flavour than its own is next in
# eco_vt_order; the name of that flavour and the buffer's output pin come
# back with it. Clock gates are left out, since a gate's flavour moves its
# whole subtree, and so are the trunk's buffers, which drive no register.
proc eco_vt_leaf_buffer {endpoint} {
    set clock_pin [get_pins -quiet "[get_full_name [$endpoint instance]]/CLK"]
    if {$clock_pin eq ""} {
        return {}
    }
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq "" || [$driver is_top_level_port]} {
        return {}
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        return {}
    }
    set index [lsearch -exact $::eco_vt_order $vt]
    set next [lindex $::eco_vt_order [expr {$index + 1}]]
    if {$index < 0 || $next eq "" || [eco_vt_target $inst $next] eq "NULL"} {
        return {}
    }
    return [list $inst $next [get_full_name $driver]]
}

# Worst slack through a pin at a corner, or "none" if no path runs through it
proc eco_vt_pin_slack {pin path_delay corner} {
    set worst none
    foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner -through $pin \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The cells on a leaf buffer's output net, by name
proc eco_vt_leaf_sinks {driver} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend sinks [get_full_name [$pin instance]]
        }
    }
    return $sinks
}

# Setup slack at SS through each output, and hold slack at both corners
# through each data and scan input, of every register on the leaf, as a
# list of pin, check and slack; pins without a path are left out.
proc eco_vt_leaf_slacks {sinks} {
    set slacks {}
    foreach sink $sinks {
        foreach pin [get_pins -quiet "$sink/QN $sink/Q"] {
            set slack [eco_vt_pin_slack $pin max slow]
            if {$slack ne "none"} {
                lappend slacks [get_full_name $pin] setup $slack
            }
        }
        foreach pin [get_pins -quiet "$sink/D $sink/SI"] {
            foreach corner {slow fast} {
                set slack [eco_vt_pin_slack $pin min $corner]
                if {$slack ne "none"} {
                    lappend slacks [get_full_name $pin] "hold $corner" $slack
                }
            }
        }
    }
    return $slacks
}

# The leaf buffer of an endpoint's capture register takes the next slower
# flavour, which brings the clock of every register on the leaf later: the
# endpoint gets more time, and so does every path that those registers
# capture, while every path that they launch gets less, and their own hold
# checks tighten. The swap stands only if the endpoint's slack rose and, at
# each register on the leaf, no setup slack fell below the setup margin
# and no hold slack below the hold margin, unless it was already below it
# and fell no further. Otherwise it is taken back. Returns a line for the
# log.
proc eco_vt_leaf_swap {endpoint_name} {
    set endpoint [get_pins $endpoint_name]
    set leaf [eco_vt_leaf_buffer $endpoint]
    if {$leaf eq {}} {
        return "no leaf buffer with a slower flavour"
    }
    lassign $leaf inst vt driver
    set sinks [eco_vt_leaf_sinks $driver]
    set before_slack [eco_vt_pin_slack $endpoint max slow]
    set before [eco_vt_leaf_slacks $sinks]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set record [expr {[dict exists $::swapped_insts $name] ? [dict get $::swapped_insts $name] : {}}]
    $inst setDoNotTouch 0
    eco_vt_swap $inst "clock leaf for setup to $endpoint_name" $vt
    $inst setDoNotTouch 1
    set after_slack [eco_vt_pin_slack [get_pins $endpoint_name] max slow]
    set after [eco_vt_leaf_slacks $sinks]
    set reasons {}
    if {$after_slack eq "none" || $after_slack <= $before_slack} {
        lappend reasons "endpoint slack $before_slack became $after_slack"
    }
    foreach {pin check slack} $before {new_pin new_check new_slack} $after {
        if {$pin ne $new_pin || $check ne $new_check} {
            lappend reasons "paths at $pin changed"
            break
        }
        set margin [expr {$check eq "setup" ? $::setup_margin_ps : $::hold_margin_ps}]
        if {$new_slack < $margin && $new_slack < $slack} {
            lappend reasons [format "%s %s %.1f became %.1f ps" $check $pin $slack $new_slack]
        }
    }
    set line [format "%s (%d cells) %s to %s, endpoint %.1f to %s ps" $name [llength $sinks] \
        $master $vt $before_slack [expr {$after_slack eq "none" ? "none" : [format %.1f $after_slack]}]]
    if {[llength $reasons]} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
        if {$record eq {}} {
            dict unset ::swapped_insts $name
        } else {
            dict set ::swapped_insts $name $record
        }
        return "$line, taken back: [join [lrange $reasons 0 4] {; }]"
    }
    return "$line, kept"
}
