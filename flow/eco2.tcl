# ============================================================================
# eco2.tcl : second ECO round, repair on the first round's extraction
# ============================================================================

# The first round repairs on extracted parasitics for unchanged nets and on
# placement estimates for the nets that it changes, and the route that
# follows changes them again. In run e4 the first round's repair read hold
# at +9.6 ps (SS) and +5.0 ps (FF), and the extraction after its route read
# -13.1 and -39.4 ps. The worst path ends at a register that the round had
# moved to a leaf buffer: that leaf's stage read 31.8 ps at FF on estimates
# and 54.2 ps once routed. This round repairs the misses that the route
# left, on the route's own extraction, and is routed by eco_route.tcl in a
# build folder of its own.

source flow/load.tcl
read_db $build_dir/eco.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/eco_common.tcl
source flow/eco_steps.tcl
set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

set round_dir $build_dir/eco2
file mkdir $round_dir

# ----------------------------------------------------------------------------
# Figures before repair, on the first round's extraction
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}
# The SDC is read after the parasitics, so that the port budgets count from
# the register nearest the extracted mean clock arrival, as in sign-off
# (see eco.tcl).
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_eco_figures eco2_before
set file [open $round_dir/eco2_before_rules.rpt w]
foreach corner {slow fast} {
    puts $file "# max slew, $corner\n[eco_rule_violators max_slew $corner]"
    puts $file "# max capacitance, $corner\n[eco_rule_violators max_capacitance $corner]"
}
close $file
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $round_dir/eco2_before_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $round_dir/eco2_before_setup.rpt

# With hold met at both corners and no capacitance miss, the round leaves
# the block as the first round routed it, since its own route would start
# every net again from the guides. The Vt-only stage then repairs setup
# and slew on this extraction. In run e9 the first round's route left hold
# at +10.1 and +1.1 ps and setup at -19.2 ps.
set hold_met [expr {[sta::worst_slack -min -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0}]
set cap_misses [regexp -all {VIOLATED} "[eco_rule_violators max_capacitance slow][eco_rule_violators max_capacitance fast]"]
if {$hold_met && $cap_misses == 0} {
    file copy -force $build_dir/eco.odb $round_dir/eco.odb
    file copy -force $build_dir/eco.spef $round_dir/eco.spef
    puts "eco2: hold met and no capacitance miss after the first round's route, block passed on unchanged"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set before      [eco_placement_snapshot $block]
set pins_before [eco_pin_snapshot $block]

# Rounds and congestion rule as in the first round (eco.tcl)
set eco_route_rounds 3
global_route -start_incremental -congestion_iterations $eco_route_rounds -allow_congestion
est::set_parasitics_src placement

# Design rules with the first round's margins
eco_repair_design $block 20 20
report_eco_figures eco2_design

# repair_design left e4's 8 slew misses at SS alone. They are the loads of
# one net (net24420, 34 fF, driven by a BUFx5), whose driver's output is
# within its limit while every load is 12 to 25 ps over it. A buffer or
# inverter that drives such a net becomes a BUFx16f or an INVx13.
set strongest_driver {BUF BUFx16f INV INVx13}
set report ""
foreach corner {slow fast} {
    append report [eco_rule_violators max_slew $corner]
}
dict for {name net} [eco_slew_drivers $block $report] {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> kind vt]} {
        puts "eco2: slew on $net, driver $name ($master) left as it is"
        continue
    }
    set target "[dict get $strongest_driver $kind]_ASAP7_75t_$vt"
    if {$target ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $target]
    }
    puts "eco2: slew on $net, driver $name $master to $target"
}
report_eco_figures eco2_drivers

# The route after this round changes the wires of its new nets only in
# part, since every net is routed again from guides that only the changed
# nets renew. The hold margin is the flow's plus 5 ps for that.
set eco2_hold_margin_ps [expr {$hold_margin_ps + 5}]
repair_timing -hold -hold_margin $eco2_hold_margin_ps
report_eco_figures eco2_hold

# Setup repair sizes and swaps Vt only, as in the first round, then hold
# once more for what sizing moved.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $eco2_hold_margin_ps
report_eco_figures eco2_setup

# ----------------------------------------------------------------------------
# Legal placement and changed nets
# ----------------------------------------------------------------------------

set counts [eco_legalize $block $before $crossbar_padding]
puts "eco2: cells [dict get $counts new] new, [dict get $counts resized] resized,\
    [dict get $counts swapped] Vt swapped, [dict get $counts removed] removed,\
    [dict get $counts moved] moved or flipped by legalization"

set changed_nets [eco_changed_nets $block $pins_before]
set destroyed [destroy_wires $block $changed_nets]
puts "eco2: [llength $changed_nets] nets with changed pins, wires of $destroyed destroyed"

global_route -end_incremental -congestion_iterations $eco_route_rounds -allow_congestion -verbose
write_db $round_dir/eco_global_route.odb
puts "eco2: repair session [eco_minutes] min, peak memory [peak_memory] GB"
