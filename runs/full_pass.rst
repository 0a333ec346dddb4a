=====================================
First Full Pass to GDS and Sign-off
=====================================

.. sectnum::

Runs
====

The placed design of commit 79854d9 was taken through every stage to GDS on
8 threads, and the whole sign-off was run on the result. Commit 79854d9
fixes the clock gates in place before the trunk is laid and gives the scan
ports mean-arrival budgets. Its placement equals r9 to the picosecond,
since neither change acts before the tree. Figures are at the slow corner
unless marked.

=====  ================================  =====================  =========  ========  ===========
Run    Stage                             clk_core WNS / TNS     Hold WNS   Overflow  Time
=====  ================================  =====================  =========  ========  ===========
r10    placed                            -280.1 / -91,136.2     .          .         20 min
c7     clock trees, placement RC         -390.7 / -161,529.0    -136.4     .         9 min
g5     global route, 12 rounds, fill     -1,961.7 / -1,774,714  -453.4     4,631     34 min
d2     detailed route, 5 rounds          .                      .          .         98 min
s1     sign-off, both modes, 3 corners   -2,088.9 (SS)          -496.5     .         61 min
=====  ================================  =====================  =========  ========  ===========

Clock trees
===========

With the gates fixed, the trunk spread fell from 47 ps (c6) to 15 ps after
two balance rounds. The trunk still reaches the gates late, and every
domain's tree below the trunk is deep, as the following table shows (c7,
placement parasitics, register files included).

===========================  ============  ===============
Figure                       Target        c7
===========================  ============  ===============
Trunk latency at gates       200 ps        220 to 235 ps
Trunk spread                 25 ps         15 ps
clk_core insertion, skew     350, 80 ps    573, 113 ps
clk_gl insertion, skew       350, 80 ps    286, 79 ps
clk_ring insertion, skew     350, 80 ps    290, 12 ps
===========================  ============  ===============

The worst hold paths of c7 are the link inputs into the port registers at
the die edge (-136 ps). The tree clocks those registers about 135 ps after
the mean arrival that the port budgets count from, while the plan keeps
port registers within 30 ps of it.

Global route
============

Global route left 4,631 overflows after 12 rounds (34 minutes), spread over
M2 to M7 with at most 4 on any edge. They lie in one area, 80 to 160 um
east and 40 to 100 um north, where the crossbar's multiplexers and the
output ports meet the eight 131-bit buses, and in a strip north of it
toward ports 0 and 1. The overflow per 20 um tile was:

::

   y\x   80   100   120   140   160
   80    23   354   783   179     0
   60    51   952   966   621    24
   40     0    75   159    10     0

Cell density there is the same as elsewhere (50 to 60%), so the demand
comes from the buses that converge on the crossbar, not from crowded cells.

Timing on the global route's parasitics is far worse than after the tree.
The worst path runs from ``allocation.head_ok[10]`` to
``allocation.body_ok[15]`` and loses most of its time in long wires: a
BUFx2 output takes 740 ps and one D pin 437 ps. Its launch clock arrives at
904 ps against 498 ps at capture, because one leaf net of the allocator's
tree (``clkbuf_3_3_0_allocation.clk``, 92 fF) routes a long way round and
its far leaf buffer takes 372 ps:

::

   528.6 ^ clkbuf_3_3_0_allocation.clk/Y (BUFx12_ASAP7_75t_L)
   900.4 ^ clkbuf_leaf_32_allocation.clk/Y (BUFx8_ASAP7_75t_L)
   903.7 ^ allocation.head_ok[10]_reg/CLK (SDFHx2_ASAP7_75t_SL)
                            -1961.7   slack (VIOLATED)

No timing or hold repair runs after the tree in this flow yet, so these
figures are the unrepaired design on routed wires.

Detailed route
==============

d2 ran five rounds of the detailed router on 8 threads (98 minutes, 28 GB
at its peak) and stopped with 65,487 violations, as the following lines
from its log show. The count fell slowly and rose once (148,752, 95,615,
102,076, 72,031, 65,487), so more rounds on this placement would not have
cleaned it in any useful time.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   2057      0   1570      0
   EOL                  0   2437      0   2199      0   1380      0    627
   Metal Spacing       31   1593      0   2618      0    810      0    540
   Short                0   7076    633   5001    139   3543    148   1364
   eolKeepOut           0   9561      0   7320      0   8491      0   3458

