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

Gate Copies on p5
=================

Runs
----

The released layout d8 misses the clk_core insertion delay (484.3 ps) and
skew (125.1 ps) in the clock check. The tree stage was run again on the
placed database of main at 9d94e0e (placement p5), on 4 threads. The
baseline b0 is the release build's own tree stage of the same placement,
run as committed on 12 threads. t1 to t3 built the trees only, and t4 and
t5 are whole stages with repair. Every clock figure in the following table
comes from the project's clock check on the stage's database, at the slow
corner with placement estimates and register files included.

=====  ===============================================  ===============  ===============  ===============  ===============  =====
Run    Flow                                             Trunk latest,    clk_core         clk_gl           clk_ring         Gate
                                                        spread (ps)      insertion, skew  insertion, skew  insertion, skew  cells
=====  ===============================================  ===============  ===============  ===============  ===============  =====
b0     as committed                                     223.8, 14.5      516.8, 124.6     336.7, 63.1      181.5, 11.2      9
t1     each gate copied for up to 8 groups of its       320.4, 18.4      475.2, 67.7      337.6, 63.2      182.0, 11.1      72
       registers, copies at the groups' centres,
       24 branches of 3 stages, LVT clock cells
t2     gates kept, a spine of buffers from each gate    223.8, 14.5      not measured     .                .                9
       to each of up to 12 groups of its registers,
       LVT clock cells
t3     t1 with SLVT clock cells, 6 branches of 2        267.4, 19.9      403.6, 58.5      303.8, 71.2      157.2, 10.1      72
       stages and 36 leaf buffers
t4     t3 with every copy at most 75 um from the        199.9, 11.9      416.8, 56.1      302.1, 70.6      156.8, 9.8       72
       trunk's hub and a spine on to its group,
       trunk balance tolerance 20 ps
t5     t4 with the enable and scan enable nets          199.9, 11.9      416.8, 56.1      302.1, 70.6      156.8, 9.8       72
       repaired after the copies are placed
t6     t5 with up to 12 copies a gate, tree only        207.1, 19.3      422.5, 55.0      305.8, 73.1      157.6, 10.5      105
Plan                                                    200, 25          350, 80          350, 80          350, 80          9
=====  ===============================================  ===============  ===============  ===============  ===============  =====

t2 was stopped in its tree balance. Its register means per group ran from
308 to 505 ps before the balance and from 487 to 513 ps after two rounds,
in the stage's own report, where b0's latest mean was 456 ps.

Timing, size and the remaining clock figures of the whole stages are given
in the following table, at the slow corner with placement estimates. Hold
is the worst over both corners. Port registers are those of the links whose
arrival lies more than 50 ps from the mean after the stage's own
correction, and the clock-pin slew is the worst at the slow corner (the
limit of 60 ps holds at TT).

=====  ======================  ======================  ========  =========  ==============  ========  =====  ===========
Run    clk_core WNS / TNS      clk_core WNS / TNS      Hold      Port       Clock-pin slew  Cells     SLVT   Utilization
       tree built (ps)         after repair (ps)       WNS (ps)  registers  (ps), pins
                                                                 off 50 ps  over 60 ps
=====  ======================  ======================  ========  =========  ==============  ========  =====  ===========
b0     -325.6 / -23,886.0      -5.4 / -46.6            -0.5      27         110.3, 13       146,069   3.4%   51.0%
t4     -555.7 / -38,982.7      -91.7 / -1,192.1        +2.5      0          65.1, 6         144,814   4.4%   51.0%
t5     -375.9 / -33,014.2      -19.9 / -79.1           +2.5      0          65.1, 6         144,798   4.6%   51.0%
=====  ======================  ======================  ========  =========  ==============  ========  =====  ===========

Against b0, t5 takes clk_core's insertion delay from 516.8 to 416.8 ps and
its skew from 124.6 to 56.1 ps, brings the trunk within 200 ps, and leaves
no port register more than 50 ps off the mean. Setup after repair is 14.5
ps worse, and the SLVT share 1.2 points higher.

clk_gl met after repair in every stage (b0 +39.5 ps, t4 and t5 +16.9 ps),
and clk_ring by more than 1,100 ps. Hold repair added 9,242 buffers in b0,
7,298 in t4 and 7,294 in t5.

Cause
-----

The clock enters at (223.7, 3.4) um, against the keep-out, and clk_core
registers lie up to the north west corner, about 400 um away along the rows
and columns. Chains of buffers at an even pitch, timed with the flow's
clock wire estimate, carried the clock at the rates in the following table,
so the way to that corner alone takes about 240 ps in SLVT and 280 ps in
LVT, before the gate and the last two tree levels.

=======  ===========  ===========  ============  =========
Vt       Buffer       Pitch (um)   Stage (ps)    ps/um
=======  ===========  ===========  ============  =========
LVT      BUFx16f      60, 90, 120  52.7, 68.2,   0.88, 0.76,
                                   87.3          0.73
LVT      BUFx12f      60, 90, 120  47.4, 63.1,   0.79, 0.70,
                                   82.2          0.69
SLVT     BUFx16f      60, 90, 120  44.8, 58.8,   0.75, 0.65,
                                   75.8          0.63
SLVT     BUFx12f      60, 90, 120  39.6, 53.6,   0.66, 0.60,
                                   70.9          0.59
=======  ===========  ===========  ============  =========

