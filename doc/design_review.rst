==========================
sagebrush-gw Design Review
==========================

.. sectnum::

Findings
========

The plan of sagebrush-gw was reviewed twice before design work, each time by
reviewers who had no part in it and who read only the requirements and the
plan. They worked concrete cases through it and reported the faults they could
show. Rows DR-1 to DR-12 come from the first review and R2-1 to R2-6 from the
second, which read the plan as fixed after the first. Rows R3-1 and R3-2 were
found by testbench runs on the frozen RTL. Rows R4-1 to R4-4 come from a
review of the allocator change proposed for R3-1 and R3-2 (branch
rtl-work, not merged), by a reviewer who had no part in it. For rows R3-1
to R4-4, the fix and its coverage are given as they stand on rtl-work.
Rows R5-1 to R5-3 come from a review of the clk_core gate copies (branch
gate-copy-work, not merged) by a reviewer who had no part in them. Rows
R6-1 to R6-3 were found on the RTL of the signed-off layout v5 by tests at
the pins and by reading the constraints.

Severity is severe for loss or duplication of data, deadlock or a block that
leaves reset in a wrong state, serious for a budget, target or specified
behaviour that the plan would miss without loss of data, and noted for an
estimate that was corrected. Fixes are described in
sagebrush-gw Specification, whose section Verification describes the
testbench runs. Each row names the run or check that covers it. Layout and
sign-off figures come from s2, the recorded sign-off of the routed layout d4
of commit b268f6b, and from the project's checks on d4, all of the RTL
before the freeze. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Power-up from a random state. Gated flops need an edge to reset, but
       the gate enables came from random busy and request bits, so most
       clk_core flops left reset with power-up values (phantom flits, a
       credit count of 47).
     - Severe
     - Every gate enable includes the domain's synchronized datapath reset.
       Each reset's minimum length covers the synchronizers, the ICG latch
       and the pipeline.
     - ``+test=reset_random`` with ``+reset=all``, ``+reset=core`` and
       ``+reset=gl``, from a random start with minimum-length resets.
       Gate-level runs from three random starts and all ones, 24 of 24
       passing in s2. Four-state run with none of 18 outputs unknown on the
       RTL and on d4's final netlist (``make check-reset-x``).
   * - DR-2
     - An idle port receives one single-flit packet. The rx pin opens the
       input register's edge, but a registered busy flag still reads 0 at
       the next edge, so the queue write is gated off, the flit is lost and
       its credit never returns.
     - Severe
     - Gate enables are combinational from the region's valid bits, queue
       state, grants in flight and the raw pins, with no register of their
       own.
     - ``+test=sparse``, with every flit and credit accounted for.
   * - DR-3
     - A lone packet's credits return after the allocator gate has closed,
       so the counter never adds them, and the output VC stalls after 32
       such flits. Free-running credit capture bits also lay 65 to 130 ps
       from the gated port registers, outside the sign-off's 50 ps window.
     - Severe
     - Credit counters run on the free-running clock. Every port register,
       capture bits included, is behind its port gate, whose enable includes
       the raw tx credit valid pin.
     - ``+test=sparse`` (credit counts at 0 and 32, 32-flit probes on all
       32 output VCs). Port-register skew open in s2, with clk_core port
       registers up to 99.6 ps from the mean arrival at SS against 50 ps
       (41 of 2,194). Met in the signed-off layout v5 (s17), 32.6 ps on
       clk_core and 21.6 ps on clk_gl at SS against 50 and 53.3 ps.
   * - DR-4
     - One-flit packets A and B on one VC. With one head register per VC, B
       either overwrites A's route (A misrouted) or is lost (deadlock), and
       re-reading heads costs a read slot per packet.
     - Severe
     - Route on arrival in a route stage that rewrites the head before the
       queue write. Route tags for every queued packet are kept in flops.
       Global inputs route on clk_gl with a two-clock tag array.
     - ``+test=routing`` and ``+test=routing +seed=2`` (back-to-back
       one-flit packets). ``+test=workload``. Cycle model, per-slot tags
       chosen (sagebrush-gw Protocol Models, section Cycle model).
   * - DR-5
     - Holding an output buffer slot from grant to drain caps an output at
       depth/4 (0.5 at depth 2). Counting only buffered flits instead loses
       three flits in flight when the egress FIFO is full.
     - Severe
     - Local outputs are granted against the buffer occupancy at each flit's
       arrival. Global outputs are also charged against the egress FIFO's
       room as seen on clk_core.
     - ``+test=workload``. ``+test=egress_full`` (clk_gl slowed, egress
       FIFO full with grants in flight). Credit pipeline model at depths 1
       to 3.
   * - DR-6
     - A one-pass separable allocator with one nomination per input leaves
       an output without a request with probability (6/7)^7 = 0.34, so it
       tops out near 0.57 to 0.68 flit per cycle.
     - Severe
     - Two-iteration separable switch allocator over all four VCs in two
       stages, two write lanes into each output buffer, one grant per output
       VC per cycle. The workload mix is fixed.
     - Cycle model at depths 1 to 3 (0.773, 0.813, 0.828, against 0.640,
       0.742, 0.762 with one iteration). ``+test=workload``, 822 permille at
       depth 2. ``+test=contention`` (both write lanes).
   * - DR-7
     - The UGAL compare with count select, subtraction, multiply, bias add
       and compare took about 1,260 ps in RVT with uncertainty and OCV.
     - Serious
     - The allocator registers both weighted costs, bias included, for all
       32 output VCs. The route stage only selects and compares (about
       550 ps).
     - Routed timing in s2, open at -1.198 ns at SS, with the worst path in
       the allocator's stage-2 loop. The route stage's own slack was not
       read from s2.
   * - DR-8
     - A reset of one side of a two-clock crossing. A clk_gl reset alone
       made the core side forward 24 stale words and the egress side replay
       32, and a credit Gray count reset from 13 to 0 read as 51 returns. A
       ring reset left a handshake at req 0 against ack 1.
     - Severe
     - Each two-clock structure is reset as one unit, and either datapath
       reset now resets the whole datapath (R2-2). Ring transfers use
       four-phase handshakes reset in both domains.
     - ``+test=reset_traffic`` (24 reset offsets for each datapath pin
       against crossing transfers, 10 for each reset against a configuration
       write in flight, an access in the first allowed cycle). Link credit
       model with resets, pass.
   * - DR-9
     - A five-flit packet holds output VC (3, v), the ring clears enable 3
       and the gate closes at once, so the rest of the packet is written into
       a stopped buffer and VC (3, v) never frees.
     - Severe
     - A port enable stops only new packets. The gate opens on work and on
       the raw pins, whatever the enable. Arrivals on a disabled link are
       discarded, counted and credited.
     - ``+test=port_enable``, in each direction with packets in flight.
   * - DR-10
     - Every macro has its pins on one long edge, 650 um of pin edge against
       466 um of edge available to the ports, and the east band needed
       246 um of pin edge in 110 um.
     - Serious
     - Mirrored pairs perpendicular to the die edge around a logic channel
       (about 27 um of edge a pair). The four egress macros stand in a row
       on the south edge west of the keep-out.
     - Placed-design check script (``make check-floorplan``), passing on d4
       and in CI on the frozen RTL. Routed layout picture of d4 in the
       README.
   * - DR-11
     - 74 mW of macros and about 30 mW of logic over about 0.03 mm2. Scaling
       the kit's 2.7% at 1.6 W/mm2 and 50 um bumps gave about 4% with one
       feed point per bump.
     - Serious
     - Each bump feeds the M9 straps under its pad footprint, and strap
       widths and pitches are derived from the 3% budget.
     - Sign-off IR of s2, 10.5 mV on VDD and 11.9 mV on VSS at 273.4 mW,
       2.6 times the plan's power, against 18.9 mV, pass. The macro power
       behind it is an estimate.
   * - DR-12
     - The one-cycle credit loop with its round-robin arbiters was
       recomputed at about 900 ps in RVT, not 500 ps.
     - Noted
     - The second switch iteration and the credit qualify and spend share
       one stage, in LVT with prefix arbiters and incrementers, within the
       SLVT limit.
     - SLVT share 3.3% (clock report on d4). Routed setup open in s2 at
       -1.198 ns at SS, on this loop (``head_ok`` to ``head_ok``). The
       frozen RTL, whose allocator was reworked for timing (w1 to w4),
       placed at -24.1 ps and has not been routed.
   * - R2-1
     - Two VC levels with the level unchanged after a global hop. In a ring
       of three groups whose minimal routes use links to other gateways of
       the middle group, packets at level 0 wait on each other around the
       ring.
     - Severe
     - Fixed in hardware. Every packet that leaves a global channel is
       raised to level 1 and has ``decided`` set. The tables follow the
       deadlock rule of the interface, given in the specification, and
       ``valiant_ok`` marks only intermediates whose arrival gateway owns
       the next global channel.
     - Ring model, pass, and each rule taken away deadlocks.
       ``+test=routing`` (escalation, Valiant paths). The rule rests on how
       the tables are programmed, a listed weakness (section
       `Open points`_).
   * - R2-2
     - A clk_core reset alone leaves the global credit counts at 32 while
       the far ends, not reset, still hold flits and credits.
     - Severe
     - Either datapath reset pin resets the whole datapath in both clock
       domains, and the far ends of all eight links are reset with it.
     - ``+test=reset_random +reset=core``. ``+test=reset_traffic``. Link
       credit model with resets, pass.
   * - R2-3
     - A clk_gl reset cuts packets in two on local links and inputs that are
       not reset.
     - Severe
     - As R2-2, so no link or input keeps a part of a packet.
     - ``+test=reset_random +reset=gl``. ``+test=reset_traffic``.
   * - R2-4
     - A clk_gl reset does not reach clk_core flops behind closed gates. The
       egress write pointer behind a closed gate 6 keeps its value, so old
       flits are sent again.
     - Severe
     - As R2-2, and every gate is open during any datapath reset, because
       the clk_core reset includes ``rst_gl_n`` synchronized.
     - ``+test=reset_random +reset=gl``. ``+test=reset_traffic``.
   * - R2-5
     - A port enable changed in the middle of a packet breaks its framing or
       leaves an output VC locked.
     - Severe
     - Port enables are sampled at each packet's head, and the whole packet
       follows that decision.
     - ``+test=port_enable`` (input enable changed inside a packet, output
       disabled with a packet half sent, enables switched under random
       traffic).
   * - R2-6
     - Routing costs stay out of date while the allocator gate is closed,
       because the cost registers behind gate 8 miss the last counter
       update.
     - Serious
     - The allocator gate stays enabled after any credit count or
       configuration change until the cost registers have sampled it.
     - ``+test=routing`` and ``+test=routing +seed=2`` (UGAL with exact
       depths, heads sent one at a time after the counts have settled).
   * - R3-1
     - One input sends back-to-back one-flit and five-flit packets on one VC
       into an idle output, with credits to spare. The output sends 3 flits
       in 4 cycles (29 flits in 39 cycles after the head between links, 0.784
       to 0.814 flit per clk_gl cycle with a global channel), against one
       flit per cycle.
     - Serious
     - On branch rtl-work, not merged, because the RTL is frozen. Stage 1
       offers the third flit of a VC that was granted in the last cycle and
       is matched in stage 2, and the next head of a VC whose last flit
       stage 2 is matching, unless the output VC is claimed (sagebrush-gw
       Specification, section VC and switch allocation). The rule and its
       figures are in sagebrush-gw Interface Specification, section Line
       rate.
     - ``+test=line_rate``, every input to a local and a global output (16
       pairs), and on rtl-work also on the other two VCs of every input (32
       pairs). Fails on the frozen RTL and is listed in ``signoff/pending``
       on main. Passes on rtl-work (sign-off bench run r5_final), 1.000 flit
       per cycle between links and 0.967 to 1.001 per cycle of the slower
       link with a global channel, each within its allowance.
   * - R3-2
     - Every other input sends one-flit and five-flit packets on all four VCs
       into one output. A head of input 1 on VC 1 waits at output 0 while its
       output VC goes to 30 heads of other input VCs, and up to 80 in the run,
       against a bound of 15. A head is offered only while its output VC is
       free, so it keeps no place while the VC is held, and the VC goes to
       the input that the output's round robin reaches first with a head for
       it. A first-stage match for a VC that the second stage gives away in
       the same cycle is dropped after the output's pointer has passed it.
     - Serious
     - On rtl-work, not merged: output VC claims (R4-1). The bounds are in
       sagebrush-gw Interface Specification, section Wait bound.
     - ``+test=fair_share``, each output with one-flit and then mixed
       packets. Fails on the frozen RTL and is listed in ``signoff/pending``
       on main. Passes on rtl-work (r5_final). The wait checker runs in every
       run.
   * - R4-1
     - Every other input sends one-flit and five-flit packets on all four VCs
       into output 0 (``+test=fair_share``) on the changed allocator. A head
       of input 5 on VC 1 waits 477 cycles while its output VC goes to 38
       heads of other input VCs, 7 of them from input 2 alone, against a
       bound of 15. The VC is free in 90 of those cycles. A head is eligible
       only while its output VC is free, so it never becomes the forced
       choice while the VC is held, and a freed VC still goes to the input
       that the output's round robin reaches first.
     - Serious
     - Done on rtl-work. While an output VC is held, a round robin over the
       input VCs whose queue head waits for it picks an owner, and only the
       owner's head may take the VC when it frees. The two VCs of a class of
       a global input count apart. The claim passes on when the owner's head
       is granted, and the owner's head is nominated ahead of the other
       classes of its input (sagebrush-gw Specification, section Output VC
       claims). The forced choice is removed.
     - ``+test=fair_share`` on rtl-work (r5_final): at most 9 heads of other
       input VCs with one-flit packets and 8 with mixed packets, against 15,
       on every output. 41 to 55 on the earlier change and 42 to 80 on the
       frozen RTL.
   * - R4-2
     - Input 2 is forced after 15 cycles on its round-robin choice, a data
       flit on VC 0 for output 0. Stage 1 takes it for lane 1, and stage 2
       drops the match for lane room while the flit still qualifies. In the
       same cycle stage 1 offers the flit behind it on the guess that it was
       granted, which does not qualify, so the choice counts as no longer
       offered and the pointer moves past VC 0, which is granted 8 cycles
       later. This is 60 of 100 dropped forced matches in ``fair_share``.
       The claimed bound of 96 cycles counts one turn for each VC, so it
       does not follow, although no run waited longer than 51 cycles.
     - Serious
     - Done on rtl-work by removing the forced choice with its 96-cycle
       claim (R4-4). An input's round-robin pointer now moves only when
       stage 2 keeps the match, so a match dropped for lane room costs its
       VC no turn.
     - The wait checker in every run holds a flit that can be granted in
       every cycle to 59 grants of its output to other input VCs, worst 27
       in ``+test=fair_share`` on rtl-work (r5_final). A scratch monitor
       outside the testbench counted 167 lane-1 matches dropped for room in
       that run and 6,392 in ``+test=workload``. The directed run in which
       lane 1 loses its room is not written.
   * - R4-3
     - The change at the fixed outline. Cells at the floorplan grow from
       18,170.3 to 19,148.3 um2 with scan twins (20,975 to 21,479 flops), so
       the starting utilization is (19,148.3 + 5,430.7) / 51,334.8 um2 =
       47.9%, against 46% within 0.5 points.
     - Serious
     - Done on rtl-work, by simplifying the change's own logic. Cells at the
       floorplan are 18,352.2 um2 with scan twins (21,243 flops), so the
       starting utilization is (18,352.2 + 5,430.7) / 51,334.8 um2 =
       46.33%. The qualifier copies and the last-grant copy that the change
       had added are removed. The head places of an input port move up
       through its registers, so that one place per VC is looked up in the
       queue instead of three. The claims of R4-1 are formed from one owner
       flag per input VC, a registered claimed flag per output VC and the
       busy flags of the output VCs, with no pointer. The timing fix of the
       change (f097881) took the cells from 18,411.6 to 18,352.2 um2. No
       unit, buffer, VC or outline is changed. The same synthesis of main
       gives 18,182.6 um2.
     - ``make place`` and ``make check-floorplan`` on f097881 on 12
       threads (run ap12): utilization 46.3% at the floorplan and 48.3% as
       placed, check passed, placed clk_core +3.4 ps.
   * - R4-4
     - The change's text promises a grantable flit at most 191 grants of its
       output to other input VCs, while section Wait bound of the interface
       promises at most 59 for a flit that can be granted in every cycle.
       For an input whose flits all go to one output both apply, with
       different figures, and only the second is checked.
     - Noted
     - Done on rtl-work. The change's 96-cycle and 191-grant text is removed
       from the interface specification, so section Wait bound gives the
       only bound for each case.
     - ``+test=fair_share`` and the wait checker in every run, output bound
       worst 27 grants against 59 on rtl-work (r5_final).
   * - R5-1
     - Copies of each regional gate for up to eight groups of its
       registers, held within 75 um of the trunk's hub (branch
       gate-copy-work, run x5). Copies of the gates of ports 3, 4 and 5
       cannot stand in their port's region, so requirement 6 and the plan's
       rule that gates 0 to 7 sit in their regions are broken.
     - Serious
     - Not adopted. Main keeps nine gates and takes SLVT clock buffers
       (x6). A gate family, where the trunk ends for a copy and the enable
       fan-out budget would have to enter the plan, and be reviewed, first.
     - Clock Trees and Tree Repair record, section Gate Copies on Main's
       Trunk (x5: clk_core 406.7 ps insertion, 64.5 ps skew).
   * - R5-2
     - With copies, about 67 ps of distribution moves below the gates into
       spines (t3 to t4: trunk 267.4 to 199.9 ps, latest sink 403.6 to
       416.8 ps), where neither the trunk target nor the trunk plan measures
       it.
     - Serious
     - Not adopted (R5-1). A limit at each copy's group root would be needed.
     - The same section.
   * - R5-3
     - Each enable fans out to eight copies up to 150 um apart. In t4 one
       OR3x4 drove port 2's copies with 557 ps slew and missed by 89.2 ps,
       and after the enable repair of t5 the worst copy enable missed by
       3.1 ps.
     - Serious
     - Not adopted (R5-1). The enable fan-out would need its own budget.
     - The same section, and section Enable paths of the same record.
   * - R6-1
     - Every input sends only to link output 5, and ten claimants hold three
       packets each on its output VC 1, with input 6 VC 0 (or input 7 VC 0)
       sending five-flit packets and the others one-flit packets. A head of
       input 6 VC 1 waits through 16 heads of other input VCs, and up to 25
       with other seeds, against the bound of 15. A VC taken while free has
       no owner, so the claim round robin starts again at claimant 0 and
       serves inputs that the free VC has just served. A lane-1 match that
       stage 2 drops for its lane clash also leaves its input without a
       request for a cycle when stage 1 guessed on it, and the output's
       round robin then passes that input.
     - Serious
     - The claims count on from the owner or from the head granted in the
       last cycle, by input on level-1 VCs with the two VCs of a global
       input sharing one turn, and stage 1 does not guess on a lane-1 match
       whose VC holds no flit behind it (sagebrush-gw Specification,
       sections VC and switch allocation and Output VC claims).
     - ``+test=fair_share,claim_wait``, both five-flit sources, held to 15.
       Fails on the RTL of v5 with waits of 16 and 17, passes with the
       mend, and gives 15 at seeds 1 to 96 outside the bench.
   * - R6-2
     - GROUP_ID 5, every route entry valid and one port disabled, with
       one-flit heads at full rate on every input. ``rst_ring_n`` held low
       for 80 ns sets both datapath copies to the reset values (GROUP_ID 0,
       no valid route, PORT_ENABLE 0xFF) while the datapath runs, and the
       repeating transfer then carries the registers' reset values. Remote
       packets leave on link ports as local deliveries, the rest are dropped
       as route errors, and the disabled port carries traffic until every
       register is written again.
     - Severe
     - The registers and both copies take their reset values only while the
       ring reset and a datapath reset are both seen, as at power-up, so a
       ring reset alone keeps the configuration (sagebrush-gw Specification,
       section Outcomes, and sagebrush-gw Interface Specification, section
       Ring reset).
     - ``+test=reset_traffic,ring_reset_alone,reset_costs``: no packet
       delivered, dropped or sent to a disabled port by reset values, and
       every configuration address read back. The ``ring`` and
       ``reset_random`` runs check reset values where the two resets overlap
       by 12 ns or more and kept values where they lie 12 ns or more apart.
       Fails on the RTL of v5 with 4,800 of 8,564 packets against the written
       configuration.
   * - R6-3
     - clk_core to clk_gl crossings are bounded to 1,066.667 ps, one
       destination period, against a source period of 1,000 ps. The bits of
       one step of the egress write pointer or of a global input queue's read
       pointer can then arrive over more than one step, and a clk_gl sample
       between them can take parts of two steps, which reads an unwritten
       egress slot or returns a credit for an unread one.
     - Severe
     - Every crossing is bounded to one source period less 100 ps, or to one
       destination period where that is smaller (sagebrush-gw Specification,
       section Clock domains).
     - The early sign-off in CI and the sign-off's timing checks on the
       final database, which read ``constraints/func.sdc``.

