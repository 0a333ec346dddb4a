===================================
Closure Pass of the Frozen RTL
===================================

.. sectnum::

Runs
====

This pass takes the frozen RTL (4f8fa13) through the flow on the fixed
outline of 299.214 by 187.110 um. Every stage ran on 12 threads from make,
trials on 3. The flow of the pass is commit 74f7e1c with the global-route
change of the same session (branch pass-work), which carries four fixes
read from the last routed layout d4 and its sign-off s2:

* the crossbar's cells padded by one site on each side in every
  legalization (congestion record),
* the scan chains stitched one clock-gate region at a time and a planned
  scan enable tree (scan record, run sc1),
* the lighter grid ir-3 (power grid record),
* no fill ahead of detailed route, so that the ECO stage can place cells.

The following table lists the runs, oldest first. r2 and c12 are the
placement of the same scan database without ``-skip_io`` (section
Padding) and its trees, on the flow of 8c20541 (branch pass2-work); r2
ran on 3 threads, c12 on 12. Timing is at the slow
corner on the stage's own parasitics. Hold is the worst over both corners.

=====  ==================================  ======================  =========  ========  ===========
Run    Stage and flow                      clk_core WNS / TNS      Hold WNS   Overflow  Cells
=====  ==================================  ======================  =========  ========  ===========
p3     placed, db72c49, old flow           -24.1 / -166.6          .          .         133,172
p4     placed, p3 with padding (trial)     -23.9 / -195.8          .          .         133,175
pass   global placement                    -854.0 / -624,096       .          .         127,028
pass   placed                              -15.7 / -315.7          .          .         133,539
pass   clock trees, before repair          -320.8 / -28,072        .          .         135,909
pass   clock trees, repaired               -99.8 / -493.5          -2.3       .         143,801
pass   global route                        -642.4 / -356,654       -137.6     342       143,801
g1     global route, resistance-aware      -624.9 / -307,906       -67.3      308       143,801
d5     detailed route of g1, stopped       .                       .          .         143,801
r2     placed without ``-skip_io``         +0.7 / 0                .          .         129,042
c12    clock trees of r2, repaired         -25.1 / -57.0           +1.4       .         140,023
g2     global route of c12                 -2.0 / -6.5             -12.8      0         140,023
d7     detailed route of g2, 0 markers     .                       .          .         140,023
s3     sign-off of d7, SS setup            -26.8 (70 endpoints)    -11.8      .         140,023
=====  ==================================  ======================  =========  ========  ===========

p3 repeats the placement w4 of the frozen RTL on 12 threads and gives its
figures to the picosecond, so the spread of up to 168 ps seen between the
allocator trials on 3 threads was the trials' own. The pass placed 8 ps
better than p3 at the same RTL, with the new scan chains and scan enable
tree. clk_gl met by +61.0 ps placed and +4.2 ps at global route (g1).

Clock trees
===========

The tree stage of the pass put 4 of 2,232 port registers on buffers of
their own, since they were more than 35 ps early at the placement
estimate, and left none more than 50 ps from the mean. The trunk reached
its gates at 171.2 to 190.2 ps, a spread of 18.9 ps, and the clk_core
registers at 323.6 to 435.9 ps at the placement estimate. In c12 the
gates sit further west, so the trunk is longer (latest gate 203.5 ps,
spread 9.1 ps), and repair left clk_core at -25.1 ps with 3,778 fewer
cells than the pass.

The skew that s2 found at the port registers was traced on d4's database
with s2's extracted parasitics. allocation.return_vc[6]_reg, 100 ps after
the mean, hangs on a leaf buffer 53 um south of the buffer that drives it,
and the routed net between them runs west to x = 56 um and south to
y = 28 um, while all its pins lie between x = 98 and 135 um. The stage
before the register took 132.4 ps. Such detours come from the crossbar
area's congestion, which the placement estimate used by the tree stage
cannot see.

Padding
=======

