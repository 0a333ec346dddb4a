=================================
ECO Stage on the Routed Block
=================================

.. sectnum::

Stage
=====

The ECO stage repairs timing and design rules on the routed block with
extracted parasitics and routes the block again. It runs as two OpenROAD
sessions behind ``make eco``. flow/eco.tcl reads routed.odb, extracts it,
repairs slew, capacitance, hold and setup, legalizes the new and resized
cells with every other cell locked, destroys the wires of the nets whose
pins changed and routes them globally, which updates their guides. It
writes eco_global_route.odb. flow/eco_route.tcl then destroys every signal
wire, routes the block in detail from the guides, extracts again and
writes eco.odb.

A second round (``make eco2``, flow/eco2.tcl) reads eco.odb with the
extraction that the first round's route wrote, and repairs what that
route left. It upsizes the drivers of nets with slew misses that
repair_design passes by, repairs hold with 5 ps more margin than the flow's
and setup by sizing. The first round's flow/eco_route.tcl then routes it in
the build folder eco2/. The final stage reads eco2/eco.odb and places fill
and decap.

All runs below used 3 threads. The development runs used d4's routed
database (RTL before the freeze) or trial 6's repaired copy of it. e1 used
d7, the detailed route of g2 on the frozen RTL, copied from
its build folder after it finished with 0 markers.

Incremental Global Route
========================

Run 2 of the earlier stage rerouted 13,108 nets of trial 6 and was still
in FastRoute's maze routing after 33 minutes. Its log shows nothing past
``rerouting 13108 nets`` because the router silences its rounds in an
incremental session. The rounds were read with a debugger breakpoint on
the maze router (q2), which showed round 6 with a search window of 75
gcells, then 85, 95 and so on, about 80 s a round and rising, although
``-congestion_iterations`` was 1 or 3.

The cause is that the router takes the number of rounds and the
congestion rule from the call that starts the incremental session.
``global_route -start_incremental`` without options sets the default of
50 rounds, and ``-end_incremental`` does not change it. Each round widens
the window by 10 gcells. The changed nets sit where the unchanged wires
already fill the tracks, so the overflow never reaches zero and every
round is run. The stage now passes ``-congestion_iterations 3
-allow_congestion`` to the starting call as well.

The following table gives the trials.

=====  ===============================  ========  ===========  =========  ==========
Run    Database and change              Nets      Rounds       Time       Overflow
=====  ===============================  ========  ===========  =========  ==========
q0     d4, 200 cells moved 0.54 um      75        50 (start)   0.2 s      0
q1     d4, 2,000 cells moved 5.4 um     6,980     50 (start)   146 s      147
run 2  trial 6, repaired                13,108    50 (start)   > 33 min   stopped
q2     trial 6, 1 or 3 at end only      13,108    50 (start)   > 8 min    stopped
q3     trial 6, 3 at start              13,108    3            44 s       188,737
e1     d7, repaired                     697       3            < 1 min    1
=====  ===============================  ========  ===========  =========  ==========

q3's overflow counts the changed nets against what the unchanged wires
leave, in d4's congested crossbar, and would have to be settled by the
detailed router. On d7 the global route of e1 ended with one overflow.

Detailed Route
==============

A plain ``detailed_route`` on the routed block rips up and reroutes every
net in its first round, whatever has changed. On d4 with 689 nets changed
(q4) the first round reached 10% of the die after 6 min 51 s at 11.9 GB,
which puts the round alone at about an hour on 3 threads. The following
ways to route only the changed nets were tried.

=====  ====================================================  =====================================
Run    Method                                                Result
=====  ====================================================  =====================================
q4     plain route, ``-no_pin_access``                       10% after 6 min 51 s, stopped
q5     single step with the router's rip-up mode 3           no faster than q4, stopped
q6     unchanged nets set special with their own wires       DRT-0053, 18.4 GB, stopped
q7     second ``detailed_route`` in the same session         design read and pin access again
q8     unchanged nets held as special wires                  DRT-0218 on the held nets' guides
e1     held as special wires, guides set aside               10% in 45 s, killed at 13.8 GB
=====  ====================================================  =====================================

The held nets keep their wire detached and their guides in a list, while
a special wire with one box for each segment and via stands in for them.
On d7 this took 30 to 41 s for 141,819 nets and 3,365,545 boxes, and
putting the wires back took 2 s. The router then skips the pins of held
nets in pin access (q8: 10 min of CPU time against 36 for the whole
block). In e1 pin access took 7 min 45 s, and the first round covered 10%
of the die in 45 s with no markers, but memory rose by about 0.7 GB every
8 s from 7.6 GB. The run was killed by the 13.5 GB guard of these
trials. It rose the same way with MALLOC_ARENA_MAX=2 (e1, second route
session) and with a worker size of 3 gcells in place of 7 (third route
session), so neither the allocator's arenas nor the worker size set it.
d7's own detailed route peaked at 26.4 GB on 12 threads. A fourth route
session with jemalloc was killed by the kernel during track
assignment at 8.8 GB, when the machine as a whole ran out of memory, and
a fifth, again with jemalloc, reached 10.7 GB at 10% of the first round
and was killed by the guard at 13.7 GB.

No route session finished, so the stage has not yet written eco.odb on
any database, and its run time is known only in part. The repair session
reached legalization after 28.7 min, and the route session reached its
first round after 9 min (0.7 min to hold the nets, 7.8 min of pin access
and 16 s of track assignment).

Run e1
======

