# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Routed layout v3, the fourth release build of the allocator change after its ECO round and the Vt-only stage: wires by layer, register files white, keep-out hatched](runs/images/routed.png)

**Status: not signed off.** The fourth release build (v3) has its whole
recorded sign-off, s14 (`make signoff SIGNOFF_FLAGS=--record` in the build's
clean clone at 6585f14, which changed no stage input since the build). It
gives SIGNOFF OPEN with 26 checks passed and two open:

- electrical: 14 slew misses at SS and 10 at TT and FF, on the far loads of
  three long crossbar nets that the router detours to about twice their Steiner
  length;
- clocks: one clock pin of 21,243 over the slew limit at TT
  (`input_ports[2].port.link_side.in_flit[6]_reg`, 79.7 ps against 60 ps),
  a register that the tree builder hung straight on a branch net.

LVS, the SDC audit, constrained, exceptions, goals, port skew (42.0 ps
against 50 ps) and every setup and hold item pass. The project's clock
check fails clk_core insertion delay and skew and clk_gl skew.

main carries a fix for each open item. The first ECO round now cuts every
net that came near its slew limit on the extracted route into segments of
50 um (d99cd8f). v4 is that round on v3's placement and trees (e10), with
the Vt-only stage, the final stage and the GDS. Its checks s15 and s16
(`signoff run --only`, every check but the SDC and clock audits and the
function checks, which do not read the layout) all pass, electrical with
no slew miss at any corner.

The tree stage now gives a register on a branch net a buffer of its own
(a18f4ea) and balances the register files against the flops of their
clock (58a8237). The fifth build carries both. It was made again from an
empty build folder on the default 12 threads (befa171) and repeats the
earlier placement and tree stage to the picosecond. Its detailed route d12
ends with no violation, and the project's clock check on d12 (routed,
before the ECO rounds, clock nets extracted) gives clk_core 362.1 ps of
insertion delay and 75.2 ps of skew, and clk_gl 268.6 and 43.8 ps, against
378.4, 101.9, 273.3 and 85.4 ps on v4. Both skews pass there, and only
clk_core's insertion delay misses.

main then adopted an early-leaf step in the tree stage (a493a8e). A leaf
whose earliest register comes over 72 ps before its clock's latest gets a
delay buffer in front of it. On the fifth build's placement (trial m5) it
took clk_core's flop skew at the tree stage from 85.4 to 71.7 ps, with
setup at -3.0 ps against -4.9 ps and hold unchanged. The sixth build is
main at a493a8e, with m5's database as its tree stage. Its global route
g14 ends with no overflow and its detailed route d13 with no violation.
The clock check on d13 gives clk_core 370.1 ps of insertion delay and
73.3 ps of skew, and clk_gl 282.0 and 46.4 ps. The step's gain after
routing (1.9 ps of skew) is within the spread between two routes, since
clk_gl, which it did not touch, moved by 13.4 ps.
Its ECO rounds, final stage and GDS have not run, so no final database
with the new tree stage has been built or signed off yet.

The following table gives s14 on v3 and s15 and s16 on v4, with the
project's clock check on each final database. The function checks ran in
s14 on the same RTL.

| Figure | Target | v3 (s14, whole run) | v4 (s15, s16) |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN, 26 passed, clocks and electrical open | partial runs: 19 checks pass; electrical failed only on its pending row, now removed |
| Testbench, coverage, mutants | pass | pass: 17, 3 and 2 items | same RTL |
| Workload throughput | 800 permille or more | 809 | same RTL |
| Gate-level runs, structure, size | pass | pass: 24, 6 and 2 items | pass |
| Equivalence, final netlist against the RTL | pass | pass, 6 and 6 items | pass |
| LVS | no short or open | pass, 7 of 7 | pass, 7 of 7 |
| DRC, grid, placement, crossings, macros | pass | pass | pass |
| Setup, func, SS / TT / FF | 0 ns or better | +0.0001 / +0.152 / +0.220 ns | +0.00002 / +0.151 / +0.221 ns |
| Setup, shift, SS | 0 ns or better | +5.009 ns | +4.996 ns |
| Hold, func and shift, SS / TT / FF | 0 ns or better | +0.009 / +0.007 / +0.001 ns | +0.009 / +0.006 / +0.001 ns |
| Slew misses, SS / TT / FF | none | 14 / 10 / 10 (open) | none (worst 0.289 ns at SS against 0.32) |
| Capacitance misses | none | none | none |
| Clock-pin slew at TT | 60 ps or less | 79.7 ps on 1 of 21,243 pins (open) | not run, v3's trees |
| Port skew at SS, clk_core | 50 ps or less | 42.0 ps | not run, v3's trees |
| SDC audit, constrained, exceptions | pass | pass: 22, 19 and 3 items | not run |
| Corners, parasitics, power | pass | pass | pass |
| Static IR drop | 3% or less | 2.40% (16.8 mV, VDD), 2.32% (VSS) | 2.40%, 2.32% |
| Power at the workload | estimate 104 mW | 275.0 mW at TT (register files 182.8, estimates) | 275.1 mW |
| Routing | no violation, open or short | pass, 1,460,849 um of wire | pass, 1,467,600 um |
| Die area | 56,000 um2 or less | 55,986 um2 | 55,986 um2 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 377.2 / 268.9 / 137.1 ps (clk_core open) | 378.4 / 273.3 / 137.0 ps |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 100.9 / 85.0 / 12.5 ps (clk_core and clk_gl open) | 101.9 / 85.4 / 12.6 ps |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 125.9 to 135.0 ps, 9.1 ps | 125.5 to 134.4 ps, 8.8 ps |
| Gated share, SLVT share | 90% or more, 25% or less | 94.1%, 4.6% | 94.1%, 4.7% |
| Starting utilization | 46% | 46.4% at the floorplan | 46.4% |
| Standard cells | . | 143,409, 20,689 um2 | 143,886, 20,698 um2 |

