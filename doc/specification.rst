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
(SS, 0.63 V, 100 C) with about 64,000 standard cells and 20 SRAM macros. What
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
       counters, output buffer shadow counts, egress charge counts, weighted
       cost registers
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
Both read the configuration copy of their domain directly and not through a
register behind a clock gate, because such a register would keep an old value
while its gate is closed.

The route stage forms the packet's route tag ``{head, long, level, port}``
and rewrites the head before the queue write. Each flit is then read from the
queue once. A packet with a route error is dropped whole at this stage and is
never queued. Its flits are counted in ``DROP_COUNT`` and their credits are
returned.

The route tags of ports 6 and 7 are held per queue slot in a flop array that
is written on clk_gl and read on clk_core. Ports 0 to 5 hold their tags either
per queue slot or in a FIFO per VC that is refilled by a second read of the
head when it overflows. A second read of a head returns no credit.

**Pending:** the tag scheme of ports 0 to 5, chosen by the cycle model in
sagebrush-gw Models, section Cycle model.

UGAL cost and ties
------------------

The allocator registers two weighted costs for each of the 32 output VCs,
where depth is 32 less the gateway's credit count for that output VC.

* minimal cost = depth x ``WEIGHT_MIN``
* Valiant cost = depth x ``WEIGHT_VAL`` + ``BIAS``

Depth is at most 32 and a weight at most 15. A cost is therefore at most 735
and fits in 10 bits. The route stage selects the minimal cost of the output VC
{minimal port, class, arrival level} and the Valiant cost of
{``ROUTE[C].port``, class, arrival level} and compares them. The Valiant path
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

The candidate intermediate group C is bits 3:0 of the input port's LFSR. The
LFSR is a 16-bit Fibonacci register for x^16 + x^14 + x^13 + x^11 + 1. At
each advance it shifts right by one, and bit 15 takes the XOR of bits 0, 2, 3
and 5. It is loaded with ``16'hACE1`` XOR the port number at datapath reset.
C is taken before the advance, and the LFSR advances once for each head that
reaches the port's route stage, whatever its route, discarded heads included.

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
arrival removes the cycle.

**Pending:** the model check of the ring of three groups, sagebrush-gw Models,
section Deadlock.

Pipeline
========

A head flit crosses from a local port to a local port in eight clk_core
edges without contention, as the following table shows. The SRAM write and
read are counted.

====  =====  ==============================================================
Edge  Stage  Work
====  =====  ==============================================================
1     IR     Flit captured from the rx pins
2     RS     Route, UGAL compare, head rewrite
3     QW     SRAM and route tag write, VC allocation, first switch iteration
4     SA     Second switch iteration, credit qualify and spend
5     RD     SRAM read at the granted VC's read pointer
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

**Pending:** the model-check result of the credit protocol with the VC level
rule and the resets, and of the allocator's credit pipeline, sagebrush-gw
Models, sections Credit protocol and Allocator.

Allocation
==========

VC and switch allocation
------------------------

A head requests the one output VC that its tag names, {port, class, level}.
A free output VC is granted to one of the input VCs that request it in
round-robin order, and it is held from the head's grant to the last flit's
grant. Switch allocation is separable, over all four VCs of each input, in two
iterations. The first runs at QW together with VC allocation, and the second
at SA together with the credit qualify and spend. All arbiters are round
robin. In each cycle an input gets at most one grant (one queue read), an
output VC at most one, and an output at most two, one per crossbar write lane.

A flit is granted only when all of the following hold:

* its packet holds the output VC, or the head gets it in this cycle
* the output VC's credit count is above zero
* the output buffer has room for it on arrival (rule below)
* for ports 6 and 7, the egress FIFO has room for it (rule below)

Output buffer room
------------------

