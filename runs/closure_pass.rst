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

The following table lists the runs, oldest first. Timing is at the slow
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
=====  ==================================  ======================  =========  ========  ===========

p3 repeats the placement w4 of the frozen RTL on 12 threads and gives its
figures to the picosecond, so the spread of up to 168 ps seen between the
allocator trials on 3 threads was the trials' own. The pass placed 8 ps
better than p3 at the same RTL, with the new scan chains and scan enable
tree. clk_gl met by +61.0 ps placed and +4.2 ps at global route (g1).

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

Global placement ran with ``-skip_io`` in every run so far, which turns off
its timing-driven and routability-driven modes. A trial with routability
settings (r1) printed no routability message and kept the cell area
(``Final placement area: 20351.49 (+0.00%)``). A trial without ``-skip_io``
(r2) ran both modes, and its routability mode ended with

::

   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0056] Minimum observed routing congestion: 1.1047
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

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
