=====================
sagebrush-gw Run List
=====================

.. sectnum::

Commit Names
============

The commits 79854d9, 922f1a0, 69a7a4d, f60aacd, 51d13f5, 54ca7f1 and
937458f named in these records were made in a session whose work did not
land as commits, so they cannot be checked out. Their content reached main
as 0a9e3eb, 1761d10 and dbc67aa. The RTL and flow of 54ca7f1 are those of
1761d10. 79854d9 and 922f1a0 had the earlier power grid, the global
ingress before its fix, the clock stage without repair and a density cap
of 0.62. The allocator trials u1 to u4 were kept on a branch of that
session, and their RTL was lost with it.

Runs
====

Every run that decided something is listed in the following table, oldest
first. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% derate,
scan flops, clock gates and ideal clocks, from placement estimates. Cells,
SLVT share and utilization are after detailed placement unless marked.
Hold, global-route overflow and DRC count are in the second table, which
lists the runs past placement. clk_ring met in every run, with at least
+1,080 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 14 24 14 12 10 7 9

   * - Run
     - RTL
     - Stage and flow
     - clk_core WNS / TNS (ps)
     - clk_gl WNS / TNS (ps)
     - Cells
     - SLVT
     - Utilization
   * - t1
     - first full RTL, before b7fda8c
     - ABC at 1000 ps; synthesis and global placement
     - -1495 / not read
     - not read
     - 125,451 (synth)
     - .
     - 16,405 (synth)
   * - f1
     - working tree before b7fda8c
     - placed, 20% of endpoints repaired
     - -862 / -707,000
     - +15.5 / 0
     - 122,835
     - 2.9%
     - 48.1%
   * - f2
     - working tree before 31c0a55
     - placed, as f1
     - -482 / -323,000
     - +42.2 / 0
     - 125,254
     - 1.6%
     - 47.8%
   * - f3
     - 31c0a55
     - placed, as f1
     - -427 / -278,000
     - +50.6 / 0
     - 125,768
     - 1.9%
     - 47.8%
   * - f4
     - 73073ea
     - placed, as f1
     - -400 / -329,970
     - -17.7 / -17.7
     - 125,752
     - 1.6%
     - 47.9%
   * - f5
     - 73073ea
     - placed, carries mapped to a Han-Carlson network (not kept)
     - -407 / -432,000
     - -51.7 / not read
     - 126,649
     - 1.5%
     - 48.3%
   * - p4
     - cace42b
     - placed, flow of 9e3ec18
     - -301 / -163,569
     - -16.1 / -23.2
     - 124,493
     - 2.0%
     - 48.2%
   * - f6
     - cace42b
     - placed, flow of ece05cc (ABC at 650 ps, every endpoint repaired, legal at global placement)
     - -304 / -171,900
     - -9.0 / -9.0
     - 123,490
     - 2.1%
     - 48.0%
   * - r6
     - f7c4f02 (RTL of cace42b)
     - placed, flow of ece05cc, repeated on a new machine
     - -304 / -171,900
     - -9.0 / -9.0
     - 123,490
     - 2.1%
     - 48.0%
   * - a1
     - 882790d
     - placed, 4 threads, allocator lookups from their own flops
     - -274 / -102,639
     - +22.9 / 0
     - 123,369
     - 2.5%
     - 47.8%
   * - b5
     - working tree before f5e188b, allocator of f7c4f02
     - placed, 4 threads, input-edge route registers, chunked counters
     - -251 / -111,145
     - +195.6 / 0
     - 127,649
     - .
     - .
   * - c1
     - f5e188b less the enable merge
     - placed, 4 threads, a1 and b5 together
     - -198 / -25,149
     - +115.7 / 0
     - 129,359
     - 2.3%
     - 48.0%
   * - r8
     - f5e188b
     - placed, 8 threads
     - -230 / -38,831
     - +195.9 / 0
     - 130,685
     - 2.2%
     - 48.5%
   * - r9
     - cb9007a
     - placed, 8 threads, every register file upright
     - -280 / -91,136
     - +157.8 / 0
     - 130,184
     - 2.2%
     - 48.5%
   * - p3
     - db72c49 (frozen RTL, fixed outline)
     - placed, 12 threads
     - -24.1 / -166.6
     - +61.3 / 0
     - 133,172
     - 2.2%
     - 48.8%
   * - pass
     - 74f7e1c (frozen RTL)
     - placed, 12 threads, padding, chains by region, lighter grid
     - -15.7 / -315.7
     - +61.0 / 0
     - 133,539
     - 2.0%
     - 49.0%
   * - r2
     - as pass, without ``-skip_io``
     - placed, 3 threads, timing and routability modes
     - +0.7 / 0
     - +120.2 / 0
     - 129,042
     - 0.4%
     - 47.5%
   * - ap4
     - bcea57b (rtl-work, allocator change)
     - placed, 4 threads (trial)
     - -79.8 / -21,379.1
     - -7.8 / -15.1
     - 135,308
     - 2.1%
     - 48.5%
   * - ap12
     - f097881 (rtl-work, with its timing fix)
     - placed, 12 threads
     - +3.4 / 0
     - +54.3 / 0
     - 134,306
     - 1.4%
     - 48.3%
   * - p5
     - fdff725 (main, allocator change merged)
     - placed, 12 threads, clean clone
     - +3.4 / 0
     - +54.3 / 0
     - 134,306
     - 1.4%
     - 48.3%

