===========================
Clock Trees and Tree Repair
===========================

.. sectnum::

Runs
====

The clock tree stage was run on the placed database of HEAD 79854d9, whose
placement figures equal those of r9 (clk_core -280.1 / -91,136.2 ps), on 4
threads. k1 is the stage as committed and gives the same tree figures as an
8-thread run of it. k2 to k5 build the tree only. k6 is the whole stage
with repair, and k7 repeats it with the clock cells out of repair's reach. Clock figures come from the project's clock report at the slow
corner with placement estimates, register files included, as listed in the
following table.

=====  =====================================================  ===============  ===============  ===============  ===============
Run    Flow                                                   Trunk latest,    clk_core         clk_gl           clk_ring
                                                              spread (ps)      insertion, skew  insertion, skew  insertion, skew
=====  =====================================================  ===============  ===============  ===============  ===============
k1     as committed                                           234.9, 15.0      667.3, 176.4     306.6, 87.0      307.1, 12.0
k2     gates at their registers' centre, trunk to the gates,  176.1, 15.7      493.4, 160.6     280.6, 75.4      297.3, 19.2
       BUFx12f and BUFx16f tree, clusters of 20 within 25 um
k3     k2, each register file on a buffer of its own          176.1, 15.7      474.9, 141.4     271.4, 66.2      297.3, 19.2
k4     k3, clusters of 16 within 20 um                        176.1, 15.7      464.7, 103.8     279.6, 71.5      294.8, 42.8
k5     k4, register file feed chosen by arrival               176.1, 15.7      450.2, 89.3      273.6, 65.5      294.8, 42.8
k6     k5 with setup and hold repair                          156.4, 14.0      427.7, 96.1      271.8, 64.4      294.4, 42.5
k7     k6, clock cells marked dont_touch for repair           176.1, 15.7      445.6, 86.0      271.8, 64.4      294.4, 42.5
Plan                                                          200, 25          350, 80          350, 80          350, 80
=====  =====================================================  ===============  ===============  ===============  ===============

Timing after the tree and after repair is given in the following table, at
the slow corner with placement estimates. Hold is the worst over both
corners.

=====  ========================  ========================  ===========  ==========  ==========
Run    clk_core WNS / TNS (ps)   clk_core WNS / TNS (ps)   Hold WNS     Cells       Stage time
       tree built                after repair              (ps)                     (min)
=====  ========================  ========================  ===========  ==========  ==========
k1     -393.7 / -160,516.5       no repair                 -136.4       131,710     10.2
k6     -337.9 / -134,919.5       -162.4 / -42,647.0        +0.2         142,520     43.2
k7     -337.9 / -134,919.5       -162.7 / -42,297.5        -0.9         142,877     42.7
=====  ========================  ========================  ===========  ==========  ==========

clk_gl and clk_ring met in every run, with at least +137.2 and +1,122.9 ps.
Placement gave clk_core -280.1 / -91,136.2 ps with ideal clocks. In k6,
setup repair (with the reconvergence credit off) ended at -185.7 ps, and
hold repair inserted 9,990 buffers against 5,008 endpoints, most of them
scan shift paths, for 2.9% of area. The SLVT share rose from 2.2% to 3.7%
and utilization from 48.5% to 51.3%.

In k6 setup repair also swapped the trunk buffers, two branch buffers and
two gates to SLVT after the balance, which took the trunk 20 ps early and
raised clk_core's skew from 89.3 to 96.1 ps. k7 marks every clock cell
dont_touch ahead of repair and keeps the trunk as balanced. Its hold repair
ended at +5.0 ps with 10,347 buffers, and legalisation afterwards left one
path 0.9 ps short at the fast corner:

::

   Startpoint: output_ports[0].link.port.entry_flit[220]_reg
   Endpoint: flit_data[456]_reg
   Corner: fast
            -0.9   slack (VIOLATED)

Trunk
=====

