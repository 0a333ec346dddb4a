# ============================================================================
# eco_vt.tcl : Vt-only repair on the last round's routed wires
# ============================================================================

# Each ECO round's route starts every signal net again from its guides
# (eco_route.tcl), so the figures after the last route differ from those
# that its repair read. Setup at SS moved from +0.5 to -12.1 ps over the
# route of run e6, and from +0.2 to -4.5 ps over the second route of e5,
# whose sign-off (s9) then read 2 slew misses at SS on one net left by that
# route. The Vt flavours of a cell share one layout (eco_steps.tcl), so
# this stage repairs what the last route left by Vt swaps alone, on that
# route's own extraction. It moves no cell and changes no wire, so the
# extraction stays the layout's own.

source flow/load.tcl
read_db $build_dir/eco2/eco.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/eco_common.tcl
source flow/eco_steps.tcl
source flow/eco_vt_steps.tcl

set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells

# The parasitics come before the SDC, so that the port budgets count from
# the register nearest the extracted mean clock arrival (see eco.tcl).
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco2/eco.spef
}
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_eco_figures eco_vt_before

set before      [eco_placement_snapshot $block]
set pins_before [eco_pin_snapshot $block]

# ----------------------------------------------------------------------------
# Vt swaps that keep the extraction
# ----------------------------------------------------------------------------

# Each swap keeps the net's extraction (eco_vt_steps.tcl).
set fastest_vt SL
set swapped_insts [dict create]

# Slew: the driver of each net over its limit
set report ""
foreach corner {slow fast} {
    append report [eco_rule_violators max_slew $corner]
}
dict for {name net} [eco_slew_drivers $block $report] {
    set inst [$block findInst $name]
    if {[eco_vt_target $inst] eq "NULL"} {
        puts "eco_vt: slew on $net, driver $name ([[$inst getMaster] getName]) left as it is"
        continue
    }
    eco_vt_swap $inst "slew on $net"
    puts "eco_vt: slew on $net, driver $name to $::fastest_vt"
}
report_eco_figures eco_vt_slew

# Setup: on the worst path to each failing endpoint, the combinational cell
# with the longest stage that is not yet in the fastest flavour, or, once
# every such cell has it, the capture or the launch register
# (eco_vt_steps.tcl), one a pass for each endpoint, until no endpoint fails
# or no cell is left. In v6 three endpoints stayed at -3.9 to -0.5 ps with
# every logic cell of their paths in SLVT. A
# swap rebuilds the cell's timing arcs, which leaves the pass's path ends
# stale, so each pass picks every cell before it swaps any.
set vt_passes 0
while {$vt_passes < 100} {
    set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $setup_margin_ps]
    if {[llength $path_ends] == 0} {
        break
    }
    incr vt_passes
    set worst [get_property [lindex $path_ends 0] slack]
    set picks [dict create]
    foreach path_end $path_ends {
        set inst [eco_vt_candidate $path_end]
        if {$inst eq "NULL"} {
            set inst [eco_vt_register_candidate $path_end]
        }
        if {$inst ne "NULL"} {
            dict set picks [$inst getName] "setup to [get_full_name [get_property $path_end endpoint]]"
        }
    }
    set endpoints [llength $path_ends]
    unset path_ends
    dict for {name why} $picks {
        eco_vt_swap [$block findInst $name] $why
    }
    puts [format "eco_vt: pass %d, %d endpoints under %.1f ps, worst %.1f ps, %d swaps" $vt_passes \
        $endpoints $setup_margin_ps $worst [dict size $picks]]
    if {[dict size $picks] == 0} {
        break
    }
}
report_eco_figures eco_vt_setup

