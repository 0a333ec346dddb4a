=================================
sagebrush-gw Integration Notes
=================================

.. sectnum::

Block
=====

sagebrush_gw is one of the four Dragonfly group gateways of the link chip, a
flat ASAP7 block with six intra-group links, two global channels and a
register ring target. Its outline is 299.214 by 187.110 um, fixed at the RTL
freeze (floorplan step in CI on commit 4f8fa13). Its pins and behaviour are
given in sagebrush-gw Interface Specification and its design in
sagebrush-gw Specification. These notes give what the chip must provide and
what it receives.

Unless a figure names another run, positions are those of the frozen RTL's
floorplan in the current main build, and measured clock and timing figures
are those of s2, the recorded sign-off of the routed layout d4 of commit
b268f6b, which holds the RTL before the freeze.

Clocks
======

The three clocks are asynchronous to each other and are not divided inside
the block. Their sources and pins are given in the following table.

=============  ==========  ==================  ======================================  =====
Pin            Frequency   Source              Place                                   Layer
=============  ==========  ==================  ======================================  =====
``clk_core``   1000 MHz    Chip PLL            South edge, x = 223.44 um, 1 um west    M7
                                               of the keep-out
``clk_gl``     937.5 MHz   Global-channel PHY  East edge, y = 116.24 um, between       M6
                                               ``glb1`` and ``glb0``
``clk_ring``   250 MHz     Chip register ring  South edge, x = 66.83 um, just east     M7
                                               of the ring, reset and scan pins
=============  ==========  ==================  ======================================  =====

Setup uncertainty is 30 ps on ``clk_core`` and ``clk_gl`` and 100 ps on
``clk_ring``, and hold uncertainty is 8 ps. In scan shift all three pins run
at 100 MHz. Each clock pin is timed as driven by a ``BUFx4_ASAP7_75t_R``.

``clk_core`` feeds a trunk of placed buffers to nine regional clock gates,
and ``clk_gl`` and ``clk_ring`` feed small trees of their own (sagebrush-gw
Specification, section Clocks). The mean clock arrival at the port
registers, from which every port budget counts, is given in the following
table (release run s5 on d8).

=============  ===========  ===========  ===========
Clock          SS (ps)      TT (ps)      FF (ps)
=============  ===========  ===========  ===========
``clk_core``   388.3        295.6        244.5
``clk_gl``     231.0        171.3        139.6
``clk_ring``   145.6        107.8        87.3
=============  ===========  ===========  ===========

The clock check on d8 gives insertion delays of 484.3, 274.5 and 165.5 ps
and skews of 125.1, 77.4 and 38.3 ps for ``clk_core``, ``clk_gl`` and
``clk_ring`` at SS with extracted wires, and a trunk latency of 177.5 to
197.5 ps at the nine gates. The ``clk_core`` insertion delay and skew are
open. The port registers keep within 49.0 ps of the mean arrival in s5.

Resets
======

