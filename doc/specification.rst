==========================
sagebrush-gw Specification
==========================

.. sectnum::

Design
======

sagebrush_gw is one of the four Dragonfly group gateways of the link chip. It
is an input-queued router with virtual channels and credit flow control, with
six intra-group links (ports 0 to 5), two global channels (ports 6 and 7) and a
register ring target. It is built flat in ASAP7 at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C) with 20 SRAM macros and the cell count of section
`Size`_. What
is seen at the pins and registers is given in sagebrush-gw Interface
Specification. This document gives the design behind it.

Each port moves one flit per cycle in each direction. A head flit is routed
once on arrival and rewritten before it is queued. Each input port queues four
VCs of 32 flits in two SRAMs. A separable allocator grants up to two flits per
cycle into each output buffer, and the output VC credit counters sit beside it
on the free-running clock. The global channels run on their own clock, and
their queues are two-clock SRAMs.

The units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Unit
     - Module
     - Copies
     - Content
   * - Input port
     - ``input_port``
     - 8
     - Input register, queue of four VCs of 32 flits in two ``sram_128x64``
       (low and high 64 bits), route tags, queue pointers, read-data
       register, credit return. Ports 6 and 7 use a variant that holds only
       the clk_core read side.
   * - Route unit
     - ``route_unit``
     - 6
     - Route function, UGAL compare, head rewrite, VC level, LFSR
   * - Allocator
     - ``allocator``
     - 1
     - VC allocator, two-iteration switch allocator, output VC credit
       counters, predicted output buffer occupancies, egress charge counts,
       weighted cost registers
   * - Crossbar
     - ``crossbar``
     - 1
     - 8 by 8, 131 bits (valid, vc, flit), two write lanes into each output
       buffer
   * - Output port
     - ``output_port``
     - 8
     - Output buffer of ``OUTPUT_BUFFER_DEPTH`` flits, output register, tx
       credit capture
   * - Global ingress
     - ``global_ingress``
     - 2
     - clk_gl input register, route function without UGAL, queue writes,
       route tag array, Gray write pointers, credit return
   * - Global egress
     - ``global_egress``
     - 2
     - 64-flit asynchronous FIFO in two ``sram_64x64_2clk``, VC bit array,
       Gray pointers, clk_gl output register, far-end credit counts
   * - Ring target
     - ``ring_target``
     - 1
     - Registers on clk_ring, configuration copies on clk_core and clk_gl,
       counter snapshots
   * - Clock regions
     - ``clock_regions``
     - 1
     - Nine ``clock_gate`` cells and their enables
   * - Resets
     - ``reset_unit``
     - 1
     - One ``reset_sync`` per domain and the reset crossings

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sram_128x64``, ``sram_64x64_2clk``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``). Field layouts shared between modules are in the package
``sagebrush_pkg``.

Head flit
=========

A packet is one head flit, or a head flit and four data flits, on one VC. The
head's ``long`` bit gives the length, and the input port counts data flits to
find the end of a packet. No tail bit is carried. The gateway reads
``dst_group`` and ``dst_port`` and writes ``decided``, ``valiant`` and
``int_group``. Bit positions are given in sagebrush-gw Interface
Specification, section Head flit format. Data flits are not interpreted.

``decided`` is set by the first gateway that routes the packet toward another
group, and by every gateway that takes the packet off a global channel. UGAL
runs only while it is clear. ``valiant`` and ``int_group``
mark a packet on its way to its Valiant intermediate group. ``valiant`` is
cleared when the packet comes off a global channel in that group. The VC level
is not carried in the flit but in bit 0 of the link's ``vc`` field.

Routing
=======

Route function
--------------

The route table holds a valid bit, an output port and a ``valiant_ok`` bit
for each of the 16 groups (register ``ROUTE[g]``). The route function is
given step by step in sagebrush-gw Interface Specification, section Route
function. Heads on ports 0 to 5 are routed in the RS stage. Heads on ports 6
and 7 are routed in the global ingress on clk_gl, which skips the UGAL step.
The global ingress reads the configuration copy of its domain directly. Each
link port keeps its own copy of the fields that the route stage reads (88
flops), behind the port gate, to keep the wires from the ring target off the
route stage's paths. The copy is loaded at every edge that the gate passes,
and the rx valid term opens the gate at a head's input edge, so a head is
routed with the configuration as it stood one edge before it arrived. This is
well inside the interface's rule for when a configuration write takes effect.

The route stage forms the packet's route tag ``{head, long, level, port}``
and rewrites the head before the queue write. Each flit is then read from the
queue once. A packet with a route error is dropped whole at this stage and is
never queued. Its flits are counted in ``DROP_COUNT`` and their credits are
returned.

Every input port holds the route tags in a flop array with one tag per
queue slot. Every queued flit carries the output port and level of its
packet, so the allocator keeps no copy of the route of a packet under way.
On ports 0 to 5 a slot holds 5 bits (head, long, port), and the level is
taken from the VC number of the slot. On ports 6 and 7 the array is written
on clk_gl and read on clk_core.

A tag FIFO per VC, refilled by a second read of the head when it overflows,
was the alternative for ports 0 to 5. With 16 entries it reaches the same
throughput as the per-slot array with fewer flops (2,520 against 3,840), but
the refill takes a read slot and needs a second route lookup on the read side. A
route table or port enable written between a head's arrival and its re-read
could then send the packet to another output than the one decided at
arrival. With 2 to 8 entries it misses 0.800 flit per cycle at every depth,
as sagebrush-gw Protocol Models, section Cycle model, shows. The per-slot
array was chosen, and it meets the target at depth 2.

UGAL cost and ties
------------------

The allocator registers two weighted costs for each of the 32 output VCs,
where depth is 32 less the gateway's credit count for that output VC.

* minimal cost = depth x ``WEIGHT_MIN``
* Valiant cost = depth x ``WEIGHT_VAL`` + ``BIAS``

Depth is at most 32 and a weight at most 15. A cost is therefore at most 735
and fits in 10 bits. The route stage selects the minimal cost of the output VC
{minimal port, class, arrival level} and the Valiant cost of
{``ROUTE[C].port``, class, arrival level}, registering both at the head's
input edge, and compares them in the route stage. The Valiant path
is taken when it is allowed and its cost is lower, or when it is allowed and
the minimal output is disabled. Equal costs go minimal. The conditions under
which a Valiant path is allowed are given in sagebrush-gw Interface
Specification, section UGAL.

A cost register holds the cost of the counts as they stood one edge earlier.
Where the route stage registers the two selected costs near the port, they
are two edges old, which is the interface's limit. That register is behind the
port gate and is refreshed at the head's input edge, which the rx valid term
opens. The cost registers themselves are behind gate 8, and they stay current
only because of the cost refresh term of that gate (section `Gate enables`_).

The candidate intermediate group C is bits 3:0 of the input port's LFSR,
taken before the advance. The LFSR is a 16-bit Fibonacci register for
x^16 + x^14 + x^13 + x^11 + 1. At each advance it shifts right by one bit,
and the new bit 15 is the XOR of bits 0, 2, 3 and 5. It is loaded with
``16'hACE1`` XOR the port number at datapath reset. It advances once for each
head that reaches the input register of ports 0 to 5, whatever its route,
discarded heads included.

VC levels and deadlock
----------------------

A packet enters the network at level 0 and keeps its level across local links.
A head that arrives on port 6 or 7 leaves at level 1. Level 0 is therefore
used only before the first global hop and level 1 only after it. The class
never changes. The following table gives the levels along the longest
permitted route, a Valiant route.

=====================================================  ========  =====
Hop                                                    Channel   Level
=====================================================  ========  =====
Source group, to the gateway of the first global hop   local     0
First global hop, to the intermediate group            global    0
Intermediate group, leaving from the arrival gateway   global    1
Destination group, to ``dst_port``                     local     1
=====================================================  ========  =====

A level 0 channel waits only on level 0 channels of the source group or on a
global input queue, and a global input queue waits only on level 1 outputs.
At level 1 a packet takes a local link only in its destination group, where
the next hop leaves the network. This holds because the route tables meet the
rules of sagebrush-gw Interface Specification, section Deadlock rule: no
route crosses more than two global channels, and a packet that arrived on a
global channel leaves its group again only from the gateway it arrived at.
``valiant_ok`` marks the intermediate groups for which the second rule holds.
The channel dependencies of each level then form no cycle.