A flit granted at SA is written into the output buffer three edges later
(XB), and the output register takes one flit per cycle from a buffer that is
not empty. Local outputs always drain, because their credits were spent at
grant. Global outputs always drain into the egress FIFO, whose room was
charged at grant. The occupancy of the buffer three edges ahead is therefore
known exactly, and the allocator keeps it for each output as a shadow count
S. With D the value of ``OUTPUT_BUFFER_DEPTH``, an output takes at most
D - max(S - 1, 0) grants in a cycle, and at each edge S becomes
max(S - 1, 0) plus the grants taken. S equals the buffer's occupancy three
edges later, which an assertion in the top module checks.

Gate 8 stays open while a shadow count is above zero, so S keeps counting
down after the last grant.

Egress FIFO room
----------------

The global egress reports its free entries to clk_core from its synchronized
read pointer, and that view shows a write one edge after it. The allocator
charges each grant toward port 6 or 7 against that view and keeps the charge
until the view shows the flit's write. Flits in flight, in the output buffer
and in the FIFO together then never exceed 64. Gate 8 stays open while a
charge is outstanding.

Depth
-----

``OUTPUT_BUFFER_DEPTH`` is planned at 2 and accepted from 1 to 3. At the first
synthesis it is set to the value nearest 2 at which the cycle model and the
testbench still reach 0.8 flit per output per cycle, and the cell budget is
corrected to the count. One step of depth moves about 3,000 cells.

**Pending:** the throughput at depths 1 to 3 and the chosen depth,
sagebrush-gw Models, section Cycle model.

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

Each crossing path has ``set_max_delay -ignore_clock_latency`` of one
destination period and ``set_false_path -hold``. No clock groups and no
blanket false paths are used.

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
8     Centre           VC and switch allocators, shadow and egress counts,
                       crossbar, weighted cost registers
====  ===============  ===================================================

The free-running clk_core flops are the reset synchronizers, the output VC
credit counters and their change flags, the configuration copies and the
clk_core halves of the ring handshakes, and the crossing synchronizers. They
are planned at under 5% of clk_core flops, against the target of at least 90%
behind a gate.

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
   * - Switch request toward the port's output
     - 0 to 7
     - The output side is clocked before its first grant arrives.
   * - Ingress queue not empty as seen on clk_core
     - 6, 7
     - The clk_gl pins cannot open a clk_core gate. The synchronized write
       pointer does it instead.
   * - Any switch request, grant in flight, captured credit return, shadow
       count above zero or outstanding egress charge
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
trunk of placed buffers on M6 and M7, with a double-width and double-spacing
rule, runs first to the centre of the block and then out to the nine gates.
Each branch is matched in delay to the longest to keep the near gates from
being early. Below each gate the tree is built by CTS with the gate's output
net listed. The gate positions and branch lengths planned for the outline of
section `Outline`_ are given in the following table, measured from the south
west corner (estimates).

====  ========  ===========  =====================
Gate  Region    Place (um)   From the centre (um)
====  ========  ===========  =====================
0     Port 0    (80, 118)    82
1     Port 1    (128, 118)   58
2     Port 2    (176, 118)   106
3     Port 3    (28, 112)    128
4     Port 4    (28, 72)     88
5     Port 5    (28, 34)     126
6     Port 6    (204, 110)   126
7     Port 7    (204, 56)    104
8     Centre    (116, 72)    0
====  ========  ===========  =====================

The entry at (174, 0) is 130 um from the centre, and the longest path, to
gate 3, is about 260 um. At about 0.45 ps per um of buffered trunk at the slow
corner and one input buffer, the latency at each gate is about 150 ps
(estimate) against the target of 200 ps, with the spread to be held within
25 ps by the matching. The measured latency at each gate is reported from the
final database and handed over with the trunk plan.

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
The ring reset resets only the ring target and its transfers. The outcome of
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
       counts at 32, shadow and egress counts at 0, output buffers and
       registers, egress write side, counters at 0. All nine gates open. The
       ring transfer is held. Kept: configuration copy.
     - Reset: ingress input register, route state, pointers, tags and
       credit return, egress read side and far-end credit counts,
       ``DROP_COUNT`` of ports 6 and 7. The ring transfer is held. Kept:
       configuration copy.
     - Registers kept, and ring words go on executing. The ring halves of
       the transfers are held, and counter reads return 0.
   * - ``rst_ring_n``
     - Transfer half reset, configuration copy set to the registers' reset
       values. The datapath runs on.
     - As clk_core
     - Registers at their reset values. ``ring_out_valid`` is 0 and no word
       is accepted.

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
The interface permits the first transfer in the 16th cycle. The two domains
are released up to three cycles apart. That is safe, because the side
released first sees the other side's pointers at zero until that side leaves
reset and moves them. The ring target leaves reset within three clk_ring
cycles and takes words from the 8th.

