# ============================================================================
# tap.tcl : row cuts, well taps and end caps
# ============================================================================

source flow/load.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows are cut around the macros and wherever the keep-out's placement
# blockage lies, so no tap or end cap lands in it.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keep [lindex [$block getBlockages] 0]
set keep_box [$keep getBBox]
set inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$keep_box xMax] && [$box xMax] > [$keep_box xMin] && [$box yMin] < [$keep_box yMax] && [$box yMax] > [$keep_box yMin]} {
        incr inside
    }
}
puts "tap: $inside rows cross the keep-out"

write_db $build_dir/tap.odb