The crossbar's cells are found by connectivity, as the fan-in cones of the
output buffers' entry registers back to registers and register files
(20,936 cells). Global placement ignores instance padding: p4 placed the
same number of cells in the crossbar window as p3 (11,533 at global
placement). The legalizer holds it, so the padding gives each AND-OR cell
free sites beside its pins without moving the crossbar as a whole. On
placed databases without a tree, global route gave 1,334 overflow with the
padding against 1,266 without, so the padding does nothing for the global
router and is judged by the detailed route.

Global placement ran with ``-skip_io`` in every run so far, which leaves
out the ports' nets and turns off the placer's timing-driven and
routability-driven modes. A trial with routability
settings (r1) printed no routability message and kept the cell area
(``Final placement area: 20351.49 (+0.00%)``). A trial without ``-skip_io``
(r2) ran both modes, and its routability mode ended with

::

   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0056] Minimum observed routing congestion: 1.1047
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

r2 placed far better than the pass on the same scan database. A global
route of each placed database, without a tree, on 2 threads, shows where
the old placer left the wires, as the following table shows. p3 and p4
have the old grid, the pass and r2 the lighter one.

====  ==================================  ========  ===========  ======================  ================
Run   Placement                           Overflow  Wire (um)    clk_core WNS / TNS      Placed WNS / TNS
====  ==================================  ========  ===========  ======================  ================
p3    ``-skip_io``, old grid              1,266     2,245,769    -623.9 / -536,325       -24.1 / -166.6
p4    ``-skip_io``, old grid, padding     1,334     2,246,964    -587.8 / -472,919       -23.9 / -195.8
pass  ``-skip_io``, lighter grid          243       2,225,002    -347.7 / -255,007       -15.7 / -315.7
r2    timing and routability modes        0         1,641,276    -39.0 / -4,983          +0.7 / 0
====  ==================================  ========  ===========  ======================  ================

r2 has 27% less wire, no overflow, and 129,042 cells against 133,539
(cell area 18,936 against 19,716 um2, utilization 47.5% against 49.0%,
SLVT 0.4%). The likely cause, not traced net by net, is that without the
ports in its wirelength the old placement had not
drawn the port logic towards the pins, and its long wires crossed the
crossbar area. The flow now places without ``-skip_io``. Its global
placement took 50 minutes on 3 threads against 3 for the old one, most of
it in the timing-driven mode's repair. The lighter grid alone took the
overflow of the old placement from 1,266 to 243.

Repair on global-route parasitics
=================================

``repair_design`` on the global-route parasitics of d4's tree was run
again with ``-verbose`` on 3 threads (rd1). It was not stalled at its
start, as grA's log without progress lines suggested: it checked 94,000 of
145,260 nets in 18 minutes and then printed nothing for 15 minutes, when
it was stopped. A stack taken then shows the cost:

::

   grt::FastRouteCore::mazeRouteMSMD
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater
   rsz::RepairDesign::repairNetWire / repairNetVia (nested 12 deep)

Every repeater on a long net routes the changed nets again before its size
is chosen. The repair is therefore made on extracted parasitics in the ECO
stage.

Global route
============

The pass's global route and g1 ran side by side on the pass's tree. g1
adds ``-resistance_aware`` and is better on every figure, so the flow takes
it. Overflow per layer, g1:

::

   Layer   Resource   Demand   Usage   Overflow
   M2      1205487    656425   54.45%  68
   M3      1650493    885499   53.65%  79
   M4      1271356    690261   54.29%  81
   M5      1255225    525258   41.85%  30
   M6       889313    406977   45.76%  39
   M7       975128    213507   21.90%  11
   Total   7247002   3377927   46.61%  308

M3 has 9% more resource than in d4 (1,650,493 against 1,510,288), from
the lighter grid and the wider die, but the overflow is still above zero,
against the stage's rule. Detailed route was started on g1 regardless, so that the
padding and the lighter grid are judged at the router's markers.

CI
==

A clean-clone run of CI on 1c79e9f, beside the detailed route and the tree
of c12, took 105 minutes 45 seconds and failed one step of eight:

