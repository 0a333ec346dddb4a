# ============================================================================
# clock_tree.tcl : clk_core trunk, clock trees and post-tree repair
# ============================================================================

source flow/load.tcl
read_db $build_dir/placed.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/padding.tcl
read_checked_sdc constraints/func.sdc
set_flow_rc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $dont_use_lib_cells
pad_crossbar $block
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set trunk_master    BUFx16f_ASAP7_75t_$clock_vt
set delay_master    BUFx4_ASAP7_75t_$clock_vt
set trunk_step      90.0
set trunk_tolerance 12.0
set trunk_spread    20.0
set delay_step      25.0
set tree_spread     25.0
set tree_buffers    [list BUFx12f_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# A buffer at (x, y) in dbu whose input is net and whose output is a new
# net named after it. The loads stay where they are. The net must not take
# the buffer's own name, which Verilog readers refuse.
proc new_buffer {name master net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set out  [odb::dbNet_create $::block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $out
}

# Put a buffer between a net's driver and all of its loads.
proc insert_stage {name master net x y} {
    set loads [loads_of $net]
    set out [new_buffer $name $master $net $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    return $out
}

# Buffers at even steps along an L path, first east or west, then north
# or south. Each stands at the end of its step, the last one at the end
# point, or with lead 1 at the start of its step, the first one at the
# start point.
proc buffer_chain {prefix master net from to stages {lead 0}} {
    lassign $from x0 y0
    lassign $to   x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * ($stage - $lead) / double($stages)}]
        set run   [expr {min($along, abs($x1 - $x0))}]
        set x [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}]
        set rise  [expr {$along - $run}]
        set y [expr {$y0 + ($y1 >= $y0 ? $rise : -$rise)}]
        set net [new_buffer ${prefix}_$stage $master $net $x $y]
    }
    return $net
}

# Late rising arrival (ps) of clock at a pin, slow corner
proc pin_latency {iterm clock} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set worst ""
    dict for {key seconds} $times {
        lassign $key name corner edge
        if {$name eq $clock && $corner eq "slow" && $edge eq "rise"} {
            set worst [expr {$seconds * 1e12}]
        }
    }
    return $worst
}

# Registers below each root net, through buffers and inverters, as a dict
# {root {leaf nets}} and a list of register clock pins
proc tree_leaves {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set register 0
            foreach iterm [loads_of $current] {
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                    foreach term [[$iterm getInst] getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend next [$term getNet]
                        }
                    }
                } elseif {[$master isSequential]} {
                    set register 1
                }
            }
            if {$register} {
                lappend leaves $current
            }
        }
        set front $next
    }
    return $leaves
}