p5 is the placement of main's own build from a clean clone after the
merge, the first stage of the next release run. It gave ap12's figures to
the picosecond, global placement included (-285.2 ps).
ap4 and ap12 place the allocator change of branch rtl-work, before and
after its timing fix. Their record is the section Allocator Change on 12
Threads of Closure Pass of the Frozen RTL.

f6 was repeated from a clean build folder of commit ece05cc (run r5) and
gave the same figures to the cell and the picosecond, so runs at a fixed
thread count of 8 repeat. f6 took 18.7 minutes on 8 threads: synthesis 2.5, floorplan to scan 3,
global placement 2 and detailed placement 10. The same run through global
placement, with the function checks and the early sign-off, is what CI
runs (14 minutes in a clean clone of ece05cc).

Runs c6, g4 and d1 took the placed design of r6 through the clock trees,
global route and detailed route. They are listed in Clock Trees and First
Routing, with the figures that the placement table does not hold.

r6 repeats f6 on a new machine from a clean build folder and gives the
same figures, in 10 minutes. c1 and r8 differ in the enable merge and the
thread count, so their spread of 32 ps shows the noise of placement and
repair on the allocator's paths.

r9 places the register files upright, because the router reaches no M4
pin of a turned one (Clock Trees and First Routing). Its worst paths are
the allocator's first stage again, now from ``predicted`` as well as from
the incoming tag, 50 ps worse than r8, and its TNS is more than twice r8's.
The cause has not been separated from the spread of placement.

r10 repeats r9 on 79854d9 and gives its figures to the picosecond. u0 to
u4 are the third round of allocator trials on 4 threads (First Placement
and RTL Timing Fixes); the u4 RTL was not kept. w1 to w4 are the fourth
round on 3 threads in the same record, and w4 placed at clk_core -24.1 /
-166.6 ps, clk_gl +61.3 ps, 133,172 cells, SLVT 2.2%. p1 places 54ca7f1, with
the specification's power grid, the global ingress fix and the density cap
of 0.52, on 8 threads: clk_core -286.8 / -122,388.0 ps, clk_gl +191.0 ps,
130,376 cells, SLVT 2.0%, utilization 48.6%.

Routing runs
============

Every run past placement is listed in the following table. Timing is at the
slow corner on the stage's own parasitics (placement estimates for the
tree, global-route estimates after it). Hold is the worst over both
corners, and area is the standard-cell area without fill.