::

   FAIL scan: chain 6 ends on synchronizer first stage glb0_tx_flit\[88\]_reg
   ci: 7 passed, 1 failed

In the placement without ``-skip_io`` that register came last in chain 6.
The stitcher judged a first stage three gates deep while the check goes
four and passes through sequential cells without a CLK pin. The stitcher now judges it as the check does (665fd48), which flags
that register, so the chain is cut before it. Most of the CI time went to
global placement, whose timing-driven and routability modes now run: the
placer ran 2,072 iterations against 461 with ``-skip_io``, as its
routability mode went round until it gave up and reverted.

The CI of afcf2f0, which holds 665fd48, passed all eight steps in 4,855 s
in a clean clone.

Work merged after release 1.0
=============================

The two changes below were kept as patches while they were not ready.
Both were merged into main after release 1.0, the allocator change
(branch rtl-work) once it placed within its allowance on 12 threads and
the ECO stage (branch eco-work) once its route ended with no marker on d8
(run e2), so the patches are no longer kept.

``allocator_r3.patch`` (``git diff afcf2f0 rtl-work`` over rtl, tb, doc
and design.json) is the allocator change for R3-1 and R3-2, as revised
after the review rows R4-1 to R4-4. While an output VC is held, a round
robin over the input VCs whose head waits for it picks the next owner,
and only that head may take the VC when it frees. The forced turn after
15 cycles is gone, and an input's round-robin pointer moves only when
stage 2 keeps its match. The qualifier copies that the first version added
for timing were taken out to give area back. Its first placement, on 4
threads, missed the allowance of 50 ps. The timing fix of section
Allocator Change on 12 Threads placed it at +3.4 ps on the flow's 12
threads, with every function item passing as before:

=============================  ==================  ====================  ====================
Figure                         Frozen RTL          rtl-work (36f9516)    rtl-work (f097881)
=============================  ==================  ====================  ====================
line_rate                      0.744 flit/cycle    passes, 32 pairs      passes, 32 pairs
fair_share, heads (bound 15)   up to 80            at most 9             at most 9
Workload (permille)            822                 809                   809
Coverage, lines / branches     not counted         100% of 973 / 318     100% of 985 / 322
Mutants, all / control         not drawn           26 of 30 / 17 of 20   26 of 30 / 17 of 20
Starting utilization           46.0%               46.44%                46.33%
Placed clk_core WNS / TNS      +1.9 / 0 ps         -79.8 / -21,379 ps    +3.4 / 0 ps
Threads of the placement       12                  4 (trial)             12
=============================  ==================  ====================  ====================

``eco_stage.patch`` (``git diff afcf2f0 eco-work`` over flow and the
Makefile) is the ECO stage on the routed database, with its own record
(ECO Stage on the Routed Block). Its incremental global route now takes
its rounds at the start of the session and finishes in under a minute.
On d7 its repair (run e1) took setup from -26.8 to +9.6 ps and hold at the
fast corner from -11.8 to +5.0 ps, and the slew misses from 690 to 58, on
estimates for the changed nets. The route session of the changed nets
passed 13.5 GB in its first round on 3 threads and was stopped, so the
stage has not yet written a routed database, and the flow's final stage
still reads the detailed route's.

Allocator Change on 12 Threads
==============================

The 4-thread trial of rtl-work (run ap4, bcea57b, the RTL of 36f9516)
missed by 715 endpoints. Read again from its placed database with the flow's
constraints, they fall into four groups:

=================================================================  =========  ==========
Paths of the 4-thread trial                                        Endpoints  Worst (ps)
=================================================================  =========  ==========
Route stage (route.vc_copy) to the allocator's copy and the stage  116        -79.8
Stage 2 (head_ok, granted_last, match_out_vc) to the ready copies  157        -79.5
Stage 1 (owned, stay_to) to match_out_vc, match_valid, match_lane  82         -72.5
Stage 2 to the credit counts, remaining and its own flops          360        -61.5
=================================================================  =========  ==========

