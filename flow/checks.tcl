# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name matches nothing, so the object queries are
# wrapped while the SDC is read and an empty match stops the flow.
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set code [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$code} {
        error "$file: $message"
    }
}

# Unclocked registers, missing port delays and unconstrained endpoints
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
    set text [sta::redirect_string_end]
    if {[string trim $text] ne ""} {
        puts $text
        error "timing setup is incomplete"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Inside the core, on the manufacturing grid, fixed, clear of each other
# and of the keep-out
proc check_macros {block keep_box} {
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach inst $macros {
        set box  [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        lassign $keep_box kx0 ky0 kx1 ky1
        if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
            lappend faults "$name overlaps the keep-out"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set rect [$other getBBox]
            if {[$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin] && [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n  [join $faults "\n  "]"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin on its net, and each net one connected grid
proc check_supplies {block} {
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not connected: [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::build_dir/grid_$net.rpt
    }
}

# ----------------------------------------------------------------------------
# Vt plan
# ----------------------------------------------------------------------------

# SLVT share of the standard cells, taps and end caps left out
proc check_slvt_share {block limit} {
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$slvt > $limit * $cells} {
        error [format "SLVT share %.1f%% is above %.0f%%" [expr {100.0 * $slvt / $cells}] [expr {100.0 * $limit}]]
    }
}
