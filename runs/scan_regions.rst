=====================================
Scan Chains by Region and Enable Tree
=====================================

.. sectnum::

Cause
=====

The worst hold misses of sign-off s2 (-0.121 ns at FF, -0.109 ns at TT and
-0.086 ns at SS, in both modes) were shift paths from one port region into
another, such as ``input_ports[2]...in_flit[4]_reg`` into the ``SI`` of
``input_ports[3]...lfsr[9]_reg``. The chains were cut in six strips from
west to east, each walked in a serpentine, so a chain passed from one clock
gate's tree to another's wherever two regions met in its strip. Each such
hop takes up the skew between two gated trees, which the flow's estimate
did not show in full.

The worst slew of s2 (2.19 ns at SS against 0.32 ns) was at the inputs of
the ``scan_en`` branch buffers. The port drove all fifteen branch buffers
across the die on one net. The flow's constraints hold ``scan_en`` at 0,
so repair never saw that tree.

Fix
===

The scan step after global placement walks each clock's flops one gate
region at a time, from the scan pins on to the nearest region not yet
visited, and cuts the walk into chains of equal count. ``scan_en`` gets a
planned tree from its pin: a BUFx16f at the pin, repeaters on every hop over
60 um, BUFx12f nodes of up to six children at the centre of their loads,
and BUFx6f leaves of up to 48 loads. The scan chain table now gives each
chain's regions, hops between regions and flop-to-flop span.

Results
=======

Run sc1 is ``make place`` and ``make clock_tree`` of the RTL at db72c49
with both changes. The strip order and the old enable tree were run on the
same global placement for the figures in the first table, which come from
placement estimates at the slow corner, with ``scan_en`` freed for its slew.

==============================================  ===============  ===============
Figure (global placement of sc1)                Strips, bins     Regions, tree
==============================================  ===============  ===============
Hops between gate regions, clk_core chains      3,349            9
Hops between regions per clk_core chain         253 to 660       1 to 2
clk_core chain lengths                          2,809 to 2,810   2,809 to 2,810
Flop-to-flop span, clk_core chains (um)         46,754           53,381
``scan_en`` buffers                             224              549
``scan_en`` slew at a buffer input (ps)         2,316            62
``scan_en`` slew at a load (ps)                 792              163
Cell area (um2)                                 18,519           18,589
==============================================  ===============  ===============

The shift-path hold after the tree and its repair is compared with the
clock tree database of d4 in the following table, by the same script with
placement estimates, worst over both corners. Buffers are every cell
between a flop's ``QN`` and the next ``SI``.

==============================================  ===============  ===============
Figure (after tree and hold repair)             d4               sc1
==============================================  ===============  ===============
Hops across regions                             3,127            9
Worst hold of those hops (ps)                   -42.3            +4.0
Buffers on those hops                           3,823            4
Buffers on hops within a region                 627              932
Worst hold of hops within a region (ps)         +1.6             -2.3
``scan_en`` slew at a load (ps)                 not read         189
==============================================  ===============  ===============

sc1 stage lines:

::

   placed: 133539 cells, SLVT 2.0%, cell area 19716 um2, utilization 49.0%
   placed: clk_core   WNS    -15.7 ps  TNS     -315.7 ps
   [INFO RSZ-0046] Found 3202 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7608 hold buffers.
   clock_tree: clk_core   WNS    -99.8 ps  TNS     -437.3 ps
   worst slack min -2.3

The floorplan and scan check passed on the placed database, and the scan
flush passed on all eight chains.

Open
====

* sc1 was not routed and has no sign-off run, so the hold of the nine
  hops across regions at sign-off is not known.
* The synchronized core reset (the NOR of the two core reset synchronizers)
  reaches 2,169 loads through 509 repair buffers, with 314 ps of slew at the
  slow corner after the tree, just inside the limit. It has no planned tree.
