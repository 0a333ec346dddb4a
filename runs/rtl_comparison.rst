======================================
RTL Comparison of the Allocator Build
======================================

.. sectnum::

Finding
=======

Sign-off's rtl check compares the final netlist with the RTL register by
register. It passed with nothing unproved in s5 (release 1.0, d8), and
failed in s9 on e5, the second release build of the allocator change:

::

   FAIL  rtl  4 of 6 items passed
     fail registers: 13973 of 20963 registers' next states differ from the RTL:
       global_channels[0].ingress.tag_array[0][4], ... and 13968 more
     fail macros: 132 of 2912 macro inputs differ from the RTL
     note: 470 registers of the RTL have no partner: global_channels[1].ingress.write_pointer[3][4], ...
     note: 330 registers of the final netlist have no partner: global_channels[0].ingress.queue_high.raddr[5], ...

In the same run the equiv check (final against synthesised netlist) passed
6 of 6, and gatesim passed 24 of 24 on both netlists.

Cause
=====

The flops that the check reads first carry the names of other RTL bits.
Yosys's memory passes reshape two arrays before they are mapped to flops:

- The global ingress writes its tag word as ``{rs_head, rs_long, 1'b1,
  rs_port}``, so lane 3 is a constant that nothing reads. The pass drops
  it (``tag_array: removing const-1 lane 3``), the word becomes 5 bits
  wide, and its flops are named by their place in that word. The flop
  named ``tag_array[i][3]_reg`` holds the RTL's lane 4 and ``[i][4]_reg``
  holds lane 5.
- One egress credit counter array is widened by a factor of 4 (``Widening
  base width of memory global_channels[0].egress.credit_count``), so that
  ``credit_count[0][4v+b]`` holds the RTL's ``credit_count[v][b]``. The
  other channel's array is not widened, and release 1.0's synthesis
  widened neither.

The netlist's function is right: every traced flop is driven from the RTL
source that its function needs. Only its name is another bit's.

Databases of One Synthesis
==========================

The check was run alone (``signoff run --only rtl``, each on its own
output folder, in a scratch clone whose [files] odb named the database)
on the databases of the third build, whose synthesis equals e5's, and on
the floorplan netlist of the changed synthesis.

=====================================  ===========  =========================
Database                               Synthesis    rtl check
=====================================  ===========  =========================
floorplan.odb, third build             as e5        pass, 6 of 6 (450 s)
placed.odb, third build                as e5        fail, 4 of 6, as in s9
clock_tree.odb, third build            as e5        pass, 6 of 6 (456 s)
final.odb, e5 (s9)                     as e5        fail, 4 of 6
floorplan.odb, arrays mapped first     changed      pass, 6 of 6 (201 s)
=====================================  ===========  =========================

With the names off, the check's outcome depends on the database, although
equal netlists stand behind them all. The cause of that dependence was not
traced.

Fix
===

flow/synth.tcl now maps every array to flops right after elaboration
(``proc``, ``memory_collect``, ``memory_map``), before any memory pass can
reshape it. In a trial of the read and generic steps the flop count stays
at 20,917 and 268 flops change their names, each to the RTL bit that it
holds. The tag array keeps lanes 0, 1, 2, 4 and 5, and the counters come
out as ``credit_count[v][b]``. The floorplan netlist of the changed
synthesis passes the check with 64 points left, all registers of the RTL
that synthesis removed.

Run s12 gave the check the fourth build's routed database (d11, the
changed synthesis at 217b20a, after the tree stage and the detailed route)
with ``signoff run --only rtl``, in a scratch clone whose [files] odb named
that database. It passed 6 of its 6 items in 172 s; the one failure that
it printed is the pending row for this check, under which nothing then
failed. The check has not yet been run on a final netlist of the changed
synthesis.