Port enables
============

``PORT_ENABLE[p]`` acts on both directions of port p and is sampled once for
each packet, at its head. On input, the route stage of the port (RS, or the
global ingress for ports 6 and 7) reads the enable when a head arrives and
sets a per-VC discard flag when it is 0. The data flits of the packet follow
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
within about ten clk_ring cycles against the interface's 32.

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

Outline
-------

The outline is a rectangle 1.6 wide by 1 tall. Its size follows from the cell
budget in the following table and the starting utilization of 46%, counted as
standard-cell area (scan flops included) plus macro area over the core area
less the keep-out.

=================================================  ==========  ========
Unit                                               Cells each  Total
=================================================  ==========  ========
Input port with route stage, route tags and UGAL   3,800       30,400
Output port, depth 2, two write lanes              1,600       12,800
Allocator with credit counters and costs           7,000       7,000
Crossbar, two lanes per output                     8,400       8,400
Global ingress and egress                          1,300       2,600
Ring target                                        2,500       2,500
Clock regions and resets                           500         500
Total, about 13,000 flops                                      64,200
=================================================  ==========  ========

The cells take about 9,300 um2 and the macros 5,430 um2 (16 x 280.9 plus 4 x
234.1). At 46% that needs 32,000 um2 of core less the keep-out. The keep-out
is a twentieth of the outline, which makes the outline about 33,700 um2, or
232 by 145 um, and the keep-out 58 by 29 um. These figures take the core as
the whole outline. The exact outline is derived from the first synthesis and
becomes the die-area goal at RTL freeze.

Regions
-------

The regions follow the data flow, as the following sketch shows. Each port's
region runs from its pins toward the centre, where the allocator and the
crossbar muxes meet the eight 131-bit buses.

::

              lnk0             lnk1             lnk2
          +-------------------------------------------------------+
    lnk3  | port 3    port 0 ||     port 1 ||     port 2 ||       | glb0
          | ==                                            port 6  |
    lnk4  | port 4                                          ==    | clk_gl
          | ==          allocator, crossbar,                      |
          |             credit counters                   port 7  |
    lnk5  | port 5                                          ==    | glb1
          | ==                                      +-------------+
          | ring target   [ egress 64x64 row ]      |  keep-out   |
          +-----------------------------------------+-------------+
            ring_*, scan_*, rst_*, clk_ring        ^ clk_core

    || upright SRAM pair      == lying SRAM pair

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
South       Ring, scan, resets, ``clk_ring``   123    55           M5        0.45 um
South       ``clk_core``                       1      .            M5        At the keep-out
==========  =================================  =====  ===========  ========  ==================

A link has 268 pins. The east side counts only the edge above the keep-out,
and the south pins sit west of the egress row. The west edge is the tightest,
with a pin on every 7th M4 track and every 5th M6 track. The pin order is
given in sagebrush-gw Integration Notes, section Pin order.

Macro placement
---------------

