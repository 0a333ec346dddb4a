# ============================================================================
# eco_route.tcl : detailed route of the ECO's changed nets
# ============================================================================

# The route runs in a session of its own, without the timing data of the
# repair, which took the router past 13.5 GB on 3 threads (trial e1).
source flow/load.tcl
read_db $build_dir/eco_global_route.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/eco_common.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Unchanged nets are held as special nets with their wires copied into
# special wires, so that the detailed router takes them as fixed shapes and
# routes only the changed nets. Each held net keeps its wire detached and
# its guides aside, since the router reads every net's guides.
proc hold_wires {block changed} {
    set held  [dict create]
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWirePathItr_begin $paths $wire
        while {[odb::dbWirePathItr_getNextPath $paths $path]} {
            while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
                set box [odb::dbWirePathShape_shape_get $shape]
                if {[odb::dbShape_isVia $box]} {
                    set via [odb::dbShape_getTechVia $box]
                    if {$via eq "NULL"} {
                        set via [odb::dbShape_getVia $box]
                    }
                    odb::dbSBox_create $swire $via {*}[odb::dbShape_getViaXY $box] NONE
                } else {
                    odb::dbSBox_create $swire [odb::dbShape_getTechLayer $box] [odb::dbShape_xMin $box] \
                        [odb::dbShape_yMin $box] [odb::dbShape_xMax $box] [odb::dbShape_yMax $box] NONE
                }
            }
        }
        set guides [lmap guide [$net getGuides] {
            set box [$guide getBox]
            list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
        }]
        $net clearGuides
        odb::dbWire_detach $wire
        $net setSpecial
        dict set held [$net getName] [list $wire $guides]
    }
    return $held
}

proc release_wires {block held names} {
    foreach name $names {
        set net [$block findNet $name]
        lassign [dict get $held $name] wire guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        odb::dbWire_attach $wire $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $term
        }
    }
}

# Nets named in the router's DRT-1231 messages (pin without access point)
proc unreachable_nets {block route_log} {
    set nets [dict create]
    foreach line [split $route_log \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s(),']+} $line] {
            set word [string trimright $word .:]
            set net [$block findNet $word]
            if {$net eq "NULL" && [set slash [string last / $word]] > 0} {
                set inst [$block findInst [string range $word 0 $slash-1]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word $slash+1 end]]
                    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
                }
            }
            set found [expr {$net eq "NULL" ? {} : [list $net]}]
            if {$net eq "NULL" && [set inst [$block findInst $word]] ne "NULL"} {
                set found [lmap iterm [$inst getITerms] { $iterm getNet }]
            }
            foreach net $found {
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return [dict keys $nets]
}

# Nets named as sources of the markers in the router's report
proc marker_nets {block report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set file [open $report]
    foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
        if {[string match net:* $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $name 1
        }
    }
    close $file
    return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------

# A plain detailed_route on the routed block rips up and reroutes every net
# in its first round. On d4 that reached 10% of the die after 7 minutes on
# 3 threads, for 689 changed nets (trial q4). With the unchanged nets held,
# pin access also skips their pins.

# The repair session destroyed the wires of every changed net, so the nets
# without wires are the ones to route.
set changed [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed [$net getName] 1
    }
}
set held [hold_wires $block $changed]
puts "eco: [dict size $held] nets held, [dict size $changed] to route, at [eco_minutes] min"

# The router can stop on a pin without access point (DRT-1231), on nets
# that the repair never touched, and a held net can leave a marker that
# only its own reroute clears. Such nets are released with their wires
# destroyed, and the route starts again.
#
# A marker against a held net stays through every round, since only the
# changed nets move. On d8 the first attempt stood at 90 markers from its
# 6th round to its 9th stubborn-tile round, where it ran out of memory
# (trial e2a). Every attempt but the last stops after its first ten rounds
# to name those nets, and the last runs to its end.
set route_attempts 3
set probe_rounds   10
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    set rounds [expr {$attempt < $route_attempts ? "-droute_end_iter $probe_rounds" : ""}]
    set failed [catch {
        tee -variable route_log "detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 $rounds"
    } message]
    set route_markers [expr {$failed ? -1 : [detailed_route_num_drvs]}]
    set blocked [unreachable_nets $block $route_log]
    if {!$failed && $route_markers > 0} {
        lappend blocked {*}[marker_nets $block $build_dir/eco_drc.rpt]
    }
    set blocked [lsort -unique $blocked]
    if {[llength $blocked] == 0 || $attempt == $route_attempts} {
        break
    }
    set released [lmap name $blocked { expr {[dict exists $held $name] ? $name : [continue]} }]
    release_wires $block $held $released
    set held [dict remove $held {*}$released]
    puts "eco: route $attempt, $route_markers markers, [llength $released] held nets released, wires of\
        [destroy_wires $block $blocked] destroyed"
    if {[llength $released] == 0} {
        set attempt [expr {$route_attempts - 1}]
    }
}
unset route_log
release_wires $block $held [dict keys $held]
if {$failed} {
    error "eco: detailed route failed after $attempt attempts: $message"
}
puts [format "eco: detailed route %.1f min, %d attempts, %d markers left" \
    [expr {([clock seconds] - $route_start) / 60.0}] $attempt $route_markers]
if {$route_markers != 0} {
    write_db $build_dir/eco_unfinished.odb
    error "eco: $route_markers markers left after $attempt attempts"
}
write_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc

extract_routed $build_dir/eco.spef
report_eco_figures eco_after
puts "eco_after: route markers $route_markers"
report_figures eco
check_slvt_share $block $slvt_share_max
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/eco_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_paths.rpt
puts "eco: route session [eco_minutes] min, peak memory [peak_memory] GB"
