# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Routed layout v8, the ninth build's final database: wires by layer, register files white, keep-out hatched](runs/images/routed.png)

**Status: v8, the ninth build's final database, is the last finished
layout of main's RTL. Its whole sign-off run s19 (`make signoff`, commit
e085843) passed all 21 checks that had ended, slack 36 of 36 among them,
and failed none, but it was stopped unfinished after 2 hours 40 minutes,
in the first SDC audit at SS, to land within the working session. v8 was
then lost with its machine, so it has no verdict and is not signed off.
The tenth build, from an empty build folder at ca3944b and d2f44f8, has
reached its first ECO round e15, routed with no marker, at SS setup
-7.9 ps and FF hold +3.2 ps on its own extraction; its Vt-only stage,
final stage and whole sign-off have not been run.**
The project's steps of s19 pass on v8, but for clk_core's insertion
delay (370.3 ps against 350 ps), which stays in `signoff/pending`.

The RTL carries three repairs made after the signed-off layout v5, rows
R6-1 to R6-3 of the design review:

- Output VC claims count on from the last grant of either phase, by input
  on level-1 VCs, and stage 1 no longer guesses on a lane-1 match whose VC
  holds no flit behind it. The bench run `fair_share,claim_wait` (ten
  claimants of one link output VC) is held to the wait bound of 15. It
  failed on v5's RTL with waits of 16 and 17.
- A ring reset alone keeps the configuration registers and the datapath's
  copies (`reset_traffic,ring_reset_alone,reset_costs`). On v5's RTL,
  4,800 of 8,564 packets went against the written configuration.
- Every clock crossing is bounded to one source period less 100 ps, or one
  destination period where that is smaller, so clk_core to clk_gl paths
  are held to 900 ps instead of 1,066.667 ps.

The ninth build is a clean clone of main from an empty build folder on 12
threads (b6912cc, brought forward to d2ba3a7 before its ECO stages and to
e085843 for its last Vt-only stage; those commits change only the ECO
stages and records). Its detailed route d16 ended with no violation after
eight rounds, its ECO round e14 left hold met, and the Vt-only stage v7
left SS setup at -0.6 ps on one endpoint whose path and registers were all
SLVT. From e085843 the Vt-only stage then gives the capture register's
leaf buffer the next slower flavour, under checks that take the swap back
if a register on that leaf loses its setup or hold margin
(`scripts/leaf_swap_case.tcl` shows a step too far taken back). v8 is that
stage on e14: one leaf buffer, SLVT to LVT, took the endpoint to +4.5 ps
and the block to +0.3 ps. No cell moved and no wire changed.

| Figure | Target | v8, main's RTL (s19 at e085843, and project steps) | v5 (s17, whole run) |
|---|---|---|---|
| Verdict | SIGNOFF PASS | no verdict: stopped unfinished; 21 checks passed, none failed; clocks, sdc, constrained, exceptions, routing and goals not ended | **SIGNOFF PASS**, 27 passed |
| Testbench, coverage, mutants | pass | pass: 17, 3 and 2 items | pass: 17, 3 and 2 items |
| Workload throughput | 800 permille or more | 808 | 809 |
| Gate-level runs, structure, size | pass | pass: 24, 6 and 2 items | pass: 24, 6 and 2 items |
| Equivalence, final netlist against the RTL | pass | pass, 6 of 6 | pass, 6 of 6 |
| LVS | no short or open | pass, 7 of 7 | pass, 7 of 7 (0 of 147,033 nets open) |
| DRC, grid, placement, crossings, macros | pass | pass: 3, 7, 4, 13 and 11 items | pass |
| Setup, func, SS / TT / FF | 0 ns or better | +0.0003 / +0.131 / +0.193 ns (slack 36 of 36) | +0.00009 / +0.133 / +0.201 ns |
| Setup, shift, SS | 0 ns or better | +5.036 ns | +4.998 ns |
| Hold, func and shift, SS / TT / FF | 0 ns or better | +0.018 / +0.009 / +0.003 ns | +0.008 / +0.007 / +0.003 ns |
| Slew and capacitance misses | none | none (electrical 13 of 13; worst slew 0.280 ns at SS against 0.32) | none (worst 0.305 ns at SS) |
| Clock-pin slew at TT, port skew at SS | 60 ps; 50 / 53.3 ps | not ended (s19) | 20.9 ps; 32.6 / 21.6 ps |
| SDC audit, constrained, exceptions | pass | not ended (s19) | pass: 22, 19 and 3 items |
| Corners, parasitics, power | pass | pass: 11, 3 and 5 items | pass |
| Static IR drop | 3% or less | 2.51% (17.6 mV, VDD), 2.31% (VSS) | 2.49% (17.4 mV, VDD), 2.32% (VSS) |
| Routing | no violation, open or short | not ended (s19); the router's checker: 0 markers after d16 and after e14's route | pass, about 1.473 million um of wire |
| Die area | 56,000 um2 or less | 55,986 um2 (299.214 by 187.110 um, fixed outline) | 55,986 um2 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | **370.3** / 276.0 / 140.2 ps (clk_core open) | **360.7** / 281.2 / 137.4 ps (clk_core open) |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 60.0 / 42.2 / 9.7 ps | 63.6 / 43.8 / 12.9 ps |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 130.5 to 141.3 ps, 10.7 ps | 123.1 to 132.2 ps, 9.1 ps |
| Gated share, SLVT share | 90% or more, 25% or less | 94.1% (16,120 of 17,127), 5.6% (8,206 of 146,275) | 94.1%, 4.6% |
| Starting utilization | 46% | 46.4% at the floorplan | 46.4% at the floorplan |
| Scan shift, four-state reset, floorplan, hand-off read-back | pass | pass: 8 chains, 0 of 18 outputs unknown, floorplan, every view | pass (project steps of s17) |
| Standard cells | . | 146,275, 20,817 um2 | 145,207, 20,810 um2 |