The change had put two of stage 2's results into stage 1. The owner's head
and the head behind a packet's last flit were qualified by the recheck of
stage 2 (``still_ready``, the head_ok and body_ok lookups at the
registered target), and the head behind the last flit also by a lookup of
the claimed flags, each of which was an OR over up to ten owner flags.
Both came early in the qualifiers, ahead of the pick, so synthesis with the
flow's ABC target no longer met it. Timed without wires on the floorplan
netlist, stage 1 was 111.5 ps short (owned to match_valid) and stage 2
43.9 ps short, where the frozen RTL's own netlist meets by +40.6 and
+44.5 ps. The route paths did not change. Their compare ends in the
allocator's copy of the stage register across the die, so they lie within
a few ps of 0 in the frozen RTL's placements too (+0.7 ps in r2), and in
the trial repair stopped with 742 of 1,166 endpoints still failing
(RSZ-0062), these among them.

The fix changes no cycle. The recheck and the claim lookup enter the
qualifiers last, and the recheck looks up the head and body qualifiers for
both outcomes of the last grant before the flags select (81bf561, proved
equal to the previous allocator by Yosys on every register input and
output). The claimed flags are registered from the claims of the last
edge, and a guessed VC's ports are compared as a one-hot overlap (a9da9ba).
Both rest on what the design keeps, and a checker in a scratch copy found
them equal to the former terms in every cycle after reset of all twelve
bench runs. The route stage selects the Valiant cost by a one-hot copy of
the VC (6a0ff39). A trace of every allocator grant, lane, VC, port, level
and busy flag at each clk_core edge is the same before and after in all
twelve runs, and so is every bench log but its wall time. Cells fell from
18,411.6 to 18,352.2 um2.

The placement ap12 (``make place`` in build-alloc12, FLOW_THREADS 12, RTL
of f097881) found 965 failing endpoints after the design repair, and timing
repair cleared all of them:

::

   global_place: clk_core   WNS   -285.2 ps  TNS  -180145.1 ps
   design_repair: clk_core   WNS   -210.6 ps  TNS  -117316.5 ps
   placed: 134306 cells, SLVT 1.4%, cell area 19370 um2, utilization 48.3%
   placed: clk_core   WNS      3.4 ps  TNS        0.0 ps
   placed: clk_gl     WNS     54.3 ps  TNS        0.0 ps
   placed: clk_ring   WNS   1129.3 ps  TNS        0.0 ps
   placed: path delay WNS    543.7 ps  TNS        0.0 ps

Before and after are compared in the following table.

=============================  =======================  =======================
Figure                         bcea57b, 4 threads       f097881, 12 threads
=============================  =======================  =======================
Global placement, clk_core     -456.0 / -313,140.6 ps   -285.2 / -180,145.1 ps
Placed, clk_core               -79.8 / -21,379.1 ps     +3.4 / 0 ps
Placed, clk_gl                 -7.8 / -15.1 ps          +54.3 / 0 ps
Cells placed, SLVT             135,308, 2.1%            134,306, 1.4%
Cell area at the floorplan     18,411.6 um2             18,352.2 um2
Starting utilization           46.44%                   46.33%
Worst path                     route stage, -79.8 ps    stage 2, +3.4 ps
=============================  =======================  =======================

After the fix the worst paths all lie within 10 ps of each other: stage 2
(body_ok and head_ok to ovc_busy, the ready copies, remaining and the
credit counts, +3.4 to +5.7 ps), stage 1 (ready copies, target_to and
match_valid to match_out_vc and match_lane, +4.7 to +7.9 ps) and the route
stage (vc_copy to bypass_tag, the allocator's copy and packet_port, +4.8 to
+9.4 ps). The floorplan check passes on the placed database (46.3% at the
floorplan, 48.3% as placed, eight chains).

``signoff run --only design,bench,coverage,mutants`` on f097881 (build
folder fn) passes every item with the figures of 36f9516, and the same
seven mutants survive as there:

::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 373 s
   figures: bench_throughput_permille=809 bench_cycles=31753

