=====================================
First Placement and RTL Timing Fixes
=====================================

.. sectnum::

First placement
===============

The first run through detailed placement (f1) placed the full design on the
designed floorplan, with the 20 register files by their pin edges, the
south-east keep-out empty and scan flops swapped in. Timing at the slow
corner missed by more than a period on clk_core before repair, and by
862 ps after it:

::

   design_repair: clk_core   WNS  -1464.2 ps  TNS  -923658.4 ps
   design_repair: clk_gl     WNS     27.3 ps  TNS        0.0 ps
   design_repair: clk_ring   WNS   1135.1 ps  TNS        0.0 ps

Every worst path ended in the allocator's first stage (``in1_mask``,
``spare_port``, ``spare_select``), about 2.6 ns of logic from the credit
``nonzero`` flags and the route tags through the nomination and arbitration.
The paths from the global ingress tag array into the same stage were also
long, because the tags were read straight from the ``clk_gl`` array.

Fixes
=====

Allocator rework (f3)
---------------------

The allocator was rebuilt for throughput and depth at once. Stage 1 takes
two inputs per output by a parallel-prefix pair arbiter, every queued flit
carries its own route tag so the allocator keeps no copy of a packet's
route, and the input port registers the head of each VC for both outcomes
of the cycle's grant. The worst path moved to stage 2:

::

   Startpoint: allocation.body_ok[2]_reg
   Endpoint: allocation.spare_select[17]_reg
                               -427.3   slack (VIOLATED)

Registered qualifiers (p4, f6)
------------------------------

``body_ok`` and ``head_ok`` became flops loaded from next-state values, so
the credit and egress lookups no longer start with a fan-out tree. Stage 1
picks the candidate tag from flops with one lookup per input VC, and the
spare nomination is computed for each possible primary grant and chosen by
it. Behaviour is unchanged: the bench gives the same 31,753 cycles and 822
permille.

The figures before and after are given in the following table.

=====  =======  ======================  ======================
Run    RTL      clk_core WNS (ps)       clk_core TNS (ps)
=====  =======  ======================  ======================
f1     .        -862                    -707,000
f3     31c0a55  -427                    -278,000
f4     73073ea  -400                    -329,970
p4     cace42b  -301                    -163,569
f6     cace42b  -304                    -171,900
=====  =======  ======================  ======================

f4 repeats f3's RTL with the route-table fix, which touches no timing path,
and shows the spread of placement and repair. f6 is the same RTL as p4 with
ABC mapped for 650 ps, every violating endpoint repaired and the design
legal at global placement.

What limits timing now
======================

The worst endpoints of p4 and f6 lie in four groups, each within about 50 ps of the
next:

* stage 1 after the tag pick (``match_valid``, ``out1_mask``), about
  -300 ps, where the pick select fans out before the 16:1 lookup, the
  primary arbiter and the pair arbiter;
* stage 2 from the spare check to ``head_ok`` and ``body_ok``, about
  -281 ps;
* the link-side input port from ``in_vc`` and ``in_flit`` to
  ``bypass_valid``, ``packet_drop`` and ``read_gray_now``, -246 to -271 ps;
* the grant fan-out to the queue read address and pointers, and the
  weighted-cost counters, -219 to -260 ps.

clk_gl misses by 9 to 18 ps on the ``drop_count_gl`` counters in f4, p4
and f6. Each carry is built as an AND over the count ORed with a mask, which
synthesis turns into 18 gates in series; an ordinary increment would map to
a prefix adder.

Second round (a1 to r8)
=======================

The allocator now looks up each candidate head (stay, move, incoming) from
its own flops and lets the pick choose among finished results, keeps the
first-iteration pointer as the last winner, rechecks every VC against a
registered target in stage 2, and registers one-hot match outputs. Grants
are unchanged cycle for cycle, which a side-by-side simulation against the
previous allocator showed over 200,000 cycles per seed with random resets
(a scratch bench, not in the repository), and the bench gives the same
31,753 cycles.

