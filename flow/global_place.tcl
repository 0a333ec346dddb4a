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

# The pins are placed already. With -skip_io the placer also drops its
# timing-driven and routability-driven modes (runs r1 and r2).
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A synchronizer's first stage takes its D, within a few gates, from a
# register on another clock or from a reset pin.
proc first_stage {flop clock} {
    set front [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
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
                set clock_pin [$inst findITerm CLK]
                if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL"} {
                    if {[clock_source $clock_pin] ne $clock} {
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

# The clock gate that a register pin hangs behind, or "" where none lies
# between it and the clock port
proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc mean_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend scan_flops [list $clock [clock_gate [$inst findITerm CLK]]] $inst
}

# A clock's flops are walked one gate region at a time, from the scan pins
# on to the nearest region not yet visited, each region in serpentine order
# from the end nearer the last. The walk is then cut into chains of equal
# count. A hop between two gates' trees takes up their skew, and such hops
# gave the worst hold misses while the chains were cut in strips.
set dbu      [$block getDbUnitsPerMicron]
set band     [expr {round(8.0 * $dbu)}]
set scan_pin [lindex [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBoxes] 0]
set chains [dict create]
dict for {clock numbers} $scan_chains {
    set regions [dict create]
    dict for {key flops} $scan_flops {
        lassign $key name gate
        if {$name eq $clock} {
            dict set regions $gate $flops
        }
    }
    set here [list [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2}] [$scan_pin yMin]]
    set walk {}
    while {[dict size $regions]} {
        set nearest ""
        dict for {gate flops} $regions {
            set gap [distance $here [mean_centre $flops]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $gate
                set nearest_gap $gap
            }
        }
        set order [serpentine [dict get $regions $nearest] $band]
        if {[distance $here [centre [lindex $order end]]] < [distance $here [centre [lindex $order 0]]]} {
            set order [lreverse $order]
        }
        lappend walk {*}$order
        set here [centre [lindex $order end]]
        dict unset regions $nearest
    }
    set count [llength $numbers]
    set total [llength $walk]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        dict set chains [lindex $numbers $index] [lrange $walk $first $last]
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

# The flow's constraints hold scan_en at 0, so repair never sees its tree.
# The tree is planned here: a buffer at the pin, nodes of up to six children
# and leaves of up to 48 loads. Each node stands at the centre of its loads,
# which are halved along the longer side of their box in proportion to the
# leaf counts, and a hop longer than the step gets repeaters.
set db             [ord::get_db]
set enable_loads   48
set enable_fanout  6
set enable_step    [expr {round(60.0 * $dbu)}]
set enable_masters [dict create \
    trunk BUFx16f_ASAP7_75t_$vt_main \
    node  BUFx12f_ASAP7_75t_$vt_main \
    leaf  BUFx6f_ASAP7_75t_$vt_main]

proc enable_buffer {kind net point} {
    dict incr ::enable_counts $kind
    set index [dict get $::enable_counts $kind]
    set master [$::db findMaster [dict get $::enable_masters $kind]]
    set inst [odb::dbInst_create $::block $master scan_en_${kind}_$index]
    set out  [odb::dbNet_create $::block scan_en_${kind}_net_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $out
}

# Repeaters at even steps along an L path, east or west first
proc enable_repeaters {net from to} {
    lassign $from x0 y0
    lassign $to   x1 y1
    set length [distance $from $to]
    set stages [expr {($length + $::enable_step - 1) / $::enable_step}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        set run   [expr {min($along, abs($x1 - $x0))}]
        set rise  [expr {$along - $run}]
        set point [list [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}] [expr {$y0 + ($y1 >= $y0 ? $rise : -$rise)}]]
        set net [enable_buffer trunk $net $point]
    }
    return $net
}

# Loads are {x y iterm}. Each weight is a part's share of the leaves.
proc split_loads {loads weights} {
    if {[llength $weights] == 1} {
        return [list $loads]
    }
    set half   [expr {[llength $weights] / 2}]
    set first  [lrange $weights 0 $half-1]
    set second [lrange $weights $half end]
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set cut [expr {[llength $loads] * [tcl::mathop::+ {*}$first] / [tcl::mathop::+ {*}$weights]}]
    concat [split_loads [lrange $sorted 0 $cut-1] $first] [split_loads [lrange $sorted $cut end] $second]
}

proc enable_node {loads leaves net from} {
    set point [list [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}] \
        [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]]
    set net [enable_repeaters $net $from $point]
    if {$leaves == 1} {
        set out [enable_buffer leaf $net $point]
        foreach load $loads {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $out
        }
        return
    }
    set out [enable_buffer node $net $point]
    set capacity 1
    while {$capacity * $::enable_fanout < $leaves} {
        set capacity [expr {$capacity * $::enable_fanout}]
    }
    set count [expr {($leaves + $capacity - 1) / $capacity}]
    set weights {}
    for {set index 0} {$index < $count} {incr index} {
        lappend weights [expr {($index + 1) * $leaves / $count - $index * $leaves / $count}]
    }
    foreach part [split_loads $loads $weights] weight $weights {
        enable_node $part $weight $out $point
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_sinks {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_sinks [list {*}[centre [$iterm getInst]] $iterm]
    }
}
set enable_pin [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set enable_entry [list [expr {([$enable_pin xMin] + [$enable_pin xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + $dbu}]]
set enable_counts [dict create]
set enable_root [enable_buffer trunk $scan_enable $enable_entry]
enable_node $enable_sinks [expr {([llength $enable_sinks] + $enable_loads - 1) / $enable_loads}] $enable_root $enable_entry
puts "scan: scan_en reaches [llength $enable_sinks] loads through [dict get $enable_counts trunk] trunk,\
    [dict get $enable_counts node] node and [dict get $enable_counts leaf] leaf buffers"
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

# Slew in the scan_en tree, estimated with the enable free
proc pin_slew {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
unset_case_analysis [get_ports scan_en]
set worst [dict create buffer 0.0 load 0.0]
foreach net [$block getNets] {
    if {$net ne $scan_enable && ![string match scan_en_*_net_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [expr {[string match scan_en_* [[$iterm getInst] getName]] ? "buffer" : "load"}]
        dict set worst $kind [expr {max([dict get $worst $kind], [pin_slew $iterm])}]
    }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "scan: scan_en slew at most %.1f ps at a buffer and %.1f ps at a load" \
    [dict get $worst buffer] [dict get $worst load]]

write_db $build_dir/global_place.odb