proc register_pins {net} {
    set pins {}
    foreach leaf [tree_leaves $net] {
        foreach iterm [loads_of $leaf] {
            if {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Centre of the bounding box of some pins
proc pins_centre {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the register files on a macro tree of their
# own, clocked well apart from the flops beside them. Their clock pins are
# taken off here and hung on the register tree of the same net afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $macro_clocks] register file clock pins taken off"

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

set core_net [[$block findBTerm clk_core] getNet]
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set free_pins [lmap iterm [loads_of $core_net] { expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
if {[llength $gates] != 9} {
    error "clock_tree: expected nine clock gates, found [llength $gates]"
}
foreach gate $gates {
    if {[[$gate findITerm CLK] getNet] ne $core_net} {
        error "clock_tree: [$gate getName] is not clocked from clk_core"
    }
}

# Each gate moves to the centre of its registers' bounding box, where the
# tree builder puts the root of the tree below it. Left beside its enable
# logic, a gate sent its clock up to 93 um back to that root. The gates are
# then fixed, since legalisation after the trunk moved them by up to a row
# and spread their latency by 47 ps.
foreach gate $gates {
    lassign [pins_centre [loads_of [[$gate findITerm GCLK] getNet]]] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate $gates {
    $gate setPlacementStatus FIRM
}

# Branch targets: the nine gates and the free-running registers
set targets {}
set index 0
foreach gate $gates {
    dict set targets $index [list [iterm_centre [$gate findITerm CLK]] [list [$gate findITerm CLK]]]
    incr index
}
set free_count [llength $free_pins]
if {$free_count} {
    dict set targets free [list [pins_centre $free_pins] $free_pins]
}

# Entry just inside the core above the pin, then north and west to the
# centre of the targets
set core [$block getCoreArea]
set core_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box  [lindex [$core_pin getBoxes] 0]
set entry [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + $dbu}]]
set xs [lmap target [dict values $targets] { lindex $target 0 0 }]
set ys [lmap target [dict values $targets] { lindex $target 0 1 }]
set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set step [expr {$trunk_step * $dbu}]

set entry_loads [loads_of $core_net]
set trunk_net [new_buffer clock_trunk_entry $trunk_master $core_net {*}$entry]
foreach iterm $entry_loads {
    $iterm disconnect
}
set length [expr {abs([lindex $centre 0] - [lindex $entry 0]) + abs([lindex $centre 1] - [lindex $entry 1])}]
set stages [expr {max(1, int(ceil($length / $step)))}]
# North first: the entry sits against the egress row and the keep-out.
set corner_point [list [lindex $entry 0] [lindex $centre 1]]
set rise [expr {abs([lindex $centre 1] - [lindex $entry 1])}]
set north_stages [expr {max(1, int(round($stages * $rise / $length)))}]
set trunk_net [buffer_chain clock_trunk_north $trunk_master $trunk_net $entry $corner_point $north_stages]
set trunk_net [buffer_chain clock_trunk_west  $trunk_master $trunk_net $corner_point $centre [expr {max(1, $stages - $north_stages)}]]

# Each branch gets the same number of buffers, so that the near gates are
# not early. Each branch buffer stands at the start of its step and drives
# the wire ahead of it. With the buffer at the gate, the centre buffer drove
# every branch's wire (62 fF on p5) and the branch buffers nothing, and the
# far gates were reached at 200 ps before any balance.
set branch_stages 1
dict for {key target} $targets {
    lassign [lindex $target 0] x y
    set length [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    set branch_stages [expr {max($branch_stages, int(ceil($length / $step)))}]
}

set branch_nets [dict create]
dict for {key target} $targets {
    lassign $target point pins
    set net [buffer_chain clock_branch_$key $trunk_master $trunk_net $centre $point $branch_stages 1]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    dict set branch_nets $key $net
}
set tap_net [dict get $branch_nets free]
puts [format "clock_tree: trunk of %d stages to (%.1f, %.1f), %d on each branch, %d free-running registers" \
    $stages [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] $branch_stages $free_count]

# Clock nets get wire estimates only while propagated.
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------------

# An early gate gets one or two buffers in front of its clock pin, chosen
# so that their delay comes nearest its deficit to the latest gate without
# passing the latest by more than the overshoot. The cells took 17.8 to
# 27.5 ps there on p5, in steps of 0.4 to 2.7 ps, and each cell's delay at
# each early gate is measured first, with one of it in front of every
# early gate. A fixed BUFx2 of about 24 ps for every gate over the
# tolerance pushed the latest gate up a round at a time, from 200.3 to
# 223.8 ps on p5.
set balance_masters [lmap size {6f 3 2 5 8 4} { string cat BUFx $size _ASAP7_75t_$clock_vt }]
set trunk_overshoot 2.0

proc gate_latencies {gates} {
    set latencies [dict create]
    foreach gate $gates {
        dict set latencies $gate [pin_latency [$gate findITerm CLK] clk_core]
    }
    return $latencies
}

# Take out a buffer that insert_stage put in
proc remove_stage {inst} {
    set net [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [loads_of $out] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

for {set round 0} {$round < 4} {incr round} {
    set latencies [gate_latencies $gates]
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $latencies]]}]
    set early [dict filter $latencies script {gate latency} { expr {$latest - $latency > $trunk_tolerance} }]
    if {$spread <= $trunk_spread || ![dict size $early]} {
        puts [format "clock_tree: balance round %d, latest gate %.1f ps, spread %.1f ps, balanced" $round $latest $spread]
        break
    }

    # Delay of each cell at each early gate
    set added [dict create]
    foreach master $balance_masters {
        set probes {}
        foreach gate [dict keys $early] {
            set clock_pin [$gate findITerm CLK]
            set name clock_probe_[lsearch $gates $gate]
            insert_stage $name $master [$clock_pin getNet] {*}[iterm_centre $clock_pin]
            lappend probes [$block findInst $name]
        }
        estimate_parasitics -placement
        dict for {gate latency} $early {
            dict set added $gate $master [expr {[pin_latency [$gate findITerm CLK] clk_core] - $latency}]
        }
        foreach probe $probes {
            remove_stage $probe
        }
    }

    dict for {gate cells} $added {
        puts "clock_tree: balance round $round, [$gate getName] [join [lmap {master delay} $cells {
            format "%s %.1f" [lindex [split $master _] 0] $delay }] ", "] ps"
    }

    # One or two cells a gate, the most delay that fits
    set placed 0
    dict for {gate latency} $early {
        set limit [expr {$latest - $latency + $trunk_overshoot}]
        set best {}
        set best_delay 0.0
        foreach first $balance_masters {
            set delay [dict get $added $gate $first]
            if {$delay <= $limit && $delay > $best_delay} {
                set best [list $first]
                set best_delay $delay
            }
            foreach second $balance_masters {
                set delay [expr {[dict get $added $gate $first] + [dict get $added $gate $second]}]
                if {$delay <= $limit && $delay > $best_delay} {
                    set best [list $first $second]
                    set best_delay $delay
                }
            }
        }
        set index [lsearch $gates $gate]
        foreach master $best {
            set clock_pin [$gate findITerm CLK]
            insert_stage clock_balance_${round}_${index}_$placed $master [$clock_pin getNet] {*}[iterm_centre $clock_pin]
            incr placed
        }
        if {[llength $best]} {
            puts [format "clock_tree: balance round %d, %s %.1f ps early, %s for %.1f ps" $round [$gate getName] \
                [expr {$latest - $latency}] [join [lmap master $best { lindex [split $master _] 0 }] " and "] $best_delay]
        }
    }
    puts [format "clock_tree: balance round %d, latest gate %.1f ps, spread %.1f ps, %d cells placed" $round $latest $spread $placed]
    if {$placed} {
        detailed_placement
    }
    estimate_parasitics -placement
    if {!$placed} break
}

# Trunk rule and freeze
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2} -width {M6 *1 M7 *1}
set trunk_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|branch|balance)_} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    set net [[$inst findITerm Y] getNet]
    if {$net ne $tap_net} {
        lappend trunk_nets $net
    }
}
lappend trunk_nets $core_net
foreach net $trunk_nets {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every gate's net and the free-running tap are listed, so that the trunk
# above them is kept and every gated branch gets a tree.
set roots [dict create]
foreach gate $gates {
    dict set roots [[$gate findITerm GCLK] getNet] clk_core
}
dict set roots $tap_net clk_core
dict set roots [[$block findBTerm clk_gl] getNet] clk_gl
dict set roots [[$block findBTerm clk_ring] getNet] clk_ring

clock_tree_synthesis -clk_nets [join [lmap net [dict keys $roots] { $net getName }] " "] \
    -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 -balance_levels \
    -apply_ndr none

# Register files hang on the tree of their own net, each on a buffer of its
# own beside the macro. On the nearest leaf, a register file came up to
# 90 ps after the registers beside it. The buffer is fed from the tree net
# whose arrival, with the wire to the macro, comes nearest the mean arrival
# at the leaf buffers' inputs. A register file on clk_core itself goes to
# the free-running tap.
proc tree_feeds {net clock} {
    set inputs {}
    set feeds {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set driver [driver_of $current]
            set children {}
            foreach iterm [loads_of $current] {
                if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend children $out
                }
            }
            if {$driver ne "" && [llength $children]} {
                set arrival [pin_latency $driver $clock]
                lappend feeds [list $current {*}[iterm_centre $driver] $arrival]
                foreach child $children {
                    if {[llength [register_loads $child]]} {
                        lappend inputs $arrival
                    }
                }
            }
            lappend next {*}$children
        }
        set front $next
    }
    list [mean $inputs] $feeds
}