===  =======  ========================  =======================  =============  ========  =================  ===============
Run  Commit   Stage reached             clk_core WNS / TNS (ps)  Hold WNS (ps)  Overflow  DRC markers        Cell area (um2)
===  =======  ========================  =======================  =============  ========  =================  ===============
c6   f7c4f02  clock trees               -447.5 / -254,164        -479.4         .         .                  .
g4   f7c4f02  global route              -1,205 / -1,735,805      -693.5         2,839     .                  .
d1   f7c4f02  detailed route, stopped   .                        .              .         .                  .
c7   79854d9  clock trees, no repair    -390.7 / -161,529        -136.4         .         .                  19,174
g5   79854d9  global route              -1,961.7 / -1,774,714    -453.4         4,631     .                  19,174
d2   79854d9  detailed route, 5 rounds  .                        .              .         65,487             19,174
s1   922f1a0  sign-off of d2            -2,088.9 (SS setup)      -496.5         .         52,842             18,907
k7   79854d9  clock trees with repair   -162.7 / -42,297.5       -0.9           .         .                  .
c8   54ca7f1  clock trees with repair   -211.7 / -122,524.3      -42.3          .         .                  20,331
g6   54ca7f1  global route              -1,074.1 / -457,370      .              227       .                  20,331
d3   54ca7f1  detailed route, stopped   .                        .              .         111,186 (round 1)  20,331
c9   1761d10  clock trees with repair   -211.7 / -122,524.3      -42.3          .         .                  20,331
grA  1761d10  global route, 12 rounds   -1,021.7 / -492,498      .              224       .                  20,331
grB  1761d10  global route, lower cap.  -1,322.5 / -552,363      .              9,759     .                  20,331
grC  b268f6b  global route and fill     -1,021.7 / -492,498      -86.1          224       .                  20,331
d4   b268f6b  detailed route, 6 rounds  .                        .              .         4,778              20,331
s2   b268f6b  sign-off of d4            -1,197.7 (SS setup)      -121.1         .         4,784              20,063
c11  74f7e1c  clock trees with repair   -99.8 / -493.5           -2.3           .         .                  20,955
g1   74f7e1c  global route, res.-aware  -624.9 / -307,906        -67.3          308       .                  20,955
d5   74f7e1c  detailed route, stopped   .                        .              .         1,802 (round 11)   20,955
c12  c0295e3  clock trees of r2         -25.1 / -57.0            +1.4           .         .                  20,249
g2   c0295e3  global route of c12       -2.0 / -6.5              -12.8          0         .                  20,249
d6   c0295e3  detailed route, open      .                        .              .         63,484 (round 0)   20,249
d7   c0295e3  detailed route of g2      .                        .              .         0 (8 rounds)       20,249
s3   26be9cb  sign-off of d7            -26.8 (SS setup)         -11.8          .         0                  19,980
e1   97d24c4  ECO of d7, route stopped  +9.6 / .                 +5.0           1         .                  .
c13  afcf2f0  clock trees, release try  -82.7 / -99.7            .              .         .                  20,374
g7   afcf2f0  global route of c13       -36.1 / -502.5           .              0         .                  20,374
d8   afcf2f0  detailed route of g7      .                        .              .         0 (11 rounds)      20,374
s4   aa1c31a  sign-off of d8, stopped   -40.0 (SS setup)         -12.1          .         .                  20,374
s5   c84fa1b  sign-off of d8, recorded  -40.0 (SS setup)         -12.1          .         0                  20,105
e2   d9f1823  ECO of d8, routed          -11.7 / -61.0            +2.2           .         0 (11 rounds)      20,451
s6   d9f1823  sign-off of e2d           -11.7 (SS setup)         +2.2           .         0                  20,451
e3   d633580  ECO repair of d8          0.0 / .                  +5.0           .         .                  .
c14  fdff725  clock trees, release 2    -5.4 / -46.6             -0.5           .         .                  20,750
g8   fdff725  global route of c14       -22.0 / -549.0           .              0         .                  20,750
d9   fdff725  detailed route of g8      .                        .              .         0 (8 rounds)       20,750
e4   eda5b33  ECO of d9, routed          -7.3 / -34.5             -39.4          .         0 (8 rounds)       20,887
s7   6d6c540  timing sign-off of e4     -7.3 (SS setup)          -30.6          .         .                  20,887
e5   62ec5b0  ECO round 2 of e4         -4.5 / -9.0              +6.7           .         0                  21,019
s8   ddf6883  sign-off of e5, stopped   -14.3 (SS setup)         +6.7           .         .                  21,019
s9   1c61c03  sign-off of e5, stopped   -14.3 (SS setup)         +6.7           .         .                  21,019
s10  1c61c03  routing, ir, power of e5  .                        .              .         0                  21,019
c15  232f722  clock trees, third build  -8.0 / -67.8             -0.5           .         .                  20,718
g9   232f722  global route of c15       -30.8 / -1,221.5         .              0         .                  20,718
d10  8ff8be3  detailed route of g9      .                        .              .         0 (8 rounds)       20,718
e6   239d6b8  ECO round 1 of d10        -12.1 / -105.3           -37.7          .         0                  20,851
e7   239d6b8  ECO round 2 of e6         0.0 / .                  +10.0          .         .                  .
x4   da5166a  clock trees on p5          -8.0 / -67.8             -0.5           .         .                  20,718
x5   058af4e  clock trees on p5          -3.1 / -9.5              +2.5           .         .                  20,771
x6   0e7dacf  clock trees on p5          +5.8 / 0.0               -2.3           .         .                  20,568
g10  0e7dacf  global route of x6        -15.1 / -108.4           -8.0           0         .                  20,568
p6   217b20a  placement, fourth build   -0.2 / -0.2              .              .         .                  19,341
c16  217b20a  tree stage, fourth build  -9.9 / -9.9              -5.5           .         .                  20,520
g11  217b20a  global route of c16       -13.8 / -265.1           -13.8          0         .                  20,520
d11  217b20a  detailed route of g11     .                        .              .         0 (7 rounds)       20,520
s11  1c61c03  audit checks of e5         .                        .              .         .                  21,019
v1   cacc143  Vt-only stage on e5       +0.4 / 0.0               +6.7           .         .                  21,019
e8   5571f0d  ECO round 1 of d11        -52.9 / -3,493.1         -96.0          .         0                  20,690
v2   dd028c7  Vt-only stage on e8       -24.1 / -24.1            -94.2          .         .                  20,690
e9   fc707a5  ECO round 1 of d11 again  -19.2 / -272.0           +1.1           .         0                  20,689
v3   dd028c7  Vt-only stage on e9       +0.1 / 0.0               +1.1           .         .                  20,689
s12  5571f0d  rtl check on d11          .                        .              .         .                  20,520
s13  fc71106  sign-off checks of v3     see record               .              .         .                  20,689
e10  d99cd8f  ECO round 1 of d11, cuts   -15.8 / -206.5           +1.4           .         0                  20,698
v4   d99cd8f  Vt-only stage on e10      0.0 / 0.0                +1.4           .         .                  20,698
m1   e59810a  tree stage on p6          .                        .              .         .                  .
m2   598302e  tree stage on p6          .                        .              .         .                  .
m3   58a8237  tree stage on p6          see record               .              .         .                  .
m4   a18f4ea  tree stage on p6          see record               .              .         .                  .
c17  452c3a1  tree stage, fifth build   -4.9 / -4.9              -5.4           .         .                  20,636
g12  452c3a1  global route of c17       -7.6 / -43.1             -7.1           0         .                  20,636
s14  6585f14  sign-off of v3, recorded  see record               .              .         .                  20,689
s15  d99cd8f  sign-off checks of v4     +0.00002 (SS setup)      +1.4           .         0                  20,698
s16  d99cd8f  sign-off checks of v4     see record               .              .         .                  20,698
p7   befa171  placement, fifth build     -0.2 / -0.2              .              .         .                  19,341
c18  befa171  tree stage, fifth build   -4.9 / -4.9              -5.4           .         .                  20,636
g13  befa171  global route of c18       -5.0 / -18.1             -9.7           0         .                  20,636
d12  befa171  detailed route of g13     .                        .              .         0 (9 rounds)       20,636
m5   a493a8e  tree stage on p7          -3.0 / -3.0              -5.4           .         .                  20,638
g14  a493a8e  global route of m5        -7.5 / -51.8             -5.6           0         .                  20,638
d13  a493a8e  detailed route of g14     .                        .              .         0 (8 rounds)       20,638
e11  a493a8e  ECO round 1 of d13        -12.3 / -75.2            +2.6           .         0                  20,810
v5   a493a8e  Vt-only stage on e11      +0.1 / 0.0               +2.6           .         .                  20,810
s17  4dc2e52  sign-off of v5, recorded  +0.09 (SS setup)         +2.7 (FF)      .         0                  20,810
m6   fbc8f14  tree stage on p7          -3.0 / -3.0              -5.4           .         .                  20,620
g15  fbc8f14  global route of m6        -8.8 / -97.5             -5.4           0         .                  20,620
d14  fbc8f14  detailed route of g15     .                        .              .         0 (9 rounds)       20,620
p8   9959d34  placement, eighth build    -10.9 / -156.3           .              .         .                  19,402
c19  9959d34  tree stage, eighth build  -20.8 / -118.7           +0.6           .         .                  20,676
g16  9959d34  global route of c19       -20.7 / -445.3           -19.6          0         .                  20,676
m7   9f66da2  tree stage on p8          -20.8 / -77.0            0.0            .         .                  20,695
g17  359c103  global route of m7        -10.5 / -92.8            -19.8          0         .                  20,695
d15  359c103  detailed route of g17     .                        .              .         0 (6 rounds)       20,695
e12  b6912cc  ECO round 1 of d15        -6.8 / -19.5             -3.1           .         0                  20,812
e13  b6912cc  ECO round 2 of e12        -6.6 / -27.2             +6.5           .         0                  20,916
v6   b6912cc  Vt-only stage on e13      -3.9 / -6.2              .              .         .                  20,916
g18  b6912cc  global route, 9th build   -10.4 / -93.3             .              0         .                  20,695
d16  b6912cc  detailed route of g18     .                        .              .         0 (8 rounds)       20,695
e14  84cb7fa  ECO round 1 of d16        -10.4 / -54.7            +2.7           .         0 (8 rounds)       .
v7   84cb7fa  Vt-only stage on e14      -0.6 / -0.6              +2.7           .         .                  20,817
s18  84cb7fa  sign-off, partial, on v7  -0.57 (SS setup)         .              .         .                  20,817
v8   e085843  Vt-only stage on e14      +0.3 / 0.0               +2.7           .         .                  20,817
s19  e085843  sign-off of v8, stopped   +0.3 (SS setup)          +2.6 (FF)      .         .                  20,817
p9   ca3944b  placement, tenth build     -10.9 / -156.3           .              .         .                  19,402
c20  ca3944b  tree stage, tenth build   -20.8 / -77.0            0.0            .         .                  20,695
m8   ca3944b  tree trial on p9, feeds    see record               .              .         .                  .
m9   ca3944b  tree trial on p9, heads    see record               .              .         .                  .
g19  d2f44f8  global route of c20       -10.3 / -89.3            .              0         .                  20,695
d17  d2f44f8  detailed route of g19     .                        .              .         0 (8 rounds)       20,695
e15  d2f44f8  ECO round 1 of d17        -7.9 / -24.1             +3.2           .         0                  20,821
===  =======  ========================  =======================  =============  ========  =================  ===============