e1's repair session ran on d7's routed.odb for 30.2 min with a peak of
8.2 GB and stopped in legalization on DPL-0011, because hold31954 and its
neighbour already abut in the routed placement and the crossbar padding
made the check count it. New and resized cells now get the padding
instead. The stage was taken up again from its repaired database, which
it writes before legalizing, with the cells of d7 as the reference.

The following table gives e1's figures. d7's column is on its extracted
parasitics, and the repaired column keeps them for unchanged nets and
uses placement estimates for the changed ones.

====================================  ==========  ==============
Figure                                d7          after repair
====================================  ==========  ==============
Setup WNS, slow (ps)                  -26.8       +9.6
Hold WNS, fast (ps)                   -11.8       +5.0
Hold WNS, slow (ps)                   -2.6        +13.2
Max slew misses, slow / fast          690 / 174   58 / 53
Max capacitance misses, slow / fast   0 / 0       0 / 0
Detailed route markers                0           not routed
====================================  ==========  ==============

The repair added 536 cells, among them 100 buffers from repair_design
and 432 hold buffers, resized 88 and swapped the Vt of 162. Legalization
moved 66 cells, and 920 nets with changed pins lost their wires beside
the 536 new nets. The repair took 28.7 min, of which hold repair took
15.2 min for 428 buffers, since each endpoint's repair searches the
whole block's required times again.

Lines from the repair session:

::

   eco_before: slow setup WNS    -26.8 ps  hold WNS     -2.6 ps
   eco_before: fast setup WNS    196.8 ps  hold WNS    -11.8 ps
   [INFO RSZ-0032] Inserted 428 hold buffers.
   [INFO RSZ-0051] Resized 235 instances: 67 up, 0 up match, 0 down, 168 VT
   eco_setup: slow setup WNS      9.6 ps  hold WNS     13.2 ps
   eco_setup: fast setup WNS    208.6 ps  hold WNS      5.0 ps

Run e2 on d8
============

e2 ran the stage on d8's routed database (the release layout of 1.0,
copied from the release build) on 12 threads, with no other large run
beside the last of its route sessions. Its trials:

=====  ==============================================  =========================================
Run    Change                                          Result
=====  ==============================================  =========================================
e2a    repair as in e1 (setup without reconvergence    setup -40.0 to -82.5 ps after repair;
       credit), route with held nets                   route killed for memory beside s5
e2b    setup repair with the credit, route with held   91 markers from round 6 on; memory 22 to
       nets, first attempts stopped after 10 rounds    46 GB in a stubborn-tile round, killed
e2c    route from the repaired guides with the         6,987,028 markers in round 0, crash
       unchanged wires kept
e2d    every signal wire destroyed, route from the     0 markers after 11 rounds, 46.6 min
       guides
=====  ==============================================  =========================================

Without the reconvergence credit 425 endpoints read as failing against
83 at sign-off, and the repair slowed a clock gate's enable path
(regions.port_region[3].gate.icg/ENA) to -98.9 ps while it chased the
others. The stage now repairs setup with the credit on. With the credit,
setup after repair still read -82.6 ps on the same endpoint. Read again
with d8's extracted parasitics on every net that existed before (the new
nets without wire), that endpoint was at -5.0 ps, so the -82.6 ps came
from the placement estimates that the repair gives to every net of a
changed cell.

The repair session of e2b, which e2d routed, took 17.5 min with a peak of
8.8 GB. The stage counted 663 new cells, while repair_design reported
157 buffers in 150 nets and the two hold passes 144 buffers. The
difference was not traced. It resized 46 cells, swapped the Vt of 35 and
moved 34 by legalization, and 821 nets with changed pins lost their
wires. The route session took
52.0 min with a peak of 26.4 GB, so the stage took about 70 minutes.

The route's rounds:

::

   61031  12886  10038  336  21  2  2  1  1  1  0

The following table gives d8 before the stage and e2d after it, each on
its own extraction by the stage.

====================================  ==========  ==========
Figure                                d8          e2d
====================================  ==========  ==========
Setup WNS, slow (ps)                  -40.0       -11.7
Setup TNS, clk_core, slow (ps)        .           -61.0
Hold WNS, fast (ps)                   -11.1       +2.2
Hold WNS, slow (ps)                   -8.1        +16.7
Max slew misses, slow / fast          893 / 102   74 / 13
Max capacitance misses                0           0
Detailed route markers                0           0
Cells                                 141,167     141,830
SLVT share                            2.7%        2.7%
====================================  ==========  ==========

Open Items
==========

The following items are open.

* Setup stays at -11.7 ps and 74 slew misses at the slow corner after one
  round. A second round on e2d's database was not run.
* The aim of 45 minutes for the stage is not met: the route session
  reroutes the whole block (46.6 min), since neither holding the
  unchanged nets nor keeping their wires gave a route that ended.
* 58 slew misses at the slow corner and 53 at the fast one were left by
  repair_design in e1, and 8 and 4 in e2 before the route. They were not
  traced.

Sign-off of e2d
===============

e2d's final database (fill and decap by the final stage, GDS by the flow's
stream-out) was signed off as run s6 with ``signoff run`` on the frozen
RTL's checkout, without ``--record``, since it is not a clean-clone run.
It had not finished when the session ended, after 2.5 hours beside a
placement and a tree stage on 12 threads. It had printed lock, size,
structure, design, equiv, grid, rtl, placement, crossings, macros, drc,
lvs, power, parasitics and corners as passing, bench, coverage, mutants
and gatesim open on line_rate and fair_share (the frozen RTL), and
electrical and slack open. ir, clocks, constrained, exceptions, sdc and
routing were not printed. Its slack check passes 35 of 36 items. Every hold item passes in both
modes at every corner, and setup misses only at SS:

::

   fail setup/func/SS: -0.011689 ns (at least 0), allocation.match_out_valid[6]_reg/QN
   to regions.port_region[3].gate.icg/ENA; 15 of 43551 endpoints miss, by 0.06095 ns in all

The worst path is a clock gate's enable. It leaves the allocator's match
flag at a clock arrival of 419 ps and passes seven levels of OR gates and
five buffers and inverters to the gate, whose clock pin is on the trunk
at 152 ps and whose RVT setup time is 66 ps. The repair sized cells only,
so this path needs buffering, a faster gate or a change of the enable's
logic.

The following table gives the sign-off's figures before and after the
stage. Hold is the worst over both modes.

====================================  ======================  ======================
Figure                                s5 (d8)                 s6 (e2d)
====================================  ======================  ======================
Setup, func, SS                       -40.0 ps, 83 endpoints  -11.7 ps, 15 endpoints
Hold, SS / TT / FF (ps)               -12.1 / -8.6 / -11.3    +16.7 / +9.7 / +2.2
Slew misses, SS / TT / FF             893 / 133 / 102         74 / 8 / 13
Worst slew, SS                        0.583 ns                0.373 ns
Router markers, DRC, LVS              0, pass, pass           0, pass, pass
====================================  ======================  ======================

The project's checks on e2d's final database pass the floorplan and scan
check, the scan shift of all eight chains and the four-state run. The
clock check gives clk_core 483.8 ps of insertion delay and 125.7 ps of
skew (both fail, as on d8), clk_gl 274.2 and 77.1 ps, clk_ring 165.9 and
38.3 ps, and trunk latency 176.6 to 197.0 ps with a spread of 20.4 ps,
since the stage reroutes the clock nets with the rest.

Run e3 on d8: slew margin and clock gate Vt
===========================================

s6 left 74 slew misses at SS on 9 nets. Their drivers were placement
buffers and scan flops that the repair had not touched (``place21320``, a
BUFx2 driving 10 pins, and ``flit_data[186]_reg`` driving 9, for
example). The repair had read 8 misses on estimates, and the route that
followed rebuilt every signal net, so nets that had passed on their old
routes missed on their new ones by up to 16%. repair_design now runs with
a slew and capacitance margin of 20%.

The setup miss of s6 is the enable of port 3's clock gate. The gates are
instantiated in RVT, whose enable setup at SS is 60 to 68 ps against 44 to
55 ps in LVT, the flow's clock Vt, and repair passes them by as dont_touch.
The stage now swaps a gate to LVT when its enable slack is less than 20 ps,
before the hold repair, so that hold sees the gate's earlier clock (its
clock-to-output is about 6 ps shorter).

e3 is the repair session of the changed stage on d8's routed database, on
4 threads beside a tree stage. Its route was not run, since it would have
run beside the release build's detailed route, and the two take 26 GB
each. The figures below are the stage's own, on extracted parasitics for
unchanged nets and estimates for changed ones.

The following table compares the repair sessions of e2 and e3.

================================  ==================  ==================
Figure after the repair session   e2 (d8)             e3 (d8)
================================  ==================  ==================
Slew misses, slow / fast          8 / 4               0 / 0
Setup WNS, slow                   -82.6 ps            0.0 ps
Hold WNS, slow / fast             +13.4 / +5.0 ps     +9.0 / +5.0 ps
New cells, resized, Vt swapped    663, 46, 35         974, 133, 38
Clock gates to LVT                none                port 3 (-5.0 ps),
                                                      port 4 (+4.6 ps)
Session time, peak memory         17.5 min, 8.8 GB    33.8 min, 8.8 GB
================================  ==================  ==================

repair_design with the margin found 434 nets, resized 126 cells and added
446 buffers in 403 nets. Setup at SS read -23.5 ps after it, against
-40.0 ps before, since the new buffers also sped up long nets on failing
paths. The setup figure of e2 was an artifact of estimates on the changed
nets (s6 read -11.7 ps on the routed result), so e3's 0.0 ps is judged only
once routed. e3's session time includes CPU contention with the tree stage.

Registers on clock branch nets
==============================

