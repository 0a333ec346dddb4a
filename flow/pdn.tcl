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
# Checks
# ----------------------------------------------------------------------------

check_supplies $block

write_db $build_dir/pdn.odb
