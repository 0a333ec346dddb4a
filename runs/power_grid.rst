=================
Power Grid Sizing
=================

.. sectnum::

Cause
=====

The first grid joined a 0.216 um M5 strap to the M2 rails of its net every
2.16 um across the core, so that a V2 to V4 stack stood every 4.32 um on each
rail, and it ran 0.288 um M6 straps every 2 um. The routed layout d4 left its
router markers on M2 and M3 (end-of-line, shorts, spacing) where the crossbar
meets the buses, about 100 to 160 um east and 40 to 100 um north, and there
the stacks cut the lower layers into short pieces. Its sign-off s2 found a
static drop of 1.69% on VSS and 1.50% on VDD against the specification's 3%,
so the grid was heavier than the drop needed. The worst points lay at a
register file by the west edge, which the VSS bumps leave uncovered for about
38 um, and at one beside the south-east keep-out. The crossbar area dropped
at most 4.7 mV.

Method
======

Each candidate grid was rebuilt on d4's final database. The supply wires
and pins were removed, and pdngen built the whole grid again from the
candidate's settings with the connections of the flow's grid step. With the
first grid's settings the rebuild gave exactly d4's supply shapes. The bump
feed points were generated from each rebuilt grid by the flow's generator,
and they equal s2's, since M9 did not change. The sign-off's IR check then
ran on it (``signoff run signoff/sagebrush_gw.toml --only ir -j 1``) from a
checkout of the commit at which s2 ran, b7352bb, because d4's netlist
belongs to that RTL and bench. The IR logs read a total power of 0.273 W
in every run, as in s2.

Track shares count the length of each layer's tracks that lies within a
supply shape's spacing (0.072 um from wide M4 to M6 metal), over the crossbar
area of 60 by 60 um and over the whole core. A stack is one V2 to V4 column
between a rail and an M5 strap.

Candidates
==========

The candidates and their figures are given in the following table. M7 keeps
0.032 um straps every 4.096 um (2 of 64 M7 tracks), and M8 and M9 keep 1.0
and 2.0 um every 4 and 8 um in every run.

=====  ================  ===========  =============  ==========  ==========  ============  =====================  ====================
Run    M5 width, pitch   M6 width,    M5 pitch over  Worst VSS   Worst VDD   Crossbar      Crossbar M3, M4,       Stacks per 100 um2
       per net (um)      pitch (um)   crossbar (um)                          worst (mV)    M5, M6 share (%)       (crossbar, core)
=====  ================  ===========  =============  ==========  ==========  ============  =====================  ====================
s2     0.216, 4.32       0.288, 4.0   4.32           1.69%       1.50%       4.7, 4.2      1.9, 2.4, 17.9, 22.7   86.3, 65.5
ir-1   0.12, 5.4         0.288, 4.0   5.4            1.72%       1.70%       6.3, 6.2      0.9, 1.2, 11.0, 22.7   70.9, 52.6
ir-2   0.12, 10.8        0.16, 4.0    10.8           2.56%       2.36%       13.9, 11.9    0.5, 0.6, 5.8, 16.3    37.0, 27.7
ir-3   0.12, 5.4         0.16, 4.0    10.8           2.12%       1.88%       13.8, 12.1    0.5, 0.6, 5.8, 16.3    37.0, 50.3
=====  ================  ===========  =============  ==========  ==========  ============  =====================  ====================

ir-1 takes the kit's stock M5 strap and pitch. Its worst drop moved by only
0.03 points from s2, so the M5 and stack terms are small beside the mesh
term at the edges. ir-2 spaces M5 by 10.8 um everywhere and narrows M6 to
0.16 um, the next width of the layer's table. The rails and stacks then
carry 2.5 times the current of s2's each, and the west edge reached 2.56% on VSS:

::

   drop/VDD 2.3567 % (at most 3), 16.5 mV at load_slew4123 (41.256, 101.25)
   drop/VSS 2.5613 % (at most 3), 17.9 mV at hold14431 (9.909, 150.66)

The crossbar area of ir-2 stayed at 13.9 mV (1.99%), so that area can take
the wider pitch while the edges cannot. ir-3 keeps 5.4 um outside the
crossbar area and 10.8 um inside it, with the narrow M6:

::

   drop/VDD 1.882 % (at most 3), 13.2 mV at global_channels[1].egress.fifo_low.macro (195.346, 16.08)
   drop/VSS 2.119 % (at most 3), 14.8 mV at input_ports[4].link.port.link_side.queue_low.macro (16.34, 97.248)

The worst point, a west queue macro, read 11.9 mV in s2 and ir-1 and
14.8 mV in ir-2 and ir-3. The narrow M6 thus cost 2.9 mV there, since the
macro grid hands its current to M6, while the M5 pitch made no difference.

Choice
======

ir-3 is the grid of the flow. Over the crossbar it has 37 stacks per
100 um2 against 86.3 before, and it takes 5.8% of M5 and 16.3% of M6 there
against 17.9% and 22.7%. Its worst drop of 2.12% leaves 0.88 points of the
limit. M8 and M9 carry no signals, and the mesh sets most of the drop, so
they stay as they are. M7 costs 2 of 64 tracks and feeds M6 from M8 at
every crossing, and stays as well.

The grid step cuts every second M5 strap of each net out of the crossbar
area after pdngen, with its stacks and M5 to M6 vias, since pdngen has no
pitch for part of a grid. On the current outline the step kept 6 of 11 VDD
and 6 of 12 VSS straps there, and every supply shape was connected. Its grid
database gave the crossbar area the shares of ir-3, and the whole core 11.6%
of M5, 15.1% of M6 and 51.4 stacks per 100 um2. The bump feed points
generated from it equal the committed ones, since M9 did not change.

Not Checked
===========

The figures come from d4, whose die (295.866 by 184.95 um) is smaller than
the fixed outline of 299.214 by 187.110 um, and whose RTL precedes the
freeze. On the fixed outline the bump arrays leave the west and east edges
uncovered for about 39.6 um instead of 38, which adds about 9% to the edge
term of the mesh, roughly 0.1 points at the worst point. The frozen RTL's
logic power has not been measured. The new grid has not been placed, routed
or taken through DRC, so its effect on the router markers, the ends of the
cut M5 straps and the narrower M6 vias are unchecked. The crossbar area is
fixed in um on the current outline, and the placement of the frozen RTL may
move the crossbar's cells by a few um. pdngen left out the M5 to M6 via
(PDN-0110) at 6 crossings in the grid of ir-2 and 13 in that of ir-3, where
an M7 strap stood beside the M5 strap on d4's die. The grid step on the
current outline reported none.
