# ============================================================================
# eco_vt_faults.tcl : fault cases of the Vt-only repair's own checks
# ============================================================================

# The layout check and the wire capacitance check of eco_vt_steps.tcl run on
# the floorplan database (ECO_VT_DB). A Vt swap alone must pass; a moved
# cell, a swap to another layout, and a recorded wire capacitance that
# differs from the timer's must each fail. The register fallback of the
# setup passes is tried on one path. The last line counts the cases.

source flow/load.tcl
read_db $::env(ECO_VT_DB)
source flow/eco_steps.tcl
source flow/eco_vt_steps.tcl
set fastest_vt SL
set swapped_insts [dict create]

set block [ord::get_db_block]
set cases 0
set expected 0
proc expect {what outcome script} {
    incr ::cases
    set failed [catch {uplevel 1 $script} message]
    set seen [expr {$failed ? "fail" : "pass"}]
    if {$seen eq $outcome} {
        incr ::expected
        puts "eco_vt_faults: $what: $seen, as expected ($message)"
    } else {
        puts "eco_vt_faults: $what: $seen, expected $outcome ($message)"
    }
}

# A logic cell with a faster flavour and another layout of its own kind
set inst NULL
foreach candidate [$block getInsts] {
    if {[string match BUFx2_ASAP7_75t_L [[$candidate getMaster] getName]]} {
        set inst $candidate
        break
    }
}
if {$inst eq "NULL"} {
    error "eco_vt_faults: no BUFx2_ASAP7_75t_L in the database"
}
set name [$inst getName]
set net  [[$inst findITerm Y] getNet]

set before      [eco_placement_snapshot $block]
set pins_before [eco_pin_snapshot $block]
expect "no change" pass {eco_vt_check_layout $block $before $pins_before}

set master [$inst getMaster]
eco_vt_swap $inst "fault case"
expect "Vt swap of $name" pass {
    if {[eco_vt_check_layout $block $before $pins_before] != 1} { error "swap not counted" }
}
$inst swapMaster $master

$inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
expect "swap of $name to another layout" fail {eco_vt_check_layout $block $before $pins_before}
$inst swapMaster $master

set origin [$inst getOrigin]
$inst setOrigin [expr {[lindex $origin 0] + 54}] [lindex $origin 1]
expect "move of $name" fail {eco_vt_check_layout $block $before $pins_before}
$inst setOrigin {*}$origin

set cap [eco_vt_wire_cap [$net getName]]
expect "recorded wire capacitance of [$net getName] as read" pass {eco_vt_check_caps $name [list [$net getName] $cap]}
expect "recorded wire capacitance of [$net getName] 1 fF off" fail {eco_vt_check_caps $name [list [$net getName] [expr {$cap + 1.0}]]}

# The register fallback of the setup passes: on a path between two
# registers, the capture register first, then the launch register once the
# capture register has the fastest flavour, then none. The path is found
# again after each swap, since a swap leaves path ends stale.
source flow/checks.tcl
read_checked_sdc constraints/func.sdc
proc register_path {} {
    return [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins $::startpoint] \
        -to [get_pins $::endpoint] -endpoint_path_count 1] 0]
}
set capture NULL
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1] {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property [lindex [get_property $path_end points] 0] pin]
    if {[$end_pin is_top_level_port] || [$start_pin is_top_level_port]} {
        continue
    }
    set end_inst   [sta::sta_to_db_inst [$end_pin instance]]
    set start_inst [sta::sta_to_db_inst [$start_pin instance]]
    if {$end_inst ne $start_inst && [eco_vt_register_cell $end_pin SL] ne "NULL" && [eco_vt_register_cell $start_pin SL] ne "NULL"} {
        set capture $end_inst
        set launch  $start_inst
        set endpoint [get_full_name $end_pin]
        set startpoint [get_full_name $start_pin]
        break
    }
}
if {$capture eq "NULL"} {
    error "eco_vt_faults: no path between two registers with a faster flavour"
}
set capture_master [$capture getMaster]
set launch_master  [$launch getMaster]
expect "register candidate from $startpoint to $endpoint is its capture register" pass {
    set got [eco_vt_register_candidate [register_path]]
    if {$got ne $capture} { error "got [expr {$got eq "NULL" ? "none" : [$got getName]}]" }
}
$capture swapMaster [eco_vt_target $capture]
expect "register candidate with the capture register in SL is the launch register" pass {
    set got [eco_vt_register_candidate [register_path]]
    if {$got ne $launch} { error "got [expr {$got eq "NULL" ? "none" : [$got getName]}]" }
}
$launch swapMaster [eco_vt_target $launch]
expect "register candidate with both registers in SL is none" pass {
    set got [eco_vt_register_candidate [register_path]]
    if {$got ne "NULL"} { error "got [$got getName]" }
}
$capture swapMaster $capture_master
$launch swapMaster $launch_master

puts "eco_vt_faults: $expected of $cases cases as expected"
if {$expected != $cases} {
    exit 1
}
