============================
sagebrush-gw Protocol Models
============================

.. sectnum::

Models
======

The link credit protocol, the allocator's credit pipeline and the VC level
rule are checked in Murphi with rumur before their RTL is written. A cycle
model of the allocator, crossbar lanes, output buffers and route tags gives
the throughput at each output buffer depth. The models are listed in the
following table.

============================  ==========================================  ==============
File                          Content                                     Kind
============================  ==========================================  ==============
``link_credit.m``             Global link credits, escalation, resets     Murphi
``credit_pipeline.m``         Allocator credit and buffer pipeline        Murphi
``ring_deadlock.m``           VC levels on a ring of three groups         Murphi
``allocator_model.py``        Allocator, lanes, output buffers, tags      Cycle model
============================  ==========================================  ==============

``make model`` builds every Murphi variant under ``build/model``, compiles
the verifier C with ``-O2 -mcx16``, runs it on four threads and checks that
each variant ends as listed in section `Murphi results`_. A variant that is
expected to fail and passes is an error too. ``make cycle-model`` runs the
cycle model on four processes. Neither target runs in CI.

Deadlock is checked as a rumur liveness property. From every reachable state
a state in which everything has drained must be reachable. Stuck-state
detection is off because a drained model has no enabled rule.

Link credit model
=================

Design
------

One sender (the far end's egress) sends to one receiver (a global input
port) over a link that keeps flit order. The link has two VCs, level 0 and
level 1 of one class. Both arrival levels leave the receiver on the one
escalated output VC, so two input VCs compete for it, and a packet holds it
from head to last flit. The output VC has a downstream credit depth of 2 and
drains in any order. The sizes are given in the following table.

======================  =====  ==========================================
Constant                Value  Meaning
======================  =====  ==========================================
``DEPTH``               2      Receiver queue and sender credits per VC
``NUM_VCS``             2      Level 0 and level 1
``MAX_FLITS``           2      Packets of one or two flits
``SEQ_COUNT``           4      Packet sequence numbers per VC
``DOWN_DEPTH``          2      Downstream credits of the output VC
``WIRE_SLOTS``          4      Flits on the link
======================  =====  ==========================================

The model is asynchronous, so it covers every relative timing of the two
ends. Credit returns are a count per VC on the wire, because their order is
free.

Resets follow the interface specification, section Datapath reset. Either
end enters reset first, and the other end follows before either leaves.
Items that reach an end in reset are dropped. An end leaves reset only when
both wires are empty, which stands for the 20 ns minimum length. The sender
sends only while the receiver is out of reset, which stands for the rule
that a far end sends from the 16th cycle after the later pin rises.

Checks
------

* No flit is lost or duplicated, and flits of a packet leave in order. Every
  flit carries its packet's sequence number and flit index, and the
  receiver's output checks them per arrival VC.
* A head never arrives inside a packet, and a data flit never arrives where
  a head is expected.
* No queue overruns, and no sender count exceeds the depth.
* Credit conservation. For each VC, sender credits, flits on the wire,
  queued flits and credits on the wire add up to ``DEPTH`` while both ends
  are out of reset.
* No deadlock. A drain mode can be entered at any time, after which no new
  packet starts and no reset is asserted. The link must then drain with
  every count back at ``DEPTH``.

Variants
--------

Three constants select the rejected reset schemes. ``RESET_SCOPE`` 1 resets
the receiver alone and 2 the sender alone, as the first plan did.
``SEND_IN_RESET`` lets the sender start while the receiver is still in
reset. ``CHECK_CREDITS`` false turns the conservation check off, and the
count then saturates as the interface specification states, so the run goes
on to the damage that the lost balance causes.

Credit pipeline model
=====================

Design
------

One rule is one ``clk_core`` edge, and the stages follow the pipeline of the
architecture plan, section 3. Stage 1 does VC allocation and the first
switch iteration on the state before the edge. Stage 2 takes the stage-1
matches and the second iteration, qualifies on the credit count and the
output buffer room, and spends. A grant reaches the output buffer three
edges later (RD, RR, XB), and the output register takes one flit a cycle
from the buffer. The far end frees a slot and returns its credit at any
time. The return is captured at the port and added to the count at the
following edge, as count + return - grant.

The room rule counts the buffer at each grant's arrival. The allocator keeps
a predicted occupancy P per output and updates it at every edge as
P = max(P - 1, 0) + grants. A grant set is allowed while
max(P - 1, 0) + grants <= ``OUTPUT_BUFFER_DEPTH``, with at most two grants
per output and one per output VC.

The arbiter outcomes, packet arrivals and credit returns are free choices,
so every round-robin state is covered. A packet becomes visible between two
edges, which covers the route stage bypass into stage 1. The sizes are given
in the following table.

