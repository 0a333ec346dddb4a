=============================
Clock Trees and First Routing
=============================

.. sectnum::

Runs
====

The placed design of f7c4f02 (run r6) was taken through the new clock tree,
global route and detailed route stages on 8 threads. Figures are at the slow
corner with placement or global-route parasitics, as listed in the
following table.

=====  ===========================  =====================  =========  ===========  ====================
Run    Stage reached                clk_core WNS / TNS     Hold WNS   Overflow     Cells
=====  ===========================  =====================  =========  ===========  ====================
c6     clock tree                   -447.5 / -254,164.0    -479.4     .            124,907
g4     global route, 12 rounds      -1,205.0 / -1,735,805  -693.5     2,839        124,907 and fill
d1     detailed route               stopped in round 1     .          .            .
=====  ===========================  =====================  =========  ===========  ====================

Clock trees
===========

The clk_core trunk is a chain of BUFx16f buffers from the pin to the centre
and out to the nine gates and a tap for the free-running registers, with
balance buffers ahead of early gates. The tree builder runs below the gates
with the gate nets listed. The register files' clock pins are taken off
before the tree is built and hung on the nearest register leaf after it.
The clock report of c6 gives:

=========================  ============  ====================
Figure                     Target        c6
=========================  ============  ====================
Trunk latency at gates     200 ps        210 to 257 ps
Trunk spread               25 ps         47 ps
clk_core insertion, skew   350, 80 ps    549, 126 ps
clk_gl insertion, skew     350, 80 ps    290, 38 ps
clk_ring insertion, skew   350, 80 ps    227, 14 ps
Gated share of clk_core    90%           93.1%
=========================  ============  ====================

The spread comes from the tree builder moving the gates after the trunk was
laid (port 0's gate ended 58 um from its branch end), so the gates must be
fixed at their registers' centre before the trunk is built. The tree below
each gate is about 250 ps deep. The registers that launch a gate's enable
are therefore clocked near 470 ps against the gate's clock near 220 ps, and
the enable paths lose about 300 ps, which makes them the worst setup paths
after the tree. The plan allows 150 ps below a gate.

Setup repair after the tree ran 20 minutes and hold repair 11 minutes
without a move, so neither is in the stages yet, and hold is unrepaired.
The worst hold endpoints are the chains' first flops, because scan_in
launches at 0 ps against a capture near 480 ps.

The plan's double-width trunk rule breaks the kit's width rules, and a rule
with doubled spacing alone made the global router drop it net by net in
endless overflow rounds, so it was removed before global routing.

Detailed route
==============

d1 stopped before routing with no access point for pins of the turned
register files:

::

   [ERROR DRT-0073] No access point for
     input_ports\[3\].link.port.link_side.queue_low.macro/rdata_out[0]

The 128x64 register file has all its pins on its left edge on M4, 24 nm
from the start of its own VDD and VSS M4 stripes. Upright, an M4 wire leaves
the pin away from the stripe. Turned by 90 degrees (12 of the 20 macros,
R90 and MYR90), M4 runs along the pin edge, and neither an M4 wire nor a V4
enclosure keeps its spacing to the stripe. 51 pins a macro are in that
position. With those pins taken off for a trial, the router stopped again
in its first round on 17 boxes along the same pin edges (DRT-0255). The
floorplan check's pin-access test did not see it.

The cause is the floorplan, so no routed database, GDS or routed sign-off
exists from this run. The register files must stay in orientations that
keep their pin edge vertical.

Sign-off of the global-route database
=====================================

To exercise the GDS merge and the sign-off configuration, the final stage
was run on the global-route database and the whole sign-off was run on it.
lock, size, placement, design, coverage, bench, grid, macros, equiv, rtl,
drc (on the windows that the deck sampled) and goals passed. routing and
lvs failed on the unrouted nets, and the timing, power and IR checks could
not run without parasitics. structure failed on the two drivers of every
scan_out port and crossings on unlisted crossings, both fixed since
(188e368 and 8e14998). gatesim failed in the routing runs from an all-ones
start on both netlists. Those runs pass on the RTL of f5e188b from an
all-ones start with the bench of ce934bf, whose LFSR model was corrected,
but gatesim has not been run again. These results are not a sign-off of a layout and are not kept
as pending rows.

Not done
========

* Timing repair after the tree and at global route, and hold repair.
* A trunk with a routing rule that the kit accepts, confined to M6 and M7.
* The power grid of the plan: the turned macros had no M5 straps, and the
  M7 straps and the widths and pitches differ from the specification's
  grid table. IR drop was not judged, and the bump feed model is not in
  the sign-off configuration yet.