proc register_loads {net} {
    lmap iterm [loads_of $net] { expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]} }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set wire_ps_per_dbu [expr {0.5 / $dbu}]
set tree_targets [dict create]
set macro_buffers [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net
    if {$net eq $core_net} {
        set net $tap_net
    }
    set key [list [[$iterm getInst] getName] [$net getName]]
    if {![dict exists $macro_buffers $key]} {
        if {![dict exists $tree_targets $net]} {
            dict set tree_targets $net [tree_feeds $net [dict get $roots $net]]
        }
        lassign [dict get $tree_targets $net] target feeds
        lassign [iterm_centre $iterm] px py
        set best ""
        set miss ""
        foreach feed $feeds {
            lassign $feed feed_net fx fy arrival
            set off [expr {abs($arrival + $wire_ps_per_dbu * (abs($fx - $px) + abs($fy - $py)) - $target)}]
            if {$best eq "" || $off < $miss} {
                set best $feed_net
                set miss $off
                set best_x $fx
                set best_y $fy
            }
        }
        if {$best eq ""} {
            error "clock_tree: no register tree below [$net getName] for [[$iterm getInst] getName]"
        }

        # A head buffer beside the feed's driver takes the long wire to the
        # macro off the tree net. Hung straight on the feed, that wire
        # loaded the tree, and moving it to another feed in trial m2 shifted
        # the earliest registers by 20 to 25 ps.
        set index [dict size $macro_buffers]
        set head [new_buffer clock_macro_head_$index [lindex $tree_buffers 0] $best $best_x $best_y]
        dict set macro_buffers $key [new_buffer clock_macro_$index [lindex $tree_buffers 0] $head $px $py]
    }
    $iterm connect [dict get $macro_buffers $key]
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# The tree builder balances no gated branch against another, and the
# free-running registers miss the gate's delay. A root whose registers'
# mean arrival is early gets a buffer right behind its gate or tap, which
# keeps the trunk's spread at the gate clock pins as it is. A buffer adds
# 25 to 40 ps, and a root gets as many as fit in its gap to the latest, so
# that no root passes the latest.
proc mean_latency {pins clock} {
    mean [lmap iterm $pins { set value [pin_latency $iterm $clock]; expr {$value eq "" ? [continue] : $value} }]
}
set tree_roots [dict create]
foreach gate $gates {
    dict set tree_roots [lsearch $gates $gate] [[$gate findITerm GCLK] getNet]
}
dict set tree_roots free $tap_net
set root_pins [dict map {key net} $tree_roots { register_pins $net }]
for {set round 0} {$round < 8} {incr round} {
    set means [dict map {key pins} $root_pins { mean_latency $pins clk_core }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock_tree: tree round $round, register means [dict map {key value} $means { format %.1f $value }]"
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
    if {$spread <= $tree_spread} break
    set early 0
    dict for {key value} $means {
        set count [expr {int(($latest - $value) / $delay_step)}]
        for {set stage 0} {$stage < $count} {incr stage} {
            set net [dict get $tree_roots $key]
            dict set tree_roots $key [insert_stage clock_delay_${round}_${stage}_$key $delay_master $net {*}[iterm_centre [driver_of $net]]]
        }
        incr early [expr {$count > 0}]
    }
    if {!$early} break
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A register on a link port's path must see its clock within 50 ps of the
# mean arrival over all registers, which the port budgets count from, but
# the tree below a gate spans its port's whole region. A late one is hung
# on a buffer of its own, fed from the net of its own tree whose arrival
# comes nearest the mean less a leaf buffer's delay. An early one gets a
# delay buffer in front of its clock pin.
set port_window  35.0
set port_master  BUFx4_ASAP7_75t_$clock_vt

# Clock pins of the registers that a port reaches through logic alone
proc port_registers {block pattern} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![string match $pattern [$bterm getName]] || $net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set seen [dict create]
        set front [list $net]
        while {[llength $front]} {
            set next {}
            foreach current $front {
                if {[dict exists $seen $current]} continue
                dict set seen $current 1
                foreach iterm [$current getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                    if {[$master isSequential]} {
                        dict set found [$inst findITerm CLK] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    dict keys $found
}

proc port_outliers {pins mean window} {
    set late {}
    set early {}
    foreach iterm $pins {
        set arrival [pin_latency $iterm clk_core]
        if {$arrival eq ""} continue
        if {$arrival > $mean + $window} {
            lappend late [list $iterm $arrival]
        } elseif {$arrival < $mean - $window} {
            lappend early [list $iterm $arrival]
        }
    }
    list $late $early
}

set root_of [dict create]
dict for {key pins} $root_pins {
    foreach iterm $pins {
        dict set root_of $iterm $key
    }
}
set port_pins [lmap iterm [port_registers $block lnk*] { expr {[dict exists $root_of $iterm] ? $iterm : [continue]} }]
set core_mean [mean_latency [concat {*}[dict values $root_pins]] clk_core]
lassign [port_outliers $port_pins $core_mean $port_window] late early
puts [format "clock_tree: %d port registers, mean arrival %.1f ps, %d late and %d early by over %.0f ps" \
    [llength $port_pins] $core_mean [llength $late] [llength $early] $port_window]

set port_feeds [dict create]
set index 0
foreach entry $late {
    lassign $entry iterm arrival
    set key [dict get $root_of $iterm]
    if {![dict exists $port_feeds $key]} {
        set root_mean [mean_latency [dict get $root_pins $key] clk_core]
        lassign [tree_feeds [dict get $tree_roots $key] clk_core] leaf_inputs feeds
        dict set port_feeds $key [list [expr {$root_mean - $leaf_inputs}] $feeds]
    }
    lassign [dict get $port_feeds $key] leaf_delay feeds
    lassign [iterm_centre $iterm] px py
    set best ""
    set miss ""
    foreach feed $feeds {
        lassign $feed feed_net fx fy feed_arrival
        set off [expr {abs($feed_arrival + $wire_ps_per_dbu * (abs($fx - $px) + abs($fy - $py)) + $leaf_delay - $core_mean)}]
        if {$best eq "" || $off < $miss} {
            set best $feed_net
            set miss $off
        }
    }
    $iterm disconnect
    $iterm connect [new_buffer clock_port_[incr index] $port_master $best $px $py]
}
foreach entry $early {
    lassign $entry iterm arrival
    set net [new_buffer clock_port_[incr index] $port_master [$iterm getNet] {*}[iterm_centre $iterm]]
    $iterm disconnect
    $iterm connect $net
}
detailed_placement
estimate_parasitics -placement
lassign [port_outliers $port_pins $core_mean 50.0] late early
puts [format "clock_tree: %d port buffers, %d port registers left late and %d early by over 50 ps" \
    $index [llength $late] [llength $early]]

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# The tree builder can hang an outlying register straight on a branch net
# that feeds leaf buffers. In c16 it put
# input_ports[2].port.link_side.in_flit[6]_reg on clknet_4_5_0, 68 um from
# the net's driver, and s14 read 79.7 ps of clock-pin slew there at TT
# against 60 ps. Each such register gets a buffer of its own beside it, on
# the same net, as the registers behind a leaf buffer have. The routed
# block must not get it later, since a new pin on a branch net reroutes
# that net (run e8).
set branch_registers {}
foreach net [$block getNets] {
    set loads [loads_of $net]
    if {![llength [lmap iterm $loads { expr {[string match clkbuf_* [[$iterm getInst] getName]] ? 1 : [continue]} }]]} continue
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend branch_registers $iterm
        }
    }
}
set index 0
foreach iterm $branch_registers {
    set net [new_buffer clock_branch_leaf_[incr index] $port_master [$iterm getNet] {*}[iterm_centre $iterm]]
    $iterm disconnect
    $iterm connect $net
}
puts "clock_tree: [llength $branch_registers] registers on branch nets, each given a buffer: [lmap iterm $branch_registers { [$iterm getInst] getName }]"
if {[llength $branch_registers]} {
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Wide feeds of late leaves
# ----------------------------------------------------------------------------

# On the sixth build's final database (v5, scripts/clock_path.tcl) each of
# clk_core's fifteen latest leaves hung on one of three fourth-level
# buffers of port 2's tree, each driving 8 to 13 leaf buffers over 70 to
# 94 um, and that stage took about 60 ps against about 28 ps for every
# other stage on the path. A net that feeds leaf buffers, spans over
# feed_span_um from its driver and carries a leaf within feed_window_ps of
# its clock's latest register is split at the median load along its wider
# side. The half farther from the driver gets a copy of the driver on the
# same input net, halfway between the driver and the centre of that half,
# so each driver sees half the loads and the copy's wire to its half is
# shorter than the driver's was.
set feed_span_um   50.0
set feed_window_ps 15.0
set feed_min_loads 4
set feed_copies    0
for {set round 0} {$round < 3} {incr round} {
    set feed_latest [dict create]
    set clock_latest [dict create]
    dict for {net clock} $roots {
        foreach leaf [tree_leaves $net] {
            set driver [driver_of $leaf]
            if {$driver eq ""} continue
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set high ""
            foreach iterm [register_loads $leaf] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                set value [pin_latency $iterm $clock]
                if {$value ne "" && ($high eq "" || $value > $high)} {
                    set high $value
                }
            }
            if {$high eq ""} continue
            set feed [$input getNet]
            if {![dict exists $feed_latest $feed] || $high > [lindex [dict get $feed_latest $feed] 1]} {
                dict set feed_latest $feed [list $clock $high]
            }
            if {![dict exists $clock_latest $clock] || $high > [dict get $clock_latest $clock]} {
                dict set clock_latest $clock $high
            }
        }
    }

    set changed {}
    dict for {feed entry} $feed_latest {
        lassign $entry clock high
        if {$high < [dict get $clock_latest $clock] - $feed_window_ps} continue
        set driver [driver_of $feed]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set loads [loads_of $feed]
        if {[llength $loads] < $feed_min_loads} continue
        lassign [iterm_centre $driver] dx dy
        set span 0
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [iterm_centre $iterm] x y
            lappend xs $x
            lappend ys $y
            set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$span <= $feed_span_um * $dbu} continue
        set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set order [lsort -integer -indices [expr {$wide_x ? $xs : $ys}]]
        set half [expr {[llength $loads] / 2}]
        set low_loads  [lmap index [lrange $order 0 [expr {$half - 1}]] { lindex $loads $index }]
        set high_loads [lmap index [lrange $order $half end] { lindex $loads $index }]
        set distances {}
        foreach group [list $low_loads $high_loads] {
            lassign [pins_centre $group] x y
            lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
        }
        set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? $high_loads : $low_loads}]
        lassign [pins_centre $far] far_x far_y
        set inst [$driver getInst]
        set copy [new_buffer clock_feed_copy_[incr feed_copies] [[$inst getMaster] getName] \
            [[$inst findITerm A] getNet] [expr {($dx + $far_x) / 2}] [expr {($dy + $far_y) / 2}]]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy
        }
        lappend changed [list [$feed getName] [format %.1f $high] [format %.1f [expr {$span / double($dbu)}]] [llength $far]]
    }
    puts "clock_tree: wide feed round $round, latest [dict map {clock value} $clock_latest { format %.1f $value }], [llength $changed] feeds split: $changed"
    if {![llength $changed]} break
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# Skew counts from a clock's earliest register, and the tree builder leaves
# some whole leaves early inside a gate's tree. On the fifth build's tree
# stage clk_core's registers spread from 278.7 to 363.9 ps, with its skew
# limit at 80 ps. A leaf whose earliest register comes more than the target
# before its clock's latest gets a delay buffer in front of its own buffer,
# as long as its latest register stays short of the clock's latest. The
# target leaves 8 ps for what routing adds.
set leaf_skew_ps   72.0
set leaf_delay_ps  28.0
set leaf_delays    0
for {set round 0} {$round < 4} {incr round} {
    set leaf_spans [dict create]
    set clock_latest [dict create]
    dict for {net clock} $roots {
        foreach leaf [tree_leaves $net] {
            set values {}
            foreach iterm [register_loads $leaf] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                set value [pin_latency $iterm $clock]
                if {$value ne ""} {
                    lappend values $value
                }
            }
            if {![llength $values]} continue
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            dict set leaf_spans $leaf [list $clock $low $high]
            if {![dict exists $clock_latest $clock] || $high > [dict get $clock_latest $clock]} {
                dict set clock_latest $clock $high
            }
        }
    }

    set changed 0
    dict for {leaf span} $leaf_spans {
        lassign $span clock low high
        set latest [dict get $clock_latest $clock]
        if {$latest - $low <= $leaf_skew_ps || $high + $leaf_delay_ps > $latest} continue
        set driver [driver_of $leaf]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set input [[$driver getInst] findITerm A]
        set delayed [new_buffer clock_leaf_delay_[incr leaf_delays] $delay_master [$input getNet] {*}[iterm_centre $input]]
        $input disconnect
        $input connect $delayed
        incr changed
    }
    puts "clock_tree: early leaf round $round, latest [dict map {clock value} $clock_latest { format %.1f $value }], $changed leaves delayed"
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register file balance
# ----------------------------------------------------------------------------

# A register file's buffer was fed by the wire estimate alone, and with one
# pin to drive it is faster than a leaf buffer with its registers. On the
# fourth build's tree stage the clk_gl register files came 21 to 53 ps
# before that clock's mean register arrival of 281 ps, and they stayed its
# earliest sinks after routing (184.0 ps against 211.5 ps for the earliest
# register, skew 85.0 ps). Each one now moves to the feed that brings its
# measured arrival nearest the mean of its clock's registers, and one still
# early by over the window gets a delay buffer in front of its own.
set macro_window 10.0
set clock_registers [dict create]
dict for {net clock} $roots {
    dict lappend clock_registers $clock {*}[register_pins $net]
}
set clock_means [dict map {clock pins} $clock_registers { mean_latency $pins $clock }]
puts "clock_tree: register means [dict map {clock value} $clock_means { format %.1f $value }]"

proc macro_arrival {buffer_net clock} {
    mean_latency [lmap iterm [loads_of $buffer_net] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }] $clock
}