The markers in the router's report lie where global route overflowed, as
their count per 20 um tile shows:

::

   y\x   80    100    120    140    160
   80    719   4278   7367    698    113
   60    851   8274   9960   4289    602
   40      0     78    450     31      3

The rest of the die routed with a few markers at most. The cause is the
placement of the crossbar at the placer's density cap (0.62) where the
buses meet, so the fix is in placement, not in the router's settings.

Density trial
=============

Global placement of 79854d9 was repeated with the density cap at 0.52 and
both placements were globally routed with three rounds on 3 threads, as
the following table shows.

=====  ===========  ==========================  ==========  =============================
Run    Density cap  Overflow after 3 rounds     Wire (um)   clk_core WNS, global placement
=====  ===========  ==========================  ==========  =============================
n1     0.62         20,505                      2,016,706   -907.3 ps
n2     0.52         4,309                       2,024,490   -1,075.2 ps
=====  ===========  ==========================  ==========  =============================

The crossbar's tiles fell from 3,695 and 4,760 overflows to 430 and 455.
What is left lies over port 1's register-file pair and in the channel north
of the crossbar. The lower cap is in the flow from 54ca7f1 on,
and its placed timing is given below.

Sign-off
========

``make signoff`` on 922f1a0 ran the whole sign-off on d2's database and GDS
(s1, 61 minutes) and then the project's checks. The verdict is SIGNOFF FAIL,
with 20 checks passed, as the summary line gives:

::

   SIGNOFF FAIL sagebrush_gw (not signed off): 20 passed; failed: gatesim,
   routing, ir, drc, lvs, slack, clocks, electrical, record

The failing checks and their figures are given in the following table.
Each stands in the pending list.