The two clock pins over 60 ps of slew at TT in s5 belong to registers that
the tree builder connected to branch nets, which also drive the next level
of buffers. ``flit_data[969]_reg`` hangs on the level-3 net of the egress
FIFO's write clock with 12 leaf buffers over 37 by 33 um, at the net's far
end. The stage now moves every register whose clock slew at SS exceeds
50 ps to the nearest buffer that its net drives. On d8's routed database
(e3's input, with its extraction) six registers qualified, as listed in the
following table. The slew after the move is an estimate, since the moved
pins are not routed until the route session.

================================================================  ==========  ==========
Register                                                          Slew at SS  After move
================================================================  ==========  ==========
``flit_data[969]_reg``                                            76.7 ps     20.9 ps
``input_ports[2].port.link_side.route.valiant_port[2]_reg``       73.6 ps     20.3 ps
``input_ports[0].port.link_side.route.minimal_costs[20]_reg``     66.0 ps     19.9 ps
``lnk4_rx_credit[2]_reg``                                         62.5 ps     19.9 ps
``global_channels[0].ingress.read_pointer_sync.meta[1]_reg``      54.0 ps     14.7 ps
``input_ports[3].port.link_side.route.vc_copy.copy_bit[0].flop``  51.7 ps     15.9 ps
================================================================  ==========  ==========

The step was run on its own in a session on that database. It has not yet
run inside a whole ECO stage or been signed off.

Run e4 on d9
============

e4 is the stage as merged at eda5b33 (slew margin, clock gate Vt, registers
off branch nets) on d9, the routed layout of main's second release build,
run by ``make gds`` in that clean clone on 12 threads. The repair session's
figures are given in the following table, on d9's extraction for unchanged
nets and estimates for changed ones.

=============================  ==============  ===========================
Step                           Setup WNS, SS   Hold WNS SS / FF, slew SS
=============================  ==============  ===========================
Before (d9 extracted)          -54.5 ps        -2.2 / -11.4 ps, 1,079
repair_design, 20% margin      -25.1 ps        -2.2 / -11.4 ps, 8
Five gates to LVT              -25.1 ps        -8.7 / -13.5 ps, 8
14 registers off branch nets   -25.1 ps        -8.7 / -13.5 ps, 8
Hold repair                    -25.1 ps        +9.6 / +5.0 ps, 8
Setup repair, hold again       +0.3 ps         +9.6 / +5.0 ps, 8
=============================  ==============  ===========================

repair_design found 478 slew misses and one capacitance miss, resized 152
cells and added 446 buffers in 426 nets. The gates of ports 0, 1, 2, 4 and
5 took LVT, with enable slack from -11.4 to +13.5 ps. Their earlier clocks
took hold at SS from -2.2 to -8.7 ps before the hold repair, which added
383 buffers on 367 endpoints. The 14 registers moved off branch nets had
clock slews of 51.7 to 95.4 ps at SS, the worst
``input_ports[4].port.link_side.queue_high.wdata[39]_reg``. Setup repair
resized 102 cells (69 of them Vt swaps) and swapped pins on 15. In all 832
cells are new, 180 resized and 103 moved by legalization, and 1,376 nets
lost their wires.

The repair session took 92.8 min with a peak of 10.1 GB, against 17.5 min
for e2 on d8. Hold repair took about 15 min and setup repair about 68 min,
most of it in the timer's required-time updates after each move, with the
reconvergence credit on. scripts/timer_cost.tcl times 40 updates of the
worst setup slack after Vt swaps of 20 NAND2 cells, on a routed database
with its extraction. Run on 4 threads beside e4's route session, it gave
220 ms an update with the credit and 26 ms without on d9, and 96 and 14
ms on d8. The credit costs a factor of seven or eight on both, and d9
costs about twice d8, which does not account for the whole difference in
repair time. The cost of the moves in the allocator's cones, where the
repair works, was not measured.

The route session destroyed the wires of all 146,325 signal nets and
routed them again from the repaired guides in 37.6 min, ending with 0
markers after 8 rounds, and took 41.9 min with a peak of 26.5 GB. The
rounds:

::

   45151  10513  8562  343  7  2  2  0

The following table gives d9 before the stage and e4 after it, each on its
own extraction by the stage.

====================================  ============  ============
Figure                                d9            e4
====================================  ============  ============
Setup WNS, slow (ps)                  -54.5         -7.3
Setup TNS, clk_core, slow (ps)        .             -34.5
Hold WNS, slow (ps)                   -2.2          -13.1
Hold WNS, fast (ps)                   -11.4         -39.4
Max slew misses, slow / fast          1,079 / 153   8 / 4
Max capacitance misses                1             0
Detailed route markers                0             0
Cells                                 146,069       146,901
====================================  ============  ============

Hold is worse after the stage. The worst path at the fast corner runs from
``lnk2_rx_flit[7]`` into ``input_ports[2].port.link_side.in_flit[7]_reg``,
one of the 14 registers that the stage moved off a branch net:

::

   Startpoint: lnk2_rx_flit[7] (input port clocked by clk_core)
   Endpoint: input_ports[2].port.link_side.in_flit[7]_reg
    319.0  319.0   clock network delay (propagated)
          -39.4   slack (VIOLATED)

Its clock now arrives 319.0 ps after the edge at FF, against 221.2 ps for
the port's reference, and the hold repair before the route had read this
endpoint as met on estimates. The other four reported misses are
``in_vc[0]`` of the same port (-20.8 ps), two link credit inputs into
``allocation.return_vc`` (-19.6 and -17.1 ps) and the hop from
``in_flit[6]`` into the moved ``in_flit[7]`` (-14.9 ps). The move is
therefore wrong for port registers, whose clock must stay within 50 ps of
the mean, and the arrival of a moved register's new leaf was not checked
against its neighbours. Neither cause has been traced further, and e4's
final database has not been signed off.

The project's clock check (``make check-clocks`` on e4's final database,
extracted, slow corner) gives clk_core 486.4 ps of insertion delay and
123.9 ps of skew, clk_gl 315.1 and 72.0 ps and clk_ring 171.2 and 11.7 ps.
The trunk reaches the gates at 200.8 to 208.9 ps with a spread of 8.1 ps,
so trunk latency now fails on all nine gates (limit 200 ps), where d8's
final database read 177.5 to 197.5 ps. The tree stage c14 already read
209.3 to 223.8 ps on estimates. The gated share is 94.1% and the SLVT
share 3.4%. The cause of the later trunk has not been traced.


Sign-off s7 on e4
=================