======================  =======  ========================================
Constant                Value    Meaning
======================  =======  ========================================
``NUM_INPUTS``          2        Inputs, one VC each
``NUM_OUT_VCS``         2        Output VCs of one local output
``CREDIT_DEPTH``        2        Far-end credits per output VC
``OB_DEPTH``            1 to 3   ``OUTPUT_BUFFER_DEPTH``
``MAX_FLITS``           2        Packets of one or two flits
======================  =======  ========================================

Checks
------

* No grant without credit, and no count below 0 or above the depth.
* No far-end queue overruns, and no output buffer overflows.
* No grant for a flit that is not queued, no flit on the wrong output VC,
  and no two packets on one output VC at once.
* Credit conservation per output VC over the count, the three pipeline
  stages, the buffer, the output register, the far-end queue, the credit
  pins and the capture register.
* The pipeline can always drain with every count back at the depth.

Variants
--------

``REQUALIFY`` false lets stage 2 grant a stage-1 match on credit and room
alone. ``ROOM_RULE`` 1 counts only buffered flits. ``ROOM_RULE`` 2 counts
occupancy plus grants in flight, less three drains, without the floor at
each edge. ``STALE_COUNT`` qualifies grants on the count registered a cycle
earlier.

Ring model
==========

Design
------

Three groups form a ring, and channel g runs from group g to group g + 1.
The arrival gateway of each group holds one global input queue per level.
A local source sends at level 0 with one or two global hops to go, to a
port on the arrival gateway or behind an intra-group link. A packet is one
flit and a queue holds one. Output buffers and egress FIFOs are folded into
the channel, since they are charged at grant and never hold a packet that
has no room downstream.

With ``SAME_GATEWAY`` true, transit leaves from the arrival gateway on the
next channel. With it false, transit crosses an intra-group link to a
second gateway that owns the next channel, and that link's level-1 queue is
shared with deliveries. ``ESCALATE`` raises the level at every global
arrival, and ``MAX_HOPS`` bounds the global hops of a route.

Checks
------

The only check is the liveness property that the network can always drain.
The model with the rules of the interface specification, section Deadlock
rule (escalation at every global arrival, at most two global hops, transit
from the arrival gateway), must pass, and each rule taken away must
deadlock.

Murphi results
==============

Every run in the following table was made with ``make model`` on four
threads. The time covers the verifier run only. Generating and compiling
the 21 verifiers adds about two minutes, and the whole target took 4 min
57 s.

====================================  =========  ======  ==========================================
Variant                               States     Time s  Result
====================================  =========  ======  ==========================================
link_credit                           296,390    4.5     Pass
link_credit_depth3 (DEPTH 3)          3,262,500  69.7    Pass
link_credit_receiver_alone            252        0.0     Credit conservation fails
link_credit_receiver_alone_leak       82,208     1.8     Link does not drain
link_credit_receiver_alone_cut        2,711      0.0     Data flit taken as a head
link_credit_sender_alone              71         0.0     Credit conservation fails
link_credit_sender_alone_overrun      296        0.0     Queue overrun
link_credit_sender_alone_cut          1,688      0.0     Head flit inside a packet
link_credit_early_send                10,184     0.0     Credit conservation fails
link_credit_early_send_loss           2,227      0.0     Flit lost
credit_pipeline_depth1                162,297    41.8    Pass
credit_pipeline_depth2                206,659    48.4    Pass
credit_pipeline_depth3                207,333    59.0    Pass
credit_pipeline_no_requalify          128        0.0     Grant for a flit that is not queued
credit_pipeline_buffered_room         14,848     0.2     Output buffer overflow (depth 2)
credit_pipeline_flat_drain_room       14,236     0.3     Output buffer overflow (depth 2)
credit_pipeline_stale_count           713        0.0     Grant without credit
ring_deadlock                         27,000     0.4     Pass
ring_deadlock_no_escalation           1,000      0.0     Deadlock
ring_deadlock_second_gateway          216,000    4.0     Deadlock
ring_deadlock_three_hops              343,000    9.8     Deadlock
====================================  =========  ======  ==========================================

The leak, overrun and loss variants use one-flit packets so that a cut
packet, which is found first with two-flit packets, does not hide them.
Most of the credit pipeline's time is the liveness proof. Without it the
depth-1 run takes 6 s.

Counterexamples
===============

Link resets
-----------

The traces and the rules that settle them are the following.

* Receiver reset alone. The sender sends a head on level 1, and the
  receiver queues it and is reset. The queued flit's credit never returns,
  so the sender holds one credit of two. Repeated, the VC ends with no
  credit and an empty queue, and the link never drains. A reset in the
  middle of a packet also makes the next data flit arrive as a head.
