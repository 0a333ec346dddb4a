# ============================================================================
# load.tcl : technology, cell views and corners for OpenROAD
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt [list $vt_main {*}$vt_repair] {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The standard cells come first so that the session works in ps and fF.
# The register files have a typical view only, read at both corners and
# derated in the SDC.
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach vt [list $vt_main {*}$vt_repair] {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}${vt}VT_${kit}_nldm_$stamp
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# Kit layer values, and clock wires estimated on M5 (19 ohm/um) rather than
# the platform's 51 ohm/um, since the trunk and trees are routed on M4 to M7.
proc set_flow_rc {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

set dont_use_lib_cells {}
foreach pattern $dont_use_cells {
    lappend dont_use_lib_cells {*}[get_lib_cells */$pattern]
}