s7 is ``signoff run --only slack,electrical,clocks`` on e4's final
database, in a clean clone at 6d6c540 with the second release build's
synthesized netlist and GDS. Its slack and slew items set against the
stage's own extraction of e4 in the following table.

=================================  ==================  ==================
Figure                             e4, own extraction  s7, sign-off
=================================  ==================  ==================
Setup WNS, SS                      -7.3 ps             -7.3 ps (14 endpoints)
Hold WNS, SS                       -13.1 ps            -3.9 ps (2 endpoints)
Hold WNS, TT                       .                   -13.2 ps (2 endpoints)
Hold WNS, FF                       -39.4 ps            -30.6 ps (20 endpoints)
Slew misses, SS / TT / FF          8 / . / 4           8 / 6 / 4
=================================  ==================  ==================

Setup and slew agree exactly, and the stage reads hold about 9 ps worse
than sign-off at SS and FF. The eight slew misses at SS are the loads of
one net (``net24420``, 34 fF of extracted capacitance) that a BUFx5 drives.
Each load is 12 to 25 ps over the 320 ps limit while the driver's own
output is within it, and repair_design passed the net by in both e4 and
the first step of e5.

Run e5, Second Round on e4
==========================

e5 is the second round (``make eco2`` at 62ec5b0) on e4's routed database,
in the same clone on 12 threads. It reads e4's own extraction, so its
starting figures are e4's. The following table gives the repair session's
steps.

=================================  ==============  ===========================
Step                               Setup WNS, SS   Hold WNS SS / FF, slew SS
=================================  ==============  ===========================
Before (e4 extracted)              -7.3 ps         -13.1 / -39.4 ps, 8
repair_design, 20% margin          -7.3 ps         -13.1 / -39.4 ps, 8
Driver of net24420 to BUFx16f      -7.3 ps         -13.1 / -39.4 ps, 0
Hold repair, 10 ps margin          -12.8 ps        +15.7 / +10.0 ps, 0
Setup repair, hold again           +0.2 ps         +15.7 / +10.0 ps, 0
=================================  ==============  ===========================

Hold repair found 1,650 endpoints under its 10 ps margin. The database
after the session holds 1,703 new hold buffers (RSZ-0032 printed 484 and
4), 35 buffers from repair_design and 16 resized cells. Hold repair took
71.6 minutes of the 89.5-minute session, with a peak of 10.2 GB. The
margin was set before s7 read hold 9 ps better than the stage's extraction
of e4. s8 read hold at FF on e5 the same as the stage did (+6.7 ps), so the
two runs do not settle whether a smaller margin would serve.

The route session rerouted all 146,953 signal nets in 37.2 minutes with 0
markers left, and took 41.5 minutes with a peak of 26.4 GB. The following
table compares e4 and e5, each on its own extraction by the stage.

====================================  ============  ============
Figure                                e4            e5
====================================  ============  ============
Setup WNS, slow (ps)                  -7.3          -4.5
Setup TNS, clk_core, slow (ps)        -34.5         -9.0
Hold WNS, slow (ps)                   -13.1         +13.7
Hold WNS, fast (ps)                   -39.4         +6.7
Max slew misses, slow / fast          8 / 4         2 / 0
Max capacitance misses                0             0
Detailed route markers                0             0
Cells                                 146,901       148,639
====================================  ============  ============

Five endpoints miss setup after the route, the worst
``allocation.skip_port[45]_reg`` to ``allocation.match_out_vc[13]_reg``
(-4.5 ps) and ``allocation.skip_port[41]_reg`` to
``allocation.match_out_vc[21]_reg`` (-2.1 ps). The repair had read them
as met on estimates for the hold buffers' nets. The two slew misses at SS
were not traced.

Sign-off s8 on e5, Unfinished
=============================

s8 is ``make signoff SIGNOFF_FLAGS=--record`` in the second release
build's clone at ddf6883 (branch release-2), which changed no stage input
after e5, so make rebuilt nothing. Its clock and SDC audits run one after
another on one thread, and the mode shift's audit at SS alone had run
for over 90 minutes when the session ended, so s8 gave no verdict and
recorded nothing. Its timing reports were complete and were read. The
following table sets them against the stage's own extraction of e5.

=================================  ==================  =====================
Figure                             e5, own extraction  s8 timing reports
=================================  ==================  =====================
Setup WNS, func, SS                -4.5 ps             -14.3 ps (5 endpoints)
Setup WNS, func, TT / FF           . / +192.8 ps       +112.0 / +182.3 ps
Hold WNS, func, SS                 +13.7 ps            +19.4 ps
Hold WNS, func, TT / FF            . / +6.7 ps         +13.8 / +6.7 ps
Slew misses, SS / TT / FF          2 / . / 0           3 / 0 / 0
=================================  ==================  =====================

All five setup misses in s8 run from ``lnk3_rx_vc`` into port 3's route
cost registers. The stage read the worst of them at -0.7 ps. The capture
clock is the same in both (1,337.2 ps after uncertainty), while the
input delay's reference clock reads 425.8 ps in s8 against 412.1 ps on
the stage's extraction:

::

   s8:   0.2230  ^ regions.port_region[5].gate.icg/GCLK
         0.4000    0.8258 v input external delay
        -0.0143   slack (VIOLATED)
   e5:   412.1   clock network delay (propagated)
         400.0   812.1 v input external delay
          -0.7   slack (VIOLATED)