The argument also assumes that endpoints inject at level 0 and that level 0
routes inside a group form no cycle, which holds when each gateway's table
entry for a group points at one of its global ports or directly at a gateway
that owns one.

With the level unchanged after a global hop, a ring of three groups whose
minimal routes pass through other gateways of the middle group deadlocked
(R2-1 in sagebrush-gw Design Review). Raising the level at each global
arrival removes the cycle. The gateway raises the level and sets
``decided`` on every head that arrives on port 6 or 7, and the second rule is
left to the route tables through ``valiant_ok``.

The Murphi model of a ring of three groups in sagebrush-gw Protocol Models,
section Ring model, passes with escalation at every global arrival, at most
two global hops and transit from the arrival gateway. It deadlocks when any
one of the three rules is taken away. The model was checked with queues of
one packet, because the run with two did not finish.

Freedom from deadlock therefore rests on how the tables are programmed. An
intermediate group may be marked ``valiant_ok`` only when the gateway at
which a packet arrives owns the next global channel toward every
destination group. With 16 groups and 8 global channels per group, two on
each gateway, that seldom holds, so ``valiant_ok`` may seldom be settable
and Valiant routing may seldom be available. This is a known weakness of the scheme.

Pipeline
========

A head flit crosses from a local port to a local port in eight clk_core
edges without contention, as the following table shows. The SRAM write and
read are counted.

====  =====  ==============================================================
Edge  Stage  Work
====  =====  ==============================================================
1     IR     Flit captured from the rx pins, with its head flag, target
             group and the costs at its VC, configuration copy
2     RS     Route, UGAL compare, head rewrite
3     QW     SRAM and route tag write, VC allocation, first switch iteration
4     SA     Second switch iteration, credit qualify and spend, grant
             registered in the input port
5     RD     SRAM read at the granted VC's read pointer, which then steps
6     RR     Read data registered in the input port
7     XB     Crossbar traversal into the output buffer
8     OR     Output register, flit on the tx pins
====  =====  ==============================================================

A head that arrives at an empty VC is passed from RS straight to the first
allocation stage, and allocation starts at edge 3 in parallel with the queue
write. The read at edge 5 is then two edges after the write of that slot,
which the macro allows. A head on the rx pins in the cycle before edge n is
therefore on the tx pins in the cycle after edge n + 7, as sagebrush-gw
Interface Specification, section Latency, requires. Contention adds whole
cycles at SA.

A head from a global channel is queued on clk_gl and becomes visible on
clk_core after its write pointer crosses a synchronizer, which adds about
three clk_core cycles (estimate). A flit for a global channel passes the
egress FIFO, which adds about three clk_gl cycles before the clk_gl output
register (estimate).

Credit protocol
===============

The link credit protocol is given in sagebrush-gw Interface Specification,
section Credits. Inside the gateway it works as follows.

Each input port keeps a pending credit count per VC. The count rises for each
flit read from the queue (RD) and for each flit discarded (RS), and the port
returns one credit per cycle, from the VCs with pending credits in round-robin
order, through a register at the ``rx_credit`` pins. Reads and discards can
make two credits due in one cycle, so the pending counts can grow while a
queue drains and discards arrive together. The backlog is bounded by the queue
size, because the far end can only send against credits, and it is returned
at one credit per cycle as soon as the port has a cycle without a new credit.
On ports 6 and 7, discards are made on clk_gl and reads on clk_core. Reads are
credited on clk_gl from the synchronized Gray read pointers, and both sources
share the clk_gl pending counts.

The allocator holds one credit counter per output VC, 32 counters of 6 bits on
the free-running clk_core. In each cycle the count takes the return and loses
the spend, where the return comes from the port's tx credit capture register a
cycle after the pin, or from the egress's per-VC increments for ports 6 and 7,
and the spend is a grant on that output VC. The loop of count select, grant
qualify and update closes in one cycle in the SA stage. A grant needs a count
above zero and spends the credit three edges before the flit leaves. No count
can therefore lag behind the downstream queue. The count saturates at 32.

The far-end credits of a global channel are counted per VC on clk_gl as Gray
counts, synchronized into clk_core and added to the counters as increments of
0 to 3 per cycle.

The link credit protocol with both VC levels and the resets of the section
`Resets`_ passes the Murphi model of sagebrush-gw Protocol Models, section
Link credit model, at queue depths 2 and 3. The rejected schemes, a reset of
one end alone and a sender that starts while the receiver is in reset, each
fail it. The allocator's credit pipeline, with the one-cycle credit loop,
the stage-2 recheck of section `VC and switch allocation`_ and the predicted
occupancy of section `Output buffer room`_, passes the credit pipeline model
at ``OUTPUT_BUFFER_DEPTH`` 1, 2 and 3. Each rule taken away fails it.

Allocation
==========

VC and switch allocation
------------------------

Each flit requests the output VC that its tag names, {port, class, level}. An
output VC is held by one packet from the head's grant to the last flit's
grant. A flit is granted only when all of the following hold:

* its packet holds the output VC, or the head takes the free output VC in
  this cycle and no other input VC holds the claim on it (section
  `Output VC claims`_)
* the output VC's credit count is above zero
* the output buffer has room for it on arrival (section `Output buffer room`_)
* for ports 6 and 7, the egress FIFO has room for it (section
  `Egress FIFO room`_)

Allocation runs in two stages. Stage 1 at QW makes the VC allocation and the
first switch iteration, and stage 2 at SA the second iteration and the credit
qualify and spend. In each cycle an input gets at most one grant (one queue
read), an output VC at most one, and an output at most two, one per crossbar
write lane.

In stage 1 each input nominates a primary VC and a spare VC among its four.
Flits of packets already under way come first, because they free their output
VCs sooner, and so does a head that owns the claim on its free output VC.
Flits for hungry outputs, whose predicted occupancy is 1 or less, come next.
The spare goes to the second iteration. The classes share one round-robin
pointer per input, which moves past the nominated VC only when stage 2 keeps
the match, so a match dropped for lane room costs that VC no turn.

Stage 1 matches for the cycle after stage 2, so a VC that stage 2 is matching
in the same cycle is expected to be granted there, and stage 1 offers the
flit behind it. When that VC was also granted in the cycle before, the flit
behind is the third in its queue. Each input port therefore registers three
flits of every VC for the allocator: the head for either outcome of the last
grant, and the flit behind both. As the queue is read, the flits move up
through these registers, and one place a cycle is looked up in the queue.
On a link port that is the third place, because every arriving flit passes
the registers through the bypass in the cycle that it is written. A global
queue fills from clk_gl without a bypass, so there the first place that the
registers lack is looked up, and when two flits appear in one cycle the
second takes its place a cycle later. The third flit is offered only when it
goes to the output of the flit ahead of it.
Where the queue does not hold the flit yet, stage 1 offers the flit in the
route stage. A wrong guess costs one cycle, and a match made on a guess that
failed is not guessed on again, which ends a run of wrong guesses. With
these, one input VC streaming into an idle output is granted in every cycle
after its first head. A lane-1 match is not guessed on when its VC holds no
flit behind it. Stage 2 drops such a match when lane 0 takes the same output
VC, and the guess would then leave the input with no request for a cycle, in
which the output's round robin would pass it.

An output VC is freed by the grant of its packet's last flit in stage 2, one
cycle after stage 1 would have to see it free. When stage 2 is matching the
last flit of a packet, stage 1 may therefore offer the next head of the same
input VC for the same output VC, provided that no other input VC holds the
claim on it.

Each output takes the first two nominating inputs in round-robin order,
found by a parallel-prefix pair arbiter, and gives the second of them lane 1
only when it has room for two flits.

In stage 2 each stage-1 match is kept only while it still holds. It is
checked against the current state of its input VC (an ungranted flit
present), the output VC of that flit, and the owner of the output VC (free
for a head, or held by this VC). A second input on the output VC of lane 0
is dropped. The spares of the inputs that are left unmatched then go through
the second iteration, an 8:1 round-robin arbiter per output over the lanes
that are still free. Every grant is qualified on its credit count and spends
the credit in the same cycle.

Output VC claims
----------------