v3 is main's build of the allocator change from a clean clone: placement,
trees and routes at 217b20a (p6, c16, g11, d11), the first ECO round at
fc707a5 (e9), the second round's pass-through and the Vt-only stage at
dd028c7, and the final stage and GDS. v4 is a clean clone of d99cd8f with
v3's stages up to the detailed route, whose inputs are unchanged, and its
own ECO rounds, Vt-only stage, final stage and GDS (ECO Stage on the Routed
Block, sections Detoured Long Nets (v4) and Sign-off Checks of v4).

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

- Sign-off: v3's whole run s14 is open on clocks and electrical. v4 fixes
  electrical (s15) but keeps v3's trees, so its clock-pin slew miss stays.
  The fifth build (d12) and the sixth carry the tree-stage fixes, and
  neither has reached a final database yet. A whole run takes about
  3 h 40 min (s14), most of it in the SDC audits at SS, which run one
  after the other on one thread, and holds up to about 15 GB. From an
  empty build folder the flow takes about 5 h to the GDS on 12 threads
  (placement 87 min, tree stage 71 min alone, detailed route 61 min,
  first ECO round about 85 min), so a build and a whole run do not fit
  in one working session.
- Clocks, project check on d12: clk_core insertion delay 362.1 ps against
  350. The attempts recorded are SLVT cells (x6, c16), gate copies near
  the hub (x5; they break the requirement of nine gates in their regions,
  design review rows R5-1 to R5-3), the trunk at the centre (x4) and the
  buffers for registers on branch nets (c17, d12). The clock entry lies
  about 400 um from the north west registers. The sixth build's d13 reads
  370.1 ps. Both skews pass on d12 (clk_core 75.2 ps, clk_gl 43.8 ps) and
  on d13 (73.3 and 46.4 ps), and have not been measured on a final
  database.
- Registers on branch nets and early leaves: the tree stage gives each
  such register a buffer of its own and delays early leaves. Their hold
  and setup cost after the ECO rounds is not yet measured.
- Run time: the first ECO round takes about 85 minutes (36.6 min of repair
  and 46.6 min of route in e9), because its route starts every net again
  from the guides; an incremental route that keeps unchanged wires has not
  yet ended cleanly (trial e2c).
- CI: `make ci` takes about 15 minutes (ci7, ci9).
- Mutants: of the seven that survived the bench, 5 and 107 are now
  caught (a remote-head sweep in `sparse` and a `discard` run), and 11,
  103 and 105 are proved by SymbiYosys to change nothing that the gateway
  reads, under environment rules that the proofs assume (105 also assumes
  clk_gl slower than clk_core). 9 and 27 still survive: they only reorder
  flits of different VCs, which the interface leaves free (run record
  Mutant Survivors of the Bench).
- Measured power is 2.6 times the estimate in s5 (268.9 mW against 104).
  The register files take 182.6 mW, from their typical-only Liberty plus
  the specification's figure, both estimates.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%; a global credit return one edge early cannot be
  told apart at the pins.
- The generate-loop top is proved equal to the top of the RTL freeze with
  the units as black boxes (`make check-equiv-top`, 21,782 of 21,782
  points with the allocator change, run record "Top Level Proved Equal to
  the RTL Freeze"). The units themselves are matched by their source text,
  not by a proof, and the three changed units (allocator, input port and
  route unit) rest on the testbench.