A 12-thread placement of the change before the fix was started and
stopped in global placement to free the machine for the fixed RTL, so the
only before figure is the 4-thread trial's. The fixed RTL has not been through the clock
trees, routing or sign-off, and its gate-level runs have not been made.

Detailed route
==============

The pass's detailed route (d5) started at 20:16 on g1's guides, with no cap
on rounds, on 12 threads beside the other runs. Its marker count by round
was

::

   102623  45295  47744  13495  7720  5782  4687  3958  3242  2652  1802

against d4's 111,715 to 4,778 in six rounds, so the padding and the lighter
grid changed little in the first rounds. The eleventh round left these
markers, with a peak of 29.3 GB:

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     42      0     42      0      4      0      6      0
   EOL                107      0     59      0     39      0     10      0      2      0      2
   Metal Spacing       47      0     70      0     22      0      9      0      2      0      2
   Short              227     12    123      0     58      2     13      0      7      0      0
   eolKeepOut         423      0    191      0    220      0     45      0      9      0      6

The run was still converging, but it was stopped after two hours, because
the global route of r2's trees (g2) had no overflow and met timing, which
made the pass's placement the wrong one to finish. d5 wrote no database.

g2, the global route of c12, on 12 threads in 10 minutes:

::

   Layer   Resource   Demand   Usage   Overflow
   M2      1204910    601156   49.89%  0
   M3      1650493    719693   43.60%  0
   M4      1271356    522214   41.08%  0
   M5      1255225    276256   22.01%  0
   M6       889313    255822   28.77%  0
   M7       975128     55664    5.71%  0
   Total   7246425   2430805   33.54%  0

   global_route: 140023 cells, SLVT 2.2%, cell area 20249 um2, utilization 50.0%
   global_route: clk_core   WNS     -2.0 ps  TNS       -6.5 ps
   global_route: clk_gl     WNS     69.4 ps  TNS        0.0 ps

Its wire is 1,700,034 um against g1's 2,282,333, and the worst hold is
-12.8 ps against -67.3. The gap of about 800 ps between the tree stage and
global route that d4 showed is gone (-25.1 ps after the tree, -2.0 ps at
global route), so it came from the placement and not from the estimates.
The detailed route of g2 (d6) was started at 22:22 on 12 threads beside
a CI run. Its first round left 63,484 markers, against 102,623 in d5, and
it was still in its second round when the session ended, so it wrote no
database either.

Routes of r2 and sign-off s3
============================

d7 repeats d6 on g2's guides, on 12 threads, with the flow of c0295e3 and
main's detailed-route script. It ended with no marker after eight rounds
in 50 minutes, with a peak of 26.4 GB:

::

   63484  13096  11263  414  23  2  2  0

   [INFO DRT-0267] cpu time = 07:31:19, elapsed time = 00:49:38, memory = 22835.29 (MB), peak = 26394.79 (MB)
   detail_route: 0 violations left

The final stage of main (fill and decap after the route) and the GDS merge
were run on it from branch b2-work (26be9cb), which is main with the top
of the RTL freeze, since r2's netlist was synthesized from that top. The
whole sign-off s3 of that final database ran with ``--record`` (6ddbed5).
Its verdict is SIGNOFF FAIL with 18 checks passed. Four checks fail only
on rows of the pending list under which nothing fails any more (routing,
drc, lvs, and a gate-level row whose key did not match the item names),
and the rows were taken out or corrected on main. The rest is open:

============================  ==================================  ==================================
Check                         s2 (d4, RTL before the freeze)      s3 (d7, frozen RTL)
============================  ==================================  ==================================
Setup, SS / TT / FF           -1.198 / -0.864 / -0.684 ns         -0.027 ns at SS, 70 endpoints
Hold, SS / TT / FF            -0.086 / -0.109 / -0.121 ns         -0.001 / -0.004 / -0.012 ns
Slew misses, SS               31,900                              690
Capacitance misses, SS        122                                 0
Router markers, shorts        4,784 / 1,119                       0 / 0
Deck markers                  185 in 114 windows                  none beyond a stock block's
LVS                           324 shorts                          clean
Port registers from mean      99.6 ps (41 of 2,194)               within 50 ps
Clock-pin slew at TT          121 ps on 9 pins                    77.7 ps on 1 pin
IR drop, power                1.69% / 1.50%, 273.4 mW             2.39%, 268.7 mW
Wire length                   1,860,390 um                        1,425,890 um
============================  ==================================  ==================================

