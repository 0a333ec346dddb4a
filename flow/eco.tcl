# ============================================================================
# eco.tcl : timing repair and incremental route on the routed block
# ============================================================================

source flow/load.tcl
read_db $build_dir/routed.odb
source flow/checks.tcl
source flow/figures.tcl
source flow/eco_common.tcl
source flow/eco_steps.tcl
set_flow_rc

set block [ord::get_db_block]
set_dont_use $dont_use_lib_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# ----------------------------------------------------------------------------
# Parasitics and figures before repair
# ----------------------------------------------------------------------------

# The SDC's port budgets count from the clock pin of the register nearest
# the mean clock arrival, which the sign-off helper picks when the SDC is
# read. Read before any parasitics, on e5's final database it picked
# output_ports[5].port.return_valid_reg, clocked at 412.1 ps (SS, late) on
# the extraction, where with the parasitics read first it picks
# flit_data[729]_reg at 425.8 ps, as sign-off does. Input paths then read
# 13.7 ps better here than in sign-off: setup -4.5 ps at SS against -14.3
# ps, as s8 (scripts/reference_order_probe.tcl on e5, record Reference Register of the Port
# Budgets). The parasitics are read first.
extract_routed $build_dir/routed.spef
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_eco_figures eco_before
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/eco_before_hold.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The main flow's routed database has no fill, and d4's has. Either way the
# sites are free for new and resized cells, and the final stage fills.
remove_fillers
set before      [eco_placement_snapshot $block]
set pins_before [eco_pin_snapshot $block]

# The router keeps the rounds and the congestion rule of the call that
# starts the incremental session, and -end_incremental does not change
# them. Without them the default of 50 rounds applied, each with a search
# window 10 gcells wider than the last and 80 s or more long (trial q2),
# and run 2 was still routing after 33 minutes. Three rounds took 44 s for
# the 13,108 nets of trial 6 (q3).
set eco_route_rounds 3
global_route -start_incremental -congestion_iterations $eco_route_rounds -allow_congestion

# Nets that repair changes get placement estimates, and all others keep
# their extracted parasitics. Global-route estimates stop repair_design
# (RSZ-0074), since the routes rebuilt from the stored guides miss pins.
est::set_parasitics_src placement

# Every signal net is routed again after the repair, so a net that passed
# on its old route can miss on its new one. In e2d, repair left 8 slew
# misses on estimates at SS, and the extraction after the new route read 74
# on 9 nets whose drivers the repair had not touched, the worst 16% over
# the limit. The margin takes in nets within a fifth of their limit.
set eco_slew_margin 20
set eco_cap_margin  20

# The router detours some long crossbar nets around the crowded lane area,
# to as much as twice their Steiner length, and the far loads then see up to
# 360 ps at SS where placement estimates give 130 ps (net38178 in v3, 278 um
# routed for an HPWL of 127 um, 52.4 fF against 22.8 fF estimated). Repair
# judges new wires on those estimates, so it left them. A net whose load
# came within the margin of its slew limit on its extracted route is cut
# into segments of at most 50 um, whose estimated wire slew of about 17 ps
# stays under the limit at nine times the RC.
set eco_slew_limit_ps     320
set eco_segment_length_um 50
set risk_nets [eco_slew_risk_nets $block $eco_slew_limit_ps $eco_slew_margin]
puts "eco: [llength $risk_nets] nets within the slew margin on their extracted route: $risk_nets"
eco_repair_nets $block $risk_nets $eco_slew_margin $eco_cap_margin -max_wire_length $eco_segment_length_um
report_eco_figures eco_segments

# repair_design passes clock nets by, so the tree's outputs stay as they
# are.
eco_repair_design $block $eco_slew_margin $eco_cap_margin
report_eco_figures eco_design

# The clock gates come from the RTL in RVT, whose enable setup at SS is
# about 60 ps against 45 ps in the flow's clock Vt. Repair passes them by,
# since they are dont_touch. A gate whose enable misses, or comes within
# the margin of missing, takes the clock Vt. The same layout needs no move
# or new wire. Its subtree's clock comes about 5 ps earlier, which the hold
# repair below sees.
set gate_slack_margin_ps 20
set clock_gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch] ? $inst : [continue]}
}]
set swapped_gates {}
foreach inst $clock_gates {
    set master [[$inst getMaster] getName]
    set clock_vt_master [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt_main"]
    if {$clock_vt_master eq $master} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack < $setup_margin_ps + $gate_slack_margin_ps} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $clock_vt_master]
        $inst setDoNotTouch 1
        lappend swapped_gates "[$inst getName] [format %.1f $slack]"
    }
}
puts "eco: [llength $swapped_gates] clock gates to $vt_main: $swapped_gates"
report_eco_figures eco_gates

# No clock net changes here. A register on a clock branch net once got a
# buffer of its own beside its clock pin, on the same net, for its clock-pin
# slew. That changes the branch net's pins, so the round's global route
# guides it anew, and in run e8 the route then grew
# clknet_4_5_0_input_ports[2].port.clk from 204 to 331 um, much of it on
# M4 and M5. The leaf buffer at its far end saw a 394 ps input slew at FF,
# and the round left hold at -96.0 ps and setup at -52.9 ps. A register on
# a branch net is the tree stage's to avoid.

# The worst hold paths are the scan-in hops between port regions, whose
# clocks arrive up to 220 ps apart. Hold goes first, so that setup repair
# sees the buffers on those hops, and once more after setup repair.
repair_timing -hold -hold_margin $hold_margin_ps
report_eco_figures eco_hold

# Setup repair sizes and swaps Vt only. On the routed block repair_timing
# takes new nets' parasitics from routes rebuilt out of the stored guides,
# and removing a buffer stopped it there (GRT-0703). -max_iterations does
# not bound this build's phased repair (600 gave a first phase of 2,500
# iterations in trial 5), so it is left out.
#
# Clock reconvergence credit stays on here, unlike in the tree stage. On d8
# the credit is worth 44 ps, and without it 425 endpoints read as failing
# against 83 at sign-off. The repair then slowed a clock gate's enable
# path to -98.9 ps while it chased the others, and setup read -82.5 ps
# after it against -40.0 ps before (trial e2a).
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_passes $repair_passes \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin_ps
report_eco_figures eco_setup
write_db $build_dir/eco_repaired.odb

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Cells of unchanged layout are locked, so that only new and resized cells
# move, and each moving cell gets a free site on each side, which keeps it
# off the crossbar cells' pins as the crossbar padding does. The crossbar's
# own padding is not set here, because the legalizer's check then fails on
# locked pairs that already abut in the routed placement (hold31954, trial
# e1, DPL-0011).
set counts [eco_legalize $block $before $crossbar_padding]
puts "eco: cells [dict get $counts new] new, [dict get $counts resized] resized,\
    [dict get $counts swapped] Vt swapped, [dict get $counts removed] removed,\
    [dict get $counts moved] moved or flipped by legalization"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net's wires are destroyed only when one of its pins was added, removed
# or moved, which covers resized and moved cells. Vt swaps and the nets of
# unmoved neighbours keep their wires.
set changed_nets [eco_changed_nets $block $pins_before]
set destroyed [destroy_wires $block $changed_nets]
puts "eco: [llength $changed_nets] nets with changed pins, wires of $destroyed destroyed"

global_route -end_incremental -congestion_iterations $eco_route_rounds -allow_congestion -verbose
write_db $build_dir/eco_global_route.odb
puts "eco: repair session [eco_minutes] min, peak memory [peak_memory] GB"
