# ============================================================================
# write_abstract.tcl : abstract LEF of the block with the keep-out open
# ============================================================================

# Usage: VIEW_DB=<db.odb> LEF=<out.lef> openroad -exit scripts/write_abstract.tcl

source flow/settings.tcl
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(LEF)

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The floorplan's only placement blockage, in the southeast corner
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "write_abstract: [llength $blockages] placement blockages, expected the keep-out alone"
}
set keep [[lindex $blockages 0] getBBox]
if {[$keep xMax] != [$die xMax] || [$keep yMin] != [$die yMin]} {
    error "write_abstract: the placement blockage is not in the southeast corner"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every occupied layer is obstructed over the whole die. Each such
# rectangle is then split into the part west of the keep-out and the part
# above it, so that the chip can use the corner on every layer.
write_abstract_lef -bloat_occupied_layers $lef.whole

proc um {value} {
    expr {double($value) / $::dbu}
}
set input [open $lef.whole]
set lines [split [read $input] \n]
close $input

set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]
set parts [list \
    [list [um [$die xMin]] [um [$die yMin]] [um [$keep xMin]] [um [$die yMax]]] \
    [list [um [$keep xMin]] [um [$keep yMax]] [um [$die xMax]] [um [$die yMax]]]]
set obstruction 0
set split 0
set text {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && [tcl::mathfunc::max {*}[lmap a [list $x0 $y0 $x1 $y1] b $whole { expr {abs($a - $b)} }]] < 0.0005} {
        foreach part $parts {
            lappend text [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$part]
        }
        incr split
        continue
    }
    lappend text $line
}
if {!$split} {
    error "write_abstract: no obstruction over the whole die in $lef.whole"
}

set output [open $lef w]
puts -nonewline $output [join $text \n]
close $output
file delete $lef.whole
puts "write_abstract: $split layer obstructions split around the keep-out, [llength [$block getBTerms]] pins, written to $lef"
