# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================

source flow/load.tcl
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# SDFH has QN only, as the plain flops that synthesis maps to, so D, CLK
# and QN move across unchanged. SI stays open until the chains are stitched
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
        }
    }
    if {$twin eq ""} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
            error "scan: [$inst getName] ($name) has no scan twin"
        }
        continue
    }

    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Shift mode forces every region open through the gate's test enable.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        error "scan: clock gate [$inst getName] has SE on [[$test_enable getNet] getName], not scan_en"
    }
    incr gates
}

global_connect
puts "scan: $swapped flops swapped for scan twins, $gates clock gates on scan_en"

write_db $build_dir/scan.odb
