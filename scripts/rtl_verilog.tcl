# ============================================================================
# rtl_verilog.tcl : RTL elaborated to plain Verilog for Icarus
# ============================================================================

# Usage: RTL_SOURCES="..." RTL_VERILOG=<out.v> yosys -c scripts/rtl_verilog.tcl

yosys -import
source flow/settings.tcl

# Icarus cannot index the RTL's packed arrays of arrays, so Yosys elaborates
# them. Processes become multiplexers without optimization. A multiplexer
# with an unknown select merges its inputs, where the RTL's if would take
# the else branch and hide the unknown.
set lib_dir $platform_dir/lib/NLDM
foreach vt [list $vt_main {*}$vt_repair] {
    read_liberty -overwrite -lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty -overwrite -lib $lib_dir/asap7sc7p5t_SIMPLE_${vt_main}VT_TT_nldm_211120.lib.gz
foreach macro $macro_masters {
    read_liberty -overwrite -lib $lib_dir/$macro.lib
}

read_slang --top $design_name {*}$::env(RTL_SOURCES)
hierarchy -check -top $design_name
yosys proc
bwmuxmap
opt_clean
check -assert

write_verilog -noattr $::env(RTL_VERILOG)
