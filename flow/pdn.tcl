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

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $grid_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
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
# Macro grids
# ----------------------------------------------------------------------------

# An upright macro's M4 supply pins run east to west and are crossed by the
# M5 straps. Turned a quarter, they run north to south under the M5 straps,
# so they are reached from the M6 straps that cross them.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

define_pdn_grid -name turned_macros -voltage_domains CORE -macro \
    -orient {R90 R270 MXR90 MYR90} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies $block

write_db $build_dir/pdn.odb