A head that waits for an output VC held by another packet is given the VC in
turn. While an output VC is held, a round robin over the input VCs whose
queue head has waited for it for at least one cycle picks an owner, and from
then on only the owner's head may take the VC. The owner keeps the claim
until its head is granted. In the cycle after that grant the claim passes to
the next waiting head, and it is passed on in this way as long as heads
wait. A VC that is free and unclaimed goes to any head, so one-flit packets,
which never hold their output VC, are switched as before.

The round robin counts on from the owner or, where the VC has no owner, from
the head granted on it in the last cycle, so the claims continue from the
last grant of either phase. A level-0 output VC has the six link inputs as
claimants. A level-1 output VC is claimed by input, in the cyclic order of
the switch allocator's round robin over inputs, and the two VCs of one class
of a global input, which map onto the same output VC, share their input's
turn. Of those two, the VC granted less recently goes first, which one flag
for each global input and class records.

The claims are formed from registers alone: the queue heads of the input
ports, an owner flag for each of the 32 input VCs, the four flags of the
global inputs and the busy flags of the output VCs. No pointer is kept,
because the owner flag of a granted head is still set in the cycle in which
its claim passes on, and the stay register still holds a head granted in
the last cycle. The claimed flag of each
output VC is a register as well, loaded with the claims formed at the last
edge. It equals the owner flags at that output VC, because an owner's head
has waited and so keeps its port at the next edge. A claimed VC is closed in
the head qualifier that stage 1 reads, and the owner's head is checked
against the qualifier of stage 2 instead. The allocator clock runs while any
input VC owns a claim.

Output buffer room
------------------

A flit granted at SA is written into the output buffer three edges later
(XB), and the output register takes one flit per cycle from a buffer that is
not empty. Local outputs always drain, because their credits were spent at
grant. Global outputs always drain into the egress FIFO, whose room was
charged at grant. The occupancy of the buffer at a grant's arrival is
therefore known, and the allocator keeps it for each output as a predicted
occupancy P. At each edge P becomes max(P - 1, 0) plus the grants taken.

With D the value of ``OUTPUT_BUFFER_DEPTH``, one grant always fits, because
the buffer drains one flit per cycle. A second grant in the same cycle fits
when P is below D, or when P is 0 and D is at least 2. This gives at most
D - max(P - 1, 0) grants, and never more than two. Gate 8 stays open while
P is above zero, so P keeps counting down after the last grant.

Egress FIFO room
----------------

The global egress reports its free entries to clk_core from its synchronized
read pointer (``free_core``), and that view shows a write one edge after it.
The allocator charges each grant toward port 6 or 7 and keeps the charge
until ``free_core`` shows the flit's write. The room is ``free_core`` less
the charges. It is compared one cycle ahead, to keep the compare off the
grant path, with a margin of 3 entries, because the room falls by at most
three in a cycle (two grants and one write that ``free_core`` shows first).
One grant needs a room above 3 and two grants a room above 4. Flits in
flight, in the output buffer and in the FIFO together then never exceed 64.
Gate 8 stays open while a charge is outstanding.

Depth
-----

``OUTPUT_BUFFER_DEPTH`` is 2, the planned size. The range accepted is 1 to 3.
The cycle model of sagebrush-gw Protocol Models, section Cycle model, gives
the mean throughput per output in the following table, for the workload of
the testbench's workload run and both switch iterations. The target is 0.800
flit per output per cycle.

=====  ===========  ==============================
Depth  Cycle model  Testbench (``+test=workload``)
=====  ===========  ==============================
1      0.773        .
2      0.813        0.822
3      0.828        .
=====  ===========  ==============================

Depth 1 misses the target, and depth 2 meets it in both the model and the
testbench. The testbench figure is ``bench_throughput_permille`` = 822 from
the sign-off bench run on commit 31c0a55, and the recorded sign-off s2 gave
the same on commit b268f6b. With the allocator change in main it is 809
(CI run ci6). The margin is small. The local
outputs alone reach 0.797 in the model, and the mean passes because outputs
6 and 7 are counted per clk_gl cycle. With one switch iteration the model
gives 0.640, 0.742 and 0.762 at depths 1, 2 and 3, so the second iteration
is needed at every depth. A step of depth moved 5,500 to 10,500 cells in
the depth runs (run record Trial Netlist and Cell Count, section Output
buffer depth).

Clocks
======

Clock domains
-------------

The three clocks are asynchronous to each other, as the following table
shows.

=============  ==========  =====================  ========  ==============================
Clock          Frequency   Source                 Pin side  Tree
=============  ==========  =====================  ========  ==============================
``clk_core``   1000 MHz    Chip PLL               South     Trunk to nine regional gates
``clk_gl``     937.5 MHz   Global-channel PHY     East      Small tree, both global ports
``clk_ring``   250 MHz     Chip register ring     South     Small tree, ring target
=============  ==========  =====================  ========  ==============================

Every crossing is a two-flop synchronizer of a Gray pointer or count, of a
four-phase handshake or of a reset, or held data qualified by one of those.
The crossings are listed in the following table.

==========================================  ==================  ===========================================
Crossing                                    Direction           Form
==========================================  ==================  ===========================================
Ingress queue write pointers, per VC        clk_gl to clk_core  Gray pointer
Ingress queue read pointers, per VC         clk_core to clk_gl  Gray pointer (credit return)
Ingress queue data and route tags           clk_gl to clk_core  Held data, qualified by the write pointer
Egress FIFO write pointer                   clk_core to clk_gl  Gray pointer
Egress FIFO read pointer                    clk_gl to clk_core  Gray pointer (egress room)
Egress FIFO data and VC bits                clk_core to clk_gl  Held data, qualified by the write pointer
Egress far-end credit counts, per VC        clk_gl to clk_core  Gray count
Configuration copies                        clk_ring to both    Four-phase handshake, held data
Counter snapshots                           both to clk_ring    Four-phase handshake, held data
Resets                                      each to each        Two-flop synchronizer
==========================================  ==================  ===========================================

Each crossing path has ``set_max_delay -ignore_clock_latency`` of one source
period less 100 ps, or of one destination period where that is smaller, and
``set_false_path -hold``. A Gray pointer steps once per source edge, so the
bits of one step must reach the synchronizer before the next step can begin
to arrive, or a sample could take parts of two steps. The 100 ps covers the
launch skew between the pointer's flops. No clock groups and no blanket false
paths are used. The following table gives the bounds in functional mode. In
shift mode every clock has a period of 10 ns and every bound is 9,900 ps.

===========  =============  =============  =============
From         To clk_core    To clk_gl      To clk_ring
===========  =============  =============  =============
clk_core     .              900 ps         900 ps
clk_gl       966.667 ps     .              966.667 ps
clk_ring     1,000 ps       1,066.667 ps   .
===========  =============  =============  =============

Clock regions
-------------

clk_core reaches its flops through nine regional clock gates. Each gate is a
``clock_gate`` cell placed in its region, and the following table gives what
it clocks.

====  ===============  ===================================================
Gate  Region           Flops and macro pins
====  ===============  ===================================================
0-5   Port 0 to 5      Input register and rx capture, route unit and LFSR,
                       queue pointers, route tags, SRAM write and read
                       clocks, read-data register, credit return, output
                       buffer, output register, tx credit capture, the
                       port's counters
6, 7  Port 6, 7        clk_core side: ingress read side and its SRAM read
                       clocks, output buffer, egress write side and its
                       SRAM write clocks, ``FLIT_COUNT``
8     Centre           VC and switch allocators, occupancy and egress counts,
                       crossbar, weighted cost registers
====  ===============  ===================================================

The free-running clk_core flops are the reset synchronizers, the output VC
credit counters and their change flags, the configuration copies, the
clk_core halves of the ring handshakes with the ring target's counter
snapshots, and the crossing synchronizers. They make up 7.1% of the clk_core
flops in the first full synthesis, so 92.9% are behind a gate, against the
target of at least 90%. The clock report on d4's final database counts
14,786 of 15,794 behind a gate, 93.6%. The counter snapshots account for 454 of them, and
without those the share would be 4.0%. The plan aimed at under 5%, and the
snapshots are a known deviation from it.

Gate enables
------------

