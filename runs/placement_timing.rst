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
