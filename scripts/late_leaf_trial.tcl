# ============================================================================
# late_leaf_trial.tcl : tree stage trials that move late clock leaves
# ============================================================================

# Usage, from the repository root, on a placed database:
#   BUILD_DIR=<dir with placed.odb> LATE_LEAF_STEP=none|feeds|heads \
#     [LATE_REACH=<um>] [LATE_WINDOW=<ps>] [TRIAL_OUT=<db.odb>] \
#     openroad -no_init -exit scripts/late_leaf_trial.tcl
# The tree stage's script runs up to its timing repair, with the chosen
# step after its wide feed step, and the trial then lists each tree root's
# registers and the latest clk_core sinks with their clock paths, at the
# slow corner with placement estimates. A trial, not part of the flow.

set late_leaf_step [expr {[info exists ::env(LATE_LEAF_STEP)] ? $::env(LATE_LEAF_STEP) : "none"}]
if {$late_leaf_step ni {none feeds heads}} {
    error "late_leaf_trial: LATE_LEAF_STEP must be none, feeds or heads"
}

# ----------------------------------------------------------------------------
# Step texts
# ----------------------------------------------------------------------------

# Leaf feeds: a leaf whose latest register comes more than 15 ps after its
# clock's register mean moves to a net of its own tree that feeds leaf
# buffers alone, within the reach, if the estimate takes off 8 ps or more
# and does not put it more than 15 ps before the mean.
set step_text(feeds) {
set late_window_ps 15.0
set late_gain_ps   8.0
set late_reach_um  [expr {[info exists ::env(LATE_REACH)] ? $::env(LATE_REACH) : 40.0}]
set late_fanout    14
set late_moves     0

# A net whose every load is a leaf buffer, not a register file's head
proc leaf_feed {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match clock_macro_* [[$driver getInst] getName]]} {
        return 0
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_macro_* [$inst getName]]} {
            return 0
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ![llength [register_loads $out]]} {
            return 0
        }
    }
    return 1
}
for {set round 0} {$round < 4} {incr round} {
    set clock_pins [dict create]
    dict for {net clock} $roots {
        dict lappend clock_pins $clock {*}[register_pins $net]
    }
    set clock_mean [dict map {clock pins} $clock_pins { mean_latency $pins $clock }]
    set taken [dict create]
    set changed {}
    set latest [dict create]
    set moves {}
    dict for {net clock} $roots {
        set feeds ""
        set mean [dict get $clock_mean $clock]
        foreach leaf [tree_leaves $net] {
            set driver [driver_of $leaf]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set input [[$driver getInst] findITerm A]
            set high ""
            foreach iterm [register_loads $leaf] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                set value [pin_latency $iterm $clock]
                if {$value ne "" && ($high eq "" || $value > $high)} {
                    set high $value
                }
            }
            if {$high eq ""} continue
            if {![dict exists $latest $clock] || $high > [dict get $latest $clock]} {
                dict set latest $clock $high
            }
            if {$high <= $mean + $late_window_ps} continue
            if {$feeds eq ""} {
                set feeds [lmap feed [lindex [tree_feeds $net $clock] 1] {
                    expr {[leaf_feed [lindex $feed 0]] ? $feed : [continue]}
                }]
            }
            set now [pin_latency $input $clock]
            set stage [expr {$high - $now}]
            set current [$input getNet]
            lassign [iterm_centre $input] px py
            set best ""
            set miss ""
            foreach feed $feeds {
                lassign $feed feed_net fx fy arrival
                if {$feed_net eq $current || [dict exists $taken $feed_net]} continue
                set distance [expr {abs($fx - $px) + abs($fy - $py)}]
                if {$distance > $late_reach_um * $dbu} continue
                set predicted [expr {$arrival + $wire_ps_per_dbu * $distance}]
                if {$predicted > $now - $late_gain_ps || $predicted + $stage < $mean - $late_window_ps} continue
                if {[llength [loads_of $feed_net]] >= $late_fanout} continue
                set off [expr {abs($predicted + $stage - $mean)}]
                if {$best eq "" || $off < $miss} {
                    set best $feed_net
                    set miss $off
                    set best_high [expr {$predicted + $stage}]
                }
            }
            if {$best eq ""} continue
            dict set taken $best 1
            lappend moves $input $best
            incr late_moves
            lappend changed [list [[$driver getInst] getName] [format %.1f $high] [format %.1f $best_high]]
        }
    }
    foreach {input feed} $moves {
        $input disconnect
        $input connect $feed
    }
    puts "clock_tree: late leaf round $round, means [dict map {clock value} $clock_mean { format %.1f $value }],\
        latest [dict map {clock value} $latest { format %.1f $value }], [llength $changed] leaves moved: $changed"
    if {![llength $changed]} break
    detailed_placement
    estimate_parasitics -placement
}
}

