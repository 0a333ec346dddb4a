# ============================================================================
# gate_open.sby : link port region with its gate against an open gate
# ============================================================================

[tasks]
port5
port0
reach
lanes

[options]
port5: mode prove
port5: depth 4
port0: mode prove
port0: depth 4
reach: mode cover
reach: depth 40
lanes: mode bmc
lanes: depth 12
multiclock on

[engines]
smtbmc yices

[script]
~port0: read_slang --top region_link -G PORT=5 --ignore-timing --timescale 1ns/1ps sagebrush_pkg.sv input_port.sv output_port.sv route_unit.sv event_counter.sv round_robin_arbiter.sv register_copy.sv sram_128x64.sv sync_2ff.sv fakeregfile_free.sv kit_flop.sv region_link.sv
port0: read_slang --top region_link -G PORT=0 --ignore-timing --timescale 1ns/1ps sagebrush_pkg.sv input_port.sv output_port.sv route_unit.sv event_counter.sv round_robin_arbiter.sv register_copy.sv sram_128x64.sv sync_2ff.sv fakeregfile_free.sv kit_flop.sv region_link.sv
read_verilog -formal gate_open_proof.v
lanes: chparam -set LANES_ANYTIME 1 gate_open_proof
hierarchy -top gate_open_proof
proc
flatten
connect -set open.port.link_side.queue_low.macro.word gated.port.link_side.queue_low.macro.word
connect -set open.port.link_side.queue_high.macro.word gated.port.link_side.queue_high.macro.word
setundef -undriven -anyseq
setundef -zero -init
memory_map -formal
opt -fast
techmap
opt -fast
setundef -zero
opt_clean

[files]
../../rtl/sagebrush_pkg.sv
../../rtl/input_port.sv
../../rtl/output_port.sv
../../rtl/route_unit.sv
../../rtl/event_counter.sv
../../rtl/round_robin_arbiter.sv
../../rtl/register_copy.sv
../../rtl/sram_128x64.sv
../../rtl/sync_2ff.sv
fakeregfile_free.sv
kit_flop.sv
region_link.sv
gate_open_proof.v
