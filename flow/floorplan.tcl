# ============================================================================
# floorplan.tcl : outline, keep-out, pins and macro placement
# ============================================================================

source flow/load.tcl
source flow/keepout.tcl

read_verilog $build_dir/synth.v
link_design $design_name
source flow/checks.tcl
read_checked_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at their scan twins' area, since the scan step swaps
# them before placement.
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    foreach {plain twin} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $twin] $name]]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Fixed outline on the site and row grid
set core_width  [expr {$site_width * round(($die_width - 2 * $core_margin) / $site_width)}]
set core_height [expr {$row_height * round(($die_height - 2 * $core_margin) / $row_height)}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
    error "floorplan: outline $die_width x $die_height is off the site and row grid"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

odb::dbDoubleProperty_create $block start_cell_area $cell_area
puts [format "floorplan: cells %.1f um2 (scan twins), macros %.1f um2, die %.3f x %.3f um" \
    $cell_area $macro_area $die_width $die_height]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# PLL and process monitor corner: no cells, and no wires on any layer.
lassign [keepout_box $die_width $die_height $keepout_width $keepout_height] keep_x0 - - keep_y1
set keep_box [lmap value [list $keep_x0 0 $die_width $keep_y1] { expr {round($value * $dbu)} }]

odb::dbBlockage_create $block {*}$keep_box

# Rows under the keep-out, and the row whose rail runs along its top, are
# shortened to end at its west boundary.
lassign $keep_box keep_left - - keep_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keep_top || [$box xMax] <= $keep_left} continue
    lassign [$row getOrigin] x y
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set sites   [expr {($keep_left - $x) / $pitch}]
    set name    [$row getName]
    set orient  [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keep_box
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Place the named pins in order along one edge between two coordinates,
# alternating over the edge's two layers.
proc place_edge_pins {names side from to} {
    set layers [dict get $::pin_layers $side]
    set count  [llength $names]
    set step   [expr {($to - $from) / double($count)}]
    set index  0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        place_side_pin $name $side $layer $along
        incr index
    }
}