Placement leaves each gate beside its enable logic, near the top of the
core, while its registers spread over most of the die. The tree builder puts
the root of each gate's tree at the centre of its registers' bounding box,
so in k1 the trunk ran out to the gate and the gate's clock ran back up to
93 um to that root. The gates are now moved to that centre and fixed before
the trunk is laid, and the trunk runs from the pin to the centre of the
gates and the free-running registers, (160.7, 82.7) um, with one branch
buffer to each. No balance buffer is needed, and the latest gate is 59 ps
earlier than in k1.

The plan's rule of double width on M6 and M7 can't be legal in this kit,
since the technology LEF allows only the widths 0.032, 0.16, 0.288, 0.416
and 0.544 um on those layers. The trunk keeps its rule of default width and
double spacing, which global routing still takes off. No other rule was
routed, because the baseline global route of HEAD still ends with overflow,
and the router drops the rule of any net in its rounds against overflow.

Trees below the gates
=====================

The tree below a gate spans most of the die, because the registers of each
port and of the allocator are placed all over it. In k1 the leaf stage alone
took up to 92 ps. Clusters of 16 within 20 um, in place of 20 within
40 um, brought the spread of arrivals within one gate's tree from up to
141 ps (k3) to at most 80 ps (k4).

Register files on the nearest leaf came up to 90 ps after the registers
beside them, and set clk_core's insertion (493 ps in k2). Each now has a
buffer of its own beside the macro, fed from the tree net whose arrival,
with the wire to the macro, comes nearest the mean arrival at the leaf
buffers' inputs.

The trees' means are then balanced by delay buffers behind the gates, no
longer past the latest root. What remains is the depth of a die-wide tree
below each gate, up to 240 ps with the gate, against the plan's 150 ps. The
insertion limit of 350 ps can't be met while each gate's registers spread
over the die, so it is a matter for placement (a region for each port's
registers), not for the tree.

Repair after the tree
=====================

Setup repair after the tree made about 18 moves a minute, against several
hundred at placement, while every move was timed in about a second. Sampled
stacks sat in ``Search::findArrivals1`` and ``Search::findRequireds`` over
the whole graph. The trials, on the k1 database with 4 threads, are given
in the following table.

==================================================  ==========================
Trial                                               Setup repair, moves a minute
==================================================  ==========================
SDC as committed                                    about 18
clk_core ports against a free-running register      about 18
output delays as numbers, inputs by reference pin   about 15
every port delay as a number, no reference pin      about 18
as the last, reconvergence pessimism removal off    about 100
==================================================  ==========================

The reference pins are therefore not the cause. A link input that enters
its own gate's enable ahead of the reference register was also timed
directly: ``report_checks -from lnk3_rx_valid`` took 0.4 s, and the port's
gate-enable path met by 25.9 ps, so no hang of the timer was seen there. The cost is the reconvergence
pessimism credit through the gated trees. Setup repair therefore runs with
the credit off, which reads slack up to 35 ps worse and so over-repairs
slightly, and hold repair runs with it on. Hold repair with the credit on
made 4,400 moves in about 9 minutes on the k1 tree, where 5,614 endpoints
missed hold, and finished in 16 minutes in k6.

The worst setup paths after the tree are still the enable paths of the port
gates, launched at the leaves and captured at the gate, so they lose the
depth of the tree below the gate. In k1, ``flit_valid_reg`` to port 3's
gate missed by 390.7 ps.

Not done
========

* The insertion limit of clk_core (350 ps) and its skew limit (80 ps) are
  not met. The floorplan and placement decide the first.
* No trunk routing rule was routed. A rule with legal widths needs a global
  route without overflow first.
* Setup repair in k6 ended after 3,741 moves in 15 minutes with 757
  endpoints still failing. Whether the bound of 2,500 iterations ended it
  was not checked, and its pessimism without the reconvergence credit was
  not measured path by path.
* Hold after legalisation in k7 misses by 0.9 ps on one path. A larger
  hold margin or a second hold repair after detailed placement is not tried.
* Global route, detailed route and sign-off were not run on k6 or k7.
