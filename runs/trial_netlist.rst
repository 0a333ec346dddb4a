============================
Trial Netlist and Cell Count
============================

.. sectnum::

Result
======

The first synthesis of the full RTL (run t1, the flow's own Yosys script
with LVT cells, ABC mapped for the full period) gave the counts in the
following table, against the budget of sagebrush-gw Specification, section
Size.

==========================  ============  ==========
Figure                      Budget        Synthesis
==========================  ============  ==========
Standard cells              64,200        125,451
Of which ABC buffers        .             12,889
Flip-flops                  13,000        19,399
Cell area (um2)             9,300         16,405
Clock gates                 9             9
Register files              20            20
==========================  ============  ==========

The count is within the locked planned size of 102,000 cells times 1.5.
The overrun against the plan comes from the per-slot route tags (640 to
768 flops a port), the 64 weighted-cost products, the two-lane crossbar and
the two-stage allocator. A later synthesis of the reworked RTL (commit
31c0a55) gave 120,063 cells, 15,757 um2 and 18,749 flip-flops.

Output buffer depth
===================

The cycle model and the testbench both meet 0.800 flit per output per
cycle at the planned depth of 2, so the depth stays at 2. The counts at
each depth are from synthesis of commit cace42b's RTL with the flow of
ece05cc (``OUTPUT_BUFFER_DEPTH`` set through ``flow/synth.tcl``), in runs
depth1, r5 and depth3.

=====  ===========  ==========  ========  ==========  ==========
Depth  Cycle model  Testbench   Cells     Area (um2)  Flip-flops
=====  ===========  ==========  ========  ==========  ==========
1      0.773        not run     106,818   14,317      17,681
2      0.813        822         117,305   15,564      18,779
3      0.828        not run     122,783   16,380      19,835
=====  ===========  ==========  ========  ==========  ==========

The testbench figure is from ``signoff run signoff/sagebrush_gw.toml --only
lock,design,bench`` (bench_throughput_permille=822, the same on commits
31c0a55 and ece05cc). A step of depth moves 5,500 to 10,500 cells, more than
the plan's 3,000, because the predicted-occupancy logic and the lane
selects grow with the depth as well as the buffer flops. Depth 1 misses
the throughput goal in the cycle model, so 2 is the smallest depth that
meets it.
