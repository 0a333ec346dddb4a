# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Usage: FLOORPLAN_DB=<placed.odb> [FLOW_SETTINGS=<file>] openroad -exit scripts/check_floorplan.tcl

set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
source flow/keepout.tcl
source flow/clock_source.tcl
read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set faults 0

proc fail {message} {
    puts "FAIL $message"
    incr ::faults
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_utilization 0.46
set target_die_area    56000
set target_aspect      1.6
set target_keepout     {0.25 0.20}
set target_top_layer   M7
set target_sides {
    lnk0 north  lnk1 north  lnk2 north
    lnk3 west   lnk4 west   lnk5 west
    glb0 east   glb1 east   clk_gl east
    ring south  scan south  rst south  clk_ring south  clk_core south
}
set target_chains {clk_core {0 1 2 3 4 5} clk_gl {6} clk_ring {7}}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {$utilization != $target_utilization} {
    fail "settings: utilization $utilization, the specification's is $target_utilization"
}
if {$aspect_ratio != $target_aspect} {
    fail "settings: aspect ratio $aspect_ratio, the specification's is $target_aspect"
}
if {[list $keepout_width $keepout_height] ne $target_keepout} {
    fail "settings: keep-out $keepout_width by $keepout_height, the specification's is $target_keepout"
}
set top_number [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    foreach layer $layers {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > $top_number} {
            fail "settings: $kind routing reaches $layer, outside M1 to $target_top_layer"
        }
    }
}
if {[lmap item $scan_chains { set item }] ne [lmap item $target_chains { set item }]} {
    fail "settings: scan chains $scan_chains, the specification's are $target_chains"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - $target_aspect) > 0.01} {
    fail [format "outline: %.2f by %.2f um is not %.1f to 1" $die_width $die_height $target_aspect]
}

if {$die_width * $die_height > $target_die_area} {
    fail [format "outline: %.0f um2 is over the die-area goal of %d um2" [expr {$die_width * $die_height}] $target_die_area]
}

set keep_wanted [keepout_box $die_width $die_height {*}$target_keepout]
set keep ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[tcl::mathfunc::max {*}[lmap a $found b $keep_wanted { expr {abs($a - $b)} }]] < 0.3} {
        set keep $box
    }
}

