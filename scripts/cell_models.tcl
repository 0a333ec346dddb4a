# ============================================================================
# cell_models.tcl : zero-delay Verilog cell models from Liberty
# ============================================================================

# Usage: CELL_MODELS=<out.v> yosys -c scripts/cell_models.tcl

yosys -import
source flow/settings.tcl

# Functions are the same at every corner, so the typical views serve. The
# clock gates have no function there and come from models/icg_cells.v.
set lib_dir $platform_dir/lib/NLDM
foreach vt [list $vt_main {*}$vt_repair] {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
        read_liberty -overwrite -ignore_miss_func $lib_dir/asap7sc7p5t_${group}${vt}VT_TT_nldm_$stamp
    }
    read_liberty -overwrite -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

write_verilog -noattr $::env(CELL_MODELS)