The input port registers, at the head's input edge, a copy of the
configuration fields that the route stage reads, the target group, the
Valiant candidate's entry and the costs at the arrival VC, so the route
stage works from port flops. The grant is registered before the queue read,
and the read pointer steps at the read edge. FLIT_COUNT and DROP_COUNT count
in 8-bit chunks with registered all-ones flags. The link pins enter each
port gate's enable on a kit OR3 cell, the last gate ahead of the ICG.

The costs are now two edges old at the decision, the interface's limit. The
bench's exact UGAL check had assumed a fresher depth for the global
outputs, so it failed on this RTL. It now takes each depth as a range over
the register age and the credit-return bounds, which the interface states.

The figures are given in the following table (ps).

=====  ==========================  ===============  ==================
Run    RTL                         clk_core WNS     clk_core TNS
=====  ==========================  ===============  ==================
r6     f7c4f02                     -304.1           -171,900.9
a1     882790d                     -273.7           -102,639.2
b5     input port changes alone    -251.4           -111,145
c1     a1 and b5                   -197.9           -25,149.1
r8     f5e188b                     -229.6           -38,831.3
=====  ==========================  ===============  ==================

clk_gl went from -9.0 to +195.9 ps, since the drop counters no longer carry
across 32 bits in one cycle.

Worst path of r8:

::

   Startpoint: allocation.incoming_tag[21]_reg
   Endpoint: allocation.match_valid[3]_reg
                               -229.6   slack (VIOLATED)

Every worst path starts at the incoming head's tag, held by the input port
at the die edge, and runs 26 cells through the lookup, the class and pair
arbiters and the fold over the outputs.

Not done
========

The trial netlist's goal, a placed WNS within about 5% of the period
(-50 ps), is still not met on clk_core. Allocator variants that flattened
the arbiters or resolved the second iteration per input placed 15 to 130
ps worse than a1.

A trial that delivered the incoming head's request pre-decoded from the
route stage (one-hot output port and output VC, registered beside the tag)
was not kept. Grants stayed the same cycle for cycle, and the incoming
paths improved from -198 to -96 ps, but the qualifier flops ``head_ok`` and
``body_ok`` then fanned out to the new decoders as well, and the decode sat
after the route stage's port select:

=====================================  ===============  ===============
Run (4 threads, RTL of c1 plus)        clk_core WNS     clk_core TNS
=====================================  ===============  ===============
v1, incoming head pre-decoded          -191.6           -63,306
v2, as v1 with stay and move heads     -219.7           -81,351
=====================================  ===============  ===============

The distance between the port-side flops and the allocator is paid by
whichever signal crosses it. The next steps are a local copy of the
qualifiers for each input (kept apart in synthesis), the decode inside the
route unit ahead of its final select, and the stage-2 loop from
``head_ok`` to ``head_ok`` (-97 ps in c1).

Third round (u1 to u4)
======================

On the upright floorplan (r9) the worst paths of clk_core did not lose time
in the allocator's logic so much as in the fan-out trees at its start. Every
flop that all eight inputs read drove a tree of three or four buffers across
the allocator before its first gate:

::

   allocation.predicted[7]_reg/QN        65.8
   _124190_/Y .. _124193_/Y (4 buffers)  329.4
   _127184_/Y (AO21x1, first gate)       427.0
                               -280.1   slack (VIOLATED)

The predicted occupancy fed the hungry flags of every lookup, the route stage
register fed the tag array and the allocator from one flop, and the input
port's last-grant flop fed both its own read pointers and the allocator's
pick. Four trials were placed at 4 threads, each on the RTL of the one before
it plus the change named in the following table. u0 is HEAD placed at 4
threads, which gives the figures of r9.

=====  ==============================================  ============  =============  ============  =======  =====
Run    RTL                                             clk_core WNS  clk_core TNS   clk_gl WNS    Cells    SLVT
=====  ==============================================  ============  =============  ============  =======  =====
u0     HEAD (79854d9)                                  -280.1        -91,136.2      +157.8        130,184  2.2%
u1     hungry flags and qualifiers copied per input,   -267.1        -145,746.1     +191.9        130,634  1.7%
       incoming head one-hot from the route stage
