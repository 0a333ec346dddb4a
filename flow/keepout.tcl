# ============================================================================
# keepout.tcl : keep-out corner on the site and row grid
# ============================================================================

set site_width  0.054
set row_height  0.270

# Southeast box {x0 y0 x1 y1} in um from fractions of the south and east edges
proc keepout_box {die_width die_height width_fraction height_fraction} {
    set x0 [expr {$::site_width * round((1.0 - $width_fraction) * $die_width / $::site_width)}]
    set y1 [expr {$::row_height * round($height_fraction * $die_height / $::row_height)}]
    list $x0 0 $die_width $y1
}