# A delay buffer left without loads once its register file moved on
proc remove_unloaded_delay {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [loads_of $net]] || ![string match clock_macro_delay_* [[$driver getInst] getName]]} {
        return
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
}

set macro_delays 0
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    set feed_lists [dict create]
    dict for {key buffer_net} $macro_buffers {
        set root [$block findNet [lindex $key 1]]
        set clock [dict get $roots $root]
        set error [expr {[macro_arrival $buffer_net $clock] - [dict get $clock_means $clock]}]
        if {abs($error) <= $macro_window} continue
        set input [[[driver_of $buffer_net] getInst] findITerm A]
        set upstream [[driver_of [$input getNet]] getInst]
        lassign [iterm_centre $input] px py

        # Behind a delay buffer, only the number of delay buffers changes.
        if {[string match clock_macro_delay_* [$upstream getName]]} {
            set current [$input getNet]
            if {$error < 0} {
                set delayed [new_buffer clock_macro_delay_[incr macro_delays] $delay_master $current $px $py]
                $input disconnect
                $input connect $delayed
            } else {
                $input disconnect
                $input connect [[$upstream findITerm A] getNet]
                remove_unloaded_delay $current
            }
            incr changed
            continue
        }

        # The head buffer moves to the feed whose estimated arrival at the
        # macro differs from the current one's by the error.
        set head_input [$upstream findITerm A]
        set current [$head_input getNet]
        if {![dict exists $feed_lists $root]} {
            dict set feed_lists $root [lmap feed [lindex [tree_feeds $root $clock] 1] {
                set driver [driver_of [lindex $feed 0]]
                expr {[string match clock_macro_* [[$driver getInst] getName]] ? [continue] : $feed}
            }]
        }
        set predicted [dict create]
        foreach feed [dict get $feed_lists $root] {
            lassign $feed feed_net fx fy arrival
            dict set predicted $feed_net [list [expr {$arrival + $wire_ps_per_dbu * (abs($fx - $px) + abs($fy - $py))}] $fx $fy]
        }
        set best ""
        if {[dict exists $predicted $current]} {
            set now [lindex [dict get $predicted $current] 0]
            set miss [expr {abs($error)}]
            dict for {feed_net entry} $predicted {
                set off [expr {abs($error + [lindex $entry 0] - $now)}]
                if {$off < $miss} {
                    set best $feed_net
                    set miss $off
                }
            }
            if {$best ne "" && $miss >= abs($error) - $macro_window / 2} {
                set best ""
            }
        }
        if {$best ne ""} {
            lassign [dict get $predicted $best] arrival fx fy
            $head_input disconnect
            $head_input connect $best
            $upstream setLocation [expr {round($fx)}] [expr {round($fy)}]
            $upstream setPlacementStatus PLACED
            incr changed
        } elseif {$error < 0} {
            set delayed [new_buffer clock_macro_delay_[incr macro_delays] $delay_master [$input getNet] $px $py]
            $input disconnect
            $input connect $delayed
            incr changed
        }
    }
    puts "clock_tree: register file round $round, $changed buffers moved or delayed"
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
dict for {key buffer_net} $macro_buffers {
    set clock [dict get $roots [$block findNet [lindex $key 1]]]
    puts [format "clock_tree: register file %-48s %-8s %6.1f ps against a mean of %6.1f ps" [lindex $key 0] $clock \
        [macro_arrival $buffer_net $clock] [dict get $clock_means $clock]]
}