Open points
===========

The model results are entered in sagebrush-gw Protocol Models. Every Murphi
variant ends as expected, and the cycle model chose the per-slot tag array
and ``OUTPUT_BUFFER_DEPTH`` 2. The recorded release sign-off s5 of the
frozen RTL's routed layout d8 passes routing, DRC, LVS, the IR drop and
the power check, and leaves setup (-40.0 ps at SS), hold (-12.1 ps at
SS), slew and two clock pins' slew open, with their figures in
sagebrush-gw Specification, section Verification. The project's checks on
d8 pass the floorplan and scan check, the scan shift, the four-state run
and the hand-off read-back, and the clock check misses the clk_core
insertion delay (484.3 ps against 350) and skew (125.1 ps against 80).
R3-1 and R3-2 fail on the frozen RTL and pass with the allocator change,
which has been placed (run ap12) but not routed.

The following weaknesses and deviations from the plan are known.

* R2-1 is fixed in hardware only as far as the level and ``decided`` go.
  Freedom from deadlock also rests on how the route tables are programmed.
  With 16 groups and 8 global channels per group, an intermediate group
  whose arrival gateway owns the next channel toward every destination is
  rare, so ``valiant_ok`` may seldom be settable and Valiant routing may
  seldom be available.
* The ring model was checked with queues of one packet. The run with two
  did not finish.
* The throughput margin at depth 2 is small (0.813 in the cycle model and
  822 permille in the testbench, against 800). The allocator change of
  rtl-work gives 809 permille, and its earlier revision without output VC
  claims gave 831. The local outputs alone
  reach 0.797 in the model.
* 7.1% of the clk_core flops run free in the first full synthesis, against
  the plan's aim of under 5%. 454 of them are the ring target's counter
  snapshots, and without those the share is 4.0%. The clock report on d4
  gives a gated share of 93.6%, which meets the target of 90%.
* The planned size, the synthesized count at depth 2, is 125,221 cells for
  the frozen RTL (123,078 in s2) against the plan's budget of 64,200. The
  sign-off's ceiling is separate, 1.5 times the 102,000 cells of its locked
  limits, and s2's 111,215 cells without buffers and ties are within it.
* The power at the workload is 273.4 mW at TT in s2 against the plan's
  104 mW. The register files take 183.3 mW of it, 109.3 mW from the kit's
  abstract, typical-only Liberty and 74.0 mW of the specification's stated
  power added on top, so both are estimates. The standard cells take
  90.1 mW against the plan's 30 mW. The regional clock gates stay open for
  98% of the edges at the workload and save under 1 mW there
  (sagebrush-gw Specification, section Power).
