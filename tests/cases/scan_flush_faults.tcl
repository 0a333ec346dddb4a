# ============================================================================
# scan_flush_faults.tcl : placed design with chains that cannot shift
# ============================================================================

source flow/settings.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan flop that a net reaches first, through buffers and inverters
proc next_flop {net} {
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    error "no scan flop after [$net getName]"
}

proc chain_flop {number position} {
    set flop [next_flop [[$::block findBTerm "scan_in\[$number\]"] getNet]]
    for {set step 1} {$step < $position} {incr step} {
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    return $flop
}

# ----------------------------------------------------------------------------
# Chain 0: a flop with its scan enable tied low
# ----------------------------------------------------------------------------

# The flop captures its functional D in shift, so the bits behind it are lost.
set flop [chain_flop 0 100]
set tie  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt_main] fault_scan_enable_tie]
set low  [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
puts "scan_flush_faults: SE of [$flop getName] on chain 0 tied low"

# ----------------------------------------------------------------------------
# Chain 7: a flop clocked by clk_gl
# ----------------------------------------------------------------------------

# The chain keeps its order and length, so only a shift on clk_ring finds it.
set flop [chain_flop 7 10]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk_gl] getNet]
puts "scan_flush_faults: CLK of [$flop getName] on chain 7 moved to clk_gl"

write_db $::env(FAULTY_DB)
