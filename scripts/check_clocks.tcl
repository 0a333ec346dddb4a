# ============================================================================
# check_clocks.tcl : clock tree, gating and Vt figures of a database
# ============================================================================

# Usage: CLOCK_DB=<db.odb> openroad -exit scripts/check_clocks.tcl

source flow/load.tcl
read_db $::env(CLOCK_DB)
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults 0

proc figure {name value unit limit pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} { incr ::faults }
    puts [format "%-4s %-46s %9s %-3s (limit %s)" $verdict $name $value $unit $limit]
}

proc fail {message} {
    puts "FAIL $message"
    incr ::faults
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set insertion_max_ps   350
set skew_max_ps        80
set trunk_max_ps       200
set trunk_spread_ps    25
set gated_share_min    0.90
set gate_count         9
set start_utilization  0.46

# A tree leaf drives a few tens of sinks. A larger clock net means that no
# tree is built there, and its ideal or estimated figures mean nothing.
set leaf_fanout_max    100

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Clock port of a pin and the clock gates on the way, through buffers and
# inverters. Returns {port gates}.
proc clock_source {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gates]
}

# Register and macro clock pins, as OpenSTA finds them, by clock port
set sinks [dict create]
set flops [dict create]
set gated [dict create]
set gates [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_source $iterm] port path
    if {$port eq ""} {
        fail "network: [get_full_name $pin] reaches no clock port"
        continue
    }
    dict lappend sinks $port $pin
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict incr flops $port
    if {[llength $path]} {
        dict incr gated $port
        foreach gate $path { dict set gates $port $gate 1 }
    }
}

foreach clock {clk_core clk_gl clk_ring} {
    if {![dict exists $sinks $clock]} {
        fail "network: no register clock pin reaches $clock"
    }
}

# Tree
set widest ""
set widest_count 0
set sink_nets [dict create]
foreach pin [concat {*}[dict values $sinks]] {
    dict set sink_nets [[sta::sta_to_db_pin $pin] getNet] 1
}
dict for {clock gate_set} $gates {
    foreach gate [dict keys $gate_set] { dict set sink_nets [[$gate findITerm CLK] getNet] 1 }
}
foreach net [dict keys $sink_nets] {
    set count [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$count > $widest_count} {
        set widest $net
        set widest_count $count
    }
}
if {$widest_count > $leaf_fanout_max} {
    fail "tree: clock net [$widest getName] drives $widest_count clock pins, so no clock tree is built"
}

# ----------------------------------------------------------------------------
# Timing of the network
# ----------------------------------------------------------------------------

# Slow corner late arrivals with the SDC's OCV derates. Skew is the spread
# of those arrivals over every sink of a domain, common path included.
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Extraction fills the database only, so the timer sees the wires once the
# SPEF is read back.
if {$routed} {
    set spef [file rootname $::env(CLOCK_DB)]_clocks.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    set_flow_rc
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "check_clocks: [file tail $::env(CLOCK_DB)], slow corner, $parasitics"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e6} {
        fail "timing: no clock arrival at [get_full_name $pin]"
        return 0.0
    }
    return $value
}

foreach clock {clk_core clk_gl clk_ring} {
    if {![dict exists $sinks $clock]} continue
    set arrivals [lmap pin [dict get $sinks $clock] { arrival $pin }]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    figure "$clock insertion delay" [format %.1f $latest] ps "$insertion_max_ps ps" [expr {$latest <= $insertion_max_ps}]
    figure "$clock skew ([llength $arrivals] sinks)" [format %.1f [expr {$latest - $earliest}]] ps "$skew_max_ps ps" \
        [expr {$latest - $earliest <= $skew_max_ps}]
}

# ----------------------------------------------------------------------------
# Trunk and gating of clk_core
# ----------------------------------------------------------------------------