All three reset pins are active low and asynchronous at the pins. Each pin
enters the block through two-flop synchronizers (sagebrush-gw
Specification, section Reset network), so a reset acts from the third edge
of each clock after the pin falls. The rules of the
following table apply (sagebrush-gw Interface Specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Rule
   * - ``rst_core_n``, ``rst_gl_n``
     - Either pin resets the whole datapath in both clock domains, and the
       configuration registers keep their values. Each must stay low for at
       least 20 ns. The far ends of all eight links must be reset whenever
       either pin is low, and a far end must not be reset while the gateway
       runs. A far end must come out of reset with 32 credits per VC and an
       empty receive queue. After the later of the two pins rises, it may
       drive its first flit after the 15th rising edge of its link clock, so
       that it is captured at the 16th.
   * - ``rst_ring_n``
     - Resets only the ring target's transfers and pass-through register.
       The configuration registers and copies are kept, and the datapath
       routes on. They take their reset values only when this pin and a
       datapath pin are low together for at least 12 ns. The pin must stay
       low for at least 80 ns. The first ring word may be driven after the
       7th rising ``clk_ring`` edge after the pin rises, so that it is
       captured at the 8th.

The minimum lengths are about three times what the synchronizers and
handshakes need, 6.3 ns for a datapath pin and 24.3 ns for the ring pin
(sagebrush-gw Specification, section Minimum lengths). Each pin is timed to
its synchronizers with a maximum delay of one period of its own domain,
and its hold is not checked.

At power-up all three pins are held low together, with every clock
running. The ring reset together with the datapath resets sets the
registers and the datapath's configuration copies to their reset values, in
which no route table entry is valid. The
sequence is then as follows.

1. ``rst_ring_n`` is released first.
2. The configuration registers are written over the ring.
3. ``rst_core_n`` and ``rst_gl_n`` are released no earlier than 32
   ``clk_ring`` cycles after the last configuration word has left the block
   on ``ring_out_*``.

Packets that arrive earlier are routed with the values of that moment, and
most of them are dropped as route errors.

Port budgets
============

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
into 10 fF. The delays outside the block, which the far ends and the chip's
wiring must meet, are counted from the mean clock arrival at the block's
port registers (section `Clocks`_), as the following table shows. Each
minimum delay is 0.

===========================  ========  ========  ================  =================
Pins                         Clock     Period    Input delay (ps)  Output delay (ps)
===========================  ========  ========  ================  =================
``lnk*``                     clk_core  1000      400               450
``glb*``                     clk_gl    1066.667  375               375
``ring_*``                   clk_ring  4000      2000              2000
``scan_in``, ``scan_out``    chain's   .         40% of period     40% of period
``rst_*``                    own       .         one period (max)  .
===========================  ========  ========  ================  =================

In scan shift every port gets 4,000 ps, 40% of the 10 ns shift period.
``ring_in_station`` and ``scan_en`` are static. In s2 the link outputs met
their budget at TT and FF but missed by up to 215.6 ps at SS
(``lnk4_tx_valid``, 20 of 1,129 outputs), and this is part of the open
setup figure.

Register ring
=============

``ring_out_*`` of this block drives ``ring_in_*`` of the next station. Each
station adds one ``clk_ring`` cycle. ``ring_in_station[3:0]`` is a strap tied
to this block's station number, which must be unique on the ring. It must
not change while ``rst_ring_n`` is high.

Scan
====

The block has eight scan chains, each on one clock, as the following table
shows. No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. The chains are stitched at global placement, and the lengths
of the frozen RTL come from that step in CI on 4f8fa13. The lengths of d4
are those that ``make check-scan-flush`` shifted through on its final
netlist.

=====  ============  ================================  ==================  =========
Chain  Shift clock   Pins                              Frozen RTL (flops)  d4 (flops)
=====  ============  ================================  ==================  =========
0      ``clk_core``  ``scan_in[0]``, ``scan_out[0]``   2,809               2,632
1      ``clk_core``  ``scan_in[1]``, ``scan_out[1]``   2,809               2,632
2      ``clk_core``  ``scan_in[2]``, ``scan_out[2]``   2,810               2,633
3      ``clk_core``  ``scan_in[3]``, ``scan_out[3]``   2,809               2,632
4      ``clk_core``  ``scan_in[4]``, ``scan_out[4]``   2,809               2,632
5      ``clk_core``  ``scan_in[5]``, ``scan_out[5]``   2,810               2,633
6      ``clk_gl``    ``scan_in[6]``, ``scan_out[6]``   3,145               3,145
7      ``clk_ring``  ``scan_in[7]``, ``scan_out[7]``   974                 974
Total                                                  20,975              19,913
=====  ============  ================================  ==================  =========

Chains 2, 5 and 6 of d4 shift out inverted. In shift mode ``scan_en`` is 1, every regional clock gate is forced on
through its ``SE`` pin, and all three clock pins run at 100 MHz. In
functional mode ``scan_en`` is 0. ``scan_en`` reaches its loads through 15
branch and 209 leaf buffers (CI on 4f8fa13). In s2 shift mode met setup
with +5.048 ns and missed hold by 121 ps at FF on a scan-in pin between two
port regions, which is open.

Pin order
=========

Pins sit on all four edges, as the following table shows. On the north and
south edges the pins alternate between M5 and M7, and on the west and east
edges between M4 and M6. A link's 268 pins take a 44 um segment centred on
its slot, in the order ``rx_valid``, ``rx_vc``, ``rx_flit``, ``rx_credit``,
``tx_valid``, ``tx_vc``, ``tx_flit``, ``tx_credit``, with bit 0 first. Every
group runs from west to east on the north and south edges and from south to
north on the west and east edges.

==========  ==========================================================  ==========
Edge        Groups, in order along the edge                             Layers
==========  ==========================================================  ==========
North       ``lnk0``, ``lnk1``, ``lnk2``, between the west and east     M5, M7
            register-file pairs
West        ``lnk5``, ``lnk4``, ``lnk3``, from the south                M4, M6
East        ``glb1``, ``clk_gl``, ``glb0``, from the keep-out north     M4, M6
South       ``ring_in_valid``, ``ring_in_data``, ``ring_in_station``,   M5, M7
            ``ring_out_valid``, ``ring_out_data``, ``rst_ring_n``,
            ``rst_core_n``, ``rst_gl_n``, ``scan_en``, ``scan_in``,
            ``scan_out``, from x = 6.0 to 65.8 um, then ``clk_ring``
South       ``clk_core``, alone at the keep-out's west boundary         M7
==========  ==========================================================  ==========

The exact positions are written by ``make handoff`` as a pin-order table
from the final database. For each edge it lists every pin in order along
that edge, with its direction, layer, centre position in um from the die's
lower left corner and clock domain in functional mode, and it ends with the
supply pins. That table and the LEF are the reference, and this section
gives only the arrangement.

Keep-out
========

The southeast corner, a quarter of the south edge by a fifth of the east
edge, is a keep-out for the chip's core PLL and process monitor. In the
frozen outline it runs from x = 224.424 um to the east edge and from the
south edge to y = 37.530 um. The block places no cell there, its rows end at
the keep-out's west boundary, and every routing layer carries an
obstruction over it. The power grid leaves it free too, so the chip feeds
the PLL and process monitor itself. The abstract LEF is to leave the area
open on every layer.

Power
=====

The block has one supply pair, VDD and VSS at 0.63 V at the slow corner,
with its pins on the M9 straps (2.0 um wide, 8.0 um pitch per net). The
static drop limit of the specification, 3% per rail or 18.9 mV, is spent
wholly inside the block, from the M9 feed points to the cells.

The IR figure rests on the bump model of the sign-off's feed-point list,
which ``scripts/power_sources.tcl`` generates from the grid database
(``make power-sources``). Each rail has its own square array of bumps every
40 um, with pads of 16 um. Both arrays are centred on the die a quarter
pitch (10 um) off its centre, VDD to the south west and VSS to the north
east, so that the two interleave as a checkerboard. A bump feeds every M9
strap of its net whose centre line lies under its pad, at four points 4 um
apart along the strap. A bump over no strap of its net, as over the
keep-out, feeds nothing. The current list feeds VDD from 34 bumps at 243
points and VSS from 33 bumps at 236 points, with one VDD and two VSS bumps
over no strap (check of the feed points in CI on 4f8fa13).

The sign-off holds the feed points at an ideal supply. With the load of
s5, 268.9 mW at TT on the sized grid, the drop was 14.8 mV on VDD and
16.2 mV on VSS (2.12% and 2.31%). That load counts the register files at their
Liberty power plus the specification's 4 mW per 128x64 and 2.5 mW per
64x64, and the register files' figures are estimates (sagebrush-gw
Specification, section Power).