Each gate's enable is formed combinationally from flop outputs and pins, with
no register of its own. The edge that a new flit needs is then not lost. Each
enable is timed at its gate's clock pin. The ``SE`` pin of each gate is
``scan_en``. The terms are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Term
     - Gates
     - Reason
   * - Synchronized datapath reset of clk_core
     - 0 to 8
     - DR-1. Flops have synchronous resets only, and a gated flop needs
       edges during reset. The term also opens the gates during a reset that
       comes from ``rst_gl_n`` (R2-4).
   * - Region busy: each valid bit of the region (input register, route
       stage, read data, pending credit return, tx credit capture, output
       buffer, output register), queue not empty, grant toward the port in
       flight
     - 0 to 7
     - DR-2. The region runs while it holds work, and the term is taken from
       the bits themselves to be on time.
   * - Raw ``rx_valid`` pin
     - 0 to 5
     - DR-2. The first flit into an idle port must find the input register
       and the route stage clocked.
   * - Raw ``tx_credit`` valid pin
     - 0 to 5
     - DR-3. The credit capture bits are port registers behind the port gate
       and must clock in a credit that arrives at an idle port.
   * - Request toward the port's output (a registered stage-1 nomination,
       a spare nomination or a grant in flight)
     - 0 to 7
     - The output side is clocked before its first grant arrives.
   * - Ingress queue not empty as seen on clk_core
     - 6, 7
     - The clk_gl pins cannot open a clk_core gate. The synchronized write
       pointer does it instead.
   * - Any switch request, grant in flight, captured credit return,
       predicted occupancy above zero or outstanding egress charge
     - 8
     - The allocator runs while there is work or a count is about to change.
   * - Cost refresh: any credit count or the configuration copy changed at
       the last edge
     - 8
     - R2-6. The cost registers sit behind gate 8 and must sample each
       count change and each weight or bias change. A free-running flag
       records a count change, and the ring target's change pulse records a
       new copy.

The port enables are not a term. A disabled port goes idle and its gate
closes by itself, and a flit on a disabled link still opens it through the rx
valid pin (DR-9).

A valid bit in a gated region that free-running logic reads must be part of
its region's busy term. The tx credit capture bit is the case in point.
Without it, a gate that closed right after the capture edge would leave the
bit set, and the free-running counter would add the credit again in each
cycle.

The enable from the rx valid pin is the tightest, and its budget is given in
section `Timing budgets`_.

Scan shift mode forces the gates on through ``SE``. The chains and the shift
clocks are given in sagebrush-gw Integration Notes, section Scan.

Trunk plan
----------

clk_core enters on the south edge at the keep-out's west boundary. A planned
trunk of placed buffers runs north and then west to the centre of the gates.
Its nets are routed at default width and spacing, because the flow takes
every non-default rule off before global routing, and on M4 to M7 like every
other clock net. One branch buffer for each gate stands at the centre and
drives the wire to its gate, so the centre buffer drives only the branch
inputs. A gate that is more
than 12 ps early gets one or two balance buffers in front of its clock
pin, chosen by their measured delay to come nearest its deficit without
passing the latest gate by more than 2 ps. Below each gate the tree is
built by CTS with the gate's output net listed. Every clock buffer of the
trunk and the trees is SLVT, and the gates are RVT or LVT.

The table below gives d8's trunk, built before the branch buffers moved
to the centre, when each stood at its gate and a BUFx2 balance buffer
followed it. That placement made the centre buffer drive every branch's
wire, and it reached 200.8 to 208.9 ps in the second release build (e4).
The tree stage of the present flow on the same placement (x4, before
routing) gives 156.2 to 170.0 ps, and 134.9 to 148.1 ps with SLVT clock
buffers (x6).

The trunk as built in d8, the routed layout of main's own build, is
common to every gate up to the centre: the entry buffer clock_trunk_entry
at (223.7, 3.4), clock_trunk_north_1 at (224.0, 76.5) and
clock_trunk_west_1 at (139.4, 76.5), in um from the south west corner. The
following table gives each gate with its own buffers after the centre and
its clock pin latency. The latencies were measured by
scripts/check_clocks.tcl on d8's final database at the slow corner, with
extracted parasitics and the SDC's derates.

==================  ===============  ===================================  ============
Gate                Position (um)    Buffers after the centre             Latency (ps)
==================  ===============  ===================================  ============
Allocator           (121.4, 81.4)    clock_branch_0_1, clock_balance_0_0  191.6
Port 0              (122.3, 98.4)    clock_branch_1_1, clock_balance_0_1  192.3
Port 1              (153.5, 98.4)    clock_branch_2_1, clock_balance_0_2  191.2
Port 2              (153.5, 96.5)    clock_branch_3_1, clock_balance_0_3  191.3
Port 3              (77.6, 95.4)     clock_branch_4_1                     177.5
Port 4              (79.6, 66.6)     clock_branch_5_1                     177.9
Port 5              (82.4, 63.3)     clock_branch_6_1                     178.1
Port 6              (200.3, 75.2)    clock_branch_7_1, clock_balance_0_7  197.5
Port 7              (188.6, 70.1)    clock_branch_8_1, clock_balance_0_8  197.1
==================  ===============  ===================================  ============

The latest gate is at 197.5 ps against the target of 200 ps, and the
spread is 20.0 ps against 25 ps. The six gates with a balance buffer
after their branch are the latest. The clock check writes the same table from any final database
(``make check-clocks``). On d7, the layout of the same RTL from an earlier
placement, the gates lay at 177.1 to 192.3 ps.

Resets
======

Reset network
-------------

Each reset pin is asserted asynchronously. Each flop has a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset, and
synchronizer flops have no reset. Each datapath pin is synchronized on its own
in both clk_core and clk_gl by a two-stage ``reset_sync``, and the datapath
reset of each domain is the OR of the two. The pins are never combined ahead
of a synchronizer, and no reset is fed back across, which could hold both
domains in reset for good. ``rst_ring_n`` is synchronized in clk_ring.

Each ring transfer carries the resets of its two sides across, so both halves
of a transfer are held while the ring reset or the datapath reset of its far
side is asserted.

Outcomes
--------

Either datapath reset pin resets the whole datapath in both clock domains.
The ring reset alone resets only the ring target's transfers and its
pass-through register. The outcome of
each reset in each domain is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Reset
     - clk_core
     - clk_gl
     - clk_ring
   * - ``rst_core_n`` or ``rst_gl_n``
     - Reset: queues emptied, route state, LFSRs reloaded, allocator, credit
       counts at 32, occupancy and egress counts at 0, output buffers and
       registers, egress write side, counters at 0. All nine gates open. The
       ring transfer is held. Kept: configuration copy. The first transfer
       after the release raises the change pulse.
     - Reset: ingress input register, route state, pointers, tags and
       credit return, egress read side and far-end credit counts,
       ``DROP_COUNT`` of ports 6 and 7. The ring transfer is held. Kept:
       configuration copy.
     - Registers kept, and ring words go on executing. The ring halves of
       the transfers are held, and counter reads return 0.
   * - ``rst_ring_n``
     - Transfer half reset. Configuration copy kept, so the datapath runs on
       with the configuration written. The copy takes the reset values only
       while ``rst_core`` is asserted as well.
     - As clk_core, with ``rst_gl``
     - Pass-through register reset. ``ring_out_valid`` is 0 and no word is
       accepted. Registers kept, and set to their reset values only while
       the datapath reset is seen as well.

During a datapath reset all ``rx_credit`` and ``tx_valid`` outputs are 0 and
no received flit is accepted. Because either pin resets both domains, and the
far ends of all eight links are reset with it, no packet is cut in two on a
link that was not reset (R2-3), no credit count disagrees with a far end
(R2-2), and no flop behind a closed gate keeps an old pointer (R2-4). The
power-up order of the three pins is given in sagebrush-gw Integration Notes,
section Resets.

Minimum lengths
---------------

A datapath reset must stay asserted until, in each domain, each crossing's
source has been reset and its synchronizer has shown the reset value while
the destination is still in reset. A two-flop synchronizer shows a change
within three destination periods, and a release at the pin takes at least
one period to arrive. The case of ``rst_core_n`` alone is worked through in
the following table. ``rst_gl_n`` alone gives the same figure.

=====================================================================  ==========
Step                                                                   Time (ns)
=====================================================================  ==========
Pin low to the clk_core reset (three clk_core periods)                 3.0
Pin low to the clk_gl reset (three clk_gl periods)                     3.2
ICG latch opens, next gated edge resets the clk_core flops             4.0
Next clk_gl edge resets the clk_gl flops                               4.3
clk_gl pointers and counts seen reset on clk_core (three periods)      7.3
clk_core pointers seen reset on clk_gl (three periods)                 7.2
Less the earliest release of the clk_core reset after the pin rises    -1.0
Pin low time needed                                                    6.3
=====================================================================  ==========

