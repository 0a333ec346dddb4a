===========================
sagebrush-gw Release 1.0
===========================

.. sectnum::

Release
=======

Release 1.0 is the routed layout d8 of the frozen RTL (4f8fa13), built by
the flow of main from a clean clone and signed off by run s5 at commit
c84fa1b. The design is not signed off. The sign-off's verdict is SIGNOFF
OPEN with 21 checks passed, and seven checks stay open on the items of the
pending list given in section 4.

s5 was run as ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
main. The clone had built every stage from synthesis to GDS at afcf2f0 and
was brought forward to c84fa1b, which changes no stage input, so make
rebuilt nothing before the sign-off. Its figures are in runs/signoff.csv.

Hand-off Views
==============

The views are built from the final database, not kept in the repository.
The following table gives each view with the target that builds it into
``build/sagebrush_gw``.

=====================  =========================================  =======================
View                   File                                       Target
=====================  =========================================  =======================
GDS                    ``handoff/sagebrush_gw.gds``               ``make handoff``
Abstract LEF           ``handoff/sagebrush_gw.lef``               ``make handoff``
Liberty, SS and FF     ``handoff/sagebrush_gw_slow.lib``,         ``make handoff``
                       ``handoff/sagebrush_gw_fast.lib``
SPEF, SS and FF        ``handoff/sagebrush_gw_slow.spef``,        ``make handoff``
                       ``handoff/sagebrush_gw_fast.spef``
Netlist                ``handoff/sagebrush_gw.v``,                ``make handoff``
                       ``handoff/sagebrush_gw_supplies.v``
SDC, both modes        ``handoff/sagebrush_gw_func.sdc``,         ``make handoff``
                       ``handoff/sagebrush_gw_shift.sdc``
Pin order              ``handoff/sagebrush_gw_pin_order.txt``     ``make handoff``
Trunk plan             ``checks/trunk_plan.rst``                  ``make check-clocks``
=====================  =========================================  =======================

``make check-handoff`` reads every view back and passed in the release
run: the LEF with 2,271 pins and 32 obstruction shapes, both Liberty
cells with the LEF's pins, both netlists with 141,187 cells in Yosys, the
GDS in KLayout at 299.214 by 187.110 um, and each mode's SDC in OpenSTA
with the netlist and both corners' parasitics. sagebrush-gw Integration
Notes describes the views and what the chip top must provide.

Results
=======

The following table gives the release run's figures against the targets.
Timing is extracted, both modes, at SS, TT and FF.

==================================  ==========================  ====================================
Figure                              Target                      Release run
==================================  ==========================  ====================================
Die area                            56,000 um2 or less          55,986 um2 (299.214 by 187.110 um)
Standard cells placed               .                           141,167 (124,667 synthesized)
Router markers, deck markers, LVS   none                        none, none, clean
Setup, func, SS / TT / FF           0 ns or better              -0.040 / +0.136 / +0.209 ns
Hold, func, SS / TT / FF            0 ns or better              -0.012 / -0.009 / -0.011 ns
Setup, shift, SS                    0 ns or better              +5.025 ns
Slew misses, SS / TT / FF           none                        893 / 133 / 102
Capacitance misses                  none                        none
Clock-pin slew at TT                60 ps or less               69.6 ps on two pins
Port registers from mean arrival    50 ps or less               49.0 ps
Static IR drop                      3% or less                  2.31% (16.2 mV)
Power at the workload, TT           estimate 104 mW             268.9 mW (register files 182.6)
Wire length                         .                           1,450,097 um
Workload throughput                 800 permille or more        822
==================================  ==========================  ====================================

The project's checks ran on the same final database in the release run.
The following table gives their figures.

==================================  ==========================  ====================================
Figure                              Target                      Release run
==================================  ==========================  ====================================
Insertion delay, clk_core           350 ps or less              484.3 ps (fails)
Insertion delay, clk_gl / clk_ring  350 ps or less              274.5 / 165.5 ps
Skew, clk_core                      80 ps or less               125.1 ps (fails)
Skew, clk_gl / clk_ring             80 ps or less               77.4 / 38.3 ps
Trunk latency at the gates          200 ps or less              177.5 to 197.5 ps
Trunk spread                        25 ps or less               20.0 ps
Gated share of clk_core flops       90% or more                 94.0% (15,848 of 16,856)
SLVT share                          25% or less                 2.7% (3,760 of 141,167)
Starting utilization                46% within 0.5              46.0%
Scan shift                          every chain                 8 of 8 chains
Outputs unknown after reset         none                        none of 18 (RTL and netlist)
Floorplan and scan check            pass                        pass
==================================  ==========================  ====================================

Open Items
==========

Each open item stands in signoff/pending with its figure. The causes are
as follows.

- Line rate and fair share (R3-1, R3-2). One VC of one input into an idle
  output leaves at 0.744 flit per cycle, and with five-flit packets a
  head can wait through up to 80 heads of other input VCs against 15.
  Both are in the frozen allocator, so the gate-level runs of the same
  two tests fail too, and coverage and mutants are not counted. The
  allocator change that passes both is not yet placed within its timing
  allowance.
- Setup and hold. Setup misses by 40.0 ps on 83 endpoints at SS, and hold
  by up to 12.1 ps, the worst from a link credit input into the
  allocator's return registers. The ECO stage that repairs them on
  extracted parasitics is not yet in the flow.
- Slew. 893 pins at SS are over the limit on long nets and scan-in pins
  whose routes detour, to be repaired by the same ECO stage.
- Clocks. The clk_core tree has an insertion delay of 484.3 ps and a skew
  of 125.1 ps. The trunk takes up to 197.5 ps to the gates and each
  gate's subtree adds five buffer levels, so the tree needs a shorter
  trunk and a shallower subtree. Two clock pins have 69.6 ps of slew at
  TT.

Building
========

``make signoff`` in a clean clone builds every stage, runs the whole
sign-off into ``build/signoff/full`` and the project's checks beside it.
The stages took about four hours together and the sign-off 96 minutes
on 12 threads. ``make handoff`` then writes the
views of section 2.
