# ============================================================================
# floorplan_faults.tcl : placed design with known floorplan and scan faults
# ============================================================================

source flow/settings.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# One buffer moved to the middle of the keep-out
set keep [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUFx2* [[$inst getMaster] getName]] && ![$inst isFixed]} {
        $inst setLocation [expr {([$keep xMin] + [$keep xMax]) / 2}] [expr {([$keep yMin] + [$keep yMax]) / 2}]
        break
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A north link pin moved to the west edge
place_pin -pin_name lnk0_rx_valid -layer M4 -location {0 20} -pin_size {0.2 0.024}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The east macro of a north pair turned about, so that its partner's pins
# face its back
foreach inst [$block getInsts] {
    if {[string match {input_ports\\\[0\\\]*queue_high*} [$inst getName]] && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

# One egress macro turned a quarter, its pin edge along M4
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The first flop of chain 6 (clk_gl) trades its scan input with the first
# flop of chain 0 (clk_core), so chain 6 runs on into clk_core flops.
proc first_on {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "no flop takes $port"
        }
        set net [[$buffer findITerm Y] getNet]
    }
}
set gl_flop   [first_on {scan_in[6]}]
set core_flop [first_on {scan_in[0]}]
set gl_net    [[$gl_flop findITerm SI] getNet]
set core_net  [[$core_flop findITerm SI] getNet]
[$gl_flop findITerm SI] disconnect
[$core_flop findITerm SI] disconnect
[$gl_flop findITerm SI] connect $core_net
[$core_flop findITerm SI] connect $gl_net

write_db $::env(FAULTY_DB)
