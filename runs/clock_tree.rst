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

Trunk latency on p5
===================

Runs
----

The clock check reads the trunk latency at the clock pin of each of the
nine regional gates on the final database. d8 passed it with 177.5 to
197.5 ps, and e4, the final database of the second release build, failed
at every gate with 200.8 to 208.9 ps. Both trunks were built by the same
code, c13's on d8's placement and c14's on p5. The trunk trials x0 to x3
run the tree stage's own script on p5's placed database up to its trunk
rule, on 4 threads, and list each gate's buffers with scripts/trunk_trial.tcl
at the slow corner with placement estimates and the SDC's derates. The
same script reads the built databases, with the clock check's SPEF on the
final ones. The trials are listed in the following table.

=====  ======================================================  ==============  ==========
Run    Flow                                                    Latest gate,    Balance
                                                               spread (ps)     cells
=====  ======================================================  ==============  ==========
x0     main at b301241, branch buffers at the gates, a BUFx2   223.8, 14.5     10
       a round for every gate over 12 ps early
x1     branch buffers at the centre (77cac01)                  170.0, 13.8     0
x2     balance by the deficit (da5166a), branch buffers at     200.9, 15.0     1
       the gates as in x0
x3     da5166a as committed                                    170.0, 13.8     0
=====  ======================================================  ==============  ==========

x0 repeats c14's trunk to the tenth of a picosecond, with the same four
rounds as its log:

::

   clock_tree: balance round 0, latest gate 200.3 ps, spread 26.8 ps, 4 gates early
   clock_tree: balance round 1, latest gate 210.0 ps, spread 21.4 ps, 5 gates early
   clock_tree: balance round 2, latest gate 220.5 ps, spread 20.3 ps, 1 gates early
   clock_tree: balance round 3, latest gate 223.8 ps, spread 14.5 ps, 0 gates early

Cause
-----

The trunk runs from the entry buffer north and west to the centre of the
gates, where clock_trunk_west_1 stands, and one branch buffer serves each
gate. The branch buffer was placed at its gate, so the centre buffer drove
all ten branch wires as one net (22.6 fF of pins and 40.0 fF of wire over
164 um in c14) and each branch buffer drove only its gate's clock pin. Its
input then came in slowly, and it still took 31.5 to 36.1 ps. Before the
balance, the way from the centre buffer's input to the far gates took 108
to 117 ps, against 89 to 91 ps from the clock port to the centre. The path to port 3, the
latest gate, is given stage by stage in the following table, in ps.

===================================  ===========  ===========  ===========  ===========
Stage                                c14, est.    e4, extr.    d8, extr.    x3, est.
===================================  ===========  ===========  ===========  ===========
Port drive and entry net             6.5          5.8          5.9          6.5
clock_trunk_entry, wire              26.1, 12.3   25.0, 7.0    25.1, 7.8    26.1, 12.3
clock_trunk_north_1, wire            31.6, 14.5   27.1, 17.9   27.7, 13.9   31.5, 14.2
clock_trunk_west_1 (centre)          42.4         45.4         43.2         36.9
Wire to the branch buffer            29.9         19.7         19.6         2.6
clock_branch_4_1, wire to the gate   36.1, 0.1    33.9, 0.1    34.4, 0.1    28.2, 11.6
Balance BUFx2, wires                 24.1, 0.3    23.9, 0.1    none         none
Gate clock pin                       223.8        205.7        177.5        170.0
===================================  ===========  ===========  ===========  ===========

Before any balance the far gates were at 200.3 ps in c14 and 205.5 ps in
c13. A BUFx2 in front of a gate's clock pin took 23.3 to 24.3 ps in both,
while the balance gave one to every gate more than 12 ps behind the latest.
Every gate between 12 and 24 ps early therefore passed the latest. In c14
ports 0 to 2 were 13.5 to 14.4 ps early in round 0 (x2) and came out near
210 ps, and the rounds then chased each other up to 223.8 ps, with a
balance buffer on every gate and two on the allocator's.

The estimate reads the wire from the centre buffer to the far branch
buffers 10 to 17 ps slower than the extraction, so d8's three west gates, which got no balance buffer, came
out earliest at 177.5 to 178.1 ps, and the six balanced gates at 191.2 to
197.5 ps. d8 passed with 2.5 ps of margin and a spread of 20.0 ps. In e4
every gate carries one or two balance buffers on top of a routed trunk of
166 to 182 ps, hence 200.8 to 208.9 ps.

