# ============================================================================
# eco_vt_faults.tcl : fault cases of the Vt-only repair's own checks
# ============================================================================

# The layout check and the wire capacitance check of eco_vt_steps.tcl run on
# the floorplan database (ECO_VT_DB). A Vt swap alone must pass; a moved
# cell, a swap to another layout, and a recorded wire capacitance that
# differs from the timer's must each fail. The last line counts the cases.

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

puts "eco_vt_faults: $expected of $cases cases as expected"
if {$expected != $cases} {
    exit 1
}