===========  ==============================================================
Check        s1
===========  ==============================================================
slack        setup -2.089 / -1.637 / -1.410 ns at SS / TT / FF, 4,718 of
             41,411 endpoints at SS; hold -0.497 / -0.448 / -0.422 ns
             (route-stage copies into the LFSR's scan input), shift
             setup +4.967 ns
clocks       clk_core port registers 187 ps from the mean arrival at SS
             (limit 50), clock-pin slew 143 ps at TT (limit 60)
electrical   35,665 slew and 384 capacitance misses at SS
routing      52,842 router markers, in the crossbar area
drc          3,946 deck markers in 114 of 570 windows
lvs          208 shorts
ir           3.40% on VSS, 3.14% on VDD at 263 mW (limit 3%), at the
             east egress register file
gatesim      routing seed 2 from start 3, on both netlists
record       no recorded row
===========  ==============================================================

Function, coverage (100%), mutants (86.7% and 85%), size, equivalence, the
RTL comparison, structure, crossings, placement, macros, grid, power,
corners, parasitics, sdc, constraints, exceptions and goals passed.

The gate-level failure is a fault of the global ingress, which the RTL
bench had not caught. The route stage used the clk_gl configuration copy
on one edge and the discard stage read the port enables from it on the
next, so an update landing between the two paired the old route with the
new enables, and a packet that either configuration drops was kept. The
enables are now registered with the route (f60aacd), whose synthesized
netlist passes the run.

Power at the workload was 262.9 mW, 183.4 mW of it in the register files,
against the specification's estimate of 104 mW, and the IR analysis ran at
that power.

The project's checks on the final database gave the following results.
The scan shift passed on all eight chains. The clock report gave clk_core
insertion 451 ps and skew 149 ps, clk_gl 178 and 73 ps, clk_ring 97 and
1 ps, a trunk spread of 40 ps and a gated share of 93.6%, on the database's
own wire estimates. The four-state run failed on the final netlist, from the
own-state pessimism that f60aacd resolves. The floorplan check stopped at
its routing-layer section, which read wires through a call that the Tcl
interface lacks. It now reads the DEF's NETS section, passes on d2's DEF
and fails on a DEF with a net on M8.

Second pass
===========

54ca7f1 adds the specification's power grid, the global ingress fix, the
clock stage with repair and the density cap of 0.52. It was placed (p1),
given its trees (c8) and globally routed (g6) on 8 threads, as the
following table shows.

=====  ==========================  =====================  =========  ========
Run    Stage                       clk_core WNS / TNS     Hold WNS   Overflow
=====  ==========================  =====================  =========  ========
p1     placed                      -286.8 / -122,388.0    .          .
c8     clock trees and repair      -211.7 / -122,524.3    -42.3      .
g6     global route, 12 rounds     -1,074.1 / -457,370    .          227
=====  ==========================  =====================  =========  ========

The tree of c8 gave a trunk of 177 to 194 ps with a spread of 17 ps, clk_core
insertion 454 ps and skew 112 ps, clk_gl 271 and 43 ps, clk_ring 299 and
18 ps. Its worst hold path, from the ring's counter snapshot to
``drop_count[134]`` at the fast corner, missed by 42 ps after repair.

Overflow fell from 4,631 to 227, but the first round of detailed routing
(d3) still ended with 111,186 markers, against 148,752 in d2. The run was
stopped by the kernel for memory (28 GB) in its second round, while the
sign-off run used the rest, so no routed database of 54ca7f1 exists. The
markers do not follow the global router's overflow closely, so the
detailed routing of the crossbar area needs its own study.

Third pass
==========

The tree of 1761d10 was rebuilt from a clean build folder and taken to GDS
and the whole recorded sign-off. Placement ran on 12 threads and gave the
figures of p1 to the picosecond (p2), and the tree stage gave those of c8
(c9). Two global routes of c9's database were run side by side, one with
the adjustment of 0.25 on every layer (grA, 6 threads) and one with more
capacity taken off the lower layers for pin access (grB, 8 threads), as
the following table shows.

=====  ==========================================  ========  ===========  ======================  =========
Run    Layer adjustment                            Overflow  Wire (um)    clk_core WNS / TNS      Runtime
=====  ==========================================  ========  ===========  ======================  =========
grA    0.25 on M2 to M7                            224       2,168,822    -1,021.7 / -492,498     17 min
grB    0.50, 0.40, 0.30 on M2 to M4, 0.25, 0.20    9,759     2,253,431    -1,322.5 / -552,363     25 min
=====  ==========================================  ========  ===========  ======================  =========

The crossbar area has no spare tracks on the lower layers, so the router
pushed the demand into overflow there instead of spreading it. The
adjustment stays at 0.25.

grA then ran ``repair_design`` on the global-route parasitics, to be
followed by setup and hold repair and incremental routes. It printed its
first progress line (145,260 nets to check) and nothing more in 45 minutes
on one core, so it was stopped. The stage now routes without repair (grC,
8 threads, the same route as grA), and the only timing repair is the one
after the tree. Its worst hold path runs from a port's input register to
the next port's LFSR along a scan chain, -86.1 ps at the fast corner.

The detailed route of grC (d4) ran on 12 threads with an end iteration of
5, which gave six rounds in 75 minutes with a peak of 29.8 GB, and left
4,778 markers, against 65,487 after five rounds in d2:

::

   Number of violations = 111715   (round 0)
   Number of violations = 50729
   Number of violations = 52130
   Number of violations = 13063
   Number of violations = 7031
   Number of violations = 4778

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0    162      0     82      0
   EOL                248      0    161      0     76      0     22
   Metal Spacing      142      0    489      0     28      0     16
   Short              605     48    350      4    176      8     41
   eolKeepOut         918      0    536      0    479      0    123

The markers still lie in the crossbar area, as their count per 20 um tile
shows (the rest of the die has a few per tile at most):

::

   y\x   80    100    120    140    160
   80    148   247    719    191    10
   60    49    817    1194   742    50
   40    53    19     96     297    106

The final stage first stopped on 3,394 supply pins without a net, those of
the clock cells. The tree stage marks them dont_touch against repair, and
global_connect passes such cells by. The final stage now takes the mark
off before it joins the supplies.

The whole sign-off of d4 (s2, ``signoff run`` with ``--record`` on
b268f6b's GDS and database, both modes, slow, typical and fast corners,
extracted parasitics) took 77 minutes and gave SIGNOFF FAIL with 20 checks
passed. gatesim, ir and record failed only because their pending rows from
s1 no longer had a miss to cover, and those rows were removed. The open
checks and their figures against s1 are given in the following table.

==========  ==========================================  ==========================================
Check       s1 (d2, 922f1a0)                            s2 (d4, b268f6b)
==========  ==========================================  ==========================================
slack       setup -2.089 ns SS, hold -0.497 ns          setup -1.198 ns SS, -0.864 TT, -0.684 FF;
                                                        hold -0.086 SS, -0.109 TT, -0.121 FF
clocks      port registers 187 ps from the mean,        99.6 ps (41 of 2,194 at SS), clock-pin
            clock-pin slew 143 ps at TT                 slew 121 ps at TT on 9 pins
electrical  35,665 slew, 384 capacitance at SS          31,900 slew, 122 capacitance at SS
routing     52,842 markers                              4,784 markers, 1,119 shorts, no open net
drc         3,946 deck markers, 114 windows             185 deck markers, 114 windows
lvs         208 shorts                                  324 shorts
ir          3.40% VSS, 3.14% VDD (failed)               1.69% VSS, 1.50% VDD (passes)
gatesim     routing seed 2 failed                       24 of 24 runs pass, 12 on each netlist
==========  ==========================================  ==========================================

Power at the workload is 273.4 mW at TT. Shift mode meets setup with
+5.05 ns, and its hold misses on the same scan-in pins as functional mode.
The worst setup path is the allocator's stage-2 loop from ``head_ok`` back
to ``head_ok``, where two nets of 69 fF across the crossbar area cost
344 and 375 ps:

::

   0.5767 ^ allocation.head_ok[26]_reg/CLK (SDFHx1_ASAP7_75t_SL)
   1.8071 v rebuffer7030/Y (BUFx6f_ASAP7_75t_SL)       69.0 fF
   2.1517 ^ _203418_/Y (NOR2x2_ASAP7_75t_SL)
   2.2405 v rebuffer6871/Y (BUFx6f_ASAP7_75t_SL)       69.1 fF
   2.6154 v _213576_/Y (AND2x4_ASAP7_75t_SL)
   2.6163 v allocation.head_ok[28]_reg/D
                                        -1.1977   slack (VIOLATED)

The sign-off's slack lines of s2, by mode and corner, were:

::

   setup/func/SS  -1.1977 ns, allocation.head_ok[26]_reg/QN to allocation.head_ok[28]_reg/D
   hold/func/SS   -0.085615 ns, input_ports[2].link.port.link_side.in_flit[4]_reg/QN to input_ports[3].link.port.link_side.route.lfsr[9]_reg/SI
   setup/func/TT  -0.86352 ns, allocation.head_ok[26]_reg/QN to allocation.head_ok[28]_reg/D
   hold/func/TT   -0.10935 ns, input_ports[2].link.port.link_side.in_flit[4]_reg/QN to input_ports[3].link.port.link_side.route.lfsr[9]_reg/SI
   setup/func/FF  -0.68351 ns, allocation.head_ok[18]_reg/QN to allocation.head_ok[28]_reg/D
   hold/func/FF   -0.12111 ns, input_ports[2].link.port.link_side.in_flit[4]_reg/QN to input_ports[3].link.port.link_side.route.lfsr[9]_reg/SI
   setup/shift/SS 5.0484 ns, ring_in_data[32] to ring_out_data[14]_reg/D
   hold/shift/SS  -0.085615 ns, input_ports[2].link.port.link_side.in_flit[4]_reg/QN to input_ports[3].link.port.link_side.route.lfsr[9]_reg/SI
   setup/shift/TT 5.2891 ns, ring_in_data[32] to ring_out_data[14]_reg/D
   hold/shift/TT  -0.10935 ns, input_ports[2].link.port.link_side.in_flit[4]_reg/QN to input_ports[3].link.port.link_side.route.lfsr[9]_reg/SI
   setup/shift/FF 5.4166 ns, ring_in_data[32] to ring_out_data[14]_reg/D
   hold/shift/FF  -0.12111 ns, input_ports[2].link.port.link_side.in_flit[4]_reg/QN to input_ports[3].link.port.link_side.route.lfsr[9]_reg/SI

The worst hold path runs from a port's input register to the scan input
of the next port's LFSR (-0.121 ns at FF), a hop of a scan chain between
two port regions; its clock paths were not examined further. The worst
slew misses are on the inputs of the scan enable's branch buffers
(2.19 ns). Neither has been diagnosed further in this pass.

The project's checks on d4's final database: the floorplan and scan check
passes; the clock report gives clk_core insertion 326.9 ps and skew
93.5 ps (fails against 80), clk_gl 142.6 and 38.9 ps, clk_ring 111.0 and
10.5 ps, trunk latency 98.6 to 120.7 ps with a spread of 22.1 ps, gated
share 93.6% and SLVT share 3.3%; all eight chains shift on the final
netlist; the four-state run of the RTL and of the final netlist leaves
none of 18 outputs unknown.