Macros are placed by their pin edge. All pins of a macro lie on one long edge
(33.6 um on the 128x64 and 28 um on the 64x64), 650 um of pin edge in all,
against about 466 um of die edge that the ports can use. Each port's two
queue macros therefore stand as a mirrored pair perpendicular to the port's
die edge, pin edges facing a logic channel of about 10 um that runs from the
port's registers toward the centre. A pair takes about 27 um of edge. No
pin edge faces the die edge or the back of another macro. The placement is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Macros
     - Place
     - Orientation
     - Pin edges face
   * - Ports 0 to 2, two 128x64 each
     - North edge
     - Upright, one of each pair mirrored
     - The pair's channel
   * - Ports 3 to 5, two 128x64 each
     - West edge
     - Turned a quarter, one of each pair mirrored
     - The pair's channel
   * - Ports 6 and 7 ingress, two 128x64 each
     - East edge above the keep-out
     - Turned a quarter, one of each pair mirrored
     - The pair's channel
   * - Egress, four 64x64
     - South edge, a row ending about 5 um west of the keep-out
     - Turned a quarter
     - North, toward the core

The gap between the egress row and the keep-out leaves room for the clk_core
input buffer. Pin access on M4 is checked for each orientation used.

The keep-out carries a placement blockage and a routing blockage on every
signal layer. The power grid leaves it free too, and the chip feeds its PLL
and process monitor there.

Power grid
==========

The block is flat, so the whole static drop limit of the specification, 3% of
0.63 V or 18.9 mV on each of VDD and VSS, is spent between the feed points
and the cells. The chip feeds the block from its bump array, one bump per rail
every 40 um, and each bump is taken to feed the M9 straps under its pad
footprint of about 16 um.

The load is the workload's power, with 74 mW in the macros (4 mW for each
128x64, 2.5 mW for each 64x64) and about 30 mW of logic, 104 mW or 165 mA in
all, about 3.1 W/mm2 over the outline. A 40 um bump tile draws 8.2 mA on
average. The heaviest tile holds one queue pair (8 mW) and logic at twice the
average density, 10.3 mW or 16.4 mA.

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
and 6.3 on V8. The grid is given in the following table. M7 is left to
signals and the trunk, except for the via stacks between M6 and M8.

====================  ==========  ==========  ===============  ===========================================
Layer                 Direction   Width (um)  Pitch/net (um)   Use
====================  ==========  ==========  ===============  ===========================================
M1, M2                Rows        0.018       0.54             Cell rails, joined by V1
M5 over logic         Vertical    0.216       4.32             Joined to the M2 rails by V2 to V4 stacks
M5 over upright SRAM  Vertical    0.216       2.16             Crosses the macro's M4 supply stripes
M5 over turned SRAM   Vertical    0.216       1.536            On every second supply stripe of its net
M6                    Horizontal  0.288       4.0              Below each M8 strap
M8                    Horizontal  0.8         4.0              Mesh, joined to M6 by stacks every 4 um
M9                    Vertical    1.0         8.0              Mesh, fed at the pad footprints
====================  ==========  ==========  ===============  ===========================================

On a turned macro the supply stripes run parallel to M5. The M5 straps there
lie along the stripes and meet them over their whole length, and each such
strap (8.36 um long) crosses two M6 straps of its net. The M5 and M6 straps
stop a few microns short of the pin edges to leave the pins on those layers
their access.

The drop is estimated per layer in the following table for the heaviest inner
tile. The M8 and M9 mesh is taken as a sheet of 2.5 ohm per square (the
geometric mean of M8 at 20% and M9 at 12.5% density per net) fed over a disk
of the footprint's area and loaded evenly out to a disk of the tile's area.
Straps and rails are fed at both ends and loaded evenly, and logic is taken at
three times the average density below the mesh.

==========================================  ===========  ===========
Part                                        Logic (mV)   Macro (mV)
==========================================  ===========  ===========
M9 and M8 mesh                              3.3          3.3
V8 and M6 to M8 stacks                      1.9          1.9
M5 straps and V5                            0.4          0.8
M5 to M2 stacks, rails, V1 (logic)          0.9          .
V4 into the macro stripes (macro)           .            0.2
Total                                       6.4          6.1
==========================================  ===========  ===========

