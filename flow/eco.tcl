# ============================================================================
# eco.tcl : timing repair and incremental route on the routed block
# ============================================================================

source flow/load.tcl
read_db $build_dir/routed.odb
source flow/checks.tcl
source flow/figures.tcl
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

set setup_iterations 600
set route_iterations 5
set fill_cells       [list DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Worst slack at each corner and the slew and capacitance misses
set eco_start [clock seconds]
proc report_eco_figures {stage} {
    puts [format "%s: %.1f min" $stage [expr {([clock seconds] - $::eco_start) / 60.0}]]
    foreach corner {slow fast} {
        puts [format "%s: %-4s setup WNS %8.1f ps  hold WNS %8.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner
        set slews [regexp -all {VIOLATED} [sta::redirect_string_end]]
        sta::redirect_string_begin
        report_check_types -max_capacitance -violators -scenes $corner
        set caps [regexp -all {VIOLATED} [sta::redirect_string_end]]
        puts [format "%s: %-4s max slew misses %6d  max capacitance misses %5d" $stage $corner $slews $caps]
    }
}

# Parasitics of the routed wires, one extraction read at both corners
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The Vt flavours of a cell share one layout, so a Vt swap needs neither a
# move nor new wires.
proc layout_of {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}
}

# Layout, origin, status and signal nets of every placed cell
proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" || [$net isSpecial] ? [continue] : [$net getName]}
        }]
        dict set snapshot [$inst getName] [list [layout_of $inst] [$inst getOrigin] \
            [$inst getPlacementStatus] $nets]
    }
    return $snapshot
}

# ----------------------------------------------------------------------------
# Parasitics and figures before repair
# ----------------------------------------------------------------------------

extract_routed $build_dir/routed.spef
report_eco_figures eco_before
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/eco_before_hold.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The fill is taken out so that new and resized cells find free sites, and
# comes back after legalization.
remove_fillers
set before [placement_snapshot $block]

global_route -start_incremental

# Nets that repair changes get placement estimates, and all others keep
# their extracted parasitics. Global-route estimates stop repair_design
# (RSZ-0074), since the routes rebuilt from the stored guides miss pins.
est::set_parasitics_src placement

# The scan_en tree is constant under the functional case analysis, so
# repair_design would pass it by, while its slew limit still holds. In
# sign-off s2, 15,546 of the 31,900 slew misses at SS were scan enable pins.
# The case is lifted while the design rules are repaired. The clock gates'
# enable pins are among its loads, and a dont_touch load stops the repair
# (RSZ-3006), so the gates are free for this step only. repair_design passes
# clock nets by, so their outputs stay as they are.
set clock_gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch] ? $inst : [continue]}
}]
foreach inst $clock_gates {
    $inst setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach inst $clock_gates {
    $inst setDoNotTouch 1
}
report_eco_figures eco_design

# The worst hold paths are the scan-in hops between port regions, whose
# clocks arrive up to 220 ps apart. Hold goes first, so that setup repair
# sees the buffers on those hops, and once more after setup repair.
repair_timing -hold -hold_margin $hold_margin_ps
report_eco_figures eco_hold

# Setup repair sizes and swaps Vt only, without clock reconvergence
# credit as in the tree stage. On the routed block repair_timing takes new
# nets' parasitics from routes rebuilt out of the stored guides, and
# removing a buffer stopped it there (GRT-0703). The bound ends it while
# the older RTL still misses by far.
set ::sta_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes \
    -max_iterations $setup_iterations -skip_buffer_removal -skip_buffering -skip_gate_cloning
set ::sta_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin_ps
report_eco_figures eco_setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move.
# Mirroring is left out, since it would flip unchanged cells too.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [layout_of $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed_cells $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "eco: [llength $changed_cells] new or resized cells"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net is rerouted when one of its cells is new, resized or moved, or when
# its pins changed. Nets of removed cells count as changed too.
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" || [$net isSpecial] ? [continue] : [$net getName]}
    }]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master origin status old_nets
        if {$master eq [layout_of $inst] && $origin eq [$inst getOrigin] && $nets eq $old_nets} {
            continue
        }
        foreach net $old_nets {
            dict set changed_nets $net 1
        }
    }
    foreach net $nets {
        dict set changed_nets $net 1
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex $entry 3] {
            dict set changed_nets $net 1
        }
    }
}
set destroyed 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $changed_nets] changed nets, wires of $destroyed destroyed"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The gaps are filled again ahead of routing, so that the router sees the
# fill as it did in the first detailed route.
set fill_masters {}
foreach vt [list $vt_main {*}$vt_repair] {
    lappend fill_masters {*}[lmap cell $fill_cells { expr {"${cell}_ASAP7_75t_$vt"} }]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Each global_route call sets its own rounds. Without them the default of
# 50 applies, and trial 5 was still routing after 20 minutes against the
# overflow that the first global route accepted after 12.
global_route -end_incremental -congestion_iterations 12 -allow_congestion -verbose
write_db $build_dir/eco_placed.odb

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations left"

# ----------------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------------

extract_routed $build_dir/eco.spef
report_eco_figures eco_after
report_figures eco
check_slvt_share $block $slvt_share_max
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/eco_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_paths.rpt

write_db $build_dir/eco.odb
