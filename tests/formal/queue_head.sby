# ============================================================================
# queue_head.sby : VC 3 place terms of global input port 7
# ============================================================================

[tasks]
prove
reach
jump

[options]
prove: mode prove
prove: depth 6
reach: mode cover
reach: depth 90
jump: mode bmc
jump: depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top queue_head_probe --ignore-timing --timescale 1ns/1ps sagebrush_pkg.sv input_port.sv route_unit.sv event_counter.sv round_robin_arbiter.sv register_copy.sv sram_128x64.sv sync_2ff.sv fakeregfile_free.sv kit_flop.sv queue_head_probe.sv
read_verilog -formal queue_head_proof.v
jump: chparam -set JUMP 1 -set INVARIANTS 0 queue_head_proof
hierarchy -top queue_head_proof
proc
flatten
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
../../rtl/route_unit.sv
../../rtl/event_counter.sv
../../rtl/round_robin_arbiter.sv
../../rtl/register_copy.sv
../../rtl/sram_128x64.sv
../../rtl/sync_2ff.sv
fakeregfile_free.sv
kit_flop.sv
queue_head_probe.sv
queue_head_proof.v