Fix
---

Each branch buffer now stands at the centre and drives its own wire to its
gate. The centre buffer drives 23.5 fF and takes 36.9 ps, the branch
buffers take 25.4 to 28.2 ps, and the branch wires 0.7 to 11.6 ps. The
number of buffers on the way to each gate is unchanged. The far gates are
reached at 170.0 ps and the spread is 13.8 ps, within the stage's own goal
of 20 ps, so no balance cell is placed on p5.

The balance no longer adds a fixed step. For the gates more than 12 ps
behind the latest, it first measures the delay of each of six buffer sizes
in front of each such gate, then gives each gate the one or two cells that
come nearest its deficit without passing the latest gate by more than 2 ps. A gate less early than the smallest cell is left as it
is. On x0's trunk (x2) it placed one cell and kept the latest gate at
200.9 ps. x2 was run again on 01124c7, which also logs the measured
delays, with the same result:

::

   clock_tree: balance round 0, regions.allocator_gate.icg BUFx6f 17.8, BUFx3 20.2, BUFx2 23.0, BUFx5 23.4, BUFx8 24.5, BUFx4 27.2 ps
   clock_tree: balance round 0, regions.port_region\[0\].gate.icg BUFx6f 18.0, BUFx3 20.5, BUFx2 23.2, BUFx5 23.7, BUFx8 24.8, BUFx4 27.5 ps
   clock_tree: balance round 0, regions.allocator_gate.icg 26.8 ps early, BUFx4 for 27.2 ps
   clock_tree: balance round 0, latest gate 200.3 ps, spread 26.8 ps, 1 cells placed
   clock_tree: balance round 1, latest gate 200.9 ps, spread 15.0 ps, balanced

Each gate's latency in x0 and x3 is given in the following table, in ps.

==================  ===============  ===========  ===========
Gate                Position (um)    x0           x3
==================  ===============  ===========  ===========
Allocator           (133.8, 79.0)    215.6        156.2
Port 0              (155.9, 103.3)   209.3        161.8
Port 1              (161.3, 104.9)   209.9        163.1
Port 2              (164.6, 104.4)   210.0        163.8
Port 3              (82.6, 101.7)    223.8        170.0
Port 4              (79.9, 67.9)     220.5        168.6
Port 5              (96.0, 66.0)     217.4        165.7
Port 6              (191.3, 81.1)    212.1        164.7
Port 7              (196.3, 69.3)    213.2        168.4
==================  ===============  ===========  ===========

Clock check
-----------

x4 is the whole tree stage of da5166a on p5's placed database, on 4
threads, with a copy of its database also written before timing repair. It
took 93 minutes beside other runs. The clock check on its database and on
c14's is given in the following table, at the slow corner with placement
estimates. Timing repair leaves the clock cells alone, since the stage
marks them dont_touch first, and the check gave the same trunk figures on
the copy before repair.

=====================================  ===============  ===============  ===========
Figure                                 c14              x4               Limit
=====================================  ===============  ===============  ===========
Trunk latency at the gates (ps)        209.3 to 223.8   156.2 to 170.0   200
Trunk spread (ps)                      14.5             13.8             25
clk_core insertion, skew (ps)          516.8, 124.6     460.9, 119.0     350, 80
clk_gl insertion, skew (ps)            336.7, 63.1      336.7, 63.1      350, 80
clk_ring insertion, skew (ps)          181.5, 11.2      181.5, 11.2      350, 80
Gated share                            94.1%            94.1%            90% or more
=====================================  ===============  ===============  ===========

The earlier trunk brings every clk_core tree forward with it. The stage's
own report put the means of the gates' registers at 356.0 to 404.2 ps
before its tree balance, against 407.0 to 450.8 ps in c14. The stage's
timing and size are given in the following table, at the slow corner with
placement estimates. Hold is the worst over both corners.

=====================================  ===================  ===================
Figure                                 c14                  x4
=====================================  ===================  ===================
clk_core WNS / TNS, tree built (ps)    -325.6 / -23,886.0   -309.2 / -28,088.1
clk_core WNS / TNS, repaired (ps)      -5.4 / -46.6         -8.0 / -67.8
Hold WNS (ps)                          -0.5                 -0.5
Hold buffers                           9,242                8,876
Port registers over 50 ps off          27                   21
Cells, SLVT, utilization               146,069, 3.4%,       145,676, 3.2%,
                                       51.0%                50.9%
