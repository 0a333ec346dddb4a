=====================================
sagebrush-gw Interface Specification
=====================================

.. sectnum::

Pins
====

sagebrush_gw is one Dragonfly group gateway. It has six intra-group links
(ports 0 to 5, on ``clk_core``), two global channels (ports 6 and 7, on
``clk_gl``), a register ring target (on ``clk_ring``) and eight scan chains.
Every pin is listed in the following table. ``<k>`` is 0 to 5 and ``<c>`` is
0 or 1. Directions are seen from the gateway.

=========================  =====  ========  =======================================
Pin                        Dir    Clock     Function
=========================  =====  ========  =======================================
``clk_core``               in     .         Core clock, 1000 MHz
``clk_gl``                 in     .         Global channel clock, 937.5 MHz
``clk_ring``               in     .         Register ring clock, 250 MHz
``rst_core_n``             in     async     Datapath reset, active low
``rst_gl_n``               in     async     Datapath reset, active low
``rst_ring_n``             in     async     Register ring reset, active low
``lnk<k>_rx_valid``        in     clk_core  Flit valid from the far end
``lnk<k>_rx_vc[1:0]``      in     clk_core  VC of the received flit
``lnk<k>_rx_flit[127:0]``  in     clk_core  Received flit
``lnk<k>_rx_credit[2:0]``  out    clk_core  Credit return to the far end
``lnk<k>_tx_valid``        out    clk_core  Flit valid to the far end
``lnk<k>_tx_vc[1:0]``      out    clk_core  VC of the sent flit
``lnk<k>_tx_flit[127:0]``  out    clk_core  Sent flit
``lnk<k>_tx_credit[2:0]``  in     clk_core  Credit return from the far end
``glb<c>_rx_valid``        in     clk_gl    As ``lnk<k>_rx_valid``
``glb<c>_rx_vc[1:0]``      in     clk_gl    As ``lnk<k>_rx_vc``
``glb<c>_rx_flit[127:0]``  in     clk_gl    As ``lnk<k>_rx_flit``
``glb<c>_rx_credit[2:0]``  out    clk_gl    As ``lnk<k>_rx_credit``
``glb<c>_tx_valid``        out    clk_gl    As ``lnk<k>_tx_valid``
``glb<c>_tx_vc[1:0]``      out    clk_gl    As ``lnk<k>_tx_vc``
``glb<c>_tx_flit[127:0]``  out    clk_gl    As ``lnk<k>_tx_flit``
``glb<c>_tx_credit[2:0]``  in     clk_gl    As ``lnk<k>_tx_credit``
``ring_in_valid``          in     clk_ring  Ring word valid
``ring_in_data[47:0]``     in     clk_ring  Ring word
``ring_in_station[3:0]``   in     static    Station number of this ring target
``ring_out_valid``         out    clk_ring  Ring word valid, to the next station
``ring_out_data[47:0]``    out    clk_ring  Ring word, to the next station
``scan_en``                in     static    Scan shift enable, which forces the clock gates on
``scan_in[7:0]``           in     .         Scan chain inputs
``scan_out[7:0]``          out    .         Scan chain outputs
=========================  =====  ========  =======================================

All outputs are driven from registers. ``ring_in_station`` is a strap and
must not change while ``rst_ring_n`` is high. ``scan_en`` is 0 in functional
mode.

The behaviour given in this document holds at the nominal frequencies of the
table, at which ``clk_gl`` is slower than ``clk_core``. ``clk_gl`` must never
run faster than ``clk_core``, and other frequencies are not supported.

Flit links
==========

Transfers
---------

A flit is transferred in every ``clk`` cycle in which ``valid`` is 1. The
VC number is ``{class, level}``: class 0 is request and class 1 response,
level 0 is minimal and level 1 escalated. A packet is one head flit, or one
head flit followed by four data flits, all on one VC. Flits of different
packets on one VC never interleave. Flits on different VCs may interleave in
any order.

Credits
-------