# Head buffers: as above, but from any net of its own tree, through a head
# buffer beside that net's driver, within 100 um
set step_text(heads) {
set late_window_ps [expr {[info exists ::env(LATE_WINDOW)] ? $::env(LATE_WINDOW) : 15.0}]
set late_gain_ps   8.0
set late_reach_um  100.0
set late_head_ps   20.0
set late_heads     0
for {set round 0} {$round < 4} {incr round} {
    set clock_pins [dict create]
    dict for {net clock} $roots {
        dict lappend clock_pins $clock {*}[register_pins $net]
    }
    set clock_mean [dict map {clock pins} $clock_pins { mean_latency $pins $clock }]
    set taken [dict create]
    set changed {}
    set latest [dict create]
    set moves {}
    dict for {net clock} $roots {
        set feeds ""
        set mean [dict get $clock_mean $clock]
        foreach leaf [tree_leaves $net] {
            set driver [driver_of $leaf]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set input [[$driver getInst] findITerm A]
            set high ""
            foreach iterm [register_loads $leaf] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                set value [pin_latency $iterm $clock]
                if {$value ne "" && ($high eq "" || $value > $high)} {
                    set high $value
                }
            }
            if {$high eq ""} continue
            if {![dict exists $latest $clock] || $high > [dict get $latest $clock]} {
                dict set latest $clock $high
            }
            if {$high <= $mean + $late_window_ps} continue
            set current [$input getNet]
            if {[string match clock_late_head_* [[[driver_of $current] getInst] getName]]} continue
            if {$feeds eq ""} {
                set feeds [lmap feed [lindex [tree_feeds $net $clock] 1] {
                    set feed_driver [driver_of [lindex $feed 0]]
                    expr {[regexp {^clock_(macro|late_head)_} [[$feed_driver getInst] getName]] ? [continue] : $feed}
                }]
            }
            set now [pin_latency $input $clock]
            set stage [expr {$high - $now}]
            lassign [iterm_centre $input] px py
            set best ""
            set miss ""
            foreach feed $feeds {
                lassign $feed feed_net fx fy arrival
                if {$feed_net eq $current || [dict exists $taken $feed_net]} continue
                set distance [expr {abs($fx - $px) + abs($fy - $py)}]
                if {$distance > $late_reach_um * $dbu} continue
                set predicted [expr {$arrival + $late_head_ps + $wire_ps_per_dbu * $distance}]
                if {$predicted > $now - $late_gain_ps || $predicted + $stage < $mean - $late_window_ps} continue
                set off [expr {abs($predicted + $stage - $mean)}]
                if {$best eq "" || $off < $miss} {
                    set best $feed_net
                    set miss $off
                    set best_at [list $fx $fy]
                    set best_high [expr {$predicted + $stage}]
                }
            }
            if {$best eq ""} continue
            dict set taken $best 1
            lappend moves $input $best $best_at
            lappend changed [list [[$driver getInst] getName] [format %.1f $high] [format %.1f $best_high]]
        }
    }
    foreach {input feed at} $moves {
        set head [new_buffer clock_late_head_[incr late_heads] [lindex $tree_buffers 0] $feed {*}$at]
        $input disconnect
        $input connect $head
    }
    puts "clock_tree: late leaf round $round, means [dict map {clock value} $clock_mean { format %.1f $value }],\
        latest [dict map {clock value} $latest { format %.1f $value }], [llength $changed] leaves moved: $changed"
    if {![llength $changed]} break
    detailed_placement
    estimate_parasitics -placement
}
}

set step_text(none) {}

# ----------------------------------------------------------------------------
# Tree stage up to its repair
# ----------------------------------------------------------------------------