u2     one qualifier flop again, last grant copied     -205.6        -59,925.9      +201.2        128,709  2.1%
       in the allocator, level taken from the VC,
       stage-2 recheck by the one-hot target
u3     output match flags ahead of the pair arbiter    -156.7        -45,496.8      +150.1        128,991  2.2%
u4     match flags registered again, a second copy     -174.2        -35,564.9      +193.2        126,978  1.8%
       of the qualifiers for the stage-2 recheck
=====  ==============================================  ============  =============  ============  =======  =====

The copies of the hungry flags and the last grant are flops in the allocator
with ``(* keep *)``, so that synthesis does not merge them. Eight copies of
``head_ok`` and ``body_ok`` (u1) took the tree off their outputs but put it
on their inputs at the end of the stage-2 loop, which then missed by 267 ps
at ``head_ok``. u2 went back to one copy, and u4 keeps a second one for the
stage-2 recheck alone.

The allocator takes a flit's level from its input VC rather than from its
tag, which turns the qualifier lookup into a select on the port alone, and
the stage-2 recheck selects the qualifier of the registered one-hot target
instead of looking the head's tag up again. The incoming head's output port
is decoded in the route stage for each candidate before the UGAL choice.

Registering the first-stage winners per output and folding them at the start
of the next cycle (u2, u3) only moved the fold. It was then the start of the
worst path, as a buffered AND tree of 280 ps ahead of the pick. u4 registers
``match_valid`` and ``match_lane`` again, and its worst path ends at the fold
instead, 17 ps worse than u3, while its TNS is the lowest of the round. Both
flags of each output match are taken from the requests (u3), since an output
with a request has a first winner and one with two requests a second.

In u1 to u3 the allocator's copy of the route stage register was merged with
the stage register itself, because ``(* keep *)`` on one of two equal flops
leaves the other free to be merged into it. u4 keeps both.

Grants are unchanged cycle for cycle. A scratch side-by-side bench of the
allocator against HEAD's, with the input-port facts that the changes use (an
incoming head on one VC at that VC's level, the last grant as registered by
the port), showed no difference over 200,000 cycles for each of several seeds
with random resets, and the bench gives the same 31,753 cycles and 822
permille.

The worst endpoints of u3 that are left, in four groups, are the following:

* stage 1 from the folded match flags to ``match_out_vc``, -157 ps;
* the route stage's Valiant cost from the ``rx_vc`` pins and the LFSR,
  -129 ps, where the pins of a port lie far from its cost select;
* the stage-2 loop from ``body_ok`` to ``head_ok``, ``body_ok``,
  ``remaining`` and the credit counts, -104 to -127 ps;
* the clk_core reset synchronizer's fan-out into sync-reset flops, -104 ps.

The worst path of u4 runs from ``head_ok`` through its fan-out tree of
250 ps, the lookup, the class and pair arbiters and the fold to
``match_valid`` (-174.2 ps). The goal of -50 ps is not met.

The mutant run on the u4 RTL fails, with 25 of 30 mutants caught against
the bar of 26, where HEAD passes with 26. Three of the five survivors are in
the new logic, and each only costs throughput: the incoming body lookup
inverted, a move head's request to port 0 dropped in stage 1, and the
stage-2 copy of ``body_ok`` stuck at its keep value, which stage 1 has
already checked one cycle earlier. The bench has no check that would see a
lost nomination, so a grant-exact comparison with the reference model is
needed there. u3 and u4 were not placed again at another thread count, and
no run went past detailed placement.

Because of the mutant result, the u4 RTL is not on main. The RTL of u1 to
u4 was not kept in the repository, so only the figures and the description
above remain of it.

Fourth round (w1 to w4)
=======================