The clock rows come from the project's clock check (slow corner, clock
nets extracted) on each final database; the other rows of v8 come from
s19's reports and `signoff` lines. The records are in `runs/`: Layout of
the Repaired RTL, section Ninth Build, and for v5 ECO Stage on the Routed
Block, sections Sixth Build (e11, v5) and Whole Sign-off of v5 (s17).

Release 1.0 (sagebrush-gw Release 1.0 in `doc/`) is the routed layout d8 of
the frozen RTL (4f8fa13), whose recorded sign-off s5 gave SIGNOFF OPEN with
21 checks passed. The table under Targets and results gives it.

## Targets and results

The figures come from the release run s5 on d8 and from the project's
checks that `make signoff` ran beside it on the same final database, at
commit c84fa1b, unless the table names another run. `runs/` gives each
run's commit, stage and record.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | s5, c84fa1b |
| Testbench | every run passes | 15 of 17 items; `line_rate` (0.744 flit per cycle) and `fair_share` (up to 80 heads against 15) fail (open) | s5 |
| Gate-level simulation | every run passes | 20 of 24 items; only `line_rate` and `fair_share` fail, on both netlists (open) | s5 |
| Coverage | 90% of lines and branches | not measured while `line_rate` fails (open); 100% of 915 lines and 300 branches before the two runs were added | s5; function run of 318ca84 |
| Mutants caught | 85% of 30, and 70% of 20 in control | not drawn while `line_rate` fails (open); 27 of 30 and 18 of 20 before | s5; function run of 318ca84 |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | +1.9 / 0 ps | placement of d8, afcf2f0 |
| Placed WNS, clk_gl / clk_ring | -50 ps / 0 ps or better | +86.1 / +1,056.9 ps | placement of d8, afcf2f0 |
| WNS after the trees, clk_core | 0 ps or better | -82.7 ps (open) | c13, afcf2f0 |
| Global-route overflow | none | 0, clk_core -36.1 ps | g7, afcf2f0 |
| Router markers / shorts | none | 0 / 0 (11 rounds) | d8; s5 |
| Routed setup, SS / TT / FF | 0 ns or better | -0.040 (83 endpoints) / +0.136 / +0.209 ns (SS open) | s5 |
| Routed hold, SS / TT / FF | 0 ns or better | -0.012 / -0.009 / -0.011 ns (open) | s5 |
| Shift mode setup / hold, SS | 0 ns or better | +5.025 / -0.012 ns (hold open) | s5 |
| DRC deck markers | none beyond a stock block's | none in the 114 sampled windows of 570 | s5 |
| LVS | no short or open | clean | s5 |
| Static IR drop | 3% or less | 2.31% (16.2 mV) | s5 |
| Power at the workload | estimate 104 mW | 268.9 mW at TT (register files 182.6, estimates) | s5 |
| Slew, capacitance | Liberty and SDC limits | 893 slew misses at SS, worst 0.583 ns against 0.32 (open); no capacitance miss | s5 |
| Die area | 56,000 um2 or less | 55,986 um2 (299.214 by 187.110 um, fixed) | s5 |
| Standard cells | planned: synthesized count at depth 2; sign-off ceiling 1.5 times 102,000 | 124,667 synthesized; 141,167 placed with the trees and repair | s5 |
| Starting utilization | 46% | 46.0% at the floorplan | check-clocks, s5's database |
| SLVT share | 25% or less | 2.7% (3,760 of 141,167) | check-clocks |
| Gated share of clk_core flops | 90% or more | 94.0% (15,848 of 16,856) | check-clocks |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 484.3 / 274.5 / 165.5 ps (clk_core open) | check-clocks, extracted, SS |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 125.1 / 77.4 / 38.3 ps (clk_core open) | check-clocks |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 177.5 to 197.5 ps, 20.0 ps | check-clocks |
| Port registers from the mean arrival | 50 ps | 49.0 ps | s5 |
| Clock-pin slew at TT | 60 ps | 69.6 ps on two pins (open) | s5 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains | `make check-scan-flush` |
| No control output unknown after reset | none | none of 18, on the RTL and on the final netlist | `make check-reset-x` |
| Floorplan and scan check | pass, and fail on its fault case | pass; fault case seen failing in CI | `make check-final-floorplan`; CI |
| Hand-off views read back | every view | every view | `make check-handoff` |
| Early sign-off (constraints, taps) | pass | pass | CI |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,coverage,mutants`
and, beside it, the flow through a global placement for wirelength alone
(in `build/sagebrush_gw/ci`, read by no later stage) with the floorplan
and scan check, the check's own fault case, the four-state reset run on
the RTL and on the globally placed netlist with its fault case, the bump
feed points against the grid, `signoff run --early` on the placed
database, the proof of the top against the RTL freeze with its fault
case, and the Vt-only repair's fault case. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, taps, power grid, scan swap, placement into `build/sagebrush_gw` |
| `make clock_tree`, `global_route`, `detail_route`, `eco`, `eco2`, `eco_vt`, `final`, `gds` | the later stages, each on the database before it; `eco` repairs timing and design rules on the routed block's extracted parasitics and routes it again, `eco2` repeats the repair on the extraction that `eco` leaves, and `eco_vt` repairs what the last route left by Vt swaps alone, which move no cell and change no wire |
| `make signoff` | builds to GDS, then runs the whole `signoff run` into `build/signoff/full` and, beside it, the floorplan, clock, scan shift, four-state and hand-off read-back checks on the final database, each with its log in `build/sagebrush_gw/logs` |
| `make handoff` | GDS, abstract LEF, slow and fast Liberty and SPEF, netlists with and without supplies, SDC of both modes and the pin order into `build/sagebrush_gw/handoff` |
| `make check-handoff` | reads each hand-off view back: LEF and Liberty in OpenROAD, netlists in Yosys, GDS in KLayout, each SDC in OpenSTA with the netlist and SPEF |
| `make power-sources` | writes the bump feed points of the sign-off's IR analysis from the grid |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-scan-flush` | shifts a pattern through every scan chain of a netlist in Icarus (`CHECK_DB`, about 10 minutes) |
| `make check-reset-x` | four-state run of the RTL and of a netlist, with no control output unknown after reset |
| `make check-eco-vt-faults` | the layout and wire capacitance checks of the Vt-only repair, each on a case that must pass and one that must fail |
| `make check-clocks` | insertion delay, skew, trunk latency and spread, gated share, SLVT share and utilization of a database with clock trees (`CLOCK_DB`) |
| `make clock-path` | report, no check: the clock path to the latest sinks of `CLOCK` (clk_core by default) stage by stage, and the latest leaves with their feeds, on a database that `make check-clocks` has extracted (`CLOCK_DB`) |
| `make check-equiv-top` | proves the top's wiring equal to that of the RTL freeze (4f8fa13) with every unit a black box, the unit files checked byte for byte except the changed units named in `scripts/checks.mk`, and the pins added since proved from a table of new wiring |
| `make check-scan-flush-faults`, `check-reset-x-faults`, `check-clocks-faults`, `check-equiv-top-faults` | each check on its own faulty input, which it must reject |
| `make model` | the Murphi protocol models (needs `rumur`, outside CI) |
| `make cycle-model` | the allocator cycle model at output buffer depths 1 to 3 |