# The stage's own variables (step, early and more) are set by the eval, so
# the trial keeps its cuts in an array of its own.
set file [open flow/clock_tree.tcl]
set stage_text [read $file]
close $file
set stage_cut(early)  [string first "# Early leaves" $stage_text]
set stage_cut(repair) [string first "# Timing repair" $stage_text]
if {$stage_cut(early) < 0 || $stage_cut(repair) < 0} {
    error "late_leaf_trial: flow/clock_tree.tcl has no early leaf or timing repair section"
}
set stage_part(head) [string range $stage_text 0 [expr {[string last "# ----" $stage_text $stage_cut(early)] - 1}]]
set stage_part(tail) [string range $stage_text [string last "# ----" $stage_text $stage_cut(early)] \
    [expr {[string last "# ----" $stage_text $stage_cut(repair)] - 1}]]
puts "late_leaf_trial: tree stage up to its repair, step $late_leaf_step"
eval $stage_part(head)
eval $step_text($late_leaf_step)
eval $stage_part(tail)
if {[info exists ::env(TRIAL_OUT)]} {
    write_db $::env(TRIAL_OUT)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_arrival {iterm} { set v [get_property [get_pins [pin_name $iterm]] arrival_max_rise]; expr {$v eq "" ? -1 : $v} }
proc net_driver {net} { foreach o [$net getITerms] { if {[$o isOutputSignal]} { return $o } }; return "" }
proc microns {v} { expr {$v / 1000.0} }
proc report_paths {clock count npaths} {
  set rows {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock==1"] {
    lappend rows [list [get_property $pin arrival_max_rise] $pin]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  puts [format "late_leaf_trial: %s %d sinks latest %.1f earliest %.1f" $clock [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
  set seen {}
  set n 0
  foreach row $rows {
    lassign $row v pin
    set it [sta::sta_to_db_pin $pin]
    set leaf [net_driver [$it getNet]]
    set ln [expr {$leaf eq "" ? "-" : [[$leaf getInst] getName]}]
    lassign [$it getAvgXY] ok sx sy
    puts [format "  sink %6.1f %-50s at (%6.1f,%6.1f) leaf %s" $v [get_full_name $pin] [microns $sx] [microns $sy] $ln]
    if {[incr n] >= $count} break
  }
  set k 0
  foreach row $rows {
    if {[incr k] > $npaths} break
    set iterm [sta::sta_to_db_pin [lindex $row 1]]
    puts "late_leaf_trial: path to [get_full_name [lindex $row 1]] [format %.1f [lindex $row 0]]"
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { puts "   port"; break }
      set d [net_driver $net]
      if {$d eq ""} break
      set inst [$d getInst]
      set m [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      lassign [$iterm getAvgXY] ok sx sy
      set fo [expr {[llength [$net getITerms]] - 1}]
      # span of the net from its driver
      set span 0
      foreach o [$net getITerms] { if {[$o isInputSignal]} { lassign [$o getAvgXY] ok ox oy; set span [expr {max($span, abs($ox-$x)+abs($oy-$y))}] } }
      puts [format "   %-42s %-22s (%6.1f,%6.1f) fo %3d span %6.1f to-pin %6.1f arr-at-pin %6.1f" [$inst getName] $m [microns $x] [microns $y] $fo [microns $span] [microns [expr {abs($sx-$x)+abs($sy-$y)}]] [pin_arrival $iterm]]
      set iterm [$inst findITerm [expr {[string match ICG* $m] ? "CLK" : "A"}]]
      if {$iterm eq "NULL"} break
    }
  }
}
proc report_roots {} {
  foreach key [dict keys $::tree_roots] {
    set pins [dict get $::root_pins $key]
    set vals {}
    set xs {}; set ys {}
    set worst ""; set wv -1
    foreach it $pins {
      set v [pin_latency $it clk_core]
      if {$v eq ""} continue
      lappend vals $v
      lassign [iterm_centre $it] x y
      lappend xs $x; lappend ys $y
      if {$v > $wv} { set wv $v; set worst $it }
    }
    if {$key eq "free"} { set gl "-"; set gloc "-" } else {
      set g [lindex $::gates $key]
      set gl [format %.1f [pin_latency [$g findITerm CLK] clk_core]]
      lassign [iterm_centre [$g findITerm CLK]] gx gy
      set gloc [format "(%.1f,%.1f) %s" [microns $gx] [microns $gy] [$g getName]]
    }
    puts [format "late_leaf_trial: root %-4s n %5d trunk %s mean %6.1f min %6.1f max %6.1f bbox x %.1f..%.1f y %.1f..%.1f gate %s worst %s" $key [llength $vals] $gl [mean $vals] [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals] [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]] $gloc [[$worst getInst] getName]]
  }
}

report_roots
report_paths clk_core 60 6