=====================================  ===================  ===================

Not checked
-----------

* The new trunk was not routed. The estimate read the long centre net 10
  to 17 ps slower than the extraction in c13 and c14. The branch wires are
  now driven by their own buffers, and the routed figures are not known.
* The balance by the deficit placed cells only in x2, on the old branch
  placement, and only at placement estimates. Its measurement costs six
  parasitic estimates and timing updates a round, and x2 took 9.5 and
  10.8 minutes against 5.3 for x0 beside other runs. Ports 0 to 2, 13.5 to
  14.4 ps early, are left as they are, since the smallest cell takes 18.0
  ps there.
* The ten branch buffers and the centre buffer stand within about 2 um of
  each other. Routing at the centre was not looked at.
* The specification's trunk plan describes d8's trunk, with the branch
  buffers at the gates and balance buffers after them, and was not
  changed.
* Setup after repair misses by 8.0 ps in x4, against 5.4 ps in c14, and
  hold by 0.5 ps in both. Neither was traced.
* The trials and x4 ran on 4 threads, c14 on 12.

Gate Copies on Main's Trunk
===========================

Run
---

x5 is the tree stage of 058af4e on p5's placed database, on 6 threads. It
puts t5's gate copies on x4's trunk. As in t5, each gate is copied for up
to eight compact groups of its registers, the copies and the taps stand
within 75 um of the hub with spines on to their groups, the clock cells are
SLVT, and the enable nets are repaired once the copies are placed. The six
region branches now have their buffers at the start of their step, as the
branches of x4 do, so each branch buffer stands at the centre and drives
its own wire to the leaf buffers of its region. The trunk is balanced by
the deficit as in x4, in SLVT cells and with x4's tolerance of 12 ps. t5's
tolerance of 20 ps only kept the fixed BUFx2 from chasing the latest gate
upward, which the deficit balance no longer does. A leaf net of the trunk
feeds several gates, so every probe and balance cell is put in front of
one clock pin and not in front of the whole net. The spines are as in t5.

Before the balance the latest gate was reached at 193.2 ps, 6.7 ps earlier
than in t5, but the gates spread by 30.6 ps against 11.9 ps. The SLVT cells
took 14.6 to 24.8 ps at the early gates, and the balance placed 24 cells in
one round:

::

   clock_tree: balance round 0, regions.allocator_gate.icg_copy_7 30.6 ps early, BUFx6f and BUFx3 for 31.3 ps
   clock_tree: balance round 0, latest gate 193.2 ps, spread 30.6 ps, 24 cells placed
   clock_tree: balance round 1, latest gate 195.6 ps, spread 16.3 ps, balanced

Results
-------

The clock check on x5's database and the stage's own timing and size are
given in the following table against x4 and t5, at the slow corner with
placement estimates. Hold is the worst over both corners. The clock-pin
slew is the worst at a register clock pin at the slow corner, read with
t5's probe, which was run on x4's database for this record.

=====================================  ===================  ===================  ===================  ===========
Figure                                 x4                   t5                   x5                   Limit
=====================================  ===================  ===================  ===================  ===========
Trunk latency at the gates (ps)        156.2 to 170.0       188.0 to 199.9       179.3 to 195.6       200
Trunk spread (ps)                      13.8                 11.9                 16.3                 25
clk_core insertion, skew (ps)          460.9, 119.0         416.8, 56.1          406.7, 64.5          350, 80
clk_gl insertion, skew (ps)            336.7, 63.1          302.1, 70.6          302.1, 70.6          350, 80
clk_ring insertion, skew (ps)          181.5, 11.2          156.8, 9.8           156.8, 9.8           350, 80
clk_core WNS / TNS, tree built (ps)    -309.2 / -28,088.1   -375.9 / -33,014.2   -381.4 / -32,906.4   .
clk_core WNS / TNS, repaired (ps)      -8.0 / -67.8         -19.9 / -79.1        -3.1 / -9.5          0
Hold WNS (ps)                          -0.5                 +2.5                 +2.5                 0
Hold buffers                           8,876                7,294                7,773                .
Port registers over 50 ps off          21                   0                    0                    .
Clock-pin slew (ps), pins over 60 ps   110.3, 13            65.1, 6              65.1, 6              .
Cells                                  145,676              144,798              145,276              .
SLVT share                             3.2%                 4.6%                 4.8%                 25%
Clock gate cells on clk_core           9                    72                   72                   .
Stage time (min), threads              93, 4                59, 4                72, 6                .
=====================================  ===================  ===================  ===================  ===========