The reference is ``flit_data[729]_reg/CLK``, reached through port 5's
gate, a BUFx4 delay cell and five tree buffers, at 425.8 ps in s8. Why
the two timers read it 13.7 ps apart was not traced. The allocator paths
that the stage read at -4.5 and -2.1 ps meet in s8.

The project's checks that ``make signoff`` runs beside the sign-off did
finish. The clock check gives clk_core 485.9 ps of insertion delay and
122.8 ps of skew, clk_gl 315.2 and 71.7 ps, clk_ring 170.7 and 11.0 ps,
trunk latency 201.0 to 208.8 ps on the nine gates (limit 200 ps) with a
spread of 7.8 ps, a gated share of 94.1% and an SLVT share of 3.4%. The
floorplan and scan check, the scan shift through all eight chains, the
four-state run and the hand-off read-back pass.

Clock Pin Buffers in Place of Moves
===================================

In e4 the first round moved 14 registers with clock slew over 50 ps at SS
from branch nets to the nearest leaf buffer, and one of them, the port
register ``input_ports[2].port.link_side.in_flit[7]_reg``, was then
clocked 98 ps after the port's reference at FF. The step now gives each
such register a BUFx4 of its own beside its clock pin, on the same net,
so that the register's clock is later by one small buffer only.

Trial cp1 ran the first round of 97aaf03 on d9's routed database, on 4
threads, up to this step, and stopped there. Thirteen registers got a
buffer, with the same clock slews at SS as in e4 (51.7 to 95.4 ps). The worst hold slack at FF into the port register's D pin is given in
the following table. cp1's figure is from before any hold
repair, and e4's are from after it.

==========================  =======================================  ==========
Run                         Parasitics                               Slack
==========================  =======================================  ==========
e4, moved to a leaf         placement estimates for every net        -3.9 ps
e4 after its route          extraction                               -39.4 ps
cp1, buffer of its own      extraction, pin loads for the new nets   +25.2 ps
==========================  =======================================  ==========

The least hold slack among the 13 buffered registers in cp1 is +5.1 ps,
into ``input_ports[0].port.link_side.route.minimal_costs[19]_reg``. The
route of cp1 was not run, and the clock-pin slew of the buffered
registers was not read.

Reference Register of the Port Budgets
======================================

The SDC sets every link port's budget against the clock pin of one
register, the one nearest the domain's mean clock arrival, which the
sign-off helper picks while the SDC is read (``at_mean_arrival``). The
ECO sessions read the SDC first and the parasitics after it, so the pick
was made on cell delays alone. Sign-off reads the parasitics first.

