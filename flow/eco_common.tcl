# ============================================================================
# eco_common.tcl : figures and wire helpers of the ECO sessions
# ============================================================================

set eco_start [clock seconds]
proc eco_minutes {} {
    format %.1f [expr {([clock seconds] - $::eco_start) / 60.0}]
}

# Worst slack at each corner and the slew and capacitance misses
proc report_eco_figures {stage} {
    puts "$stage: [eco_minutes] min"
    foreach corner {slow fast} {
        puts [format "%s: %-4s setup WNS %8.1f ps  hold WNS %8.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner
        set slews [regexp -all {VIOLATED} [sta::redirect_string_end]]
        sta::redirect_string_begin
        report_check_types -max_capacitance -violators -scenes $corner
        set caps [regexp -all {VIOLATED} [sta::redirect_string_end]]
        puts [format "%s: %-4s max slew misses %6d  max capacitance misses %5d" $stage $corner $slews $caps]
    }
}

# Parasitics of the routed wires, one extraction read at both corners
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc destroy_wires {block names} {
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

proc peak_memory {} {
    set file [open /proc/self/status]
    set peak [lindex [regexp -inline {VmHWM:\s+(\d+)} [read $file]] 1]
    close $file
    format %.1f [expr {$peak / 1048576.0}]
}