Each receiver queue holds 32 flits per VC. A sender starts with 32 credits
per VC, spends one for every flit it sends on that VC, and sends only while
the count is above zero. A credit return word is ``{valid, vc[1:0]}``. In
each cycle with ``valid`` set, one credit of that VC is returned. At most
one credit is returned per cycle and port.

The gateway returns one credit for each flit that leaves its input queue
and for each flit that it discards. A credit falls due at the edge given in
the following table, counted from the clk_core edge at which its flit is read
from the queue, or from the edge of the link's clock that captures a
discarded flit from the ``rx`` pins.

==========  ========  ===================================================
Port        Flit      Credit due at
==========  ========  ===================================================
0 to 5      Read      2nd clk_core edge after the read
0 to 5      Discard   3rd clk_core edge after the capture
6, 7        Discard   4th clk_gl edge after the capture
6, 7        Read      5th or 6th clk_gl edge after the read
==========  ========  ===================================================

On ports 6 and 7 the read pointer crosses into clk_gl through a two-flop
synchronizer, whose first stage takes it at the first or second clk_gl edge
after the read. The credit is due at the 4th clk_gl edge after that one.

At every edge at which any credit is due and not yet returned, the port
registers one of them onto ``rx_credit``, so none is held back. A credit
that is due at an edge is thus on the pins in the cycle after it, unless
another credit of the port is returned there. Credits of different VCs are
returned in a free order. Every due credit has been returned once the port
has received no flit and held no queued flit for 256 cycles of its clock.

The gateway sends on an output VC only while its own count for that VC is
above zero. Its counts start at 32 after every datapath reset.

A credit returned on a link's ``tx_credit`` pins reaches the gateway's count
one clk_core edge after the edge that captures it. A credit returned on a
global channel's ``tx_credit`` pins reaches the count between the third
clk_core edge after the clk_gl edge that captures it and the fifth clk_core
edge after the following clk_gl edge, because it crosses into clk_core as a
Gray-coded count. These bounds set which depth UGAL may see (section
`UGAL`_).

Head flit format
================

The gateway reads and rewrites the head flit fields of the following table.
Bits 127 to 14 are payload and pass unchanged. Data flits pass unchanged.

=========  ==============  ==================================================
Bits       Field           Meaning
=========  ==============  ==================================================
0          ``long``        1 for a five-flit packet, 0 for a one-flit packet
4:1        ``dst_group``   Destination group
7:5        ``dst_port``    Port that leaves the destination gateway, 0 to 5
8          ``decided``     Route decided, UGAL not repeated
9          ``valiant``     Packet is on its way to ``int_group``
13:10      ``int_group``   Valiant intermediate group
127:14     payload         Not interpreted
=========  ==============  ==================================================

Routing
=======

Route function
--------------

Every head flit is routed once per gateway, on arrival, with the
configuration registers of section `Register map`_ (``GROUP_ID`` is written
G below). Heads on ports 0 to 5 are routed on ``clk_core`` and heads on
ports 6 and 7 on ``clk_gl``. The steps are applied in order.

1. Intermediate reached. If the head arrived on port 6 or 7, ``valiant`` is
   1 and ``int_group`` equals G, ``valiant`` is cleared and ``int_group``
   kept.
2. Target. The target group is ``int_group`` while ``valiant`` is 1, else
   ``dst_group``.
3. Local delivery. If the target group is G, the output is ``dst_port``. A
   ``dst_port`` of 6 or 7 is a route error.
4. Minimal port. Otherwise the minimal output is ``ROUTE[target].port``.
   An entry with ``valid`` clear is a route error.
5. UGAL. Only a head on port 0 to 5 with ``decided`` clear and ``valiant``
   clear, whose target group is not G, takes this step (section `UGAL`_).
   ``decided`` is then set.
6. Level. A head that arrived on port 6 or 7 leaves at level 1 with
   ``decided`` set, so no later gateway reroutes a packet that has crossed a
   global channel. Any other head leaves at its arrival level. The class
   never changes.