* Sender reset alone. The sender sends a one-flit packet and is reset back
  to two credits while the flit is still on its way. Its credit then comes
  back above the depth. With the count saturated, the sender fills a queue
  that still holds the old flits and overruns it. A reset in the middle of
  a packet also puts a head inside a packet.
* Sender starts before the receiver leaves reset. The flit is dropped by
  the receiver in reset, its credit is lost, and the packet's data flit
  arrives as a head.

The interface specification, section Datapath reset, settles all three.
Either pin resets both ends of every link, nothing is accepted or returned
during reset, the pin stays low for at least 20 ns so the wires drain, and a
far end sends only from the 16th cycle after the later pin rises. With
these rules the model passes at depth 2 and depth 3.

Credit pipeline
---------------

The traces and the rules that settle them are the following.

* Stage-1 match used without a second check. A one-flit packet on input 1
  is granted by the second iteration in the same cycle in which stage 1
  matches it. At the next edge stage 2 grants the registered match again,
  for a flit that has left. Had a new packet arrived, it would have been
  granted on the old packet's output VC. The design rule is that stage 2
  checks every stage-1 match against the current state of its input VC
  (an ungranted flit present, the front packet's output VC, the output VC
  free for a head or held by this VC) before the credit and room checks.
* Room counted on buffered flits only. Two inputs send two-flit packets to
  the two VCs of an idle output. Both are granted in two successive cycles
  while the buffer is still empty, and the third flit to arrive overflows a
  buffer of depth 2.
* Room counted as occupancy plus grants in flight less three drains. The
  same trace overflows, because an empty buffer does not drain, so
  subtracting a fixed three drains counts drains that never happen. The
  design rule is the predicted occupancy of section `Credit pipeline model`_,
  floored at zero at every edge.
* Grant qualified on a registered count. Inputs 1 and 0 take the two
  credits of output VC 0 in successive cycles, and in the third cycle input
  0 is granted again on the registered count of one. The count goes below
  zero. This is the hazard that the requirement
  of a one-cycle credit loop prevents, and the interface specification's
  rule count + return - grant stands.

The two design rules above are not yet written in the architecture plan's
pipeline description or the interface specification, and belong there.

Ring
----

The traces and the rules that settle them are the following.

* Levels unchanged. Each group sends a packet with two global hops, and
  the three level-0 queues each hold a transit packet that waits for the
  next one.
* Transit through a second gateway. Level-1 transit packets wait in the
  intra-group links for the next channel, whose level-1 queue holds a
  packet that waits for the same kind of link in the next group, around the
  ring.
* Three global hops. Transit packets at level 1 fill the three level-1
  queues and wait for each other.

The interface specification, sections Route function (step 6) and Deadlock
rule, settles all three. The hardware raises every packet that leaves a
global channel to level 1, and the route tables must keep every route to at
most two global hops, with transit leaving from its arrival gateway.

Testbench cases
===============

Each counterexample becomes a testbench case, as the following table lists.
The ring cases depend on the route tables, so only the escalation itself
and the transit port can be checked at the block.

==  ====================================================  ==================================================
No  Case                                                  Pass condition
==  ====================================================  ==================================================
1   ``rst_gl_n`` alone, then ``rst_core_n`` alone, with   No flit from before the reset leaves. Every output
    flits queued on both levels of a global input and a   count is back at 32, shown by 32 flits sent on
    five-flit packet half received                        each output VC with no credit returned
2   Far end resets with the gateway while credit returns  No count above 32, no queue overrun after release
    are on ``glb<c>_tx_credit``
3   Far end sends in the 16th cycle after the later pin   Flit accepted, routed and credited
    rises, and before it                                  (before: not accepted, not counted, no credit)
4   Two inputs send one-flit packets on one output VC     Each flit leaves once, on its own output VC
    back to back, then a packet to another output on
    the same input VC in the next cycle
5   Two inputs start five-flit packets on two VCs of one  No flit lost. The output sends one flit a cycle
    idle local output at full rate, at depth 1, 2 and 3
6   Credit return captured in the cycle a grant takes     count + return - grant, and no flit sent while
    the last credit of an output VC                       the count is 0
7   Head arriving on port 6 at level 0, for this group    Leaves at level 1, transit on port 7 from this
    and for transit                                       gateway
==  ====================================================  ==================================================

Cycle model
===========

Design
------

``allocator_model.py`` models all eight ports of one gateway, cycle by
cycle, with the pipeline of the architecture plan, section 3. The workload
is the testbench's workload run. Every input is at full load on all four VCs
alike, destinations are uniform over the other seven outputs, and half the
packets are one flit and half five. Inputs 6 and 7 leave at level 1. The
assumptions are given in the following table.

