# ============================================================================
# check_handoff.tcl : read-back of the abstract LEF and Liberty models
# ============================================================================

# Usage: HANDOFF=<folder> openroad -exit scripts/check_handoff.tcl

source flow/settings.tcl
set handoff $::env(HANDOFF)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $handoff/$design_name.lef
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $handoff/${design_name}_$corner.lib
}

# ----------------------------------------------------------------------------
# Pins of each view
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    error "check_handoff: the LEF has no macro $design_name"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
puts "check_handoff: LEF macro $design_name, [llength $lef_pins] pins, [llength [$master getObstructions]] obstruction shapes"

foreach corner {slow fast} {
    set library [sta::find_liberty ${design_name}_$corner]
    if {$library eq "NULL" || [set cell [$library find_liberty_cell $design_name]] eq "NULL"} {
        error "check_handoff: the $corner Liberty has no cell $design_name"
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend lib_pins [[$members next] name]
            }
            $members finish
        } else {
            lappend lib_pins [$port name]
        }
    }
    $ports finish
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} {
        set missing [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
        set extra   [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
        error "check_handoff: $corner Liberty and LEF pins differ, LEF only [lrange $missing 0 4], Liberty only [lrange $extra 0 4]"
    }
    puts "check_handoff: $corner Liberty cell $design_name, [llength $lib_pins] pins as in the LEF"
}