7. Port enable. A head whose output has ``PORT_ENABLE`` clear is a route
   error.

A packet with a route error is discarded whole. Its flits are counted in
``DROP_COUNT`` of the input port, and their credits are returned.

The head flit is rewritten with the new ``decided``, ``valiant`` and
``int_group`` before it is queued, so every flit is read from the queue once.

UGAL
----

The intermediate candidate C is bits 3:0 of the input port's 16-bit LFSR
(section `LFSR`_). The Valiant path is allowed when C is not G, C is not the
target group, ``ROUTE[C].valid`` and ``ROUTE[C].valiant_ok`` are 1, and
``PORT_ENABLE`` of ``ROUTE[C].port`` is 1.

The depth of an output VC is 32 minus the gateway's credit count for it,
taken from a register that is at most two cycles old. The output VC used is
``{class, arrival level}``. With the weights and bias of the hop weight and
bias registers:

* minimal cost = depth(minimal output) x ``WEIGHT_MIN``
* Valiant cost = depth(``ROUTE[C].port``) x ``WEIGHT_VAL`` + ``BIAS``

The Valiant path is taken when it is allowed and its cost is lower, or when
it is allowed and the minimal output is disabled. Ties go minimal. A Valiant
head gets ``valiant`` = 1 and ``int_group`` = C, and leaves on
``ROUTE[C].port``.

LFSR
----

Each of ports 0 to 5 has a 16-bit Fibonacci LFSR with polynomial
x^16 + x^14 + x^13 + x^11 + 1. It shifts right by one bit at each advance,
and the new bit 15 is the XOR of bits 0, 2, 3 and 5. It is loaded with
``16'hACE1`` XOR the port number at datapath reset. C is taken from bits 3:0
before the advance. The LFSR advances once for every head that reaches the
input register of its port, discarded heads included.

Deadlock rule
-------------

The two VC levels keep the network free of deadlock only when the route
tables satisfy both of these rules:

* Every route between groups crosses at most two global channels.
* A packet that arrives on a global channel and leaves its group again
  leaves from the gateway it arrived at. A group is marked ``valiant_ok`` in
  a gateway's table only where this holds for every destination.

The hardware raises every packet that leaves a global channel to level 1, so
level 0 never waits on a global channel's queue downstream.

Switching
=========

Allocation
----------

A packet holds its output VC from its head's grant to its last flit's grant.
Each output VC is granted at most once per cycle, and each output takes at
most two flits per cycle into its output buffer. Requests that meet on one
output VC, or on one output, are served in round-robin order. A flit is
granted only while the output VC's credit count is above zero and the
output buffer has room for it on arrival. A flit for port 6 or 7 is also
granted only while the egress FIFO has room for it.

Wait bound
----------

The allocator bounds the wait of an input VC at an output. The bounds hold
for an input VC whose input holds flits for one output only, while the
credit count of its output VC stays above zero. Both are counted between two
grants to that input VC while it keeps a flit waiting, or from the cycle its
flit reaches the allocator to its grant.

* A flit that can be granted in every cycle of its wait, a data flit of a
  packet under way or a head whose output VC is free while no other VC of
  its input has a packet under way, waits through at most 59 grants of the
  output to other input VCs.
* A head waits through at most 15 grants of its output VC to heads of other
  input VCs.

Both follow from the widths of the round-robin arbiters. Each input offers
one of its four VCs, and each output takes up to two of its eight inputs in
a cycle. An input that offers a flit to the output in every cycle is taken
within 7 cycles, after at most 14 grants to others, and a VC is offered
within four turns of its input (4 x 14 + 3 = 59). An output VC is taken at
most once by each of the 7 other inputs per turn of the waiting input, both
while it is free and while it is claimed, since the claims go on from the
last grant in the same order over inputs. A global input may give one of
its turns to its other VC of the same class, which maps onto the same output
VC (2 x 7 + 1 = 15).