Against t5, x5 takes clk_core's insertion delay from 416.8 to 406.7 ps and
the latest gate from 199.9 to 195.6 ps, and setup after repair from -19.9
to -3.1 ps. Its skew rises from 56.1 to 64.5 ps, since the earliest sink,
now an allocator register, comes 18.6 ps earlier. The latest sinks are
register files of port 4, where t5's were those of port 3:

::

   sinks clk_core late   406.7 input_ports[4].port.link_side.queue_high.macro/rclk
   sinks clk_core early  342.2 allocation.ovc_busy[4]_reg/CLK

Against x4, x5 gives clk_core 54.2 ps less insertion delay and 54.5 ps
less skew, with a trunk 25.6 ps later and 1,103 fewer hold buffers. The
check's only fault in x5 is clk_core's insertion delay.

Not checked
-----------

* The spread of 30.6 ps before the balance came from one gate, the
  allocator's copy 7. The next earliest gate was 18.5 ps behind, within
  the stage's goal of 20 ps, but once the goal is missed every gate more
  than 12 ps early gets a cell, so 23 gates got one.
* Why the earliest sink comes earlier than in t5 was not traced.
* Setup repair ended at -21.4 ps with the reconvergence credit off. x5
  ran on 6 threads and t5 and x4 on 4, and runs repeat only at a fixed
  thread count, so part of the gain in setup may come from the thread
  count.
* The spines keep t5's placement, with the gate driving the wire of the
  first step. Branch buffers at the start of the step were not tried on
  the spines.
* No global route, detailed route or sign-off was run on x5, and the
  trunk's margin is 4.4 ps at the placement estimate. The clock check's
  fault case was not run on x5's database.
* The specification's trunk plan and the design review still describe
  nine gates, as the section Gate Copies on p5 notes.

Architecture review
-------------------

