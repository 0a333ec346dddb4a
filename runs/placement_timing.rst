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

Not done
========

The target of the trial netlist, a placed WNS within about 5% of the period
(-50 ps), is not met. A second round of allocator changes (parallel offer
classes, one-hot round-robin pointers, registered one-hot match targets)
passed the bench but its placement run did not finish, so it is not in the
RTL. Registering the stage-1 tag pick a cycle earlier, and the input port's
arrival logic, are the next steps.