Order
-----

Flits of one input VC are granted in arrival order, so each output sends
them in arrival order. Between outputs no order is kept, and flits of
different input VCs may leave one output in any order.

Line rate
---------

A stream of packets on one VC of one input into an idle output, with
credits to spare at both ends, leaves at one flit per cycle of the slower of
the two links. If the head leaves at time t, the k-th flit after it leaves
by t + k x T\ :sub:`slow` + c x T\ :sub:`out`, where T\ :sub:`slow` is the
period of the slower link, T\ :sub:`out` that of the output and c the number
of clock crossings on the path. The figures required are given in the
following table.

========================  ====================  ======================
Path                      Rate after the head   Allowance c x T_out
========================  ====================  ======================
Link to link              1 flit per clk_core   none
Link to global channel    1 flit per clk_gl     1 clk_gl cycle
Global channel to link    1 flit per clk_gl     1 clk_core cycle
Global to global channel  1 flit per clk_gl     2 clk_gl cycles
========================  ====================  ======================

Between two links a stream of 30 flits therefore leaves in 30 consecutive
clk_core cycles.

Latency
-------

A head flit that is on ``lnk<k>_rx_*`` in the cycle before ``clk_core`` edge
n, for an idle gateway and an idle output, is on ``lnk<j>_tx_*`` in the cycle
after edge n + 7.

Global channels
---------------

Flits for port 6 or 7 pass through a 64-flit FIFO into the ``clk_gl``
domain and are sent at most one per ``clk_gl`` cycle. Flits received on
port 6 or 7 are queued on ``clk_gl`` and read on ``clk_core``.

Port enables
============

``PORT_ENABLE[p]`` controls both directions of port p. The route function
never chooses a disabled output, and a packet already routed to a port
finishes there. For input, the enable is sampled when a head flit arrives.
The whole packet is accepted when the bit is 1 and discarded when it is 0,
whatever the bit does while its data flits arrive. Discarded flits are
counted in ``DROP_COUNT[p]`` and their credits are returned.

A write to ``PORT_ENABLE`` reaches the datapath as section `Timing of
register effects`_ gives. Each head uses either the old or the new value of
every bit, for its input and for its output alike, and once a head on an
input has used the new value, every later head on that input does too. A
head that arrives in the cycle before, the cycle of or the cycle after the
change is no exception, and its packet is accepted or discarded whole.

Register ring
=============

Ring words
----------

The ring target passes every word from ``ring_in_*`` to ``ring_out_*``
through one register, one word per ``clk_ring`` cycle. The word format is
given in the following table.

=========  ============  ================================================
Bits       Field         Meaning
=========  ============  ================================================
31:0       ``data``      Write data, or read data on the way back
39:32      ``address``   Register address
40         ``write``     1 for a write, 0 for a read
41         ``done``      Set by the station that executed the access
45:42      ``station``   Station number
47:46      .             Zero
=========  ============  ================================================

A valid word whose ``station`` equals ``ring_in_station`` and whose
``done`` is 0 is executed: a write updates the register, and a read replaces
``data`` with the register's value. Either way ``done`` is set. Other words
pass unchanged. Unused addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

Register map
------------

The registers are listed in the following table. Reset values apply after a
ring reset that overlaps a datapath reset (section Ring reset). Counters are
reset by the datapath reset.

=============  ===========  ====  ==========  ==================================
Address        Name         Type  Reset       Fields
=============  ===========  ====  ==========  ==================================
0x00           GROUP_ID     RW    0x0         3:0 group of this gateway
0x01           BIAS         RW    0x00        7:0 Valiant cost bias
0x02           HOP_WEIGHT   RW    0x21        3:0 ``WEIGHT_MIN``, 7:4 ``WEIGHT_VAL``
0x03           PORT_ENABLE  RW    0xFF        7:0 one bit per port
0x04           ID           RO    0x53470001  Block identifier
0x10 to 0x1F   ROUTE[g]     RW    0x00        2:0 port, 3 ``valiant_ok``, 4 ``valid``
0x20 to 0x27   FLIT_COUNT   RO    0           31:0 flits sent on output p
0x28 to 0x2F   DROP_COUNT   RO    0           31:0 flits discarded at input p
=============  ===========  ====  ==========  ==================================