=================================  ============================================================
Item                               Model
=================================  ============================================================
Sources                            One flit a cycle per input, VCs in round robin among those
                                   with credit, 32 credits per VC
Global ports                       15 flits in 16 ``clk_core`` cycles in and out, throughput
                                   counted per ``clk_gl`` cycle
Head visible to stage 1            2 edges after IR (route stage bypass), 5 for a global input
Stage 1                            One nomination per input among its four VCs, one input per
                                   output VC, two per output; assumes that the match in stage 2
                                   is granted and looks past it
Stage 2                            Stage-1 matches checked again, then the second iteration over
                                   free inputs, output VCs and lanes, with credit and room
Grant to output buffer             3 edges; the buffer drains one flit a cycle
Credit round trip                  8 cycles from the tx pins to the count (16 gives the same
                                   throughput within 0.002)
Egress FIFO                        64 flits, charged at grant, reads seen 4 cycles late
Tag FIFO refill                    Uses an input's read slot when it has no grant, or ahead of
                                   any grant when a VC has no tag left; tag written 3 edges later
Run                                5,000 cycles of warm-up, 100,000 measured, two seeds
=================================  ============================================================

Ports 6 and 7 keep a tag for every slot in both schemes, because their tags
are written on ``clk_gl``. The tag FIFO depth counts the tag of the packet
being sent.

Throughput and tag cost
-----------------------

The results are given in the following table. The mean is over the eight
outputs in their own clock, as the workload run reports it. Refills are
head re-reads per cycle per local input. Tag flops are for ports 0 to 5,
with 6-bit tags per slot, or 5-bit tags per FIFO entry plus pointers, the
count of untagged packets, the refill address and a busy bit per VC.

==========  ==========  =====  =====  ============  =============  =======  =========
Iterations  Tags        Depth  Mean   Outputs 0-5   Outputs 6-7    Refills  Tag flops
==========  ==========  =====  =====  ============  =============  =======  =========
2           Per slot    1      0.773  0.759         0.816          none     4,608
2           Per slot    2      0.813  0.797         0.862          none     4,608
2           Per slot    3      0.828  0.811         0.878          none     4,608
2           FIFO of 2   2      0.757  0.747         0.785          0.241    624
2           FIFO of 2   3      0.767  0.759         0.792          0.243    624
2           FIFO of 4   2      0.769  0.759         0.800          0.247    936
2           FIFO of 4   3      0.777  0.768         0.805          0.248    936
2           FIFO of 8   2      0.773  0.764         0.803          0.247    1,488
2           FIFO of 8   3      0.781  0.772         0.809          0.248    1,488
2           FIFO of 16  2      0.815  0.799         0.863          0.008    2,520
2           FIFO of 16  3      0.831  0.815         0.880          0.010    2,520
1           Per slot    1      0.640  0.628         0.679          none     4,608
1           Per slot    2      0.742  0.728         0.785          none     4,608
1           Per slot    3      0.762  0.747         0.807          none     4,608
==========  ==========  =====  =====  ============  =============  =======  =========

The two seeds differ by at most 0.004 in any row.

Conclusions
-----------

The per-slot tag array meets 0.800 at depths 2 and 3 (0.813 and 0.828) and
misses it at depth 1 (0.773). The margin at depth 2 is small. The local
outputs alone reach 0.797, and the mean passes because outputs 6 and 7 are
counted per ``clk_gl`` cycle.

A tag FIFO of 2 to 8 entries misses 0.800 at every depth. At full load the
queues stay full, so almost every head arrives behind untagged packets and
must be re-read, at about one read slot per packet (0.24 a cycle). A FIFO
of 16 entries rarely overflows and meets 0.800 at depths 2 and 3, with
2,088 flops fewer than the per-slot array on ports 0 to 5. That count
leaves out the refill logic, which also needs a second route lookup on the
read side, where a route table or port enable written between arrival and
re-read can give a different output than the one decided at arrival.

The one-iteration allocator reaches 0.742 at depth 2, and 0.640 at depth 1
where the output takes one flit a cycle, in line with the 0.57 to 0.68 of
the design review's one-pass case.

What the models leave out
=========================

The following are not modelled and rest on the testbench.

* The second class, and VC allocation over all four VCs of an input, in
  the Murphi models. The cycle model covers both for throughput only.
* The clock crossings inside the global ports (Gray pointers, the egress
  FIFO's free count on ``clk_core``) and the one-credit-per-cycle limit of
  the credit return word.
* The egress FIFO charge of outputs 6 and 7 in the credit pipeline model.
  It has the structure of a credit count whose returns cross clocks.
* The ring model at a queue depth of 2. That run was stopped after about
  six minutes with the liveness proof unfinished, so depth 1 is the size
  checked.
* Port enables, route errors, discards and the ring register path.
