==============================
Mutant Survivors of the Bench
==============================

.. sectnum::

Cause
=====

The default draw of the sign-off's mutants check on main (059e9bf, run
mut0, ``signoff run signoff/sagebrush_gw.toml --only mutants``) caught 26
of 30 mutants over all modules and 17 of 20 in control logic. Both bars
passed, and the seven survivors were these:

::

   survivor 5 (all): rtl/route_unit.sv:182: input_ports[2].port.link_side.route.target_line[8]
     stuck at 0 in 'target_line[g] & (entry[2:0] == 3'(p))', in the logic of ...route.minimal_to
   survivor 9 (all): rtl/round_robin_arbiter.sv:19: allocation.input_first[5].spare_choice[3].spare.masked[1]
     stuck at 0 (Yosys's $and, pin Y, bit 1 of 4)
   survivor 11 (all): rtl/clock_regions.sv:27: regions.port_held[5] stuck at 1
   survivor 27 (all): rtl/input_port.sv:522: input_ports[3].port.head_vc[0].skip_next_valid stuck at 1
     in 'skip_next_valid && !rst', in the logic of input_ports[3].port.skip_valid
   survivor 103 (control): rtl/allocator.sv:1084: '|in_flight[o]' stuck at 1, in the logic of
     allocation.toward_output
   survivor 105 (control): rtl/input_port.sv:514: input_ports[7].port.head_vc[3].global_places.stay_kept
     stuck at 1 in 'stay_kept && queued_two[v]', in the logic of ...head_vc[3].move_next_valid
   survivor 107 (control): rtl/event_counter.sv:27: input_ports[1].port.link_side.drop_counter.chunk_full[1]
     stuck at 0 in 'carry[c-1] && chunk_full[c-1]', in the logic of ...drop_counter.carry

The mutated netlist of that run names the cells. Mutant 5 clears the term
for group 8 and port 3 only (``config_copy[70:68] == 3``), and mutant 103
is the term of output 0 (``in_flight`` bits of port 0 into
``toward_request[0]``'s OR).

Each mutant was run by hand in a copy of the run's mutated bench
(``+signoff_mutant=N``), with a trace of every flit on the tx pins printed
beside the unmutated netlist (``+signoff_mutant=150``). Mutants 11, 103 and
105 left every tx trace of eight runs unchanged. Mutants 9 and 27 changed
the order of flits in several runs, and every run still passed.

Tests
=====

Mutant 5 makes input 2 lose the one-hot port of a remote head for group 8
when its table entry names port 3. Such a head is not offered to the first
allocation stage from the route stage and leaves one cycle late. The
sparse test already held local heads to the latency of the interface, so
it now sends a remote head from every local input to every other group
with the table turned six times, so that each entry names each local port
(540 more heads, each checked at 7 cycles). The mutant fails it:

::

   ERROR 6911.050 ns: output 3: head of packet 311 (in 2 vc 2 seq 14, 1 flits, head 11b0)
     left 8 cycles after capture, expected 7

Mutant 107 stops the third byte of ``DROP_COUNT[1]``, so it shows only
past 65,535 discarded flits. The new ``discard`` test, in the run of
``line_rate``, disables every input under full load for 71,000 cycles and
reads every ``DROP_COUNT`` exactly. Every input discards more than 65,536
flits (71,025 to 71,030 on the links and 66,635 to 66,640 on the global
inputs in fn1), and the mutant fails:

::

   ERROR 71536.770 ns: ring: DROP_COUNT[1] reads 5482, expected 71018

The run takes 2.2 s on the RTL in fn1, against 0.13 s for ``line_rate``
alone in fn0.

Proofs
======

Mutants 11 and 103 force the gate of one link port region on, port 5 and
port 0. Mutant 105 is in the head places of a global port. Each was proved
with SymbiYosys (``tests/formal``) to change nothing that the rest of the
gateway reads, under what the rest of the gateway guarantees. The logs of
every task are kept in ``tests/formal/logs``.

Region gate
-----------

``gate_open.sby`` reads ``input_port`` and ``output_port`` of one link port
(``tests/formal/region_link.sv``) twice. One copy is clocked through the
gate that ``clock_regions`` and ``enable_merge`` form, its enable the OR of
the reset, both busy terms, the request term ``toward_output`` and the rx
valid and tx credit valid pins, with the ICG latch. The other copy runs on
the free clock, which is what both mutants make of their region. Both
copies take the same free inputs, each changing at a falling edge, and the
same free word from every register file read. The environment is held to
these rules:

* the far end sends only on a credit, 32 per VC from each reset,
* the allocator grants at most one VC of the port in a cycle, none in
  reset, and only a VC whose next flit the port shows (the stay place, or
  the move place after a grant of that VC),
* a crossbar lane writes the output only while ``toward_output`` is set,
  which holds from the grant until the flit is written.

Every pin, valid bit, counter and busy term of the two copies is proved
equal in every cycle, and each field while the valid bit that its readers
test is set: the stay, move and skip places, the allocator's copy of the
route stage, the read-data VC and the captured credit VC. The allocator,
crossbar and credit counters read those fields only under the same valid
bits, or under the owner flag of a head, which is set only in the cycle
after that head waited. That reading of their RTL is not part of the
proof, except that the stay place is still valid in the cycle after a
wait, which is an invariant of it. The induction also needs the credit
count of each VC (32 credits at the far end, in the port or on the pins)
and the head places, which are exactly the first three flits that a link
queue counts. The register files return a free word, the same in both
copies, and the kit flop of ``register_copy`` is read as its function
(``tests/formal/kit_flop.sv``).

::

   gate_open_port5: summary: successful proof by k-induction.   DONE (PASS, rc=0)
   gate_open_port0: summary: successful proof by k-induction.   DONE (PASS, rc=0)
   gate_open_reach: reached cover statement ... step 12, step 13, step 19   DONE (PASS, rc=0)
   gate_open_lanes: failed assertion ... gate_open_proof.v:253 (a_output_busy == b_output_busy) step 3

The cover task reaches a closed gate after flits were sent and discarded,
all four VCs queued with three places of one VC, and a credit return with
a flit in the read-data register and one in the route stage. The lanes
task drops the lane rule, and the proof then fails at once, because the
closed gate loses a lane write. The rule is the gate's request term, as the
specification (Gate enables) gives it.

Global head places
------------------

Mutant 105 turns ``move_next_valid = move_kept || (stay_kept &&
queued_two)`` of VC 3 of port 7 into ``move_kept || queued_two``. The two
differ only when ``stay_kept`` and ``move_kept`` are 0 and ``queued_two``
is 1, when two flits appear in the queue in one cycle. ``queue_head.sby``
proves that state unreachable on the unmutated port, read once with its
place terms brought out through ``tests/formal/queue_head_probe.sv``. The
port is behind its own gate, with the terms from outside the port left
free. The write pointers of the clk_gl side move by at most one flit in a
clk_core cycle, because clk_gl (937.5 MHz) is slower than clk_core and the
ingress writes one flit a clk_gl cycle, and a VC holds at most 32 flits
past the port's read pointer. A reset lasts three edges at least (the
specification asks for 20 ns), and the allocator grants as above.

::

   queue_head_prove: summary: successful proof by k-induction.   DONE (PASS, rc=0)
   queue_head_reach: reached cover statement ... step 11, step 17, step 67   DONE (PASS, rc=0)
   queue_head_jump:  failed assertion ... queue_head_proof.v:207 step 9   DONE (FAIL, rc=2)

The invariants are the synchronizer's two stages and the port's pointer,
three edges behind the clk_gl side, and places that fill from the front
and lag the queue by one flit at most. The cover task reaches a full VC
of 32 flits. The jump task lets a pointer move by two flits in a cycle, as
a clk_gl faster than clk_core could, and the mutated term then decides at
step 9. So mutant 105 is unobservable only because of the clock ratio,
which the sign-off's own proof does not know.

Survivors
=========

Mutant 27 keeps the third place of VC 0 of input 3 valid. The allocator
then offers that place after two grants of the VC in a row even when the
queue holds no third flit, and the second stage drops the match. In the
credit probe of the ``line_rate`` run, where input 3 sends all four VCs to
a stalled output 2, the spare nomination fell on that phantom place once,
so output 2 idled for one cycle and the last flit of VC 2 left at
7380 ns instead of 7378 ns. Mutant 9 changes which VC of input 5 takes the
spare nomination when VC 3 is nominated and the pointer stands after VC 0,
which reorders flits of different VCs in the workload, port_enable and
reset_traffic runs (throughput 806 permille against 808 from the same
mutated bench with no mutant on). Both change only
the interleaving of flits of different VCs, which the interface leaves
free, and neither breaks the line rate, latency or wait bounds of the
interface in any run. They remain survivors.

Results
=======

The figures before and after are given in the following table.

=================================  ======================  ======================
Figure                             Before (fn0, mut0)      After (fn1, mut1)
=================================  ======================  ======================
Bench items                        17 of 17                17 of 17
bench_throughput_permille          809                     809
bench_cycles (max over the runs)   31,753 (92,813)         31,753 (92,813)
rtl_simulation_s                   13.9                    12.7
Lines, branches covered            985 of 985, 322 of 322  985 of 985, 322 of 322
Mutants caught, all                26 of 30                27 of 30
Mutants caught, control            17 of 20                18 of 20
=================================  ======================  ======================

fn1 and mut1 ran on 00bf950 (``signoff run signoff/sagebrush_gw.toml
--only design,bench,coverage`` and ``--only mutants``, default draw). mut1
drew the same 50 mutants as mut0. Mutant 5 is caught by the run of
``sparse`` and mutant 107 by the run of ``line_rate``:

::

   PASS  mutants      2 of 2 items passed, 786 s
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   5,all,caught,"test=sparse,egress_full,ring", ...
   107,control,caught,"test=line_rate,discard", ...

The check still lists 9, 11, 27, 103 and 105 as survivors, because its
own proof has no environment rules and gives up after about a minute. The
proofs of section `Proofs`_ cover 11, 103 and 105. rtl_simulation_s moves
with the load of the machine, which a layout run shared.

Configuration Transfer after the Ring Reset Mend
=================================================

The ring reset mend (R6-2) added ``acknowledged_valid`` to each
configuration handshake, so the first transfer after a datapath reset is
marked changed and raises the copy's change pulse. The default draw on
main at 9959d34 (run fn2, ``make function``) leaves it as a new survivor:

::

   PASS  mutants      2 of 2 items passed, 244 s
   survivor 17 (all): rtl/config_handshake.sv:92: '~acknowledged_valid'
     stuck at 0 in '~acknowledged_valid | (config_ring != acknowledged_config)'

The mutant matters only where a datapath pin falls inside the undefined
window after ``rst_ring_n`` rises, so the clk_core copy is reset while the
registers keep the written values. The test ``reset_window`` (run entry
``reset_traffic,ring_reset_alone,reset_costs,reset_window``) sweeps the
datapath pin's fall from 0 to 11.75 ns after the ring pin rises in 0.25 ns
steps, alternating ``rst_core_n`` and ``rst_gl_n``, and checks UGAL heads
and the cost probe of ``reset_costs`` after the documented wait. In a copy
with the mutant written in by hand, a monitor outside the bench saw the
copy reset without the registers in 21 of the 48 trials, and the mutant
still passed.

No pin can show it. Every credit count is 32 after a datapath reset, so
every queue depth is 0 and the Valiant cost equals BIAS, which is never
negative, and ties go minimal. Every head is therefore routed minimal with
the reset values and with any written weights. The stale costs last only
until the next edge of the allocator's clock gate, which computes them from
the new copy, and that edge comes before any count can change, because a
spend needs a grant from the gated allocator. This is reasoned from the
RTL and the interface and was not proved. The term stays in the design.

With ``reset_window`` in the bench (run fn3 on 5996125) the check gives
27 of 30 (all) and 18 of 20 (control), and lists 11, 17, 28, 103 and 105
as survivors. Survivor 28 is the mutant called 27 above, renumbered by the
draw.