One edge resets all pipeline valid bits, and SRAM contents need no reset. No
further pipeline time is needed. The interface's minimum of 20 ns is three
times the 6.3 ns found, which leaves room for a registered reset tree in each
domain. It also holds the ring halves of the transfers, whose synchronizers
need at least one clk_ring period (4 ns) to see the datapath reset.

The ring reset is worked through the same way in the following table.

=====================================================================  ==========
Step                                                                   Time (ns)
=====================================================================  ==========
Pin low to the clk_ring reset (three clk_ring periods)                 12.0
Ring reset synchronized into clk_gl, next edge resets its half         16.3
Handshake acknowledges seen reset on clk_ring (three periods)          28.3
Less the earliest release of the clk_ring reset after the pin rises    -4.0
Pin low time needed                                                    24.3
=====================================================================  ==========

The interface's minimum of 80 ns is more than three times that.

Release
-------

After the later datapath pin rises, each domain leaves reset within three of
its periods, at most 3.2 ns, and takes its first transfer from its 4th cycle.
A far end may drive its first flit after the 15th rising edge of its link
clock, so that it is captured at the 16th (sagebrush-gw Interface
Specification, section Resets). The two domains
are released up to three cycles apart. That is safe, because the side
released first sees the other side's pointers at zero until that side leaves
reset and moves them. The ring target leaves reset within three clk_ring
cycles. The first ring word may be driven after the 7th rising clk_ring edge
after the pin rises, so that it is captured at the 8th.

Port enables
============

``PORT_ENABLE[p]`` acts on both directions of port p and is sampled once for
each packet, at its head. On input, the route stage of the port (RS, or the
global ingress for ports 6 and 7) reads the enable when a head arrives and
sets a per-VC discard flag when it is 0. The route and the enables that decide
a head are taken from the configuration on one edge, so an update that lands
between the route and the discard never pairs the old route with the new
enables. The data flits of the packet follow
the head's decision, whatever the enable does meanwhile, and the flag clears
after the last data flit, which ``long`` locates. On output, the route
function chooses no disabled port when the head is routed, and a packet routed
to a port finishes there. An output VC is held from the head's grant to the
last flit's grant. A change of enable in the middle of a packet can therefore
neither break framing nor leave an output VC locked (R2-5).

The enable is not a gate term. A port with its enable cleared goes idle and
its gate closes once its work is done. Flits that arrive on a disabled input
open the gate through the rx valid pin, and they are discarded, counted in
``DROP_COUNT[p]`` and credited. A write to ``PORT_ENABLE`` reaches the copies
as any other register write does, and heads routed before the copy changes
use the old value.

Register ring
=============

The ring word format, the station match and the register map are given in
sagebrush-gw Interface Specification, section Register ring. The ring target
passes each word through one register on clk_ring and executes words for its
station.

The configuration registers live on clk_ring. Their copies on clk_core and
clk_gl are loaded through four-phase handshakes with held data, and the
clk_core copy raises a one-cycle change pulse for gate 8. A full handshake
takes four synchronizer passes, about eight clk_ring cycles. A write that
arrives just after a transfer has started waits for it, and its own transfer
reaches the copy about two clk_ring cycles later, so a write takes effect
within about ten clk_ring cycles against the interface's 32. A ring reset
alone clears a transfer that the far side has not yet captured, and a write
that has not reached the copies when rst_ring_n falls is carried by the first
transfer after the release.

A ring word spends one cycle in the target, so a counter read is answered
from a clk_ring copy of the counters. The copy is refreshed continuously, one
four-phase handshake with a held snapshot after another, and is at most two
handshakes, about 16 clk_ring cycles, old.

Memories
========

The 20 macros are the kit's two-clock register files, as the following table
shows.

====================  ======================  =====  ============  ===========  ==========
Use                   Macro                   Count  Size (um)     Write clock  Read clock
====================  ======================  =====  ============  ===========  ==========
Local input queues    ``fakeregfile_128x64``  12     8.36 x 33.6   Port gate    Port gate
Global input queues   ``fakeregfile_128x64``  4      8.36 x 33.6   clk_gl       Port gate
Global egress FIFOs   ``fakeregfile_64x64``   4      8.36 x 28.0   Port gate    clk_gl
====================  ======================  =====  ============  ===========  ==========

A 128x64 pair holds the low and high halves of 128 flits, four VCs of 32,
addressed by {vc, slot}. A 64x64 pair holds the 64 flits of an egress FIFO.
Write masks are tied to all ones. Read data is registered in the macro and
valid after the read clock edge. A slot is read at least two edges after its
write, and a read and a write of one address never meet in one cycle.

The signal pins of a macro lie on one long edge, on M4, and the supply pins
are M4 stripes across the macro at 0.768 um pitch per net. The kit's Liberty
for these macros is typical only (218 ps clock to output, 50 ps setup and
hold). It carries a 10% derate, and any figure that rests on it is an
estimate. The project uses behavioural models of its own of both macros, with
the LEF's pins, because the kit's models have other ports.

Floorplan
=========

Size
----

The planned size is the synthesized cell count at the chosen
``OUTPUT_BUFFER_DEPTH`` of 2 (section `Depth`_). The counts of the runs that
set it are given in the following table.

======================================  =======  ========  ==========  =====================================
Synthesis                               Commit   Cells     Flops       Source
======================================  =======  ========  ==========  =====================================
t1, first full RTL                      .        125,451   19,399      Run record Trial Netlist and Cell Count
r5, depth 2                             cace42b  117,305   18,779      Same record, section Output buffer depth
Synthesized netlist of s2               b268f6b  123,078   19,913      Sign-off size check of s2
Frozen RTL, current main build          4f8fa13  125,221   20,975      Synthesis report
======================================  =======  ========  ==========  =====================================

The planned size is therefore 125,221 cells for the frozen RTL, and it was
123,078 cells in s2 for the RTL before the freeze. The two counts are taken
differently. The synthesis report counts the 20 register files and the 9
clock gates among its cells, and the sign-off leaves out the register files
(the synthesized netlist of s2 holds 123,098 instances). About 12,900 of the
cells of t1 were buffers inserted by ABC. The frozen RTL's 16,638 um2 of
cells (synthesis report) grow to 18,170 um2 with the scan twins (floorplan
step in CI on 4f8fa13).

The sign-off's ceiling is a separate figure. Its locked limits hold 102,000
cells, and its size check accepts up to 1.5 times that, 153,000 cells
counted without buffers and ties. s2 counted 111,215 cells that way and
passed.

The plan budgeted 64,200 cells and about 13,000 flops. The following table
compares the budget by unit with a split of the first full synthesis, which
is an estimate, because no run recorded the count by unit.

=====================================================  ===================  ===================
Unit                                                   Planned (cells)      Synthesized (cells)
=====================================================  ===================  ===================
Input ports, 8, with route stage, route tags and UGAL  30,400 (3,800 each)  46,400 (5,800 each)
Output ports, 8, depth 2, two write lanes              12,800 (1,600 each)  16,000 (2,000 each)
Allocator with credit counters and weighted costs      7,000                25,000
Crossbar, two lanes per output                         8,400                10,500
Global ports, ring target, clock regions and resets    5,600                21,000 (remainder)
Total                                                  64,200               119,000
=====================================================  ===================  ===================

Outline
-------

The outline is a rectangle 1.6 wide by 1 tall. It was sized at the RTL
freeze from the frozen RTL's area at a starting utilization of 46%, counted
as standard-cell area plus macro area over the core area less the keep-out.
Flops are counted at the area of their scan twins, because the scan step
swaps them in. The 18,170 um2 of cells and 5,431 um2 of macros (16 x 280.9
plus 4 x 234.1) give an outline of 299.214 by 187.110 um (55,986 um2),
which is fixed from the freeze on and held to the sign-off's die-area goal
of at most 56,000 um2. The keep-out takes the die from x = 224.424 um to
the east edge and from the south edge to y = 37.530 um (floorplan database
of the current main build). The routed layout d4, made before the freeze,
had a die of 295.866 by 184.950 um (54,720 um2, s2).

The plan's budget of about 9,300 um2 of cells gave an outline of 232 by
145 um. The trunk plan, the pin table and the power grid estimates below
were worked on that outline.

