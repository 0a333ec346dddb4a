# ============================================================================
# liberty_files.tcl : kit Liberty files of the flow's cells at one corner
# ============================================================================

# The views that flow/load.tcl reads, for sessions that load one corner or
# run outside OpenROAD. The standard cells come first, so that a session
# works in ps and fF.
proc liberty_files {kit} {
    set lib_dir $::platform_dir/lib/NLDM
    set files {}
    foreach vt [list $::vt_main {*}$::vt_repair] {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
            lappend files $lib_dir/asap7sc7p5t_${group}${vt}VT_${kit}_nldm_$stamp
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}