scripts/reference_order_probe.tcl reads e5's final database and the
SS parasitics of the sign-off run s9 (equal to the stage's own extraction
eco2/eco.spef in total capacitance and in each net's resistance), once with the
SDC first and once with the parasitics first, on the slow corner:

=========================  ===================================  ================  =============
Order                      clk_core reference register          Its clock, SS     Setup WNS, SS
=========================  ===================================  ================  =============
SDC, then parasitics       output_ports[5].port.return_valid    412.1 ps          -4.5 ps
Parasitics, then SDC       flit_data[729]                       425.8 ps          -14.3 ps
s8 (sign-off)              flit_data[729]                       425.8 ps          -14.3 ps
=========================  ===================================  ================  =============

With the parasitics read first the session gives sign-off's reference and
sign-off's worst setup slack, to the tenth of a picosecond. The 13.7 ps
between the two reference registers is the whole difference on the five
``lnk3_rx_vc`` paths. The ECO rounds (eco.tcl, eco2.tcl) and the route
session's figures (eco_route.tcl) now read the parasitics before the SDC.
The tree stage now reads the SDC for the built tree after its placement
estimates, so that its repair counts the port budgets from the register
nearest the estimated mean. The fourth build's tree stage c16 is the
first run with it. The global route stage,
which repairs nothing, still reads the SDC before its parasitics, so its
port path figures carry the same kind of error.

Third Build, First Round (e6)
=============================

The third build is a clean clone of main, through the tree stage with the
trunk at the centre (c15) and global route g9. Its detailed route d10 (at
8ff8be3, 12 threads) ended with no violation in 45.9 minutes at a peak of
26.4 GB. e6 is the first ECO round on it at 239d6b8, the first run of the
parasitics-first SDC read, the shared procedures and the clock-pin buffers,
on 12 threads. The stage's own figures are given in the following table
against e4, the first round of the second release build. e4 read its
port budgets from the register picked before any parasitics, so its port
paths read up to 13.7 ps better than sign-off would.

=============================  ==================  ==================
Figure (own extraction)        e4                  e6
=============================  ==================  ==================
Before repair, setup SS        .                   -36.4 ps
Before repair, hold SS / FF    .                   -24.3 / -16.2 ps
Before repair, slew SS / FF    .                   1,043 / 185
After repair, setup SS         +0.3 ps             +0.5 ps
After repair, hold SS / FF     +9.6 / +5.0 ps      +17.9 / +5.0 ps
After route, setup WNS / TNS   -7.3 / -34.5 ps     -12.1 / -105.3 ps
After route, hold SS / FF      -13.1 / -39.4 ps    +9.0 / -37.7 ps
After route, slew SS / FF      8 / 4               6 / 0
Repair session                 93 min              125.8 min, 9.5 GB
Route                          .                   39.5 min, 0 markers
Cells                          146,901             146,446
=============================  ==================  ==================

The round swapped four gates to LVT, and 14 registers with clock slew
over 50 ps at SS got a BUFx4 of their own beside the clock pin. It added
770 cells, resized 180, swapped 122 to another Vt, and routed 1,305 nets
with changed pins again. The repair ran 33 minutes longer than e4's while
a tree stage, a placement and a sign-off ran on the same machine.

The worst hold path after route is the one of e4, into the port register
``input_ports[2].port.link_side.in_flit[7]_reg``, and the register's own
buffer did not mend it. Its clock path on e6's extraction shows why. The
register stands at the north edge, at (123.3, 183.6) um beside its pin,
and its buffer is fed from the tree net ``clknet_4_5__leaf_input_ports[2]``,
whose driver stands at (156.3, 118.3) um and which carries 75.5 fF:

::

   9   75.5   25.8   25.0  212.7 ^ clkbuf_4_5__f_input_ports[2].port.clk/Y (BUFx16f_ASAP7_75t_L)
   1    0.7   11.6   84.7  297.4 ^ clock_pin_10/Y (BUFx4_ASAP7_75t_L)
                11.6    0.1  297.4 ^ input_ports[2].port.link_side.in_flit[7]_reg/CLK (SDFHx1_ASAP7_75t_L)

About 98 um of wire lie between the two, and at FF the stage from the tree
buffer to the register takes 84.7 ps, since the wire's delay does not
shrink with the cells'. The register is clocked 103.5 ps after its
neighbour ``in_flit[6]_reg`` at FF. A buffer at the clock pin sharpens the
edge there but leaves the long wire on the tree net. The second round
repairs the path with hold buffers, as in e5. The cause lies in the tree:
the register is not on a leaf near it. The tree stage c15 found 46 port
registers more than 35 ps late and hung each on a buffer of its own at the
register, fed from the tree net whose estimated arrival fitted best, and
such a feed can lie far away. With SLVT clock buffers the tree stage found
none late in x6 and one in c16.

The second round e7 repaired on e6's extraction, on 12 threads, in 93.8
minutes at a peak of 9.3 GB. Its hold repair took 75.9 minutes and added
1,367 cells. At the end of its repair session the stage read setup 0.0 ps
at SS and hold +13.9 / +10.0 ps at SS and FF, with no slew or capacitance
miss, on e6's extraction and pin estimates for the changed nets. Its route
was stopped before it began, so that it would not meet the fourth build's
detailed route in memory. The repaired database (eco2/eco_global_route.odb)
is kept for that route.

Sign-off s9 on e5, Stopped by Memory
====================================

s9 is ``make signoff SIGNOFF_FLAGS=--record`` on e5 in the second release
build's clone at 1c61c03 (ddf6883 with s8's pending rows), which changed
no stage input, so make rebuilt nothing. It ran from 03:18 beside the
third build's route and ECO rounds, a fourth build and trials. At 3 h 15 min
into the run, with the mode func audit at SS still running, the kernel
ran out of memory and ended the sign-off's main process (10.2 GB), which
had the higher kill priority that had been set on it so that a route
would survive. s9 gave no verdict and recorded nothing. The checks that it
had printed are given in the following table.

==============================================  =======================================
Check                                           s9 on e5
==============================================  =======================================
lock, size, design, structure                   pass
bench, coverage, mutants, gatesim               pass (17, 3, 2 and 24 items)
equiv                                           pass (6 of 6)
rtl                                             fail (4 of 6), section RTL Comparison
drc, lvs, grid, placement                       pass
crossings, parasitics, corners                  pass
slack                                           open: setup -14.3 ps at SS, 11 endpoints
electrical                                      open: 2 slew misses at SS
frozen, rebuilt, antenna                        not applicable
routing, ir, power, macros, clocks, sdc,        not printed
constrained, exceptions, goals, faults, record
==============================================  =======================================

Setup at SS misses on the ``lnk3_rx_vc`` paths by -14.3 ps (TNS -61.9 ps),
the figure that section Reference Register of the Port Budgets explains.
TT and FF meet setup. Hold reads +19.4, +13.8 and +6.7 ps at SS, TT and
FF in its reports, in both modes. The two slew misses are
``_192560_/B`` (0.333 ns) and ``_192559_/A2`` (0.330 ns) against 0.32 ns
at SS, in both modes. The project's checks that ``make signoff`` ran
beside it gave the figures of s8.

s10 ran four of the checks that s9 had not reached, as ``signoff run
--only routing,ir,power,macros`` on e5 in the same clone, into a folder of
its own. All four pass: 0 router violations and 1,473,609 um of wire,
a static drop of 2.32% (16.2 mV), and 270.1 mW at TT at the workload, of
which the register files take 182.7 mW.

A whole sign-off of this design takes about 3.5 hours and holds up to
about 15 GB. It must not share the machine with a detailed route (26 GB)
and a second heavy job.

Vt-Only Repair on the Last Route (v1)
=====================================