# Setup, clock side: an endpoint that still fails has every cell of its
# path, and both its registers, in the fastest flavour. In v7 one endpoint
# stayed at -0.6 ps that way, with its launch clock at 355.3 ps, its capture
# clock at 273.6 ps and every clock buffer of both already SLVT. Its capture
# register's leaf buffer takes the next slower flavour, one step a pass,
# under the checks of eco_vt_leaf_swap (eco_vt_steps.tcl), which take the
# swap back if any register on that leaf loses its margin.
set leaf_passes 0
while {$leaf_passes < [llength $eco_vt_order]} {
    set endpoints [lmap path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $setup_margin_ps] { get_full_name [get_property $path_end endpoint] }]
    if {[llength $endpoints] == 0} {
        break
    }
    incr leaf_passes
    set kept 0
    foreach endpoint $endpoints {
        set line [eco_vt_leaf_swap $endpoint]
        puts "eco_vt: leaf pass $leaf_passes, $endpoint: $line"
        if {[string match "*, kept" $line]} {
            incr kept
        }
    }
    if {$kept == 0} {
        break
    }
}
report_eco_figures eco_vt_leaf

# Hold: a setup swap on a path that now fails hold is taken back
set back {}
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
            if {[dict exists $swapped_insts $inst_name] && [string match setup* [lindex [dict get $swapped_insts $inst_name] 2]]} {
                lappend back $inst_name
            }
        }
    }
}
set back [lsort -unique $back]
foreach inst_name $back {
    [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster [lindex [dict get $swapped_insts $inst_name] 0]]
    dict unset swapped_insts $inst_name
}
puts "eco_vt: [llength $back] setup swaps taken back for hold"

# Hold: the cell on the worst hold path with the most setup room at SS takes
# the slowest flavour, one a pass for each failing endpoint, while that
# room is at least 30 ps.
set slowest_vt R
set hold_setup_room_ps 30
set hold_passes 0
while {$hold_passes < 20} {
    set paths {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max 0] {
            lappend paths [get_full_name [get_property $path_end endpoint]] \
                [lmap point [get_property $path_end points] { get_property $point pin }]
        }
    }
    set endpoints [expr {[llength $paths] / 2}]
    if {$endpoints == 0} {
        break
    }
    set picks [dict create]
    foreach {endpoint pins} $paths {
        set inst [eco_vt_hold_candidate $pins $slowest_vt $hold_setup_room_ps]
        if {$inst ne "NULL"} {
            dict set picks [$inst getName] "hold to $endpoint"
        }
    }
    incr hold_passes
    dict for {name why} $picks {
        eco_vt_swap [$block findInst $name] $why $slowest_vt
    }
    puts [format "eco_vt: hold pass %d, %d endpoints under 0 ps, %d swaps" $hold_passes $endpoints [dict size $picks]]
    if {[dict size $picks] == 0} {
        break
    }
}
report_eco_figures eco_vt_hold

# Figures from a fresh read of the extraction and the SDC. After its hold
# swaps on e8's database the session read setup at -933.4 ps, where a new
# session on the written database read -24.1 ps (trial v2).
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco2/eco.spef
}
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_eco_figures eco_vt_after
set file [open $build_dir/eco_vt_swaps.txt w]
dict for {name record} $swapped_insts {
    puts $file "$name [join $record { | }]"
}
close $file

# ----------------------------------------------------------------------------
# The layout is unchanged
# ----------------------------------------------------------------------------

# Every cell keeps its layout, place and orientation, and every net its
# pins; only masters of one layout may differ.
set swapped [eco_vt_check_layout $block $before $pins_before]
puts "eco_vt: $swapped cells swapped to another Vt, no cell moved, no net changed"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $build_dir/eco_vt.odb
report_figures eco_vt
check_slvt_share $block $slvt_share_max
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/eco_vt_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_vt_paths.rpt
set file [open $build_dir/eco_vt_rules.rpt w]
foreach corner {slow fast} {
    puts $file "# max slew, $corner\n[eco_rule_violators max_slew $corner]"
    puts $file "# max capacitance, $corner\n[eco_rule_violators max_capacitance $corner]"
}
close $file
puts "eco_vt: session [eco_minutes] min, peak memory [peak_memory] GB"