proc place_side_pin {name side layer along} {
    set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
    switch $side {
        north { set location [list $along $::die_height]; set size [list $width 0.2] }
        south { set location [list $along 0];             set size [list $width 0.2] }
        west  { set location [list 0 $along];             set size [list 0.2 $width] }
        east  { set location [list $::die_width $along];  set size [list 0.2 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Link slots: the north pairs sit between the west and east pairs, the
# west pairs above the ring corner and the east pairs above the keep-out.
set macro_short [expr {[[$db findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set pair_width  [expr {2 * $macro_short + $macro_channel}]
set west_end    [expr {$core_margin + $macro_inset + $pair_width + $macro_channel}]
set east_end    [expr {$die_width - $core_margin - $macro_inset - $pair_width - $macro_channel}]
set spans [dict create \
    north [list $west_end $east_end 3] \
    west  [list [expr {$core_margin + $macro_inset}] [expr {$die_height - $core_margin}] 3] \
    east  [list [expr {$keep_y1 + $macro_inset}] [expr {$die_height - $core_margin}] 2]]

proc slot_centre {side slot} {
    lassign [dict get $::spans $side] low high count
    expr {$low + ($slot + 0.5) * ($high - $low) / $count}
}

suppress_message PPL 70
foreach {link side slot} $link_slots {
    set centre  [slot_centre $side $slot]
    lassign [dict get $spans $side] low high count
    set segment [expr {min($link_segment, ($high - $low) / $count - 2.0)}]
    set names [list ${link}_rx_valid {*}[bus_bits ${link}_rx_vc 2] {*}[bus_bits ${link}_rx_flit 128] \
        {*}[bus_bits ${link}_rx_credit 3] ${link}_tx_valid {*}[bus_bits ${link}_tx_vc 2] \
        {*}[bus_bits ${link}_tx_flit 128] {*}[bus_bits ${link}_tx_credit 3]]
    place_edge_pins $names $side [expr {$centre - $segment / 2}] [expr {$centre + $segment / 2}]
}

# Ring, scan and resets on the south edge, west of the egress row
set south_names [list ring_in_valid {*}[bus_bits ring_in_data 48] {*}[bus_bits ring_in_station 4] \
    ring_out_valid {*}[bus_bits ring_out_data 48] rst_ring_n rst_core_n rst_gl_n \
    scan_en {*}[bus_bits scan_in 8] {*}[bus_bits scan_out 8]]
place_edge_pins $south_names south \
    [expr {[lindex $south_segment 0] * $die_width}] [expr {[lindex $south_segment 1] * $die_width}]

# Clocks: clk_core at the keep-out's west boundary, clk_gl between the
# global channels, clk_ring beside the ring pins
place_side_pin clk_core south [dict get $clock_pin_layers clk_core] [expr {$keep_x0 - 1.0}]
place_side_pin clk_gl   east  [dict get $clock_pin_layers clk_gl]   [expr {([slot_centre east 0] + [slot_centre east 1]) / 2}]
place_side_pin clk_ring south [dict get $clock_pin_layers clk_ring] \
    [expr {[lindex $south_segment 1] * $die_width + 1.0}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: pin [$bterm getName] has no place"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro's port and half are found from the nearest flit pin that its data
# pins reach: back from wdata_in to an rx pin for the queues, forward from
# rdata_out to a tx pin for the egress FIFOs. The walk goes one gate level
# at a time and stops at the first level that meets a flit pin, since the
# control logic behind a queue reaches every port in the end.
proc nearest_flit_pins {iterm direction pattern} {
    set visited [dict create]
    set front [list [$iterm getNet]]
    while {[llength $front] && [dict size $visited] < 50000} {
        set found {}
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $visited $net]} continue
            dict set visited $net 1
            foreach bterm [$net getBTerms] {
                if {[regexp $pattern [$bterm getName]]} {
                    lappend found [$bterm getName]
                }
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} continue
                set toward [expr {$direction eq "back" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {!$toward} continue
                foreach term [$inst getITerms] {
                    set onward [expr {$direction eq "back" ? [$term isInputSignal] : [$term isOutputSignal]}]
                    if {$onward && [$term getNet] ne "NULL"} {
                        lappend next [$term getNet]
                    }
                }
            }
        }
        if {[llength $found]} {
            return $found
        }
        set front $next
    }
    return {}
}

proc macro_role {inst} {
    set master [[$inst getMaster] getName]
    set probe  [expr {$master eq "fakeregfile_64x64" ? {rdata_out[40] forward tx} : {wdata_in[40] back rx}}]
    lassign $probe pin direction way
    set pattern "^(lnk|glb)(\\d)_${way}_flit\\\[(\\d+)\\\]$"
    set roles {}
    foreach name [nearest_flit_pins [$inst findITerm $pin] $direction $pattern] {
        regexp $pattern $name -> kind number bit
        set port [expr {$kind eq "lnk" ? $number : 6 + $number}]
        lappend roles [list $port [expr {$bit < 64 ? "lo" : "hi"}]]
    }
    set roles [lsort -unique $roles]
    if {[llength $roles] != 1} {
        error "floorplan: [$inst getName] reaches flit pins of [llength $roles] roles ($roles)"
    }
    return [lindex $roles 0]
}

set queues  [dict create]
set egress  [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set role [macro_role $inst]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        dict set egress $role $inst
    } else {
        dict set queues $role $inst
    }
}
if {[dict size $queues] != 16 || [dict size $egress] != 4} {
    error "floorplan: expected 16 queue and 4 egress macros by role, found [dict keys $queues] and [dict keys $egress]"
}

# Every macro stands upright, with its pin edge vertical. The pins are M4
# squares in line with the macro's M4 supply stripes, so a turned macro's
# pins lie along a stripe and no M4 wire or V4 enclosure reaches them.
proc place_at {inst x y orientation} {
    if {$orientation ni {R0 MY MX R180}} {
        error "floorplan: [$inst getName] would be turned to $orientation"
    }
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    # Moved onto the M4 tracks, which place_macro leaves to the caller
    set track  [[[ord::get_db_block] findTrackGrid [$::tech findLayer M4]] getGridY]
    set pitch  [expr {[lindex $track 1] - [lindex $track 0]}]
    set pin    [[$inst findITerm wclk] getBBox]
    set shift  [expr {([lindex $track 0] - ([$pin yMin] + [$pin yMax]) / 2) % $pitch}]
    if {$shift > $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    }
    if {$shift} {
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $shift / double($::dbu)}]] \
            -orientation $orientation -exact
    }
}

# Mirrored pair about a vertical channel, west macro's pins east
proc place_pair {west east x y} {
    place_at $west $x $y MY
    place_at $east [expr {$x + [[$west getMaster] getWidth] / double($::dbu) + $::macro_channel}] $y R0
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

# Queue pairs face a vertical channel. North pairs stand across their edge
# with the channel running south to the core. West and east pairs stand
# along their edge, the channel parallel to it and open at both ends.
foreach {link side slot} $link_slots {
    set port [expr {[string match lnk* $link] ? [string index $link 3] : 6 + [string index $link 3]}]
    set low  [dict get $queues [list $port lo]]
    set high [dict get $queues [list $port hi]]
    set long [expr {[[$low getMaster] getHeight] / double($dbu)}]
    set centre [slot_centre $side $slot]
    switch $side {
        north { place_pair $low $high [expr {$centre - $pair_width / 2}] [expr {$core_y1 - $macro_inset - $long}] }
        west  { place_pair $low $high [expr {$core_x0 + $macro_inset}] [expr {$centre - $long / 2}] }
        east  { place_pair $low $high [expr {$core_x1 - $macro_inset - $pair_width}] [expr {$centre - $long / 2}] }
    }
}

# Egress pairs on the south edge, ending short of the keep-out
set x [expr {$keep_x0 - $egress_clearance}]
foreach port {7 6} {
    set west [dict get $egress [list $port lo]]
    set east [dict get $egress [list $port hi]]
    set x [expr {$x - 2 * [[$west getMaster] getWidth] / double($dbu) - $macro_channel}]
    place_pair $west $east $x $core_y0
    set x [expr {$x - $egress_gap}]
}

check_macros $block $keep_box

write_db $build_dir/floorplan.odb