Each round's route starts every signal net again from its guides, so the
figures after the last route are not the ones that its repair read. Setup
at SS moved from +0.5 to -12.1 ps over e6's route, and from +0.2 to
-4.5 ps over e5's second route (by the stage's own reference register of
that time). e5's two slew misses at SS, which s9 reported, lie on one net
left so by that route: ``_049143_``, driven by an ``AND3x1`` at (99, 154)
to loads at x = 80 and 64 um, with 23.56 fF of wire against about 37 um of
half-perimeter (probe on the final database with s9's SS extraction).

The Vt flavours of a cell differ in their LEF only by the implant layer of
the obstruction (the L, R and SL views of all 212 cells were compared), so a
Vt swap needs neither a move nor a new wire, and the route's extraction
stays the layout's own. The new stage ``eco_vt`` (``flow/eco_vt.tcl``)
reads the second round's routed database and its extraction, parasitics
before the SDC, and:

* swaps the driver of each net over its slew limit to SLVT;
* on the worst path to each endpoint under the setup margin, swaps the
  combinational cell with the longest stage to SLVT, one a pass for each
  endpoint, until none is left (registers and clock gates keep their
  flavour);
* takes back any setup swap on a path that then fails hold;
* fails if a cell is new, gone, moved or of another layout, if a net's
  pins changed, or if a swap changed a net's wire capacitance.

repair_timing with only its Vt move was tried first and stopped with a
segmentation fault in the global router's database callback, since no
global route was loaded; it also gives every net of a changed cell a
placement estimate in place of its extraction, so the stage makes the
swaps itself.

v1 ran the stage on e5's second-round database and extraction (the
release 2 build of 1c61c03) with main's scripts at cacc143, on 4 threads:

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Setup WNS, SS (ps)                     -13.9        +0.4
Setup WNS, FF (ps)                     +180.3       +185.4
Hold WNS, SS / FF (ps)                 +19.4 / +6.7 +19.4 / +6.7
Max slew misses, SS / FF               2 / 0        0 / 0
Cells swapped to SLVT                  .            16
SLVT share                             3.4%         3.4%
=====================================  ===========  ===========

Its lines:

::

   eco_vt_before: slow setup WNS    -13.9 ps  hold WNS     19.4 ps
   eco_vt_before: fast setup WNS    180.3 ps  hold WNS      6.7 ps
   eco_vt: slew on _049143_, driver _192553_ to SL
   eco_vt: pass 1, 11 endpoints under 0.0 ps, worst -13.9 ps, 11 swaps
   eco_vt: pass 2, 3 endpoints under 0.0 ps, worst -5.9 ps, 3 swaps
   eco_vt: pass 3, 1 endpoints under 0.0 ps, worst -1.8 ps, 1 swaps
   eco_vt: 0 setup swaps taken back for hold
   eco_vt: 16 cells swapped to another Vt, no cell moved, no net changed
   eco_vt: session 8.8 min, peak memory 8.9 GB

Before the swaps the stage read -13.9 ps at SS and hold of +19.4 and
+6.7 ps at SS and FF, against s9's -14.3, +19.4 and +6.7 ps. Eleven of the
swaps are on the ``lnk3_rx_vc`` paths into
``input_ports[3].port.link_side.route.minimal_costs``, the endpoints of
s9's setup miss. A repeat of the run gave the same 16 swaps. v1's
database was not taken to a GDS or signed off, since e5 predates the
synthesis change of section RTL Comparison of the Allocator Build.

``make check-eco-vt-faults`` runs the stage's layout and wire capacitance
checks on the floorplan database: a Vt swap passes; a swap to another
layout, a moved cell and a recorded wire capacitance 1 fF off each fail.
Its run on the fourth build's floorplan database gave "6 of 6 cases as
expected".

Fourth Build, First Round (e8)
==============================

e8 ran the first round on d11, the fourth build's routed database (main
at 5571f0d, whose stage inputs equal 217b20a's), on 12 threads. The repair
took 38.1 min and the route 51.1 min, with 0 markers left.

======================================  ================  ================
Figure                                  Before (d11)      After the route
======================================  ================  ================
Setup WNS, SS (ps)                      -68.2             -52.9
Hold WNS, SS / FF (ps)                  +5.6 / -8.6       -72.6 / -96.0
Max slew misses, SS / FF                1,350 / 263       10 / 3
Cells                                   .                 143,415
======================================  ================  ================

The repair left setup at +0.1 ps and hold at +13.2 and +5.0 ps. Its
clock-pin step gave four registers on clock branch nets a buffer of their
own, among them ``input_ports[2].port.link_side.in_flit[6]_reg`` at
83.9 ps of clock slew at SS. Every failing path after the route is clocked
through ``clknet_4_5_0_input_ports[2].port.clk``, the branch net that fed
that register. Its wires, read from both databases:

===============================  ============================  ==========
Database                         Wire by layer (um)            Wire cap
===============================  ============================  ==========
d11, routed                      M4 6.0, M5 1.9, M6 90.5,      37.6 fF
                                 M7 105.9
e8, after the round's route      M4 74.2, M5 73.2, M6 42.4,    61.0 fF
                                 M7 140.4
===============================  ============================  ==========

The buffer changed the net's pins, so the round's incremental global route
guided it anew, and the detailed route followed those guides. The leaf
buffer at its far end (``clkbuf_leaf_133``, 78 um from the driver) then
saw a 394 ps input slew at FF and clocked its registers at 358.4 ps
against 216.1 ps for their neighbours, which gives the -96.0 ps hold path
from ``input_ports[2].port.read_level_reg``. The same leaf's late launch
gives the setup miss from ``input_ports[2].port.flit_valid_reg``
(clock at 471.3 ps at SS). The second round stopped at once on a name
with brackets, which the slew step looked up in the database by its timer
name.

Fix (fc707a5): the first round changes no clock net, so the clock-pin step
is gone, and the slew steps look instances up through the timer. e6's
hold miss at FF had the same origin (a clock-pin buffer fed over 98 um of
rerouted tree wire). A register left on a branch net is the tree stage's
to avoid. The round was started again on d11 at fc707a5.