Every stage saves its database in `build/`, and a stage is redone when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
`rumur` for the protocol models.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `sagebrush_gw` |
| `models/` | behavioural models of the two register-file macros with their LEF pins |
| `tb/`, `model/ref/` | self-checking testbench and its reference model |
| `model/murphi/`, `model/cycle/` | protocol models and the allocator cycle model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, protocol models, design review, integration notes |
| `runs/` | run list and run records |

## Open items

- Sign-off of the repaired RTL's layout: v8's whole run s19 passed 21
  checks and failed none, but was stopped before its SDC audits and its
  clocks, sdc, constrained, exceptions, routing and goals checks ended,
  and v8 was lost with its machine. The tenth build's ECO rounds, Vt-only
  stage, final stage and a whole run on its final database are next. The
  integration notes' clock arrival at the port registers and the
  specification's status tables are of earlier layouts and are to be
  written from that database.
- Clocks, project check: clk_core insertion delay 370.3 ps on v8 and
  360.7 ps on v5, against 350. The attempts recorded are SLVT cells (x6, c16), gate copies near
  the hub (x5; they break the requirement of nine gates in their regions,
  design review rows R5-1 to R5-3), the trunk at the centre (x4), the
  buffers for registers on branch nets (c17, d12), the split of wide
  feeds of late leaves (m6, adopted at 7cc1450) and the copy of a split
  feed placed halfway to its half (m7, adopted at 359c103). On the
  eighth build the tree stage puts clk_core's latest register at 364.9 ps
  (m7), against 345.7 ps for m6 on v5's placement, and the routed d15
  reads 371.5 ps before its ECO rounds. The trees of port_region[1] and
  [2] span the whole die, because each gate also clocks outlying groups of
  registers (counters at the south edge, about 140 registers west of the
  centre), and their means set the tree balance of every other root. Two
  steps that move late leaves to nearer nets of their trees took 4.5 ps
  off at the tree stage (m8) or added 4.9 ps (m9), and neither is adopted.
  Taking the outlying groups off the tree builder's net has not been run
  (Clock Trees and Tree Repair, section Late Leaves of the Eighth
  Placement).