Fields beyond those listed read 0. ``FLIT_COUNT`` of ports 6 and 7 counts
flits written into the egress FIFO. Counters wrap at 2^32.

Timing of register effects
--------------------------

A write reaches the ``clk_core`` and ``clk_gl`` copies of the configuration
within 32 ``clk_ring`` cycles of the word leaving on ``ring_out_*``. Until
then the datapath uses the old value. A write made while a datapath reset is
asserted reaches the copies within 32 ``clk_ring`` cycles after that reset
is released, because the transfers are held in reset with it. A write that
has not reached the copies when ``rst_ring_n`` falls, including one accepted
at the first or second ``clk_ring`` edge after the fall, reaches them within
32 ``clk_ring`` cycles after the pin rises, unless the reset values are taken
(section Ring reset). A counter read returns a value that
was current at most 32 ``clk_ring`` cycles before the word left.
Successive reads of one counter never return a smaller value, except across
a datapath reset, a ring reset or a wrap.

Resets
======

Datapath reset
--------------

``rst_core_n`` and ``rst_gl_n`` are both datapath resets. Either one resets
the whole datapath in both clock domains: input queues, route state,
allocator state, credit counts (back to 32), output buffers, egress FIFOs
and counters. The configuration registers keep their values. A reset pin is
sampled through a synchronizer, so the reset acts from the third edge of
each clock after the pin falls. From then until the release, every
``rx_credit`` and ``tx_valid`` output is 0 and received flits are not
accepted. The far ends of all eight links must be reset with either
pin, because their queues and credit counts would otherwise disagree with
the gateway's.

A datapath reset pin must stay low for at least 20 ns. After the later of
the two pins rises, a far end may drive its first flit after the 15th rising
edge of that link's clock, so that it is captured at the 16th.

Ring reset
----------

``rst_ring_n`` resets the ring target's pass-through register and clears its
transfers to the other domains. The configuration registers and the
datapath's copies keep their values, so the datapath goes on routing with
the configuration that was written. From the third ``clk_ring`` edge after
``rst_ring_n`` falls until its release, ``ring_out_valid`` is 0 and ring
words are not accepted. The pin must stay low for at least 80 ns. The first
ring word may be driven after the 7th rising ``clk_ring`` edge after the pin
rises, so that it is captured at the 8th.

The registers and the copies take the reset values of the register map only
when ``rst_ring_n`` and a datapath reset pin are low together for at least
12 ns, as at power-up. Low times that lie 12 ns or more apart keep them. In
between, either outcome can occur, and once both resets are released every
copy holds the registers' values within 32 ``clk_ring`` cycles.

Outcomes where requests meet
============================

The following table gives the outcome, or states that the order is free,
wherever two requests meet on one resource.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Two input VCs request one output VC            Round robin within the wait bound. The loser waits queued
Two flits for one output in one cycle          Both are taken when both can be granted and the buffer has room
Credit return and grant on one count           Both apply in the cycle: count + return - grant
Credit return while the count is 32            Cannot happen with a correct far end. The count saturates at 32
Ring write and datapath use of one register    The datapath uses the old value until the copy updates
Ring read of a counter while it counts         Returns a snapshot at most 32 ``clk_ring`` cycles old
Head flit on a disabled input                  Packet discarded whole, counted and credited
Enable changed inside a packet                 No effect on that packet
Output disabled with a packet in flight        The packet finishes on that output
Flit received during a datapath reset          Not accepted, not counted, no credit
Ring word during ``rst_ring_n``                Not accepted, and ``ring_out_valid`` is 0
Ring reset while the datapath runs             Registers and copies kept, heads routed as before
=============================================  ==================================================