The changes of the third round were built again from its description and
placed at 3 threads. Each trial is the RTL of the one before it plus the
change named in the following table, and the figures come from the
``placed`` lines of the detailed placement log.

=====  ==============================================  ============  =============  ============  =======  =====
Run    RTL                                             clk_core WNS  clk_core TNS   clk_gl WNS    Cells    SLVT
=====  ==============================================  ============  =============  ============  =======  =====
w1     level from the VC, last grant and hungry        -304.6        -128,794.6     +191.7        129,452  2.0%
       flags copied per input in the allocator,
       incoming head one-hot from the route stage,
       stage-2 recheck by the one-hot target,
       output match flags from the requests
w2     qualifiers copied for the first stage at each   -164.7        -39,308.8      +149.0        132,223  2.3%
       die edge, second stage formed for each late
       winner, minimal route entry by one-hot target
w3     head tags also one-hot from the input port,     -192.6        -44,912.9      +84.3         133,922  2.0%
       Valiant costs registered for every VC and
       selected in the route stage
w4     first-stage output VCs registered one-hot,      -24.1         -166.6         +61.3         133,172  2.2%
       lane check read from the match's request,
       route stage's own copy of the VC
=====  ==============================================  ============  =============  ============  =======  =====

Yosys merges a register with an equal copy whatever attributes the copy
carries, as a small test with ``(* keep *)`` on both registers showed. The
copies of w1 are therefore kit flops behind a wrapper (``register_copy``),
which synthesis passes through as instances. The allocator's copy of the
route stage register holds the VC, the head flag and the one-hot output port
of the incoming flit, and it is placed at the allocator.

w1 placed 24 ps worse than u0. Its worst path starts at ``body_ok[23]``,
whose copy of the qualifiers still drives every lookup of the first stage
and the one-hot recheck of the second, through three buffers of 215 ps:

::

   allocation.body_ok[23]_reg/QN          65.5
   _122373_/Y .. _122375_/Y (3 buffers)  281.2
   _122412_/Y (OA211x2, first gate)      377.3
   allocation.match_out_vc[2]_reg/D     1251.4
                               -304.6   slack (VIOLATED)

The other groups of w1 are the stage-2 loop from ``body_ok`` to ``head_ok``
(-235 ps), the second stage's grant into ``remaining`` and the credit counts
(-208 and -186 ps), and the route stage from ``target`` to the allocator's
copy of the stage register (-191 ps), where the lookup of the minimal entry
drives the port select with a slew of 270 ps.

w2 gives the first stage three copies of ``head_ok`` and ``body_ok``, one
for the inputs at each die edge (north links, west links, global ports), and
leaves the flops themselves to the second stage, so each flop drives four
loads. The second stage forms the next qualifiers, busy flag and spend of
every output VC for each input that can win its second iteration there and
for no late grant, and the late grant only selects among them. The route
stage registers its target one-hot and selects the minimal entry and its
decoded port by it. The qualifier trees and the route stage left the worst
paths, and TNS fell to a third of u0's. The worst path now starts at a
move head's tag, which the input port registers, and crosses the die to the
lookup before the arbiters:

::

   allocation.move_tag[122]_reg/QN        63.5
   wire6253/Y, wire6252/Y, _128435_/Y    188.2
   _130318_/Y (OR2x2, first gate)        219.6
   allocation.match_valid[5]_reg/D      1108.0
                               -164.7   slack (VIOLATED)

The next groups are the head tags into ``match_out_vc`` (-124 ps), the
second stage from ``match_out_vc`` and the head tags into the qualifier
copies and the credit counts (-110 to -114 ps), and the route stage's
Valiant cost from the LFSR and the ``rx_vc`` pins (-99 ps). The reset
synchronizer's fan-out misses by 19 ps at most.