Regions
-------

The regions follow the data flow, as the following sketch shows. Each port's
region runs from its pins toward the centre, where the allocator and the
crossbar muxes meet the eight 131-bit buses.

::

              lnk0             lnk1             lnk2
          +-------------------------------------------------------+
    lnk3  | ||  port 3   port 0 ||     port 1 ||     port 2 ||    | glb0
          |                                        port 6  ||     |
    lnk4  | ||  port 4                                            | clk_gl
          |             allocator, crossbar,                      |
          |             credit counters            port 7  ||     |
    lnk5  | ||  port 5                                            | glb1
          |                                         +-------------+
          | ring target    [ || || egress ]         |  keep-out   |
          +-----------------------------------------+-------------+
            ring_*, scan_*, rst_*, clk_ring        ^ clk_core

    || SRAM pair, upright, pin edges facing the channel between them

Pins
----

Pins take the sides and layers given in the following table. Pins on the west
and east edges use the horizontal layers M4 and M6, and pins on the north and
south edges the vertical layers M5 and M7. Signal routing uses M1 to M7.

==========  =================================  =====  ===========  ========  ==================
Side        Pins                               Count  Length (um)  Layers    Pitch per layer
==========  =================================  =====  ===========  ========  ==================
North       ``lnk0``, ``lnk1``, ``lnk2``       804    232          M5, M7    0.58 um
West        ``lnk3``, ``lnk4``, ``lnk5``       804    145          M4, M6    0.36 um
East        ``glb0``, ``clk_gl``, ``glb1``     537    116          M4, M6    0.43 um
South       Ring, scan, resets, ``clk_ring``   123    55           M5, M7    0.45 um
South       ``clk_core``                       1      .            M7        At the keep-out
==========  =================================  =====  ===========  ========  ==================

The lengths and pitches in the table are those of the first outline, and the
outline derived from synthesis is about a quarter longer on each edge. A link
has 268 pins. The east side counts only the edge above the keep-out,
and the south pins sit west of the egress row. The west edge is the tightest,
with a pin on every 7th M4 track and every 5th M6 track. The pin order is
given in sagebrush-gw Integration Notes, section Pin order.

Macro placement
---------------

Macros are placed by their pin edge. All signal pins of a macro lie on one
long edge (33.6 um on the 128x64 and 28 um on the 64x64), 650 um of pin edge
in all. They are M4 squares of 0.024 um in line with the ends of the macro's
M4 supply stripes. Every macro therefore stands upright (R0, MY, MX or R180)
with its pin edge vertical, so that M4, which runs horizontally, reaches each
pin from outside the macro. A macro turned a quarter would have its pins
along one of its own M4 stripes, where neither an M4 wire nor the enclosure
of a V4 via keeps its spacing to the stripe, and the detailed router finds no
access point on them.

Each port's two macros stand as a mirrored pair, MY on the west and R0 on the
east, with their pin edges facing a vertical logic channel of 10 um. A pair
is 26.7 um wide and 33.6 um tall (28 um for the egress). No pin edge faces the
die edge or the back of another macro. The placement is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Macros
     - Place
     - Channel
   * - Ports 0 to 2, two 128x64 each
     - North edge, 10 um inside the core, centred on the link's pins
     - Across the edge, open toward the core
   * - Ports 3 to 5, two 128x64 each
     - West edge, 10 um inside the core, centred on the link's pins
     - Along the edge, open at both ends
   * - Ports 6 and 7 ingress, two 128x64 each
     - East edge above the keep-out, 10 um inside the core, centred on the
       link's pins
     - Along the edge, open at both ends
   * - Egress, four 64x64
     - South edge, port 6 west of port 7, 1 um apart, ending 4 um west of
       the keep-out
     - Across the edge, open toward the core

A pair along the west or east edge takes 33.6 um of that edge, and the three
west pairs take 101 um of about 170 um. Its link wires cross the outer macro
on M5 to M7, above the macro's obstructions, which end at M4. The north link
slots run between the west and east pairs, 10 um clear of them. Every pair
keeps the 10 um channel and 2 um halo of the north pairs, with which the
detailed router's pin access finds an access point on every macro pin.

Each macro is moved by at most half an M4 pitch (24 nm) so that its pins lie
on M4 tracks. The floorplan check fails on any macro pin that lies off a
macro edge across its layer's direction or off a track of its layer, which
catches a turned macro. The gap between the egress row and the keep-out
leaves room for the clk_core input buffer.

The keep-out carries a placement blockage and a routing blockage on every
signal layer. The power grid leaves it free too, and the chip feeds its PLL
and process monitor there.

Power
=====

The plan estimated 104 mW at the workload, 74 mW in the macros at the
specification's 4 mW for each 128x64 and 2.5 mW for each 64x64, and about
30 mW of logic. The recorded release sign-off s5 (routed layout d8 of the
frozen RTL) measured 268.9 mW at the typical corner with typical
parasitics, from the activity of a run of ``+test=workload`` on d8's final
netlist. The
sign-off's power report gives the groups in the following table.

==================================================  ==========  =======
Group                                               Power (mW)  Share
==================================================  ==========  =======
Register files, from their Liberty                  108.6       40.4%
Register files, the specification's power added     74.0        27.5%
Registers, 20,975 scan flops                        30.4        11.3%
Clock tree, buffers, inverters and gates            26.2        9.7%
Logic                                               29.7        11.1%
Total                                               268.9       100%
==================================================  ==========  =======

The macro figures are estimates. The kit's register-file Liberty is an
abstract model, typical only, and gives about 5.4 mW per macro at the
workload, nearly the same for every macro whatever its traffic. The
sign-off adds the specification's 4 mW or 2.5 mW to each macro on top of
that, so the 182.6 mW of the macros counts both. The standard cells take
86.3 mW, nearly three times the plan's 30 mW. The routed layout of the RTL
before the freeze (s2) gave 273.4 mW, with 35.5 mW of logic.

The regional clock gates save little at this load. In the workload run of
s2 every gate passed 98.3% to 98.4% of the clk_core edges, and each enable
switched only 3 to 11 times in the whole run. The saving was worked out
on s2 as follows. The clock buffers below the nine gates
take 18.9 mW of the 25.1 mW of the tree in the sign-off's instance report.
Without the gates they would switch on every edge, so each gate's share is
divided by the fraction of edges that the gate passed. This gives 25.4 mW
for an ungated tree, a saving of 0.3 mW. The clock pins of the gated flops
save the same fraction of their power. The gated share of the registers,
14,786 of 19,913 flops (clock report on d4), takes 21.9 mW of the register
power, so they save at most 0.4 mW. The gates therefore save under 1 mW at
the workload, and they are meant to save power when ports are idle, which
no run has measured.

Power grid
==========

The block is flat, so the whole static drop limit of the specification, 3% of
0.63 V or 18.9 mV on each of VDD and VSS, is spent between the feed points
and the cells. The chip feeds the block from its bump array. Each rail has a
bump every 40 um in both directions, and the VSS array is shifted by 20 um in
both directions from the VDD array, so that the two interleave as a
checkerboard. The arrays are taken centred on the die, with a VDD bump 10 um
south and west of its centre. Each bump feeds the M9 straps of its net under
its 16 um pad, two straps a pad, at four points 4 um apart on each strap.
Bumps over the keep-out feed nothing of the block.

The grid was designed for the plan's load, 74 mW in the macros and about
30 mW of logic, 104 mW or 165 mA in all, about 3.1 W/mm2 over the first
outline of 232 by 145 um. A 40 um bump
tile draws 8.2 mA on average. The heaviest tile holds one queue pair (8 mW)
and logic at twice the average density, 10.3 mW or 16.4 mA. Over the outline
derived from synthesis the density falls to about 2 W/mm2 at the same power.
The measured load of s2 is 2.6 times the plan's (section `Power`_).

The kit's technology LEF states no layer resistance. The sheet resistances
in the following table come from the kit's per-length RC values at minimum
width. The kit gives none for M8 and M9, which are taken at M7's value. Its
extraction rules give 0.34 to 0.36 ohm per square for them, and this choice
is on the safe side.

=====  ===============  =========  ==========
Layer  ohm/um at min    Min width  ohm/sq
=====  ===============  =========  ==========
M1     70.4             0.018      1.27
M2     46.2             0.018      0.83
M5     19.3             0.024      0.46
M6     11.9             0.032      0.38
M7     12.5             0.032      0.40
M8     .                0.040      0.40
M9     .                0.040      0.40
=====  ===============  =========  ==========