Needs from the chip top
=======================

The block needs the following from the chip.

* ``clk_core`` from the PLL, ``clk_gl`` from the global-channel PHY and
  ``clk_ring`` from the register ring, each free-running while any reset is
  low, and all three at 100 MHz in scan shift.
* The reset sequence of section `Resets`_, with the far ends of all eight
  links reset together with either datapath pin.
* Far ends that meet the budgets of section `Port budgets`_ and start with
  32 credits per VC.
* ``ring_in_station`` tied to a station number unique on the ring, and the
  ring chained through ``ring_in_*`` and ``ring_out_*``.
* ``scan_en`` held at 0 in functional mode.
* Bumps over the block as in section `Power`_, with the drop above the M9
  feed points budgeted by the chip, since it adds to the block's.
* The PLL and process monitor placed and fed in the keep-out.

Hand-off views
==============

``make handoff`` builds the views of the following table from the final
routed database into ``build/sagebrush_gw/handoff``, and ``make
check-handoff`` reads each of them back in a tool.

===================  ====================================  ===================================================
View                 File                                  Content
===================  ====================================  ===================================================
GDS                  ``sagebrush_gw.gds``                  Final layout, streamed with the kit's layer map
LEF                  ``sagebrush_gw.lef``                  Abstract with pins by side, supply pins on M9,
                                                           keep-out open on every layer
Liberty              ``sagebrush_gw_slow.lib``,            Timing model at the slow and fast corners,
                     ``sagebrush_gw_fast.lib``             functional mode
Netlist              ``sagebrush_gw.v``,                   Scan-inserted gate-level Verilog, without and
                     ``sagebrush_gw_supplies.v``           with supply pins
SPEF                 ``sagebrush_gw_slow.spef``,           Parasitics at each corner
                     ``sagebrush_gw_fast.spef``
SDC                  ``sagebrush_gw_func.sdc``,            Constraints for the functional and shift modes
                     ``sagebrush_gw_shift.sdc``
Pin order            ``sagebrush_gw_pin_order.txt``        Pins by edge with layer, position and clock domain
Trunk plan           ``checks/trunk_plan.rst``             Gate positions, buffer chains and trunk latency
                     (``make check-clocks``)               at each gate
===================  ====================================  ===================================================

Each Liberty view is written from the final database in a session with one
corner and from an SDC without the driving cells, because the clock pins'
driver delay would otherwise be counted into every arc. The kit has one
extraction rule set, so both SPEF files carry the same parasitics. The SRAM
macros have typical-only Liberty, so every timing figure that rests on them
is an estimate.

Each SDC is written by write_sdc in OpenROAD from the final database after
the mode's constraints are read with the clocks propagated. The port delays
then refer to the clock pin of the register nearest the mean clock arrival,
so the file reads in any OpenSTA session without the project's scripts. Its
values are in ps and fF, the units of the kit's Liberty.

In shift mode OpenSTA passes no rising clock edge through an ICG whose SE
pin is held at 1, and would leave every gated register untimed. The shift
SDC therefore holds the scan flops' SE pins at 1 instead of the
``scan_en`` pin. ``scan_en`` then reaches only the clock gates' SE pins, as
a static input timed from ``clk_core`` for setup with hold unchecked.