The gate copies were reviewed against the requirements and the plan by a
reviewer who had no part in them, before any merge. The change is not
allowed as written. The requirements give clk_core nine regional clock
gates, each in its own port region, with the trunk target at those gates'
clock pins, and copies held within 75 um of the hub cannot stand in the
regions of ports 3, 4 and 5. The copies move about 67 ps of distribution
below the gates (t3 to t4), where neither the trunk target nor the trunk
plan measures it, and each enable then fans out to eight copies (t5's
worst copy enable missed by 3.1 ps before the tree stage's final repair).
The review also found that the branch's ECO gate swap and setup cloning
would split a gate's copies across Vt or enable nets, that a port's
registers no longer share one tree, and that the trunk plan of the
hand-off lists no spines. Its adoption needs a change of the plan first,
defining a gate family, where the trunk ends for a copy and the enable's
fan-out budget, and then a review of that plan change.

The flow change stays on branch gate-copy-work and is not merged. Main
takes SLVT clock buffers on the nine gates' trees instead (run x6), which
the review named as the missing control.

SLVT Clock Buffers
==================

x6 is the tree stage of 0e7dacf on p5's placed database, on 6 threads. It
is x4's flow with every clock buffer that the stage places in SLVT: the
trunk and branch buffers, the balance cells, the tree buffers and the
port registers' buffers. The nine gates stay RVT. It is the control that
the review of the gate copies asked for, since SLVT cells had only been
tried together with copies (t3).

The stage's own figures and the clock check on its database are given in
the following table against x4, at the slow corner with placement
estimates. x4's figures are repeated by c15.

=====================================  ===================  ===================  ===========
Figure                                 x4                   x6                   Limit
=====================================  ===================  ===================  ===========
Trunk latency at the gates (ps)        156.2 to 170.0       134.9 to 148.1       200
Trunk spread (ps)                      13.8                 13.1                 25
clk_core register arrivals (ps)        317.1 to 428.1       282.2 to 383.1       .
clk_core insertion, skew (ps)          460.9, 119.0         411.8, 127.0         350, 80
clk_gl insertion, skew (ps)            336.7, 63.1          301.9, 70.5          350, 80
clk_ring insertion, skew (ps)          181.5, 11.2          156.8, 9.7           350, 80
clk_core WNS / TNS, repaired (ps)      -8.0 / -67.8         +5.8 / 0.0           0
clk_gl WNS, repaired (ps)              +39.5                +21.3                0
Hold WNS (ps)                          -0.5                 -2.3                 0
Hold buffers                           8,876                6,842                .
Cells                                  145,676              143,615              .
SLVT share                             3.2%                 4.4%                 25%
Gated share                            94.1%                94.1%                90%
Stage time (min), threads              93, 4                80, 6                .
=====================================  ===================  ===================  ===========

SLVT buffers take 21.9 ps off the latest gate and 48.7 ps off clk_core's
insertion delay. clk_core meets setup after the stage's repair for the
first time on p5, and hold repair places 2,034 fewer buffers. The skew
over all sinks rises by 8.0 ps, although the register arrivals spread by
100.9 ps against 111.0 ps in x4. The check counts the register files'
clock pins as sinks, and they are the latest (411.8 ps, against 383.1 ps
for the latest register), while the earliest sink came 57.1 ps earlier
than in x4. Which sinks set the skew was not listed. The tree balance
stopped after one round with the root means within 19.4 ps (340.8 to
360.2 ps).

The global route of x6 (g10, on 4 threads) ends with no overflow and
clk_core at -15.1 / -108.4 ps, against -30.8 / -1,221.5 ps in g9, the
global route of c15. Its worst hold slack is -8.0 ps. Main takes the SLVT
clock buffers (217b20a), together with the ECO's clock-pin buffers. The
detailed route of x6 was not run.

Fourth Build (c16)
==================

The fourth build is a clean clone of main at 217b20a, with the synthesis
that keeps each flop's RTL name, the SLVT clock buffers and the SDC read
after the placement estimates, on 12 threads beside other runs. Its
placement p6 reads clk_core at -217.8 ps after global placement and at
-0.2 ps once placed (133,388 cells, 48.3% utilization). The tree stage
c16 took 73 minutes. Its figures and the clock check on its database are
given in the following table against x6, at the slow corner with
placement estimates.

=====================================  ===================  ===================  ===========
Figure                                 x6 (on p5)           c16 (on p6)          Limit
=====================================  ===================  ===================  ===========
Trunk latency at the gates (ps)        134.9 to 148.1       up to 147.4          200
Trunk spread (ps)                      13.1                 12.6                 25
clk_core insertion, skew (ps)          411.8, 127.0         407.8, 118.9         350, 80
clk_gl insertion, skew (ps)            301.9, 70.5          308.2, 79.8          350, 80
clk_ring insertion, skew (ps)          156.8, 9.7           155.5, 18.1          350, 80
clk_core WNS / TNS, repaired (ps)      +5.8 / 0.0           -9.9 / -9.9          0
clk_gl WNS, repaired (ps)              +21.3                +12.3                0
Hold WNS (ps)                          -2.3                 -5.5                 0
Hold buffers                           6,842                6,646                .
Port registers late by over 35 ps      0                    1                    .
Cells                                  143,615              142,511              .
SLVT share                             4.4%                 4.5%                 25%
=====================================  ===================  ===================  ===========

Its global route g11 took 11 minutes and ends with no overflow, clk_core
at -13.8 / -265.1 ps and the worst hold slack at -13.8 ps. Its detailed
route d11 ends with no violation after 7 rounds in 40.7 minutes.

clk_gl's skew of 79.8 ps leaves 0.2 ps against its limit at the placement
estimate. Only one port register came more than 35 ps late in c16, where
c15 had 46 and hung each on a buffer fed from a tree net far above it. In
e6 one such register, ``in_flit[7]`` of port 2, ended 98 um from its feed
(section Third Build, First Round of ECO Stage on the Routed Block).

Register File Clocks (m1 to m3)
===============================

clk_gl's skew on v3's final database is 85.0 ps against 80 ps. Its earliest
sinks are register files, not flops. A probe on v3's final database and
clock extraction (``build/probe/gl_macros.tcl``, not part of the flow) gave
the eight clk_gl register file pins 184.0 to 223.2 ps at SS, against
211.5 to 268.9 ps (mean 245.8 ps) for the 3,145 flops. The same probe on
c16's tree database, with placement estimates, gave 228.4 to 260.2 ps
against a flop mean of 281.1 ps, so the register files were early from
the tree stage on.

Each register file hangs on a buffer of its own beside the macro, fed from
the tree net whose arrival plus 0.5 ps/um of wire comes nearest the mean
arrival at the leaf buffers' inputs. That choice leaves out the delay of
the leaf buffer, which drives 16 flops, against the register file's own
buffer, which drives one pin.

Three tree-stage trials on p6 (the fourth build's placement), each on 4
threads, add a balance step after the port registers. It reads each
register file's arrival against the mean flop arrival of its clock and
moves the buffer to a better feed, or puts a delay buffer in front of it
where no feed is late enough:

* m1 moved the buffer's input to another feed. Ten buffers still moved in
  its fourth and last round, since the feed estimates and the measured
  arrival disagreed.
* m2 offset each feed's estimate by what it missed on the current feed.
  The clk_gl register files came within 10 ps of the mean, but the
  earliest flops of clk_gl and clk_core came 20 to 25 ps earlier than in
  c16 (231.7 to 211.4 ps, 269.4 to 244.9 ps). The long wire to each macro
  loaded the feed net itself, so a move changed that net's own flops.
* m3 (58a8237) feeds each register file's buffer through a head buffer
  beside the feed's driver, so the tree net carries a short stub, and the
  balance moves the head buffer.

The following table gives the tree stage's own figures (slow corner,
placement estimates; register file arrivals against the flop mean, read
the same way).

=====================================  ===================  ===================  ===========
Figure                                 c16                  m3                   Limit
=====================================  ===================  ===================  ===========
clk_gl flops (ps)                      231.7 to 289.9       214.5 to 274.9       .
clk_gl register files (ps)             228.4 to 260.2       261.0 to 279.7       .
clk_gl flop mean for the balance (ps)  281.1                269.9                .
clk_core flops (ps)                    269.4 to 379.1       264.4 to 370.3       .
clk_core flop skew (ps)                109.7                105.8                80
clk_core register files (ps)           .                    327.8 to 354.6       .
Trunk latency, spread (ps)             up to 147.4, 12.6    up to 147.4, 12.6    200, 25
=====================================  ===================  ===================  ===========

c16's register file figures come from the probe, the others from the
stage's log. m3 was not routed, so its effect on the final database has not
been measured.

Registers on Branch Nets (m4)
=============================

s14, the whole sign-off of v3, failed one clock pin at TT:
``input_ports[2].port.link_side.in_flit[6]_reg`` at 79.7 ps of clock-pin
slew against 60 ps. The tree builder hung that register straight on
``clknet_4_5_0_input_ports[2].port.clk``, a branch net that feeds seven
leaf buffers, 68 um from the net's driver, and it stays there from c16 to
the final database. The first ECO round once gave such registers a buffer
of their own, which rerouted the branch net and broke hold (e8), so the
fix belongs to the tree stage.

The stage now gives every register on a net that feeds tree buffers a
BUFx4 of its own beside it, on the same net (a18f4ea). m4 ran the stage
with this step and m3's balance on p6, on 4 threads. It found 23 such
registers, among them in_flit[6] of port 2 and ``glb1_tx_flit[28]_reg``,
the earliest clk_gl flop on v3 (211.5 ps against a mean of 245.8 ps).

c17 is the same tree stage in the fifth build, a clean clone of main at
452c3a1 with the fourth build's stages up to the placement, on 8 threads.
It found the same 23 registers. The buffers took away the outliers at both
ends of the flop arrivals, as the following table gives from the stage's
log (slow corner, placement estimates, flops only, before the stage's
repair).

=====================================  ===================  ===================  ===========
Figure                                 c16                  c17                  Limit
=====================================  ===================  ===================  ===========
clk_core flops (ps)                    269.4 to 379.1       278.7 to 363.9       .
clk_core flop skew (ps)                109.7                85.2                 80
clk_gl flops (ps)                      231.7 to 289.9       237.9 to 274.9       .
clk_gl flop skew (ps)                  58.3                 37.0                 80
clk_ring flop skew (ps)                17.1                 17.1                 80
Trunk latency, spread (ps)             up to 147.4, 12.6    up to 147.4, 12.6    200, 25
=====================================  ===================  ===================  ===========

The fifth build takes c17 with the ECO change of section Detoured Long
Nets (v4) in ECO Stage on the Routed Block.