set core_gates [expr {[dict exists $gates clk_core] ? [dict keys [dict get $gates clk_core]] : {}}]
if {[llength $core_gates] != $gate_count} {
    fail "gates: [llength $core_gates] clock gates on clk_core, not $gate_count"
}
set gate_pins [dict create]
foreach cell [get_cells * -filter "ref_name=~ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { dict set gate_pins [get_full_name $cell] $pin }
    }
}
set trunk {}
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $core_gates] {
    set name [string map {\\ {}} [$gate getName]]
    set latency [arrival [dict get $gate_pins $name]]
    set driver [get_pins -of_objects [get_nets -of_objects [dict get $gate_pins $name]] -filter "direction==output"]
    if {$routed && $latency <= [arrival $driver]} {
        fail "parasitics: no wire delay from [get_full_name $driver] to $name"
    }
    lappend trunk $latency
    figure "trunk latency $name" [format %.1f $latency] ps "$trunk_max_ps ps" [expr {$latency <= $trunk_max_ps}]
}
if {[llength $trunk]} {
    set spread [expr {[tcl::mathfunc::max {*}$trunk] - [tcl::mathfunc::min {*}$trunk]}]
    figure "trunk spread" [format %.1f $spread] ps "$trunk_spread_ps ps" [expr {$spread <= $trunk_spread_ps}]
}

# Trunk plan as built: the buffers from the clock port to each gate, with
# their positions, and the gate's latency
proc place_of {inst} {
    set box [$inst getBBox]
    format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc branch_chain {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}
if {[info exists ::env(TRUNK_PLAN)] && [llength $trunk]} {
    set rows {}
    foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $core_gates] latency $trunk {
        set chain [branch_chain $gate]
        set buffers [lmap inst $chain { format "%s %s" [$inst getName] [place_of $inst] }]
        lappend rows [list [string map {\\ {}} [$gate getName]] [place_of $gate] [llength $chain] [join $buffers ", "] [format %.1f $latency]]
    }
    set out [open $::env(TRUNK_PLAN) w]
    puts $out ".. Generated by scripts/check_clocks.tcl from [file tail $::env(CLOCK_DB)]; slow corner, $parasitics, with the SDC's derates."
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    puts $out "   * - Gate\n     - Position (um)\n     - Buffers\n     - Buffer chain from clk_core, position (um)\n     - Latency (ps)"
    foreach row $rows {
        lassign $row name position count buffers latency
        puts $out "   * - $name\n     - $position\n     - $count\n     - $buffers\n     - $latency"
    }
    puts $out ""
    puts $out [format "Latest gate %.1f ps, spread %.1f ps." [tcl::mathfunc::max {*}$trunk] $spread]
    close $out
}

set core_flops [expr {[dict exists $flops clk_core] ? [dict get $flops clk_core] : 0}]
set core_gated [expr {[dict exists $gated clk_core] ? [dict get $gated clk_core] : 0}]
if {$core_flops == 0} {
    fail "gates: no clk_core flops"
} else {
    set share [expr {double($core_gated) / $core_flops}]
    figure "gated share ($core_gated of $core_flops)" [format %.1f [expr {100 * $share}]] % \
        "at least [expr {round(100 * $gated_share_min)}]%" [expr {$share >= $gated_share_min}]
}

# ----------------------------------------------------------------------------
# Vt and utilization
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
figure "SLVT share ($slvt of $cells cells)" [format %.1f [expr {100 * $share}]] % "[expr {round(100 * $slvt_share_max)}]%" \
    [expr {$share <= $slvt_share_max}]

set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set free [expr {$free - max($width, 0) * double(max($height, 0)) / ($dbu * $dbu)}]
}
set start_property [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_property eq "NULL"} {
    fail "utilization: the database has no start_cell_area"
} else {
    set start [expr {([$start_property getValue] + $macro_area) / $free}]
    figure "utilization at the floorplan" [format %.1f [expr {100 * $start}]] % \
        "[expr {round(100 * $start_utilization)}]% within 0.5" [expr {abs($start - $start_utilization) <= 0.005}]
}
puts [format "     %-46s %9.1f %%" "utilization as built" [expr {100 * ($cell_area + $macro_area) / $free}]]

if {$faults} {
    puts "check_clocks: $faults faults"
    exit 1
}
puts "check_clocks: passed"
