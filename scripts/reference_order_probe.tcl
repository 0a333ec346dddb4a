# Probe: the input reference register that the SDC helper picks, with the
# extracted parasitics read before the SDC (ORDER=spef) or after (ORDER=sdc),
# on e5's final database; slow corner only.
source flow/load.tcl
read_db $::env(PROBE_DB)
source flow/checks.tcl
set_flow_rc
proc read_sdc_now {} {
    set ::clock_tree_built 1
    read_checked_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
}
if {$::env(ORDER) eq "sdc"} { read_sdc_now }
read_spef -corner slow $::env(PROBE_SPEF)
if {$::env(ORDER) eq "spef"} { read_sdc_now }
foreach name [array names ::clock_arrival::chosen] { puts "probe: reference $name" }
puts "probe: mean clk_core slow [mean_clock_arrival clk_core slow]"
puts "probe: setup SS [sta::worst_slack -max -corner slow]"
report_checks -path_delay max -corner slow -from [get_ports {lnk3_rx_vc[1]}] -to {input_ports[3].port.link_side.route.minimal_costs[35]_reg/D} -digits 1
report_checks -path_delay max -corner slow -through [get_ports lnk*_rx_*] -group_path_count 3 -digits 1
