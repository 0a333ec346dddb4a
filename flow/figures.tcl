# ============================================================================
# figures.tcl : timing, size and Vt figures of a stage
# ============================================================================

# Worst slack and total negative slack of each path group at the slow corner
proc group_slacks {} {
    set figures {}
    set groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
    lappend groups "path delay"
    foreach group $groups {
        set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1000000 \
            -endpoint_path_count 1 -corner slow]
        set worst ""
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$worst ne ""} {
            lappend figures $group $worst $total
        }
    }
    return $figures
}

proc report_figures {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set core [$block getCoreArea]
    set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set free [expr {$free - max($width, 0) * double(max($height, 0)) / ($dbu * $dbu)}]
    }

    puts [format "%s: %d cells, SLVT %.1f%%, cell area %.0f um2, utilization %.1f%%" $stage $cells \
        [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $free}]]
    foreach {group worst total} [group_slacks] {
        puts [format "%s: %-10s WNS %8.1f ps  TNS %10.1f ps" $stage $group $worst $total]
    }
}