set start_area [[odb::dbDoubleProperty_find $block start_cell_area] getValue]
set macro_area 0.0
set cell_area  0.0
# Fill and decap after global route would read as utilization.
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
if {$keep ne ""} {
    set free [expr {$free - [um [expr {min([$keep xMax], [$core xMax]) - max([$keep xMin], [$core xMin])}]] \
        * [um [expr {min([$keep yMax], [$core yMax]) - max([$keep yMin], [$core yMin])}]]}]
}
set start [expr {($start_area + $macro_area) / $free}]
set now   [expr {($cell_area + $macro_area) / $free}]
puts [format "utilization: %.1f%% at the floorplan, %.1f%% as placed" [expr {100 * $start}] [expr {100 * $now}]]
if {abs($start - $target_utilization) > 0.005} {
    fail [format "utilization: %.1f%% at the floorplan, not %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

if {$keep eq ""} {
    fail "keep-out: no placement blockage over the southeast corner"
} else {
    set covered {}
    foreach obstruction [$block getObstructions] {
        if {[$obstruction isSlotObstruction] || [$obstruction isFillObstruction]} continue
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keep xMin] && [$box yMin] <= [$keep yMin] && [$box xMax] >= [$keep xMax] && [$box yMax] >= [$keep yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
            fail "keep-out: no routing blockage on [$layer getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep]} {
            fail "keep-out: [$inst getName] lies in it"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep]} {
            fail "keep-out: row [$row getName] runs into it"
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[overlaps $box $keep]} {
                    fail "keep-out: supply wire of [$net getName] in it"
                    break
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set edge_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group [lindex [split $name _] 0]
    if {![dict exists $target_sides $group] && ![dict exists $target_sides $name]} {
        fail "pins: $name has no side in the specification"
        continue
    }
    set side [expr {[dict exists $target_sides $name] ? [dict get $target_sides $name] : [dict get $target_sides $group]}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set at [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
            if {![dict get $at $side]} {
                fail "pins: $name is not on the $side edge"
            }
            if {$layer ni [dict get $edge_layers $side]} {
                fail "pins: $name is on $layer, not [dict get $edge_layers $side]"
            }
            if {$keep ne "" && $side eq "east" && [$box yMin] < [$keep yMax]} {
                fail "pins: $name is beside the keep-out"
            }
            if {$keep ne "" && $side eq "south" && [$box xMax] > [$keep xMin]} {
                fail "pins: $name is under the keep-out"
            }
            if {$keep ne "" && $name eq "clk_core" && [um [expr {[$keep xMin] - [$box xMax]}]] > 5.0} {
                fail "pins: clk_core is [um [expr {[$keep xMin] - [$box xMax]}]] um from the keep-out"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The edge of a macro that carries its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        foreach {side hit} [list west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}] \
            south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
            if {$hit} { dict incr sides $side }
        }
    }
    set best ""
    dict for {side count} $sides {
        if {$best eq "" || $count > [dict get $sides $best]} { set best $side }
    }
    return $best
}

proc nearest_edge {box} {
    nearest_side [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc nearest_side {x0 y0 x1 y1} {
    set distances [list north [expr {[$::die yMax] - $y1}] south [expr {$y0 - [$::die yMin]}] \
        west [expr {$x0 - [$::die xMin]}] east [expr {[$::die xMax] - $x1}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

# A macro pin is reached by a wire on its own layer in that layer's
# direction. The pin must lie on a macro edge across that direction and on a
# routing track. A turned macro fails here, since its M4 pins then lie along
# the macro's M4 supply stripes.
proc track_set {layer axis} {
    set grid [$::block findTrackGrid $layer]
    set tracks [dict create]
    if {$grid ne "NULL"} {
        foreach value [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
            dict set tracks $value 1
        }
    }
    return $tracks
}

proc approach_faults {inst} {
    set box [$inst getBBox]
    set blocked {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set layer ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
            }
        }
        if {$layer eq "" || $layer eq "NULL"} continue
        set name [$layer getName]
        if {![dict exists $::approach_tracks $name]} {
            set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
            dict set ::approach_tracks $name [list $axis [track_set $layer $axis]]
        }
        lassign [dict get $::approach_tracks $name] axis tracks
        set pin [$iterm getBBox]
        if {$axis eq "y"} {
            set on_edge [expr {[$pin xMin] == [$box xMin] || [$pin xMax] == [$box xMax]}]
            set centre  [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
            set on_edge [expr {[$pin yMin] == [$box yMin] || [$pin yMax] == [$box yMax]}]
            set centre  [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        if {!$on_edge || ![dict exists $tracks $centre]} {
            lappend blocked [[$iterm getMTerm] getName]
        }
    }
    return $blocked
}

# The nearest macro across a pin edge within 20 um, and the gap to it
proc partner_across {inst others} {
    set box  [$inst getBBox]
    set pins [pin_edge $inst]
    set found {}
    foreach other $others {
        if {$other eq $inst} continue
        set rect [$other getBBox]
        switch $pins {
            east  { set gap [expr {[$rect xMin] - [$box xMax]}]; set span [expr {[$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]}] }
            west  { set gap [expr {[$box xMin] - [$rect xMax]}]; set span [expr {[$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]}] }
            north { set gap [expr {[$rect yMin] - [$box yMax]}]; set span [expr {[$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin]}] }
            south { set gap [expr {[$box yMin] - [$rect yMax]}]; set span [expr {[$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin]}] }
            default { set span 0 }
        }
        if {$span && $gap >= 0 && $gap < 20 * $::dbu && ($found eq "" || $gap < [lindex $found 1])} {
            set found [list $other $gap]
        }
    }
    return $found
}

# Pins face the partner's pin edge across a channel of about 10 um.
proc check_pair {inst others} {
    set name [$inst getName]
    lassign [partner_across $inst $others] partner gap
    if {$partner eq ""} {
        fail "macros: $name has no pair partner across its pin edge"
        return ""
    }
    if {[pin_edge $partner] ne [dict get {north south south north west east east west} [pin_edge $inst]]} {
        fail "macros: $name faces the back of [$partner getName]"
        return ""
    }
    if {abs([um $gap] - 10.0) > 2.0} {
        fail [format "macros: %s has a %.1f um channel, not about 10 um" $name [um $gap]]
        return ""
    }
    return $partner
}

set approach_tracks [dict create]
set queues {}
set egress {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend egress $inst } else { lappend queues $inst }
    set blocked [approach_faults $inst]
    if {[llength $blocked]} {
        fail "macros: [$inst getName] ([$inst getOrient]) has no M4 approach to [llength $blocked] pins, [lindex $blocked 0] first"
    }
}
if {[llength $queues] != 16 || [llength $egress] != 4} {
    fail "macros: [llength $queues] queue and [llength $egress] egress macros, not 16 and 4"
}

# A pair belongs to the die edge nearest to the two macros together.
set pairs {north 0 west 0 east 0}
foreach inst $queues {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {$keep ne "" && [overlaps $box $keep]} {
        fail "macros: $name lies in the keep-out"
    }
    set partner [check_pair $inst $queues]
    if {$partner eq ""} {
        if {[pin_edge $inst] eq [nearest_edge $box]} {
            fail "macros: $name faces the [nearest_edge $box] die edge with its pins"
        }
        continue
    }
    set rect [$partner getBBox]
    set edge [nearest_side [expr {min([$box xMin], [$rect xMin])}] [expr {min([$box yMin], [$rect yMin])}] \
        [expr {max([$box xMax], [$rect xMax])}] [expr {max([$box yMax], [$rect yMax])}]]
    set global [expr {[clock_source [$inst findITerm wclk]] eq "clk_gl"}]
    if {$global && ($edge ne "east" || ($keep ne "" && [$box yMin] < [$keep yMax]))} {
        fail "macros: global ingress $name is not on the east edge above the keep-out"
    }
    if {[dict exists $pairs $edge]} {
        dict incr pairs $edge
    }
}
if {$pairs ne {north 6 west 6 east 4}} {
    fail "macros: paired queue macros by edge are $pairs, not north 6 west 6 east 4"
}

foreach inst $egress {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin] || ($keep ne "" && [$box xMax] > [$keep xMin])} {
        fail "macros: egress [$inst getName] is not in the south row west of the keep-out"
    }
    check_pair $inst $egress
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan pins that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# A synchronizer's first stage takes its D, within a few gates, from a
# register on another clock or from a reset pin.
proc first_stage {flop clock} {
    set front [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match rst_* [$bterm getName]]} { return 1 }
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                set clock_pin [$inst findITerm CLK]
                if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL"} {
                    if {[clock_source $clock_pin] ne $clock} { return 1 }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    return 0
}

set on_chain [dict create]
dict for {clock numbers} $target_chains {
    set lengths {}
    foreach number $numbers {
        set port [$block findBTerm "scan_in\[$number\]"]
        set loads [scan_loads [$port getNet]]
        set length 0
        set last ""
        set strangers 0
        while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
            set flop [lindex $loads 0]
            set source [clock_source [$flop findITerm CLK]]
            if {$source ne $clock && [incr strangers] <= 3} {
                fail "scan: chain $number on $clock holds [$flop getName] on $source"
            }
            if {[dict exists $on_chain $flop]} {
                fail "scan: chain $number runs into chain [dict get $on_chain $flop] at [$flop getName]"
                break
            }
            dict set on_chain $flop $number
            incr length
            set last $flop
            set loads [scan_loads [[$flop findITerm QN] getNet]]
        }
        if {$strangers > 3} {
            fail "scan: chain $number holds [expr {$strangers - 3}] more flops of other clocks"
        }
        if {$loads ne [list "scan_out\[$number\]"]} {
            fail "scan: chain $number breaks after $length flops (next: [lrange $loads 0 2])"
        } elseif {$last ne "" && [first_stage $last $clock]} {
            fail "scan: chain $number ends on synchronizer first stage [$last getName]"
        }
        lappend lengths $length
        puts "scan: chain $number on $clock, $length flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + [tcl::mathfunc::max {*}$lengths] / 50} {
        fail "scan: chains on $clock are unbalanced ($lengths)"
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} {
        fail "scan: [$inst getName] is on no chain"
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] && ![string match ICG* $master]} {
        fail "scan: [$inst getName] ($master) is not a scan flop"
    }
    if {[string match ICG* $master] || [string match SDFH* $master]} {
        set net [[$inst findITerm SE] getNet]
        while {$net ne "NULL" && $net ne $scan_enable} {
            set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            fail "scan: SE of [$inst getName] does not come from scan_en"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The Tcl interface reads no wire shapes, so a routed database is checked
# on its DEF (FLOORPLAN_DEF), whose NETS section holds the signal routing.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && ![info exists ::env(FLOORPLAN_DEF)]} {
    fail "layers: the database is routed and no DEF was given"
} elseif {$routed} {
    set high {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
            lappend high [$layer getName]
        }
    }
    set def [open $::env(FLOORPLAN_DEF)]
    set section ""
    set net ""
    set found 0
    while {[gets $def line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS)\M} $line -> section]} continue
        if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
            set section ""
            continue
        }
        if {$section ne "NETS"} continue
        regexp {^\s*- (\S+)} $line -> net
        foreach layer $high {
            if {[regexp "(ROUTED|NEW) $layer " $line] && $found < 10} {
                fail "layers: $net is routed on $layer"
                incr found
            }
        }
    }
    close $def
}

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: passed"