w3 registers the output port of both heads of every VC one-hot in the input
port, beside the tags, for the lookups, the hungry flags, the first-stage
target and the second-stage recheck. The route unit registers the Valiant
cost of every VC at the input edge, so the ``rx_vc`` pins no longer select
it, and the route stage selects it by the input register's VC. It placed
28 ps worse than w2. The VC select added 40 loads to ``in_vc``, and the
input register's paths to the queue write data, the stage register and the
allocator's copy of it fell to -158 to -175 ps. The worst path, from the
allocator's copy of the stage register to ``match_valid`` (-192.6 ps), has
22 cells of logic after a fan-out buffer, the same as w2's worst path after
the tag.

w4 registers the output VC of each output's first-stage winners one-hot, so
the second stage tests a lane clash, a matched output VC and a spend with
single gates instead of 2-bit compares. A lane-1 match reads the room at its
output through the match's own request (``match_to``), so each output's lane
flag has one load per input rather than one per input VC. The route stage
selects the Valiant cost by its own copy of the input register's VC, a kit
flop pair beside ``in_vc``. w4 placed within 24.1 ps, with 33 endpoints
failing and TNS of -166.6 ps. Its worst path is the stage-2 loop from a
stay head's tag to a first-stage copy of the qualifiers:

::

   allocation.stay_tag[143]_reg/QN        57.5
   _127724_/Y (OA211x2, first gate)      201.3
   _215325_/Y (INVx5)                    931.7
   allocation.ready_copy[1]..flop/D      958.1
                                -24.1   slack (VIOLATED)

The other failing endpoints are the route stage from the VC copy to the
allocator's copy of the stage register (-10.8 ps), the Valiant cost lookup
from the LFSR (-10.5 ps), the same loop into the other qualifier copies and
``head_ok`` (-2.6 to -9.4 ps), the first stage into ``match_out_vc``
(-7.8 ps) and the input port's head lookup from ``read_pointer`` into
``stay_to`` (-6.7 to -7.8 ps).

Each trial was placed once. w2 to w4 show how far placement and repair move
the figures: w3 differs from w2 by two local changes and placed 28 ps worse,
and w4 gained 168 ps on w3 with changes that remove a few gates and loads
from the second stage. The repair's bound on passes reaches far more of the
failing paths when few of them fail, so the w4 figure should be confirmed by
a second run at another thread count, and it has not been.

Grants are unchanged cycle for cycle. A scratch build of the bench (not in
the repository) printed every grant of the allocator (valid, select, VC,
port, level, lane) in each cycle of all twelve bench runs, for HEAD and for
each trial. The lists are equal, apart from grants made from the random
start state before the datapath reset takes effect in two of the
``reset_random`` runs, where a global port's level now comes from its VC
rather than from a random tag. The function and mutant checks of the
sign-off gave the following results on each trial's RTL.

=====  ===============  ==========  ===================  =======================
Run    design, bench    Cycles      Mutants (all)        Mutants (control)
=====  ===============  ==========  ===================  =======================
w1     14/14, 17/17     31,753      26 of 30             17 of 20
w2     14/14, 17/17     31,753      26 of 30             18 of 20
w3     14/14, 17/17     31,753      27 of 30             18 of 20
w4     14/14, 17/17     31,753      27 of 30             18 of 20
=====  ===============  ==========  ===================  =======================

Every run gives 822 permille. The survivors of w4 all lie in logic that
w1 to w4 did not change: the sent counter of output 0, ``port_held[5]``
stuck at 1, ``urgent1`` stuck at 1 in the spare choice of input 1,
``in_flight`` stuck at 1 in ``toward_output``, and ``late_at[5]`` stuck at
0 at the second-iteration pointer. In w1 and w2 the route unit's one-hot
output port with ``local_target`` inverted survived in input port 5, because
the second stage drops the wrong nomination and only a cycle is lost. The
bench caught it on w3 and w4, in the ``reset_random`` run with both resets.

The goal of -50 ps is met by w4 at detailed placement. The remaining paths
are the stage-2 loop into the qualifier copies at the die edges, the route
stage and the input port's head lookup, each within 25 ps. No run went past
detailed placement, and clk_gl lost slack from w1 (+191.7 ps) to w4
(+61.3 ps), which was not examined.