About 6.4 mV, a third of the budget, is estimated for an inner tile. A tile at
the edge of the block or beside the keep-out is fed from one side, which about
doubles the mesh term and gives about 9.7 mV. The rest of the budget covers
the bump positions, which are not yet known relative to the block, and the
logic power, which is an estimate until the workload's activity is measured.
The figures rest on the macros' stated power and on estimated logic power.
The sign-off IR analysis at the workload's power is the check.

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
must lie within 30 ps of their mean at each corner. Clock targets are an
insertion delay of 350 ps or less and a skew of 80 ps or less in every domain,
a trunk latency of 200 ps or less at every gate clock pin with a spread of
25 ps or less, and at least 90% of clk_core flops behind a gate. SLVT cells
are limited to 25% of cells.

Verification
============

The testbench is self-checking and written from this specification and the
interface by someone other than the RTL's author, and it compares against a
reference model of the gateway. Its runs are given in the following table,
with the cases of sagebrush-gw Design Review that each covers. Names are given
when the testbench is written.

.. list-table::
   :header-rows: 1
   :widths: 54 22 24

   * - Run
     - Cases
     - Name
   * - Uniform random traffic at full load on all eight inputs, over the
       other seven outputs, all four VCs, half one-flit and half five-flit
       packets. Prints ``FIGURE throughput_permille``, goal 800.
     - DR-4, DR-5, DR-6
     - ``+test=workload``
   * - Isolated single flits into idle ports. Each flit and credit is
       accounted for, each output sends 32 flits per VC after drain with no
       credit returned, and UGAL choices after idle periods match the
       reference model's current counts.
     - DR-2, DR-3, R2-6
     - To be named
   * - Back-to-back one-flit packets on one VC to different outputs
     - DR-4
     - To be named
   * - Route function, UGAL with set costs and ties, LFSR sequence, Valiant
       paths, route errors and VC levels, against the reference model
     - R2-1
     - To be named
   * - Port enables cleared and set at every flit of a packet, in each
       direction, with packets in flight
     - DR-9, R2-5
     - To be named
   * - clk_gl held slow, and in reset, with the egress FIFO full and grants
       in flight
     - DR-5, DR-8
     - To be named
   * - ``rst_core_n`` alone in mid-traffic, at its minimum length, from a
       random start, asserted in each cycle of a transfer between clocks, and
       an access in the first cycle after it ends
     - DR-1, DR-8, R2-2
     - To be named
   * - ``rst_gl_n`` alone, as the run above
     - DR-8, R2-3, R2-4
     - To be named
   * - ``rst_ring_n`` alone in each cycle of a configuration transfer and a
       counter read, and a ring access in the first permitted cycle
     - DR-8
     - To be named
   * - All three resets together at their minimum lengths from a random start
     - DR-1
     - To be named
   * - Each register written and read, station match, pass-through, counter
       reads and the delay of register effects
     - None
     - To be named

The other checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 54 22 24

   * - Check
     - Cases
     - Status
   * - Cycle model of the allocator, output buffers and route tags at depths
       1 to 3
     - DR-4, DR-5, DR-6
     - Pending, sagebrush-gw Models
   * - Murphi models of the credit protocol with the VC level rule and the
       resets, of the allocator's credit pipeline, and of a ring of three
       groups
     - DR-8, R2-1, R2-2
     - Pending, sagebrush-gw Models
   * - Gate-level runs of the testbench from random and all-ones starts
       (sign-off)
     - DR-1
     - Sign-off gate simulation
   * - Four-state simulation in which no control output is unknown after
       reset
     - DR-1
     - To be named
   * - Scan shift simulation through every chain
     - None
     - To be named
   * - Placed and routed timing at the slow and fast corners, port-register
       skew (sign-off)
     - DR-3, DR-7, DR-12
     - Sign-off timing
   * - Static IR drop at the workload's power (sign-off)
     - DR-11
     - Sign-off IR
   * - Floorplan check of utilization, keep-out, pin sides, macro
       orientation, routing layers and scan chains
     - DR-10
     - To be named
   * - Insertion delay and skew per domain, trunk latency and spread at the
       gates, gated share, SLVT share
     - DR-12
     - To be named

Each counterexample that a model finds becomes a testbench case.