The worst setup paths end in the allocator (allocation.body_ok[21]_reg to
allocation.costs.count[82]_reg, -26.8 ps). The worst hold misses at FF end
on a register file's read enable (queue_high.ren_reg to queue_low.macro
ren_in, -11.8 ps) and on the ring's held counts. The slew misses sit on
nets that placement buffered and on scan-in pins whose routes detour. All
three classes are what the ECO stage is for, on extracted parasitics. The
bench, coverage, mutant and gate-level items fail only on the line_rate
and fair_share runs (R3-1, R3-2).

The floorplan and scan check fails on d7's final database, because r2's
scan chains were stitched before the chain-end fix (665fd48) and chain 6
ends on glb0_tx_flit[118]_reg. The scan shift, the four-state run and the
hand-off read-back pass on it.

Clock check read without wires
===============================

The project's clock check extracted the routed database but never read
the parasitics back, so its figures on d4 and d7 were taken with no wire
at all (trunk latency 98.6 to 120.7 ps in both, the same to the
picosecond). The check now writes the SPEF and reads it back (88f0728),
and fails where a gate's clock net shows no wire delay. That guard was
seen to fail on a copy of d7 with one gate's clock wire removed:

::

   FAIL parasitics: no wire delay from clock_balance_0_0/Y to regions.allocator_gate.icg

The same database with the parasitics read:

=================================  ==================  ==================
Figure                             Before (no wires)   After
=================================  ==================  ==================
clk_core insertion delay           311.6 ps            455.1 ps
clk_core skew                      131.7 ps            135.7 ps
clk_gl insertion delay, skew       162.1 / 41.3 ps     274.2 / 56.5 ps
clk_ring insertion delay, skew     108.3 / 7.2 ps      162.2 / 19.0 ps
Trunk latency at the gates         98.6 to 120.7 ps    177.1 to 192.3 ps
Trunk spread                       22.1 ps             15.2 ps
=================================  ==================  ==================

clk_core misses the insertion delay of 350 ps by 105 ps and the skew of
80 ps by 56 ps. The tree stage's own estimate showed the same (slow
latency 349.8 to 498.3 ps in the release attempt below), so the miss is
the network's and not the extraction's. The trunk takes 177 to 192 ps
from the south pin at x = 223.7 um to gates between x = 77 and 158 um, and
each gate's subtree adds up to 265 ps over its region. A shorter trunk
and subtrees cut to the port regions are the next clock work.

Release attempt on main
=======================

A clean clone of main at afcf2f0 was built with ``make gds`` on 12
threads. Its placement and global route:

==============================  ==================  =========  ========  =========
Stage                           clk_core WNS / TNS  clk_gl     Overflow  Cells
==============================  ==================  =========  ========  =========
placed                          +1.9 / 0            +86.1      .         128,695
clock trees, repaired           -82.7 / -99.7       +81.4      .         141,167
global route                    -36.1 / -502.5      +78.4      0         141,167
==============================  ==================  =========  ========  =========

Global placement took 74 minutes and the tree stage 70, beside other runs.
The detailed route was killed by the kernel's out-of-memory handler in its
first round, when s3's routing check (tiles of 8 GB) and the detailed
route (23 GB) ran together. Restarted after s3 from the same global route
(run d8), it ended with no marker after eleven rounds in 41 minutes, with
a peak of 26.6 GB:

::

   61852  12507  10808  448  24  1  1  1  1  1  0

