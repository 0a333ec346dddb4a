==============================
Layout of the Repaired RTL
==============================

.. sectnum::

Repairs
=======

Three faults were found on the RTL of the signed-off layout v5, by tests at
the pins and by reading the constraints. They are rows R6-1 to R6-3 of
sagebrush-gw Design Review, and each has a bench test that fails on v5's
RTL, or a constraint that the sign-off reads.

============================================  ==========================================  ==============================
Fault                                         Mend                                        Commit
============================================  ==========================================  ==============================
A head waits through 16 to 25 heads of its    Claims count on from the last grant of      0955cb7, 5fe178a
output VC (claim_wait), against 15            either phase, by input on level-1 VCs.
                                              Stage 1 does not guess on a lane-1 match
                                              whose VC holds no flit behind it
A ring reset alone loads the reset values     Registers and copies reset only while a     d7a49dc
into the running datapath                     datapath reset is seen as well
clk_core to clk_gl crossings bounded to       Every crossing bounded to one source        5ac94aa
1,066.667 ps, above the 1,000 ps source       period less 100 ps, or one destination
period                                        period where smaller
============================================  ==========================================  ==============================

Claim Order and Area
--------------------

The first mend of the claim order kept the waiting order of each output
VC's claimants as one flag for each pair, 960 flops (branch alloc-claims,
d9e2f89), and a second kept the service order by input, 720 flops
(134fd64). Both held the wait to 15 in the whole-design probe, but each
added about 430 to 460 um2 of cells before their scan twins, while the
fixed outline leaves about 75 um2 before the starting utilization leaves
46% by more than 0.5 points (46.35% on v5's RTL). Neither was merged, and
their commits are not on main. The
mend on main counts the claims on from registers that already exist (the
owner flag and the stay register of a head granted in the last cycle) and
adds 4 flops.

That mend alone left claim_wait over 15 at seeds 7, 8, 9, 10 and 12 of 1
to 16 (waits of 18 to 22). Seed 7 was traced at 29,867 to 29,869 ns: the
lane-1 pick of input 7 on the output VC of lane 0 was dropped in stage 2,
stage 1 had guessed on it and offered the flit behind it, which did not
exist, and the output's round robin passed input 7 in the cycle without
its request. With 5fe178a, seeds 1 to 96 give 15 and the probe gives 15
in its 17 cases and 20 random mixes at depths 1 to 3 (5 on a level-0 VC).
The argument for the bound rests on two premises that were not proved: a
dropped lane-0 match costs its input a request only when the output VC is
taken or its credits run out, and a second-iteration grant on the VC
follows that iteration's own pointer.

Function Figures
----------------

``make function`` on main at 9959d34 (run fn2) gives the following against
the same run at 47ea851 (fn0 of this record, on the new machine).

==================================  =================  =================
Figure                              47ea851            9959d34
==================================  =================  =================
Bench items                         17 of 17           17 of 17
bench_throughput_permille           809                808
Lines, branches covered             100%, 100%         100% of 1,016, 327
Mutants caught, all                 27 of 30           27 of 30
Mutants caught, control             18 of 20           18 of 20
Synthesized cells                   127,171            128,095
Cells with scan twins (um2)         18,363.6           18,366.7
Starting utilization                46.35%             46.36%
==================================  =================  =================

The survivors of 9959d34 are 11, 17, 28, 103 and 105. Survivor 17 is the
change flag of the ring reset mend, and Mutant Survivors of the Bench,
section Configuration Transfer after the Ring Reset Mend, gives why no pin
shows it.

Eighth Build
============

The eighth build is a clean clone of main at 9959d34 with an empty build
folder, on the default 12 threads. Its placement p8 gives the following
against p7, the placement of v5.

============================  ===================  ===================
Figure                        p7 (a493a8e RTL)     p8 (9959d34)
============================  ===================  ===================
Cells, placed                 133,388              134,817
Cell area (um2)               19,341               19,402
clk_core WNS / TNS (ps)       -0.2 / -0.2          -10.9 / -156.3
clk_gl WNS (ps)               .                    +40.2
Crossing paths, worst slack   .                    +254.4 ps
============================  ===================  ===================

The worst clk_core paths of p8 end at the first stage's qualifier copies
(``ready_copy``) and at ``match_out_vc``, from ``body_ok``, through the
head and body qualifiers and the claimed flags. The worst crossing path is
the clk_core reset into the core handshake's synchronizer on clk_ring, at
601.8 ps against its new bound of 900 ps. The placement took 60 minutes,
of which global placement 45.

The sign-off's gate-level check on the eighth build's synthesized netlist
(run gs1, ``signoff run --only gatesim`` in the build's clone at 9959d34)
passes every one of the twelve bench runs from three random starts and
from all ones. Its item for the final netlist fails, since that netlist
does not exist yet, so the check as a whole reads ERROR.

Tree Stage (c19, m7)
--------------------

The tree stage c19 of main at 9959d34 on p8 gave clk_core registers from
295.0 to 371.8 ps at SS after its repair (skew 76.9 ps), against 286.4 to
345.7 ps (59.3 ps) for m6 on p7. Its step for wide feeds of late leaves
found a leaf buffer feed of input port 1 spanning 152 um, split it, and
then split the copy's half, which still spanned 153 um, because each copy
stood beside its driver:

::

   clock_tree: wide feed round 0, latest clk_core 412.1 ..., 3 feeds split:
     {clknet_4_12__leaf_input_ports[1].port.clk 412.1 152.0 5} ...
   clock_tree: wide feed round 1, latest clk_core 404.9 ..., 2 feeds split:
     {clock_feed_copy_1_out 404.9 153.3 2} ...

Trial m7 (branch tree-feeds2, 9f66da2) places each copy halfway between
its driver and the centre of the half that it takes, on the same placed
database and thread count. Its round 1 found the copy's half at 118.5 um,
and three rounds split 11 feeds against 5. The following table gives both
after their repair.

==================================  =================  =================
Figure (tree stage, estimates)      c19                m7
==================================  =================  =================
clk_core registers, SS (ps)         295.0 to 371.8     294.0 to 364.9
clk_core skew, SS (ps)              76.9               70.8
clk_gl registers, SS (ps)           233.3 to 271.1     232.1 to 272.3
clk_core WNS / TNS (ps)             -20.8 / -118.7     -20.8 / -77.0
Worst hold slack (ps)               +0.6               0.0
Hold buffers                        7,812              7,937
Cells                               145,180            145,335
Cell area (um2)                     20,676             20,695
==================================  =================  =================

Main adopted the step at 359c103, and the eighth build's clone was brought
forward to it with m7's database as its tree stage, since every stamp
compared equal. c19's global route g16 had no overflow (1,738,391 um),
clk_core at -20.7 / -445.3 ps and the worst hold slack at -19.6 ps. It is
kept only for comparison. c19 took 53 minutes on 12 threads and m7 46
minutes, beside c19 and g16. g16 took 13 minutes.

Routes (g17, d15)
-----------------

The global route g17 of m7's database ends with no overflow on any layer
(1,737,701 um), clk_core at -10.5 / -92.8 ps, clk_gl at +75.2 ps and the
worst hold slack at -19.8 ps, on global-route estimates. The hold misses
are left to the ECO round, as on the earlier builds. g17 took 15 minutes.

The detailed route d15 ends with no violation after six rounds, in 34.6
minutes on 12 threads (26.6 GB at the peak), with 1,459,594 um of wire
and 1,869,034 vias:

::

   Number of violations = 61650, 12927, 9899, 456, 34, 7, 0
   detail_route: 0 violations left

d14, on v5's placement with m6's tree, needed nine rounds and 55 minutes
for 1,467,826 um.

Clock Check on d15
------------------

The project's clock check on d15's routed database (``make check-clocks
CLOCK_DB=build/sagebrush_gw/routed.odb``, slow corner, clock nets
extracted) is the first routed measure of the repaired RTL's trees. It is
taken before the ECO rounds, which took 9.4 ps off clk_core's insertion
delay between d13 and v5. The following table gives it against d14, the
seventh build's route on v5's placement with m6's tree.

=====================================  ===================  ===================  ===========
Figure (slow corner, extracted)        d14 (p7, m6)         d15 (p8, m7)         Limit
=====================================  ===================  ===================  ===========
clk_core insertion delay (ps)          355.4                371.5                350
clk_core skew (ps)                     66.4                 63.7 (17,159 sinks)  80
clk_gl insertion delay, skew (ps)      268.2, 55.9          261.9, 40.6          350, 80
clk_ring insertion delay, skew (ps)    .                    140.3, 9.7           350, 80
Trunk latency (ps)                     .                    127.9 to 138.8       200
Trunk spread (ps)                      .                    10.9                 25
Gated share, SLVT share                .                    94.1%, 5.6%          90%, 25%
Utilization at the floorplan           .                    46.4%                46% +- 0.5
=====================================  ===================  ===================  ===========

Every figure but clk_core's insertion delay passes on d15. The insertion
delay is 16.1 ps above d14's, and the tree stage already put the latest
register 19.2 ps later than on v5's placement (364.9 against 345.7 ps),
so the difference comes with the new placement. The check took 5
minutes.

ECO Rounds and Vt-only Stage (e12, e13, v6)
-------------------------------------------

The eighth build's clone was brought forward to b6912cc, at which every
stage stamp up to the detailed route compared equal, and ``make gds`` ran
the two ECO rounds, the Vt-only stage, the final stage and the GDS from
d15 on 12 threads, in about 3 h 10 min. The build folder was lost with its
machine before a sign-off run on it had ended, so the figures below are
those that the stages printed in their logs.

The first round e12 read d15's extraction at SS setup -42.2 ps, FF hold
-20.9 ps, 791 slew misses at SS and 102 at FF, and one capacitance miss,
with 367 nets within the slew margin for the segment step. It took four
clock gates to LVT (``port_region`` 0, 1, 2 and 4). Its repair took 18.5
minutes (8.5 GB): 896 new cells, 130 resized, 23 Vt swaps and 81 moved,
with estimates of +0.2 ps for SS setup and +15.2 / +5.0 ps for hold at SS
/ FF. Its route took 40.6 minutes and ended with no marker (session 45.9
minutes, 26.4 GB). The second round e13 repaired, since the route had left
FF hold at -3.1 ps. Its repair session took 58.4 minutes, 47 of them in
the hold step, for 1,376 new cells, 4 resized and 7 Vt swaps (estimates
+0.3 ps setup, +23.0 / +10.0 ps hold), and its route 47.8 minutes (session
52.4 minutes), with no marker.

=====================================  ================  ================  ================
Figure (stage's own extraction)        e12               e13               v6
=====================================  ================  ================  ================
clk_core WNS / TNS at SS (ps)          -6.8 / -19.5      -6.6 / -27.2      -3.9 / -6.2
Hold WNS, SS / FF (ps)                 . / -3.1          +22.2 / +6.5      not kept
Standard cells                         146,231           147,607           147,607
Cell area (um2)                        20,812            20,916            20,916
=====================================  ================  ================  ================

The Vt-only stage v6 took 7.6 minutes and made 10 swaps in three passes,
the third with none. Its fresh read of the extraction leaves three SS
endpoints under 0 ps, all launched by ``allocation.target_to[67]_reg``,
whose clock arrives at 352.4 ps:

=========================================================  ==========  ==========================================
Endpoint                                                   Slack (ps)  Path
=========================================================  ==========  ==========================================
``allocation.ready_copy[0].copy.copy_bit[47].flop``        -3.9        capture SDFHx1 in LVT, clock 291.4 ps,
                                                                       setup 33.2 ps
``allocation.ready_copy[1].copy.copy_bit[12].flop``        -1.7        every cell of the data path in SLVT
``input_ports[3].port.granted_last[1]_reg``                -0.5        .
=========================================================  ==========  ==========================================

clk_gl met at +72.2 ps and the path-delay group at +264.4 ps, with no slew
or capacitance miss. The final stage wrote 363,922 instances with the
fill, and the GDS was written. Since the sign-off's slack check read +0.09
ps on v5 where its Vt-only stage read +0.1 ps, v6 would not have met the
SS setup target.

The stage's setup passes stopped because no logic cell of the three paths
was left to swap: registers kept their flavour. From fb96c69 a failing
path with no logic cell left takes the fastest flavour at its capture
register, whose SLVT flavour asks less setup time, and then at its launch
register; the hold passes take such a swap back as they do any setup swap.
The flavours of one register differ in clock-pin capacitance by about 3%,
which the timer takes into the leaf's delay. The step has not yet run on a
routed database.

Ninth Build
-----------

The eighth build's folder was lost with its machine. The ninth build is a
clean clone of main at b6912cc with an empty build folder, on 12 threads,
on a new machine, brought forward to d2ba3a7 before its ECO stages; every
commit in between changes only the Vt-only stage, the split of the first
ECO round into a repair stage and a route stage, and records. Its
placement repeats p8 to the cell and the picosecond (134,817 cells,
19,402 um2, clk_core -10.9 / -156.3 ps), and its tree stage repeats m7's
figures (clk_core registers at 294.0 to 364.9 ps at SS, skew 70.8 ps,
7,937 hold buffers, 145,335 cells, 20,695 um2). Its global route g18 does
not repeat g17 exactly:

===============================  ===================  ===================
Figure (global-route estimates)  g17 (eighth build)   g18 (ninth build)
===============================  ===================  ===================
Wire (um)                        1,737,701            1,738,154
clk_core WNS / TNS (ps)          -10.5 / -92.8        -10.4 / -93.3
clk_gl WNS (ps)                  +75.2                +75.2
Overflow                         0                    0
===============================  ===================  ===================

so its detailed route and ECO rounds are its own and need not repeat d15,
e12, e13 and v6. The stages took longer on this machine (global
placement 74 minutes against 45, the tree stage 105 minutes against 46,
the global route 18 minutes against 15). Its detailed route d16 ends with
no violation after eight rounds, in 81.7 minutes (26.7 GB at the peak),
against six rounds and 34.6 minutes for d15, with 1,460,012 um of wire and
1,867,465 vias:

::

   Number of violations = 60108, 12913, 10030, 455, 28, 3, 1, 1, 0
   detail_route: 0 violations left

Its first ECO round e14 (repair 65.7 minutes, route 110.9 minutes, 26.4 GB
at the peak, 0 router markers after eight rounds) left hold met, so the
second round passed the block on unchanged, and the Vt-only stage v7 made
12 swaps in 18.5 minutes, two of them capture registers (SDFHx1 L to SL):

===================================  ================  ================
Figure (stage's own extraction, SS)  e14               v7
===================================  ================  ================
clk_core setup WNS / TNS (ps)        -10.4 / -54.7     -0.6 / -0.6
Hold WNS, SS / FF (ps)               +17.5 / +2.7      +17.5 / +2.7
Slew / capacitance misses            0 / 0             0 / 0
Cells                                .                 146,275
Cell area (um2)                      .                 20,817
SLVT share                           .                 5.6%
===================================  ================  ================

v7's one miss, -0.6 ps at SS, is launched by
``allocation.target_to[67]_reg`` (clock at 355.3 ps) and captured by
``input_ports[3].port.granted_last[1]_reg`` (clock at 273.6 ps); every cell
of its data path and both registers are SLVT, so it needs sizing or a
clock-side change. The final database and GDS of v7 were written. On them:

- ``signoff run --only slack,clocks,electrical -j 6`` (s18, partial):
  electrical passes 13 of 13; slack passes 35 of 36 items and fails on
  this one SS setup endpoint (-0.000566 ns, 1 of 44,095 endpoints). The
  clocks check had not ended when the run was stopped.
- ``make check-clocks``: clk_core insertion 370.3 ps against 350 (fail);
  skews 60.0, 42.2 and 9.7 ps; clk_gl and clk_ring insertion 276.0 and
  140.2 ps; gated share 94.1%; SLVT share 5.6%; utilization 46.4% at the
  floorplan.
- ``make check-final-floorplan``, ``check-scan-flush`` (8 chains),
  ``check-reset-x`` (0 of 18 outputs unknown) and ``check-handoff`` pass.

No whole sign-off has run on v7.

From e085843 the Vt-only stage has one more step for such a path: when a
failing endpoint has no cell left to swap, the leaf buffer that clocks its
capture register takes the next slower flavour (SLVT, then LVT, then RVT),
which brings the clock of every register on that leaf later. The swap
stands only if the endpoint's slack rose and no register on the leaf lost
its setup margin (0 ps) on a path that it launches, or its hold margin
(5 ps, at SS and FF) on its data and scan inputs; otherwise the step takes
it back. A trial session on v7's database, with the step's procedures
run by hand:

- The LVT step on ``clkbuf_leaf_123_input_ports[3].port.clk`` (17 cells,
  16 registers and a clock load cell) took the endpoint from -0.6 to
  +4.5 ps, and the block's worst SS setup to +0.3 ps; the worst setup of
  a path launched on the leaf fell from 14.6 to 8.4 ps, and the worst hold
  at its inputs from 12.6 to 10.5 ps (FF). Kept.
- A direct RVT step took the endpoint to +13.0 ps, but the path launched
  by ``allocation.stay_tag[83]_reg`` fell from +14.6 to -2.0 ps, and the
  step took the swap back, as it should.

``scripts/leaf_swap_case.tcl`` runs the same two requests as a script on
e14's database (the Vt-only stage's input, where the endpoint reads
-3.5 ps before the setup passes), and fails unless the RVT step is taken
back. Its run in the ninth build's folder, beside s19:

::

   leaf_swap_case: RVT step: clkbuf_leaf_123_input_ports\[3\].port.clk (17 cells) BUFx16f_ASAP7_75t_SL to R, endpoint -3.5 to 10.2 ps, taken back: setup allocation.stay_tag[83]_reg/QN 14.8 became -1.8 ps
   leaf_swap_case: LVT step: clkbuf_leaf_123_input_ports\[3\].port.clk (17 cells) BUFx16f_ASAP7_75t_SL to L, endpoint -3.5 to 1.6 ps, kept
   leaf_swap_case: PASS, the RVT step was taken back

v8 is the Vt-only stage again on e14, at e085843; make reran it alone,
since no other stage's input had changed. It made the same 12 swaps as v7
in its setup passes, and the leaf step then made one (22.0 minutes, 8.7 GB
at the peak):

::

   eco_vt: leaf pass 1, input_ports[3].port.granted_last[1]_reg/D: clkbuf_leaf_123_input_ports\[3\].port.clk (17 cells) BUFx16f_ASAP7_75t_SL to L, endpoint -0.6 to 4.5 ps, kept
   eco_vt: 13 cells swapped to another Vt, no cell moved, no net changed
   eco_vt: 146275 cells, SLVT 5.6%, cell area 20817 um2, utilization 51.1%
   eco_vt: clk_core   WNS      0.3 ps  TNS        0.0 ps

Hold stayed at +17.5 (SS) and +2.7 ps (FF), with no slew or capacitance
miss.

The final stage and the GDS of v8 then ran as for v7. The project's steps
of ``make signoff`` on v8:

- ``check-clocks``: clk_core insertion 370.3 ps against 350 (fail, in
  ``signoff/pending``); skews 60.0, 42.2 and 9.7 ps; clk_gl and clk_ring
  insertion 276.0 and 140.2 ps; trunk latency 130.5 to 141.3 ps at the
  nine gates, spread 10.7 ps; gated share 94.1% (16,120 of 17,127); SLVT
  share 5.6% (8,206 of 146,275 cells); utilization 46.4% at the floorplan.
- ``check-final-floorplan``, ``check-scan-flush`` (8 chains, each
  inverted, PASS), ``check-reset-x`` (0 of 18 outputs unknown) and
  ``check-handoff`` (every view read back; GDS 299.214 by 187.110 um):
  pass.

Sign-off of v8 (s19)
--------------------

s19 is ``make signoff SIGNOFF_FLAGS="--record -j 14"`` in the ninth
build's clone at e085843, alone on the machine but for the one run of
``scripts/leaf_swap_case.tcl`` above. It started at 18:05. Its timing
runs (func and shift, SS, TT and FF) ran one after the other on one
thread each, and ended after about 115 minutes; the SDC audit at SS then
started at 20:02. The run was stopped at 20:45, still in that audit, to
land within the working session: clocks, sdc, constrained, exceptions,
routing and goals had not ended, so s19 has no verdict and wrote no
figures to runs/signoff.csv. The checks that had ended, with the times that
the run printed (seconds from its start):

::

   PASS  size         2 of 2 items passed, 128 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    6 of 6 items passed, 161 s
   PASS  bench        17 of 17 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  placement    4 of 4 items passed, 708 s
   PASS  crossings    13 of 13 items passed, 768 s
   PASS  grid         7 of 7 items passed, 853 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  lvs          7 of 7 items passed, 1615 s
   PASS  rtl          6 of 6 items passed, 1851 s
   PASS  gatesim      24 of 24 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2517 s
   PASS  power        5 of 5 items passed, 4600 s
   PASS  macros       11 of 11 items passed, 5980 s
   PASS  parasitics   3 of 3 items passed, 6605 s
   PASS  electrical   13 of 13 items passed, 6605 s
   PASS  slack        36 of 36 items passed, 6614 s
   PASS  corners      11 of 11 items passed, 6616 s
   PASS  ir           2 of 2 items passed, 6805 s

lock, frozen, rebuilt and antenna were not applicable, as in s17. From
the timing runs' own reports (worst path of each, ns):

==================  =========  =========  =========
Mode, check         SS         TT         FF
==================  =========  =========  =========
func setup          +0.0003    +0.1313    +0.1927
func hold           +0.0179    +0.0094    +0.0026
shift setup         +5.0359    +5.2765    +5.4095
shift hold          +0.0179    +0.0094    +0.0026
==================  =========  =========  =========

The worst slew at SS is 0.280 ns against 0.32 (``_185207_/A1``), and the
worst capacitance slack 6.4 fF (``_158002_/Y``). The drop analysis reads
2.51% (17.6 mV) on VDD and 2.31% (16.2 mV) on VSS. The bench gave 808
permille on the workload.

Tenth Build
===========

The ninth build's folder, with v8's final database and GDS, was lost with
its machine before v8 had a verdict. The tenth build is a clean checkout
of main at ca3944b with an empty build folder on a new machine, on the
default 12 threads. d2f44f8, which changes documents only, was checked
out before the global route, and every stage stamp compared equal.

Synthesis to placement took 65 minutes. The placement p9 and the tree
stage c20 (62 minutes, beside the trials m8 and m9) repeat p8 and m7 to
the picosecond: 134,817 cells placed at -10.9 / -156.3 ps for clk_core,
and after the tree stage's repair clk_core registers from 294.0 to
364.9 ps, -20.8 / -77.0 ps and 145,335 cells. The global route does not
repeat. g19 reads the following against g18 of the ninth build, both on
m7's tree.

=====================================  ================  ================
Figure (global-route estimates)        g18               g19
=====================================  ================  ================
clk_core WNS / TNS (ps)                -10.4 / -93.3     -10.3 / -89.3
clk_gl WNS (ps)                        .                 +78.0
Overflow                               0                 0
=====================================  ================  ================

The detailed route d17 ends with no violation after eight rounds, in 46
minutes (26.4 GB at the peak), with 1,460,043 um of wire:

::

   Number of violations = 61321, 13038, 10264, 430, 19, 4, 4, 0
   detail_route: 0 violations left

The repair of the first ECO round e15 (at d2f44f8) read d17's extraction
at SS setup -42.6 ps and FF hold -12.0 ps, with 809 slew misses at SS and
109 at FF, and 383 nets within the slew margin for the segment step. It
took four clock gates to LVT and placed 993 cells, resized 135, swapped
22 to another Vt and moved 80, in 25.2 minutes (8.5 GB), with estimates
of +0.1 ps for SS setup and +16.4 / +5.0 ps for hold at SS / FF and no
slew miss. Its route ended with no marker after 44.5 minutes of detailed
route (session 49.6 minutes, 26.4 GB), and its extraction reads:

=====================================  ================  ================
Figure (stage's own extraction)        e14 (ninth)       e15 (tenth)
=====================================  ================  ================
clk_core WNS / TNS at SS (ps)          -10.4 / -54.7     -7.9 / -24.1
Hold WNS, SS / FF (ps)                 . / +2.7          +12.2 / +3.2
Slew and capacitance misses            0                 0
Standard cells, cell area (um2)        .                 146,328, 20,821
=====================================  ================  ================

The second round passed the block on unchanged, since hold was met and
no capacitance missed after the first round's route. The Vt-only stage,
the final stage and the whole sign-off have not been run on the tenth
build, so it has no final database yet.
