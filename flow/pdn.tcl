# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ============================================================================

source flow/load.tcl
read_db $build_dir/tap.odb
source flow/checks.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $grid_straps {
    lassign $strap width pitch offset
    set spacing [expr {$pitch / 2 - $width}]
    set snap [expr {$layer eq "M7" ? "-snap_to_grid" : ""}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$snap
}

# The deck wants more room between V6, V7 and V8 cuts than pdngen's own
# arrays leave.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Every register file stands upright, so its M4 supply pins run east to west
# and are crossed by the M5 straps over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -starts_with GROUND \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -default
foreach {layer strap} $macro_straps {
    lassign $strap width pitch offset
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Crossbar area
# ----------------------------------------------------------------------------

# pdngen has no strap pitch for part of a grid. Every second M5 strap of each
# net is therefore cut out of the crossbar area after the grid is built,
# together with its M2 to M5 stacks and M5 to M6 vias. The cut ends lie
# midway between two rails, clear of the last stack.
set dbu   [$block getDbUnitsPerMicron]
set row   [expr {round(0.27 * $dbu)}]
set core  [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M5]
lassign [lmap value $light_area {expr {round($value * $dbu)}}] area_x0 area_y0 area_x1 area_y1
set cut_y0 [expr {[$core yMin] + (($area_y0 - [$core yMin]) / $row) * $row + $row / 2}]
set cut_y1 [expr {[$core yMin] + (($area_y1 - [$core yMin]) / $row) * $row + $row / 2}]

foreach name {VDD VSS} {
    set net [$block findNet $name]

    # straps of the net across the area, west to east
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$centre < $area_x0 || $centre > $area_x1} continue
            if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} continue
            lappend straps [list $centre $box $swire]
        }
    }

    # cut every second one
    set removed {}
    set index 0
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap centre box swire
        if {[incr index] % $light_keep == 1} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lappend removed [list $x0 $x1]
        odb::dbSBox_destroy $box
        if {$y0 < $cut_y0} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $cut_y0 STRIPE }
        if {$y1 > $cut_y1} { odb::dbSBox_create $swire $layer $x0 $cut_y1 $x1 $y1 STRIPE }
    }

    # their vias and the M3 and M4 patches of their stacks
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
                lassign [$box getViaXY] x y
            } else {
                if {[[$box getTechLayer] getName] ni {M3 M4}} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$y <= $cut_y0 || $y >= $cut_y1} continue
            foreach span $removed {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    puts "pdn: $name keeps [expr {[llength $straps] - [llength $removed]}] of [llength $straps] M5 straps over the crossbar area"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies $block

write_db $build_dir/pdn.odb