- Wait bound: the argument for 15 rests on two premises that were not
  proved (a dropped lane-0 match costs its input a request only when the
  output VC is taken or its credits run out, and a second-iteration grant
  follows that iteration's own pointer). claim_wait holds 15 at seeds 1
  to 96 and in the whole-design probe, which is a test, not a proof.
- Build and sign-off time: from an empty build folder the flow takes about
  5 h to the GDS on 12 threads with one routed ECO round, and the eighth
  build's second routed round (e13) added 1 h 51 min. On the ninth build's
  machine the global placement took 74 minutes against 45, the tree stage
  105 against 46, and the detailed route 81.7 minutes for eight rounds,
  where d15 took 34.6 minutes for six. On the tenth build's machine
  synthesis to placement took 65 minutes, the tree stage 62 and the
  detailed route 46. A whole
  sign-off run takes about 3 h 40 min alone (s14) or 4 h 48 min beside
  other runs (s17), most of it in the SDC audits at SS, which run one
  after the other on one thread. On the ninth build's machine with `-j 14`
  (s19), the six timing runs also ran one after the other on one thread
  each and took about 115 minutes before the first SDC audit started. A
  build from an empty folder and a whole run do not fit in one working
  session, and a whole run must start within the first two and a half
  hours of one to end inside it.
- Run time: the first ECO round takes about 85 minutes (36.6 min of repair
  and 46.6 min of route in e9), because its route starts every net again
  from the guides; an incremental route that keeps unchanged wires has not
  yet ended cleanly (trial e2c).
- CI: `make ci` took about 15 minutes on the earlier machine (ci12 and ci13
  of this RTL), and 34 minutes at fb96c69 beside the ninth build, at a
  lower priority, on the ninth build's machine (11 of 11 steps passed).
- Mutants: 11, 17, 28, 103 and 105 survive the default draw on main. 11,
  103 and 105 are proved by SymbiYosys to change nothing that the gateway
  reads, under environment rules that the proofs assume (105 also assumes
  clk_gl slower than clk_core). 28 only reorders flits of different VCs,
  which the interface leaves free. 17 removes the change pulse of the
  first configuration transfer after a datapath reset, which no pin shows
  (reasoned, not proved; run record Mutant Survivors of the Bench, section
  Configuration Transfer after the Ring Reset Mend).
- Measured power is 2.6 times the estimate in s5 (268.9 mW against 104).
  The register files take 182.6 mW, from their typical-only Liberty plus
  the specification's figure, both estimates.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%; a global credit return one edge early cannot be
  told apart at the pins.
- The generate-loop top is proved equal to the top of the RTL freeze with
  the units as black boxes (`make check-equiv-top`, 21,782 of 21,782
  points, run record "Top Level Proved Equal to the RTL Freeze"). The
  units themselves are matched by their source text, not by a proof, and
  the six changed units (allocator, input port, route unit, ring target,
  ring registers and configuration handshake) rest on the testbench.