Vias are 17.2 ohm per cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
and 6.3 on V8. The grid is given in the following table.

====================  ==========  ==========  ===============  ===========================================
Layer                 Direction   Width (um)  Pitch/net (um)   Use
====================  ==========  ==========  ===============  ===========================================
M1, M2                Rows        0.018       0.54             Cell rails, joined by V1
M5 over logic         Vertical    0.12        5.4              Joined to the M2 rails by V2 to V4 stacks
M5 over the crossbar  Vertical    0.12        10.8             Every second logic strap
M5 over SRAM          Vertical    0.216       2.16             Crosses the macro's M4 supply stripes
M6                    Horizontal  0.16        4.0              Centred below each M8 strap
M7                    Vertical    0.032       4.096            Stacks from M6 to M8 at every crossing
M8                    Horizontal  1.0         4.0              Mesh, joined to M6 through M7
M9                    Vertical    2.0         8.0              Mesh, fed at the pad footprints
====================  ==========  ==========  ===============  ===========================================

M6 and M8 both run horizontally, so they never cross, and the grid generator
joins only crossing shapes. Each M6 strap is therefore joined to the M8 strap
above it through M7 straps one track wide, at a pitch of 64 M7 tracks per
net, with a stack of 2 V6 and 13 V7 cuts at every crossing of its own net.
Stacks that repeat along one vertical line would block that M7 track over
its whole length anyway, so a strap as narrow as the stack costs no more
routing. The M7 straps take 2 of every 64 M7 tracks, and the rest of M7 is
left to signals and the trunk.

Over a register file the M5 straps run at half the logic pitch across the
macro's M4 supply stripes, which they join by V4 at every crossing of their
net. The eight straps are centred on the macro's 8.36 um width and end
0.29 um inside each long edge, so that the M4 approach to the pins stays
free. The logic straps stop at the 2 um halo around each macro.

The drop is estimated per layer in the following table for the heaviest inner
tile. The M8 and M9 mesh is taken as a sheet of 1.6 ohm per square (M8 and
M9 each at 25% density per net) fed over a disk
of the footprint's area and loaded evenly out to a disk of the tile's area.
Straps and rails are fed at both ends and loaded evenly, and logic is taken at
three times the average density below the mesh.

==========================================  ===========  ===========
Part                                        Logic (mV)   Macro (mV)
==========================================  ===========  ===========
M9 and M8 mesh                              2.1          2.1
V8 and M6 to M8 stacks                      1.9          1.9
M5 straps and V5                            0.4          0.8
M5 to M2 stacks, rails, V1 (logic)          0.9          .
V4 into the macro stripes (macro)           .            0.2
Total                                       5.2          4.9
==========================================  ===========  ===========

About 5.2 mV, under a third of the budget, is estimated for an inner tile. A
tile at the edge of the block or beside the keep-out is fed from one side,
which about doubles the mesh term and gives about 7.3 mV.

A static analysis of the placed design (OpenROAD's power grid analysis at
0.63 V with the typical library, 115 mW at an activity of 0.1 and the macros'
stated power, fed at the bump points) found about twice the hand estimate
at the block's edge. With M8 and M9 straps of 0.8 and 1.0 um (run i1) the
worst drop away from the clock gates was 18.7 mV on VSS at the west queue
macros, at the limit. Widened to 1.0 and 2.0 um (run i2), the widest M8
strap that the spacing rules allow at a 4 um pitch, the mesh brought that to
12.8 mV on VSS and 11.5 mV on VDD, with no cost to signal routing, which
ends at M7. Both runs read up to 32 mV in the row beside some clock gates,
where each gate carried the power of its whole gated net before the tree
was built.

The sign-off IR analysis of s2, after the tree and on the routed layout d4,
found no such spot. It loads each instance with its power from the
sign-off's power report (section `Power`_), 273.4 mW in all, each 128x64
at 9.4 to 9.6 mW and each 64x64 at 7.8 mW, and feeds the grid at the 243
VDD and 236 VSS points of the bump feed list. The worst drop was 10.5 mV on
VDD at an egress macro of port 7 and 11.9 mV on VSS at a queue macro of
port 4. The sign-off gives them as 1.50% and 1.69% of the typical library's
0.7 V and passes them against 3%. Both are also under 18.9 mV, 3% of
0.63 V, at 2.6 times the plan's power. The figures rest on the macro power,
which is an estimate, and on the layout of the RTL before the freeze.

The sign-off s3 of the frozen RTL's layout d7, with the sized grid in the
table and 268.7 mW, gave 16.7 mV on VDD (2.39%) and 15.8 mV on VSS
(2.26%). The release sign-off s5 of d8 at 268.9 mW gave 14.8 mV on VDD
(2.12%) and 16.2 mV on VSS (2.31%). Both pass against 3%.

The hand estimate and the runs i1 and i2 were made for the first grid, with
M5 straps of 0.216 um every 4.32 um and M6 straps of 0.288 um. Its sign-off
on the routed layout gave 1.69% on VSS, and the worst points lay at the
uncovered edges, where the mesh sets the drop. The M5 and M6 straps were then
sized with the sign-off IR check on that layout (run record Power Grid
Sizing). The grid in the table gave 2.12% on VSS and 1.88% on VDD, and its
crossbar area, which keeps half the M5 straps so that the buses cross half
the stacks, 1.97%. The rest of the limit covers the fixed outline, whose
edges lie about 1.7 um further from the bumps, and the frozen RTL's logic
power.

Timing budgets
==============

The paths that set the clock were estimated at the slow corner with 5% OCV
and 30 ps uncertainty, as the following table shows. The time available
between registers is the period less the uncertainty and about 20 ps of OCV
on the clock paths. All figures in the table are estimates, and those that
rest on the macro Liberty carry its derate.

==============================================================  ==============  =============  ==================================
Path                                                            Available (ps)  Estimate (ps)  Note
==============================================================  ==============  =============  ==================================
RR register, crossbar, output buffer, up to 250 um              950             510
SA: second switch iteration, credit qualify and spend           950             900 in RVT     LVT and prefix incrementer
RS: two cost selects from the centre, 10-bit compare            950             550            Costs registered with bias added
Gate enable from the rx valid pin                               340             150            After the tree below the gate
SRAM read address, five hold buffers for the 50 ps hold         900             590
Link input pin to input register (400 ps input delay)           570             .              Register at the pin
Output register to link output pin (450 ps output delay)        520             .              Register at the pin
Global input and output (375 ps each, 1067 ps period)           662             .              Register at the pin
Ring input and output (2.0 ns each, 4.0 ns period)              1900            .              100 ps uncertainty
==============================================================  ==============  =============  ==================================

Port budgets count from the mean clock arrival at the port registers, which
must lie within 50 ps of their mean on clk_core and within 53.3 ps on clk_gl
at every corner, 5% of each period. The signed-off layout v5 (s17) keeps them
within 32.6 ps on clk_core and 21.6 ps on clk_gl at SS. Clock targets are an
insertion delay of 350 ps or less and a skew of 80 ps or less in every domain,
a trunk latency of 200 ps or less at every gate clock pin with a spread of
25 ps or less, and at least 90% of clk_core flops behind a gate. SLVT cells
are limited to 25% of cells.

Verification
============