# ----------------------------------------------------------------------------
# Latency figures
# ----------------------------------------------------------------------------

proc report_clocks {stage} {
    foreach gate $::gates {
        set latency [pin_latency [$gate findITerm CLK] clk_core]
        lappend gate_latencies $latency
        puts [format "%s: trunk %-40s %6.1f ps" $stage [$gate getName] $latency]
    }
    puts [format "%s: trunk latest %.1f ps, spread %.1f ps" $stage [tcl::mathfunc::max {*}$gate_latencies] \
        [expr {[tcl::mathfunc::max {*}$gate_latencies] - [tcl::mathfunc::min {*}$gate_latencies]}]]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times [dict create]
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict lappend times $corner [expr {$seconds * 1e12}]
            }
        }
        dict for {corner values} $times {
            puts [format "%s: %-8s %-4s registers %5d  latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" $stage $clock \
                $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        }
    }
}

report_clocks clock_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets now count from the built tree's mean arrival. The estimates
# come first, since the SDC picks its reference register as it is read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_figures tree_built

# Clock cells stay out of repair's reach. Setup repair otherwise swapped
# the trunk buffers, two branch buffers and two gates to SLVT after the
# trunk and the trees had been balanced.
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|clkbuf_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Setup repair runs with clock reconvergence pessimism removal off. With it
# on, each move was retimed through the gated trees for about a second, and
# repair made about 18 moves a minute against about 100 without it. Without
# the credit, slack reads up to 35 ps worse, so the repair is conservative.
# Hold repair keeps the credit, since a hold path shares most of its clock
# path. The iteration bound limits the time spent while clk_core still
# misses.
set ::sta_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes \
    -max_iterations $tree_repair_iterations
set ::sta_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_figures clock_tree
report_clocks repaired
report_worst_slack -min -digits 1
check_slvt_share $block $slvt_share_max
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/clock_tree_hold.rpt

write_db $build_dir/clock_tree.odb