The clone was then brought forward to aa1c31a, which changes no input of
any stage (``git diff afcf2f0 aa1c31a`` touches none of rtl, flow and
constraints, and make rebuilt nothing), and ``make signoff`` was started
with ``--record``. Its own checks on d8's final database:

==============================  ====================  ====================
Check                           d7 (b2-work)          d8 (main, aa1c31a)
==============================  ====================  ====================
Floorplan and scan              chain 6 fails         pass
clk_core insertion, skew        455.1 / 135.7 ps      484.3 / 125.1 ps
clk_gl insertion, skew          274.2 / 56.5 ps       274.5 / 77.4 ps
clk_ring insertion, skew        162.2 / 19.0 ps       165.5 / 38.3 ps
Trunk latency, spread           177.1-192.3, 15.2 ps  177.5-197.5, 20.0 ps
Gated share, SLVT share         94.0%, 2.2%           94.0%, 2.7%
Four-state run                  pass                  pass
==============================  ====================  ====================

The whole sign-off of d8 (run s4, ``signoff run --record`` from
``make signoff``) started at 04:33 and had not finished when the session
ended, so it wrote no report and no figures to runs/signoff.csv. It was
then in the timing audit of both modes, which took 27 minutes in s2 and
about 90 in s3. The checks that it had printed by then:

==================================  ==============================================
Check                               s4 (d8, aa1c31a), as printed
==================================  ==============================================
lock, size, placement, structure    pass
design, grid, crossings, equiv      pass
macros, rtl, corners, parasitics    pass
drc, lvs                            pass
ir                                  pass, 14.8 mV on VDD (2.12%), 16.2 mV on VSS (2.31%)
power                               pass
bench, coverage, mutants            open, on line_rate and fair_share
gatesim                             open, 20 of 24, on line_rate and fair_share
slack                               open: setup -40.0 ps at SS (83 endpoints),
                                    hold -12.1 / -8.6 / -11.3 ps at SS / TT / FF
electrical                          open: 893 slew misses at SS, 133 at TT, 102 at FF
==================================  ==============================================

The worst setup path runs inside input port 2's route stage
(route.candidate[2]_reg to route.valiant_costs[0]_reg), and the worst hold
miss is the credit input lnk1_tx_credit[1] to allocation.return_vc[3]_reg.
Routing, clocks, sdc, constrained and exceptions had not been printed.

Release run s5
==============

In the next session the clone was brought forward to c84fa1b, which
changes only the pending rows and records, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again on d8. make rebuilt nothing, since every
stage's input hashes matched its stamp. The whole sign-off took 96 minutes
beside an ECO trial and a placement on 12 threads, 66 of them in the
timing audit of both modes. Its verdict:

::

   SIGNOFF OPEN sagebrush_gw (not signed off): 21 passed; open: bench,
   coverage, mutants, gatesim, slack, clocks, electrical

The checks that s4 had not printed all pass (constrained, exceptions, sdc,
routing) except clocks. The sign-off's clock check gives the port
registers within 49.0 ps of the mean arrival and fails only on two clock
pins at 69.6 ps of slew at TT (flit_data[969]_reg/CLK the worst), against
77.7 ps on one pin in s3. Every other figure equals s4's:

==================================  =====================================
Figure                              s5 (d8, c84fa1b)
==================================  =====================================
Setup, func, SS / TT / FF           -40.0 (83 endpoints) / +135.9 / +208.9 ps
Hold, func, SS / TT / FF            -12.1 / -8.6 / -11.3 ps (117 at FF)
Setup, shift, SS / TT / FF          +5,025 / +5,281 / +5,426 ps
Slew misses, SS / TT / FF           893 / 133 / 102
Clock arrival, clk_core, SS         388.3 ps
Power at TT                         268.9 mW
IR drop, VDD / VSS                  2.12% / 2.31%
Wire length                         1,450,097 um
==================================  =====================================

The project's checks beside it gave the figures of the table above for
d8, and make stopped on the clock check's two faults (clk_core insertion
delay and skew). s5 is the sign-off of release 1.0.
