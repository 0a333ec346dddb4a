=================================
sagebrush-gw Integration Notes
=================================

.. sectnum::

Block
=====

sagebrush_gw is one of the four Dragonfly group gateways of the link chip, a
flat ASAP7 block of about 232 by 145 um (estimate until the first synthesis)
with six intra-group links, two global channels and a register ring target.
Its pins and behaviour are given in sagebrush-gw Interface Specification and
its design in sagebrush-gw Specification. These notes give what the chip must
provide and what it receives.

The southeast corner of the outline, a quarter of the south edge by a fifth of
the east edge, is a keep-out for the chip's core PLL and process monitor. The
block draws nothing there on any layer, and its LEF leaves that area open.

Clocks
======

The three clocks are asynchronous to each other and are not divided inside
the block. Their sources are given in the following table.

=============  ==========  ===========================  ================================================
Pin            Frequency   Source                       Entry
=============  ==========  ===========================  ================================================
``clk_core``   1000 MHz    Chip PLL                     South edge, at the keep-out's west boundary
``clk_gl``     937.5 MHz   Global-channel PHY           East edge, between ``glb0`` and ``glb1``
``clk_ring``   250 MHz     Chip register ring           South edge, beside the ring pins
=============  ==========  ===========================  ================================================

Each clock pin is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every other
input by a ``BUFx2_ASAP7_75t_R`` with a 10 fF load on every output. Port
budgets count from the mean clock arrival at the block's port registers. The
links and the ring are timed with the input and output delays of the following
table, which the far ends must meet.

===========================  =====================  =====================
Pins                         Input delay (ns)       Output delay (ns)
===========================  =====================  =====================
``lnk*``                     0.400                  0.450
``glb*``                     0.375                  0.375
``ring_*``                   2.0                    2.0
===========================  =====================  =====================

Resets
======

All three reset pins are active low and asynchronous at the pins. The rules
of the following table apply.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Rule
   * - ``rst_core_n``, ``rst_gl_n``
     - Either pin resets the whole datapath in both clock domains. Each must
       stay low for at least 20 ns. The far ends of all eight links (the six
       intra-group partners and the two global-channel partners) must be
       reset whenever either pin is low, and a far end must not be reset
       while the gateway runs. A far end must come out of reset with 32
       credits per VC and an empty receive queue, and may send from the 16th
       cycle of its link clock after the later of the two pins rises.
   * - ``rst_ring_n``
     - Resets only the ring target and its transfers. It must stay low for at
       least 80 ns, and ring words may be sent from the 8th ``clk_ring``
       cycle after it rises.

At power-up all three pins are held low together. The ring reset sets the
datapath's configuration copies to the registers' reset values, in which no
route table entry is valid. ``rst_ring_n`` is released first, the
configuration registers are written, and the datapath resets are released no
earlier than 32 ``clk_ring`` cycles after the last configuration word has left
the block on ``ring_out_*``. Packets that arrive earlier are routed with the
values of that moment, and most of them are dropped as route errors.

Register ring
=============

``ring_out_*`` of this block drives ``ring_in_*`` of the next station. Each
station adds one ``clk_ring`` cycle. ``ring_in_station[3:0]`` is a strap tied
to this block's station number, which must be unique on the ring. It must not
change while ``rst_ring_n`` is high and is timed as a static input.

Scan
====

The block has eight scan chains, each on one clock, as the following table
shows. No chain mixes clocks, and no chain ends on the first stage of a
synchronizer.

=====  ============  =============================
Chain  Clock         Pins
=====  ============  =============================
0-5    ``clk_core``  ``scan_in[5:0]``, ``scan_out[5:0]``
6      ``clk_gl``    ``scan_in[6]``, ``scan_out[6]``
7      ``clk_ring``  ``scan_in[7]``, ``scan_out[7]``
=====  ============  =============================

In shift mode ``scan_en`` is 1, every regional clock gate is forced on through
its ``SE`` pin, and all three clock pins run at 100 MHz. In functional mode
``scan_en`` is 0. ``scan_en`` is a static input in both modes. The chain
lengths are those of the scan-inserted netlist.

Pin order
=========

Pins are placed by side in the order of the following table. Within each
listed group, bit 0 comes first in the direction given, and a link's pins run
in the order ``rx_valid``, ``rx_vc``, ``rx_flit``, ``rx_credit``,
``tx_valid``, ``tx_vc``, ``tx_flit``, ``tx_credit``. Pins alternate between
the two layers of their side. The exact positions are those of the hand-off
LEF.

==========  ============================================================  ===============  ========
Side        Groups in order                                               Direction        Layers
==========  ============================================================  ===============  ========
North       ``lnk0``, ``lnk1``, ``lnk2``                                  West to east     M5, M7
West        ``lnk3``, ``lnk4``, ``lnk5``                                  North to south   M4, M6
East        ``glb0``, ``clk_gl``, ``glb1``, above the keep-out            North to south   M4, M6
South       ``scan_en``, ``scan_in``, ``scan_out``, ``rst_ring_n``,       West to east     M5
            ``clk_ring``, ``ring_in_valid``, ``ring_in_data``,
            ``ring_in_station``, ``ring_out_valid``, ``ring_out_data``,
            ``rst_core_n``, ``rst_gl_n``, in the west 55 um
South       ``clk_core``, alone at the keep-out's west boundary           .                M5
==========  ============================================================  ===============  ========

Power
=====

The block has one supply net pair, VDD and VSS at 0.63 V, with its pins on the
M9 straps. The grid is designed for the chip's bump array over the block, one
bump per rail every 40 um, each connected to the M9 straps under its pad
footprint of about 16 um. The static drop limit of 3% per rail is the
block's, from those feed points to the cells. Drop in the bumps and above them
adds to it and must be budgeted by the chip. The grid leaves the keep-out
free, so the PLL and process monitor are fed by the chip.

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
Trunk plan           Not built yet                         Gate positions and trunk latency at each gate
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