s1 is the whole sign-off of d2's GDS and database, both modes, with
extracted parasitics, and its marker count is the router's checker's. k7 was run on 4 threads on r9's placement. The
records are in Clock Trees and First Routing (c6, g4, d1), Clock Trees and
Tree Repair (k1 to k7) and First Full Pass to GDS and Sign-off (r10 to g6,
and the third pass, p2 to s2). p2 placed 1761d10 again from a clean build
folder on 12 threads and gave the figures of p1 to the picosecond. grA and
grC are one global route, grA with a repair on its parasitics that was
stopped, grC without it. s2 is the whole recorded sign-off of d4.

c11, g1 and d5 are the tree and routes of the closure pass, and c12, g2
and d7 those of r2's placement (branch pass2-work, whose c0295e3 is the flow of
8c20541 on the frozen RTL); their record
is Closure Pass of the Frozen RTL, with p3, r2 and the trials beside them.
s3 is the whole recorded sign-off of d7, run from branch b2-work (main's
flow and checks with the top of the RTL freeze, which r2's netlist came
from). c13, g7 and d8 are the release attempt from a clean clone of main
at afcf2f0. Its first detailed route was killed for memory in its first
round, and d8 is the second. s4 is the whole sign-off of d8 from
``make signoff``, stopped unfinished at the end of the session.
s5 is the release run: ``make signoff SIGNOFF_FLAGS=--record`` in the
same clean clone, brought forward to c84fa1b with no stage input changed,
so that make rebuilt nothing before sign-off. It is the sign-off of
release 1.0 (sagebrush-gw Release 1.0).
e2 is the ECO stage on d8's routed database (its route trial e2d), with
figures from the stage's own extraction. s6 is the whole sign-off of its
final database, run without ``--record`` since it is not a clean-clone
run. It had not finished when the session ended, and its record gives the
checks that it had printed. e3 is the repair session of the changed ECO
stage (slew margin, clock gates' Vt) on d8's routed database, on 4
threads, with estimates for the changed nets, and its route was not run.
c14 is the tree stage of the second release build, a clean clone of main
at fdff725 on p5's placement. Its hold repair (3,380 endpoints, 9,242
buffers) made the stage take about 124 minutes beside other runs,
against 69 for c13. g8 and d9 are its global and detailed routes. d9
took 37.5 minutes, peaked at 26.7 GB and has 1,472,871 um of wire.
b0 and t1 to t6 are tree stages on p5's placed database, b0 as committed
and t1 to t6 with clock gate copies from branch clock-work (3488658, not
merged); their record is the section Gate Copies on p5 of Clock Trees and
Tree Repair.
e4 is the ECO stage on d9 in the same clone at eda5b33 (Run e4 on d9 in
ECO Stage on the Routed Block), with figures from the stage's own
extraction. Its hold miss comes from a register that the stage moved off
a clock branch net.
s7 is the slack, electrical and clocks checks of sign-off on e4's final
database, and e5 the second ECO round on e4 in the same clone at 62ec5b0
(Sign-off s7 on e4 and Run e5, Second Round on e4, in ECO Stage on the
Routed Block).
s8 is ``make signoff SIGNOFF_FLAGS=--record`` on e5, which had not
finished when the session ended; its figures are from its timing reports
(Sign-off s8 on e5, Unfinished). c15 is the tree stage of a third clean
clone, of main at 232f722 with the trunk change, started from p5's
placement and stages (inputs identical), on 12 threads. It took 74
minutes and repeats x4's figures, with a trunk of 156.2 to 170.0 ps. g9
is its global route, d10 its detailed route (at 8ff8be3) and e6 the first
ECO round on it (at 239d6b8, Third Build, First Round in ECO Stage on the
Routed Block). e7 is the second round's repair on e6, whose route was not
run (the same section). s9 is ``make signoff SIGNOFF_FLAGS=--record`` on e5 again,
which the kernel ended for want of memory after 3 h 15 min (Sign-off s9
on e5, Stopped by Memory). s10 is ``signoff run --only
routing,ir,power,macros`` on e5 in the same clone (the same section).
x4 is the tree stage on p5's placed database with the trunk's branch
buffers at its centre and the balance by the deficit (branch trunk-work),
on 4 threads. It and the trunk trials x0 to x3 are recorded in the section
Trunk latency on p5 of Clock Trees and Tree Repair.
x5 is the tree stage on p5's placed database with t5's gate copies on x4's
trunk (branch gate-copy-work), on 6 threads. Its record is the section
Gate Copies on Main's Trunk of Clock Trees and Tree Repair.
x6 is the tree stage on p5's placed database with x4's flow and SLVT clock
buffers (branch clock-vt-work), on 6 threads. Its record is the section
SLVT Clock Buffers of Clock Trees and Tree Repair, and g10 is its global
route, on 4 threads. p6 and c16 are the placement and tree stage of a
fourth clean clone, of main at 217b20a, on 12 threads (section Fourth
Build of Clock Trees and Tree Repair), g11 its global route and d11 its
detailed route (40.7 minutes, 26.5 GB at the peak). e8 and e9 are its
first ECO round, before and after the clock-pin step was dropped, and v1
to v3 the Vt-only stage on e5, e8 and e9; their records are in ECO Stage
on the Routed Block. The second round passed e9 on unchanged, and v3 is
the fourth build's final database. s11 is the audit checks of e5 (ECO
Stage on the Routed Block, section Audit Checks on e5). s12 is the rtl check on d11 (RTL
Comparison of the Allocator Build) and s13 the sign-off checks of v3 that
fit in the session, without LVS and the SDC and clock audits.
e10 is the first ECO round on d11 with the segment step for detoured
nets, in a fifth clean clone, of branch slew-work at d99cd8f, with the
fourth build's earlier stages, on 8 threads, and v4 the Vt-only stage on
it after the second round's pass-through (ECO Stage on the Routed Block,
section Detoured Long Nets (v4)). m1 to m3 are tree-stage trials of the
register file balance on p6, on 4 threads, of which m1 and m2 were
stopped in their repair once their tree figures were printed (Clock Trees
and Tree Repair, section Register File Clocks), and m4 adds the step for
registers on branch nets (section Registers on Branch Nets). c17 is the
tree stage of the fifth build, a clean clone of main at 452c3a1 with the
fourth build's stages up to the placement, on 8 threads (the same
section), and g12 its global route; its detailed route had not ended when
the session closed. s14 is ``make signoff
SIGNOFF_FLAGS=--record`` on v3 in the fourth build's clone at 6585f14,
which changed no stage input. s15 and s16 are ``signoff run --only`` on
v4's final database, s15 with electrical, slack, DRC and routing, s16
with every other check that reads the layout or the netlist but the SDC
and clock audits.
p7, c18, g13 and d12 are the fifth build made again from a clean clone of
main at befa171 with an empty build folder, on 12 threads, after its
first build folder was lost (Clock Trees and Tree Repair, section Fifth
Build from an Empty Build Folder). Its first ECO round was stopped, since
the sixth build replaced it. m5 is the tree stage of branch skew-work at
a493a8e on p7's placed database, on 12 threads (section Early Leaves),
and g14 and d13 its global and detailed routes in the sixth build, a
clean clone of main at a493a8e with p7's stages and m5's database as its
tree stage. e11 is that build's first ECO round, on 12 threads, and v5 its
Vt-only stage after the second round's pass-through; v5 is the sixth
build's final database (ECO Stage on the Routed Block, section Sixth Build
(e11, v5)).
s17 is ``make signoff SIGNOFF_FLAGS=--record`` on v5 in the sixth build's
clone at 4dc2e52 (ECO Stage on the Routed Block, section Whole Sign-off
of v5 (s17)); its setup and hold figures are signoff's, in ps.
m6 is the tree stage of branch late-feeds at fbc8f14 on p7's placed
database, on 12 threads, and g15 and d14 its global and detailed routes
in the seventh build, a clean clone of that branch with p7's stages and
m6's database as its tree stage (Clock Trees and Tree Repair, section
Wide Feeds of Late Leaves (m6)). main adopted the step at 7cc1450.
e12 and e13 are the eighth build's two ECO rounds on d15 and v6 its
Vt-only stage, in its clone brought forward to b6912cc (Layout of the
Repaired RTL, section ECO Rounds and Vt-only Stage); v6 is the final
database of that build, which was lost with its machine before any
sign-off run on it had ended. g18 and d16 are the global and detailed
routes of the ninth build, a clean clone of main at b6912cc from an empty build folder on a
new machine, whose placement and tree stage repeat p8 and m7 (the section
Ninth Build of the same record).
p9, c20, g19 and d17 are the tenth build, made from an empty build
folder on 12 threads after the ninth build's folder, with v8, was lost
with its machine (Layout of the Repaired RTL, section Tenth Build). p9
and c20 repeat p8 and m7 to the picosecond. e15 is the repair of the
first ECO round on d17 and its route, with the stage's own extraction. m8 and m9 are trials of a
step for late leaves on p9, run by scripts/late_leaf_trial.tcl up to the
tree stage's repair (Clock Trees and Tree Repair, section Late Leaves of
the Eighth Placement (m8, m9)).
e1 is the ECO stage on d7's routed database (ECO Stage
on the Routed Block, branch eco-work). Its setup
figure is the worst over all clocks after repair, on d7's extracted
parasitics with estimates for the changed nets, and its route session did
not finish.

The deciding runs have records of their own: Trial Netlist and Cell Count
(t1, and the depth runs), First Placement and RTL Timing Fixes (f1
to f6, p4, and a1 to r8), and Power Grid Sizing (the IR checks ir-1 to
ir-3 on grids rebuilt in d4's layout).

RTL Freeze
==========

The RTL is frozen at commit 4f8fa13. The last changes before the freeze
were called for by these runs: the global ingress fix (gatesim of s1, run
record First Full Pass to GDS and Sign-off) and the allocator round w1 to
w4 (placed clk_core -287 ps in p1, run record First Placement and RTL
Timing Fixes). The routed runs d4 and s2 were made on the RTL before w4,
so the frozen RTL has been placed (w4) but not yet routed or signed off.
From here an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in the run record.