The testbench is self-checking and written from this specification and the
interface by someone other than the RTL's author, and it compares against a
reference model of the gateway. Every run ends by draining the gateway and
checking its counters against the reference model. A run may name several
tests, which it does in turn, and ``sparse``, ``egress_full`` and ``ring``
share one run, because the sign-off takes twelve runs at most. The tests are
given in the following table, with the cases of sagebrush-gw Design Review
that each covers.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Run
     - Content
     - Cases
   * - ``+test=workload``
     - Uniform random traffic at full load on all eight inputs, over the
       other seven outputs, all four VCs, half one-flit and half five-flit
       packets. Prints ``FIGURE throughput_permille``, target 800.
     - DR-4, DR-5, DR-6
   * - ``+test=reset_random`` with ``+reset=all``, ``+reset=core`` and
       ``+reset=gl``
     - Random power-up state. The ring reset and the datapath pins (both,
       ``rst_core_n`` alone or ``rst_gl_n`` alone) are pulsed at their
       minimum lengths. Every register reads its reset value, the counters
       read 0, and random traffic follows.
     - DR-1, R2-2, R2-3, R2-4
   * - ``+test=sparse``, run together with ``egress_full`` and ``ring``
     - Isolated one-flit packets from every input to every output, with
       the 8-cycle head latency checked between local ports, then from every
       local input to every output VC of every other local port with
       one-flit and five-flit heads (150 latencies). Remote heads from
       every local input to every other group, with the route table turned
       six times so that each entry names each local port (540 more
       latencies). An input queue
       filled against a stalled far end, with the sender's credits at 0.
       Each of the 32 output VCs sends exactly 32 flits after drain with no
       credit returned, and a credit returned at a count of 32 is ignored on
       every output VC.
     - DR-2, DR-3
   * - ``+test=routing`` and ``+test=routing +seed=2``
     - Back-to-back one-flit packets on one VC to different outputs. Random
       heads that go local, remote, Valiant, escalated and to route errors,
       while the tables, bias, ``valiant_ok``, enables and group number
       change. UGAL with depths set exactly by stalled far ends, heads sent
       one at a time after the counts have settled, and with the minimal
       output disabled. Every output VC is tried as the minimal choice,
       empty and holding one flit, against every Valiant port. A bias
       written while the allocator is idle must be seen by the next head.
       A credit returned on a held global output VC against a head 0 to 11
       edges later, on both global outputs, every VC and all 15 phases of
       ``clk_gl`` against ``clk_core``, where heads outside the interface's
       credit-return bounds must see the return or must not
       (``global_return_boundary``).
     - DR-4, R2-1, R2-6
   * - ``+test=egress_full``, in the run of ``sparse``
     - clk_gl slowed eightfold while the egress FIFOs fill with grants in
       flight, then global far ends that hold their credits, so the gateway
       stops at 32 flits per VC.
     - DR-5
   * - ``+test=reset_traffic``
     - 24 reset offsets for each datapath pin against transfers crossing
       the clocks, 10 offsets for each of the three resets against a
       configuration write in flight, and an access in the first allowed
       cycle after each.
     - DR-8, R2-2, R2-3, R2-4
   * - ``+test=port_enable``
     - An output disabled with a packet half sent, an input disabled and
       enabled inside a packet, and enables switched under random traffic.
       ``PORT_ENABLE`` written against a head in every cycle on each of
       ports 0 to 5, for the input's own bit, a local output's bit and the
       bit of a remote group's minimal port, in both directions, with a
       five-flit head one cycle before, at and one cycle after the edge at
       which the heads change over (``enable_at_head``).
     - DR-9, R2-5
   * - ``+test=ring``, in the run of ``sparse``
     - Every address read and written, station match, pass-through of other
       stations' words and done words, a ring reset with words sent during
       it, counter reads, and the delay of a register write.
     - None
   * - ``+test=contention``
     - Round robin of two input VCs on one output VC, with one-flit
       packets and, for each local output and its own input against
       another, with five-flit packets, and of three inputs
       on every output, two inputs on one output with both write lanes in
       use, a packet stalled for credits on one output VC while its input's
       other VCs keep their turns elsewhere (all 32 input VCs), an idle
       output beside a full one taking at least 0.9 flit per cycle, credits
       returned at a count of 32, and flits sent during a datapath reset.
     - DR-6
   * - ``+test=line_rate``
     - Back-to-back one-flit and five-flit packets on one VC from every input
       to a local and a global output, and on its other two VCs to local
       outputs (32 pairs), held to the line rate of the interface. Prints
       the rate of each pair.
     - R3-1
   * - ``+test=discard``, in the run of ``line_rate``
     - Every input disabled under full load for 71,000 cycles, so that
       each ``DROP_COUNT`` passes 65,536 before it is read exactly.
     - None
   * - ``+test=fair_share``
     - Every other input on all four VCs into each output, with one-flit and
       then mixed packets, held to the wait bounds of the interface, which
       every other run also checks where they apply.
     - R3-2

The workload run reports 822 permille at ``OUTPUT_BUFFER_DEPTH`` 2 (section
`Depth`_) on the frozen RTL and 809 permille with the allocator change,
which main carries (sign-off bench run r5_final, and the function checks
of CI run ci6). The
other checks are listed in the following table with their status. s2 is
the recorded sign-off (``signoff run --record``) of the routed
layout d4 of commit b268f6b, and the project's checks named with d4 ran on
the same final database. Both are of the RTL before the freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Check
     - Cases
     - Status
   * - Cycle model of the allocator, output buffers and route tags at depths
       1 to 3
     - DR-4, DR-5, DR-6
     - Done, sagebrush-gw Protocol Models, section Cycle model
   * - Murphi models of the credit protocol with the VC level rule and the
       resets, of the allocator's credit pipeline, and of a ring of three
       groups
     - DR-8, R2-1, R2-2
     - Pass, sagebrush-gw Protocol Models, section Murphi results
   * - Gate-level runs of the testbench from random and all-ones starts
     - DR-1
     - Pass in s2: 24 of 24, the 12 runs of that commit's bench on each of
       the synthesized and final netlists, each from three random starts
       and all ones. On the frozen RTL (s5) 20 of 24 items pass, and only
       line_rate and fair_share fail, on both netlists as on the RTL
   * - Four-state simulation in which no control output is unknown after
       reset
     - DR-1
     - Pass: none of 18 outputs unknown from 40 to 629 ns, on the RTL and on
       d8's final netlist (``make check-reset-x`` in the release run), where
       the run resolves one load from a flop's own unknown state. The fault case is rejected
       (``make check-reset-x-faults``, CI)
   * - Scan shift simulation through every chain
     - None
     - Pass: all 8 chains, 20,975 flops, shift on d8's final netlist
       (``make check-scan-flush`` in the release run)
   * - Proofs that three mutants which the bench cannot catch change no
       output: a link port region behind its gate against the same region
       on the free clock (ports 5 and 0), and the VC 3 head places of
       port 7 with clk_gl slower than clk_core
     - None
     - Pass by k-induction with SymbiYosys (``tests/formal``), with cover
       and negative cases, in the run record Mutant Survivors of the Bench
   * - Routed timing at the slow, typical and fast corners, port-register
       skew
     - DR-3, DR-7, DR-12
     - Open in the release sign-off s5 on d8: setup -0.040 ns at SS on 83
       endpoints, +0.136 and +0.209 ns at TT and FF, hold -0.012, -0.009
       and -0.011 ns at SS, TT and FF, shift-mode setup +5.025 ns at SS.
       The port registers keep within 49.0 ps of the mean arrival
   * - Static IR drop at the workload's power
     - DR-11
     - Pass in s5: 2.31% (16.2 mV, VSS) at 268.9 mW (section `Power grid`_),
       resting on estimated macro power
   * - Floorplan check of utilization, keep-out, pin sides, macro
       orientation and pin approach, routing layers and scan chains
     - DR-10
     - Pass at global placement in CI (``make check-floorplan``) and on
       d8's final database in the release run, with its fault case
       rejected in CI. Fails on d7, whose chain 6 was stitched before the
       chain-end fix and ends on a synchronizer's first stage
   * - Insertion delay and skew per domain, trunk latency and spread at the
       gates, SLVT share
     - DR-12
     - Open on d8 (``make check-clocks`` in the release run, with wires):
       insertion 484.3, 274.5 and 165.5 ps and skew 125.1, 77.4 and
       38.3 ps for clk_core, clk_gl and clk_ring, so clk_core misses both
       limits. Trunk latency 177.5 to 197.5 ps with a spread of 20.0 ps,
       SLVT share 2.7%. The sign-off's clock check is open in s5 on a
       clock-pin slew of 69.6 ps at TT on two pins
   * - Gated share of clk_core flops
     - None
     - 94.0% (15,848 of 16,856) on d8

The frozen RTL (4f8fa13) has been routed with no marker (d7 and d8) and
signed off twice (s3 on d7, and the release run s5 on d8), with routing,
DRC and LVS clean. The runs
``+test=line_rate`` and ``+test=fair_share``, added after the freeze, fail
on it and are listed as pending (R3-1 and R3-2 in sagebrush-gw Design
Review). With the allocator change of rtl-work every run passes, and its
starting utilization is given in the design review, row R4-3. It has not
been placed.

Each counterexample that a model finds becomes a testbench case.
