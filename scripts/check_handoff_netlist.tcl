# ============================================================================
# check_handoff_netlist.tcl : hand-off netlist read back in Yosys
# ============================================================================

# Usage: NETLIST=<file.v> [NETLIST_SUPPLIES=1] yosys -c scripts/check_handoff_netlist.tcl

yosys -import
source flow/settings.tcl
source scripts/liberty_files.tcl

# Yosys reads no supply pins from Liberty, so the netlist with supplies is
# linked without the cells and must show both supply ports at the top.
if {[info exists ::env(NETLIST_SUPPLIES)] && $::env(NETLIST_SUPPLIES)} {
    read_verilog $::env(NETLIST)
    hierarchy -top $design_name
    select -assert-count 1 $design_name/i:VDD
    select -assert-count 1 $design_name/i:VSS
} else {
    foreach file [liberty_files SS] {
        read_liberty -lib $file
    }
    read_verilog $::env(NETLIST)
    hierarchy -check -top $design_name
}
stat
