# ============================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_gl   -period 10000 [get_ports clk_gl]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30  [get_clocks {clk_core clk_gl}]
set_clock_uncertainty -setup 100 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_gl clk_ring}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every scan flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_gl clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set gl_outside   [at_mean_arrival clk_gl]
set ring_outside [at_mean_arrival clk_ring]

# Chains 0 to 5 run on clk_core, chain 6 on clk_gl and chain 7 on clk_ring,
# each with 40% of the shift period outside the block.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

set_input_delay  {*}$gl_outside -max 4000 [get_ports {scan_in[6]}]
set_input_delay  {*}$gl_outside -min 0    [get_ports {scan_in[6]}]
set_output_delay {*}$gl_outside -max 4000 [get_ports {scan_out[6]}]
set_output_delay {*}$gl_outside -min 0    [get_ports {scan_out[6]}]

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Shift clocks every port at 10 ns, so the link, channel and ring pins get
# 40% of the shift period outside the block, as the scan pins do.
set link_inputs  [get_ports {lnk*_rx_valid lnk*_rx_vc[*] lnk*_rx_flit[*] lnk*_tx_credit[*]}]
set link_outputs [get_ports {lnk*_tx_valid lnk*_tx_vc[*] lnk*_tx_flit[*] lnk*_rx_credit[*]}]
set_input_delay  {*}$core_outside -max 4000 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max 4000 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

set global_inputs  [get_ports {glb*_rx_valid glb*_rx_vc[*] glb*_rx_flit[*] glb*_tx_credit[*]}]
set global_outputs [get_ports {glb*_tx_valid glb*_tx_vc[*] glb*_tx_flit[*] glb*_rx_credit[*]}]
set_input_delay  {*}$gl_outside -max 4000 $global_inputs
set_input_delay  {*}$gl_outside -min 0   $global_inputs
set_output_delay {*}$gl_outside -max 4000 $global_outputs
set_output_delay {*}$gl_outside -min 0   $global_outputs

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_in_station[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_gl   [get_ports rst_gl_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# Asynchronous reset pin, bounded to one clk_core period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Asynchronous reset pin, bounded to one clk_gl period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_gl_n]
set_false_path -hold -from [get_ports rst_gl_n]

# Asynchronous reset pin, bounded to one clk_ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core, clk_gl and clk_ring
# ----------------------------------------------------------------------------

# The functional paths stay live in shift, since a scan flop's D check does
# not depend on SE. The three shift clocks are still asynchronous, so every
# crossing is bounded as in functional mode, to one source period less
# 100 ps, with hold unchecked.

# Gray pointers, credit counts, handshakes and reset into clk_core
set_max_delay 9900 -ignore_clock_latency -from [get_clocks clk_gl]   -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_gl]   -to [get_clocks clk_core]

# Configuration handshake with held data and reset into clk_core
set_max_delay 9900 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Gray pointers, credit counts, handshakes and reset into clk_gl
set_max_delay 9900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_gl]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_gl]

# Configuration handshake with held data and reset into clk_gl
set_max_delay 9900 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_gl]
set_false_path -hold                     -from [get_clocks clk_ring] -to [get_clocks clk_gl]

# Handshake acknowledges, held counters and reset into clk_ring
set_max_delay 9900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Handshake acknowledges, held counters and reset into clk_ring
set_max_delay 9900 -ignore_clock_latency -from [get_clocks clk_gl]   -to [get_clocks clk_ring]
set_false_path -hold                     -from [get_clocks clk_gl]   -to [get_clocks clk_ring]
