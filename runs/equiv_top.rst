========================================
Top Level Proved Equal to the RTL Freeze
========================================

.. sectnum::

Change
======

Since the RTL freeze at 4f8fa13 only ``rtl/sagebrush_gw.sv`` has changed
(184be78), as ``git diff 4f8fa13 main -- rtl`` shows. The eight port blocks
of the top became one ``input_port`` and one ``output_port`` instance per
port in the generate loops, and the link pins of all eight ports are
gathered into arrays. The instance paths lost their ``link`` or
``global_port`` level, so ``input_ports[6].global_port.port`` is now
``input_ports[6].port``. The top holds no register of its own.

Cause
=====

The earlier draft of ``scripts/equiv_top.sh`` flattened both revisions,
cut every register and matched the cuts by name. It did not prove. Run
again on the RTL of main at afcf2f0, it left 5,168 points unproven:

::

   equiv_top: 7746 ports and register pins on both sides
   equiv_top: Of those cells 85586 are proven and 5168 are unproven.
   equiv_top: not proved, see build/draft/run/equiv.log

Fix
===

Every unit below the top is the same file in both revisions, so the proof
is limited to the top. Each module other than the top is read as a black
box (``read_slang --blackboxed-module``), and each instance in the top is
turned inside out. Its output pins become free inputs and its input pins
become proof points, beside the top's own outputs. Every top output and
every instance input pin must then be the same function of the top inputs
and the instance outputs on both sides.

The black-box argument rests on three checks, each of which stops the
script with a FAIL line:

* every file of ``rtl/`` other than the top is byte-identical between the
  two revisions,
* both tops hold the same instances, compared by path, module and
  parameter values after the old paths are renamed by the table in the
  script (sixteen rows, one per port instance),
* both sides have the same ports and instance pins, with equal widths.

The top is then proved with ``equiv_make`` and ``equiv_simple -undef``, so
that an open pin never passes against a tied one. The script prints PASS
only when every point is proven and the count of points equals the count
of output and pin bits. A missing tool, a failed read, an unproven point
or a status that cannot be parsed gives FAIL and a non-zero exit.

Results
=======

The proof is run by ``make check-equiv-top``, which calls
``scripts/equiv_top.sh 4f8fa13 build/sagebrush_gw/checks/equiv_top``. It
was run on branch equiv-work, whose RTL is that of main at afcf2f0:

::

   equiv_top: 25 unit files the same as in 4f8fa13
   equiv_top: 25 unit instances and 609 ports and pins on both sides
   PASS equiv_top: 21622 of 21622 points proven against 4f8fa13

The points and free inputs of the proof are counted in the following
table, from the port lists that the script writes.

===============================  =======  ========
Group                            Ports    Bits
===============================  =======  ========
Top outputs (points)             35       1,129
Instance input pins (points)     280      20,493
Top inputs (free)                43       1,140
Instance output pins (free)      251      9,441
===============================  =======  ========

The two methods are compared in the following table. Times are wall
clock from ``/usr/bin/time``, three runs for the new check, on a machine
shared with other sessions.

===============================  ==============  ===============
Figure                           Flat (draft)    Black boxes
===============================  ==============  ===============
Points                           90,754          21,622
Proven                           85,586          21,622
Unproven                         5,168           0
Wall time                        7 min 55 s      1.3 to 1.6 s
Peak memory per Yosys process    1.09 GB         58 MB
===============================  ==============  ===============

At under two seconds the check is in ``make ci``, with its fault case,
against the 20-minute aim of CI.

Fault Cases
===========

``make check-equiv-top-faults`` writes two copies of ``rtl/`` with
``tests/cases/equiv_top_faults.tcl`` and requires the script to fail on
each. In the first, links 2 and 3 swap their ``tx_credit`` pins in the
gathered array. The target demands exactly the eight points below and the
FAIL line:

::

   equiv_top: unproven regions.tx_credit_valid[3]
   equiv_top: unproven regions.tx_credit_valid[2]
   equiv_top: unproven output_ports[3].port.tx_credit[2]
   equiv_top: unproven output_ports[3].port.tx_credit[1]
   equiv_top: unproven output_ports[3].port.tx_credit[0]
   equiv_top: unproven output_ports[2].port.tx_credit[2]
   equiv_top: unproven output_ports[2].port.tx_credit[1]
   equiv_top: unproven output_ports[2].port.tx_credit[0]
   FAIL equiv_top: 8 of 21622 points unproven against 4f8fa13, see build/sagebrush_gw/checks/equiv_top_faults/credit/status.log

In the second, a comment is added to ``crossbar.sv``. The proof is not
attempted:

::

   equiv_top: rtl/crossbar.sv differs from 4f8fa13 or is missing on one side
   FAIL equiv_top: unit sources differ, so the units cannot be black boxes

The target took 1.3 to 2.1 s. Three further mutants were run by hand and
not kept: the global input ports' ``rx_valid`` taken from the pins (2
points unproven), the output ports' ``PORT`` parameter exchanged in pairs
(stopped on the instance comparison), and ``cost_val`` left open on the
input ports (2,560 points unproven).

Open
====

* The units are not compared by proof. Their equality rests on identical
  source text read by the same Yosys and slang with equal parameters.
* ``equiv_simple`` does not tell a real difference from a point it cannot
  decide, and the script reports both as unproven without a
  counterexample.
* The renaming table holds for 4f8fa13 alone. Run against a revision whose
  top already uses the loop paths, the script stops on the read of that
  revision.
* The script reads 4f8fa13 from the repository with ``git archive``, so a
  shallow clone without that commit fails the check.
* A whole ``make ci`` was not run with the new steps. The loop was run
  with ``make ci CI_STEPS="check-equiv-top check-equiv-top-faults"``
  (2 passed, 0 failed).