In b0 the gates stand near the centre, and each gate's tree below it spans
most of the die, so the clk_core sinks spread by 124.6 ps. A copy of a gate
for each compact group of its registers (t1) halved the skew, but a copy at
its group's centre lies up to about 360 um from the entry along the trunk,
and the trunk then reached its copies at 320 ps. A spine from each gate to
its groups, with the gates kept (t2), came out later than b0, since each
spine adds the gate and two or three buffers ahead of the group's own tree.

SLVT clock cells, swapped on t1's tree, took the latest clk_core sink from
475 to 409 ps and the trunk from 320 to 275 ps, and LVT gates took a
further 6 ps. The trunk and trees were then built in SLVT. In t4 a copy
stops 75 um from the hub, the trunk reaches it in one branch stage and a
leaf buffer, and a spine carries its clock on to its group. The trunk then
reached its latest copy at 199.9 ps with a spread of 11.9 ps and no balance
buffer, and clk_core met its skew with 56.1 ps. The trunk's margin is
0.1 ps at the placement estimate.

The latest sinks of t4 are register files of ports 3 and 0 (416.8 ps) and
flit_data registers of the output ports (409.4 ps), and the earliest
register sits at 360.8 ps:

::

   sinks clk_core late   416.8 input_ports[3].port.link_side.queue_low.macro/rclk
   sinks clk_core late   409.4 flit_data[46]_reg/CLK
   sinks clk_core early  360.8 input_ports[3].port.link_side.in_flit[5]_reg/CLK

On the way to allocation.move_tag[163]_reg (385.6 ps) in t4, the copy takes
44.5 ps, its spine buffer 27.5 ps, two delay buffers of the tree balance
48.0 ps and the group's tree 78.9 ps. The balance lifts every group to the
mean of the latest one, so the slowest groups set the insertion delay.

Enable paths
------------

The worst setup paths of t4 end at the copies' enable pins. The enable of a
port gate comes from its rx valid pin through one merge gate, which in t4
drove all eight copies, up to 150 um apart, on one unbuffered net:

::

   8   64.0  128.7  104.7   919.1 v regions.port_region[2].link_pins.merge.merge/Y (OR3x4_ASAP7_75t_SL)
              557.3  185.5  1104.6 v regions.port_region[2].gate.icg/ENA (ICGx4_ASAP7_75t_R)
                    -123.1  1015.4   library setup time
                             -89.2   slack (VIOLATED)

The clock tree stage does not repair design rules, and setup repair left
the net as it was. t5 repairs the design rules of those nets once the
copies are placed, as the ECO stage does for the scan enable tree. It
buffered ten nets with 31 buffers. After repair the worst enable path of t5
ends at regions.allocator_gate.icg_copy_6 with -3.1 ps, port 2's gate is at
+7.0 ps, and the worst clk_core path runs from lnk1_rx_vc[1] to
input_ports[1].port.link_side.route.minimal_costs[47]_reg with -17.4 ps in
a new session on the database (-19.9 ps in the stage's report).

Stage report
------------

The stage's own clock report reads lower than the clock check on the
database that the stage writes. In t3 the stage gave the clk_core registers
321.0 to 366.3 ps, while a new session on its database gave
flit_data[536]_reg 393.8 ps, by the arrival property and by the clock
arrival edges alike. The cause was not traced. The tree balance and the
port correction work from the stage's figures.

Regions
-------

A placement region for each port's registers was not run, since it needs a
new placement of about 60 minutes on 12 threads. It would keep each gate's
registers together, so one gate a port would do without copies and without
the enable fan-out. It cannot shorten the way from the clock entry to ports
3 and 0 at the north west corner, whose registers lie about as far from the
entry as the copies' groups there do, so the insertion delay would still be
set by the rates above, near that of t5. The crossbar's wiring, which the
present placement spreads over the die, would change with it.

Checks of the copies
--------------------

The clock check counts gates by the source of their enable through buffers,
and requires every copy to have the cell and the scan enable source of its
gate. With 72 gate cells on clk_core it finds nine gates in t4, after
repair had cloned seven cells and buffered enable nets. The check's own
fault case now bypasses the allocator gate with all its copies. The case
also frees the moved loads from dont_touch and swaps only cells that the
flow left free, since the stage marks its clock cells dont_touch and odb
refused both edits (ODB-0370, ODB-0368). On t5 it moved 8 loads and swapped
46,496 cells, and the check failed with eight gates and an SLVT share of
34.5%. The part of the case that checks the placed database was not run
again.

Not done
--------

* clk_core's insertion delay of 350 ps is not met. Every gate reached
  its limit of eight copies, with groups up to 177 um across in port 2,
  but up to twelve (t6) loaded the trunk more and came out 5.7 ps later.
  The latest sinks are register files, so their feed and the slowest
  groups are the next steps.
* No global route, detailed route or sign-off was run on t4 or t5, so
  every figure here rests on placement estimates. With 0.1 ps of margin at
  the estimate, the routed trunk of t5 may pass 200 ps.
* Setup after repair misses by 19.9 ps in t5 against 5.4 ps in b0.
* signoff's equivalence, clock gate and crossing checks, and the scan shift
  flush, were not run with the copies. The netlist has 63 clock gate cells
  that the RTL has not. signoff's help states that its equivalence
  handles cloned registers, and clock gates as enables.
* The plan has nine regional gates. The copies change the clock structure,
  so the specification's trunk plan and the design review need the change
  before it is adopted, and neither was updated.
* t4's script had comments edited during its hold repair. The stage wrote
  its database and then stopped on a Tcl error at the end of the file.
  t5 ran from its own copy of the script.
* b0 ran on 12 threads and the trials on 4.
