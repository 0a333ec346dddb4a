# ============================================================================
# global_place.tcl : global placement and scan chain stitching
# ============================================================================

source flow/load.tcl
read_db $build_dir/scan.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/clock_source.tcl
read_checked_sdc constraints/func.sdc
set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# One tie per load, since a shared tie that holds every macro's write mask
# is drawn to their centre of gravity, which lies in the keep-out.
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$vt_main/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$vt_main/H] 0]

global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage takes its D, within a few gates, from a
# register on another clock or from a reset pin.
proc first_stage {flop clock} {
    set front [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match rst_* [$bterm getName]]} {
                    return 1
                }
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                if {[[$inst getMaster] isSequential]} {
                    set clock_pin [$inst findITerm CLK]
                    if {$clock_pin ne "NULL" && [clock_source $clock_pin] ne $clock} {
                        return 1
                    }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of rows from south to north, walked east and west
# in turn
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend scan_flops $clock $inst
}

# A clock's flops are split into strips of equal count from west to east,
# one chain each.
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(8.0 * $dbu)}]
set chains [dict create]
dict for {clock numbers} $scan_chains {
    set keyed [lmap flop [dict get $scan_flops $clock] { list [lindex [centre $flop] 0] $flop }]
    set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set count [llength $numbers]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        dict set chains [lindex $numbers $index] [serpentine [lrange $flops $first $last] $band]
    }
}

# The synthesized driver of a tied scan output, and the tie behind it, keep
# driving the old net once the port has moved. Left in, write_verilog gives
# the port two drivers.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
        set driver [$term getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unloaded $input
    }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_main]
dict for {number flops} $chains {
    dict for {name numbers} $scan_chains {
        if {$number in $numbers} {
            set clock $name
        }
    }

    # No chain may end on a synchronizer's first stage, so such a flop is
    # moved back from the end.
    set end [expr {[llength $flops] - 1}]
    while {[first_stage [lindex $flops $end] $clock]} {
        incr end -1
    }
    if {$end != [llength $flops] - 1} {
        set flops [list {*}[lrange $flops 0 $end-1] {*}[lrange $flops $end+1 end] [lindex $flops $end]]
    }

    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The chain's output is driven by a buffer beside its last flop, in
    # place of the tie that held the port low.
    set port [$block findBTerm "scan_out\[$number\]"]
    set tied_net [$port getNet]
    set out_net [odb::dbNet_create $block "scan_out_$number"]
    $port connect $out_net
    remove_unloaded $tied_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan: chain $number on $clock, [llength $flops] flops"
}

# Ties left with no load after the scan outputs moved away
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, and repair_design stalls
# on a net of that size, so it is split here by location: a buffer for each
# bin of loads, placed at their centre and driven from the net.
proc split_by_bins {net bin master prefix} {
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        dict lappend groups [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
    }
    set index 0
    dict for {key loads} $groups {
        set buffer [odb::dbInst_create $::block $master ${prefix}_$index]
        set branch [odb::dbNet_create $::block ${prefix}_net_$index]
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    return $index
}

set scan_enable [[$block findBTerm scan_en] getNet]
set leaves   [split_by_bins $scan_enable [expr {round(16.0 * $dbu)}] [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_main] scan_en_leaf]
set branches [split_by_bins $scan_enable [expr {round(64.0 * $dbu)}] [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt_main] scan_en_branch]
puts "scan: scan_en reaches its loads through $branches branch and $leaves leaf buffers"
global_connect

# Legal already here, so that the floorplan check can be held at this stage
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constrained
estimate_parasitics -placement
report_figures global_place

write_db $build_dir/global_place.odb
