# ============================================================================
# clock_faults.tcl : database with a bypassed gate and too much SLVT
# ============================================================================

source flow/settings.tcl
read_db $::env(CLOCK_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# The allocator's loads move from the gated clock to the gate's own input,
# so its region runs free and clk_core has eight gates.
set gate [$block findInst regions.allocator_gate.icg]
set gated [[$gate findITerm GCLK] getNet]
set free  [[$gate findITerm CLK] getNet]
$free setDoNotTouch 0
$gated setDoNotTouch 0
set moved 0
foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $free
    incr moved
}
puts "clock_faults: $moved loads of the allocator gate moved to its clock input"

# ----------------------------------------------------------------------------
# Vt
# ----------------------------------------------------------------------------

# Every third LVT cell becomes its SLVT twin.
set swapped 0
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_75t_L $name] || [incr count] % 3} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "clock_faults: $swapped cells swapped to SLVT"

write_db $::env(FAULTY_DB)
