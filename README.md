# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Routed layout d8, main's own build of the frozen RTL (aa1c31a): wires by layer, register files white, keep-out hatched](runs/images/routed.png)

**Status: not signed off.** The frozen RTL (4f8fa13) has been routed with
no marker twice: d7 from an earlier placement (flow of c0295e3) and d8,
main's own build from a clean clone (afcf2f0, brought forward to aa1c31a
with no stage input changed). d7 was signed off with `--record` (run s3,
from branch b2-work at 26be9cb, which is main's flow and checks with the
frozen top that d7's netlist came from). s3 gives SIGNOFF FAIL with 18
checks passed. Routing, drc and lvs pass, and their fails in s3 came only
from pending rows under which nothing failed any more, which are now
removed. What stays open is setup (-26.8 ps at SS on 70 endpoints), hold
(-11.8 ps at FF), 690 slew misses at SS, one clock pin at 77.7 ps of slew
at TT, and the line_rate and fair_share runs with the coverage and mutant
counts that wait on them (R3-1, R3-2). The release run's `make signoff` on
d8 (run s4) passed the project's floorplan, scan, four-state and hand-off
checks, and its whole sign-off was stopped unfinished in the timing audit
with drc, lvs, ir and power passed and setup (-40.0 ps), hold (-12.1 ps)
and slew open as in s3. The project's clock check gives clk_core an
insertion delay of 484.3 ps against 350 and a skew of 125.1 ps against 80
on d8.

## Targets and results

The figures come from the runs named in the table, and `runs/` gives each
run's commit, stage and record. s3 is the recorded sign-off of d7. The
project's checks ran on the final databases of d7 and d8. The runs of the
frozen RTL are recorded in Closure Pass of the Frozen RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | s3, 26be9cb |
| Testbench | every run passes | 15 of 17 items; `line_rate` (0.744 flit per cycle) and `fair_share` (80 heads against 15) fail (open) | s3 |
| Gate-level simulation | every run passes | 20 of 25 items; only `line_rate` and `fair_share` fail, on both netlists (open) | s3 |
| Coverage | 90% of lines and branches | not measured while `line_rate` fails (open); 100% of 915 lines and 300 branches before the two runs were added | s3; function run of 318ca84 |
| Mutants caught | 85% of 30, and 70% of 20 in control | not drawn while `line_rate` fails (open); 27 of 30 and 18 of 20 before | s3; function run of 318ca84 |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | +0.7 / 0 ps (r2); +1.9 / 0 ps in main's release attempt | r2, 8c20541 flow; c13's placement, afcf2f0 |
| Placed WNS, clk_gl / clk_ring | -50 ps / 0 ps or better | +120.2 / +993.9 ps (r2); +86.1 / +1,056.9 ps | r2; afcf2f0 |
| WNS after the trees, clk_core | 0 ps or better | -25.1 ps, hold +1.4 ps (open) | c12, c0295e3 |
| Global-route overflow | none | 0, clk_core -2.0 ps, hold -12.8 ps (g2); 0 and -36.1 ps (g7) | g2, c0295e3; g7, afcf2f0 |
| Router markers / shorts | none | 0 / 0 | d7, s3 |
| Routed setup, SS / TT / FF | 0 ns or better | -0.027 (70 endpoints) / +0.122 / +0.193 ns (SS open) | s3 |
| Routed hold, SS / TT / FF | 0 ns or better | -0.001 / -0.004 / -0.012 ns (open) | s3 |
| Shift mode setup / hold, SS | 0 ns or better | +4.959 / -0.001 ns (hold open) | s3 |
| DRC deck markers | none beyond a stock block's | none in the 114 sampled windows of 570 | s3 |
| LVS | no short or open | clean | s3 |
| Static IR drop | 3% or less | 2.39% | s3 |
| Power at the workload | estimate 104 mW | 268.7 mW at TT (register files 182.8, estimates) | s3 |
| Slew, capacitance | Liberty and SDC limits | 690 slew misses at SS, worst 0.546 ns against 0.32 (open); no capacitance miss | s3 |
| Die area | 56,000 um2 or less | 55,986 um2 (299.214 by 187.110 um, fixed) | s3 |
| Standard cells | planned: synthesized count at depth 2; sign-off ceiling 1.5 times 102,000 | 125,201 synthesized; 140,023 with the trees and repair | s3; d7 |
| Starting utilization | 46% | 46.0% at the floorplan | check-clocks on d8 and d7 |
| SLVT share | 25% or less | 2.7% (d8), 2.2% (d7) | check-clocks on d8, d7 |
| Gated share of clk_core flops | 90% or more | 94.0% (15,848 of 16,856) | check-clocks on d8 and d7 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 484.3 / 274.5 / 165.5 ps on d8, 455.1 / 274.2 / 162.2 ps on d7 (clk_core open) | check-clocks, extracted, SS, 88f0728 |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 125.1 / 77.4 / 38.3 ps on d8, 135.7 / 56.5 / 19.0 ps on d7 (clk_core open) | check-clocks on d8, d7 |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 177.5 to 197.5 ps, 20.0 ps (d8); 177.1 to 192.3 ps, 15.2 ps (d7) | check-clocks on d8, d7 |
| Port registers from the mean arrival | 50 ps | within 50 ps | s3 |
| Clock-pin slew at TT | 60 ps | 77.7 ps on one pin (open) | s3 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains | `make check-scan-flush` on d8 and d7 |
| No control output unknown after reset | none | none of 18, on the RTL and on the final netlists of d8 and d7 | `make check-reset-x` |
| Floorplan and scan check | pass, and fail on its fault case | pass on d8 and in CI of afcf2f0; fails on d7, whose chain 6 was stitched before the chain-end fix (665fd48); fault case seen failing | d8; CI of afcf2f0; d7 |
| Hand-off views read back | every view | every view, from the final databases of d8 and d7 | `make check-handoff` on d8, d7 |
| Early sign-off (constraints, taps) | pass | pass | CI of afcf2f0 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan and scan check, the
check's own fault case, the four-state reset run on the RTL and on the
globally placed netlist with its fault case, the bump feed points against
the grid, `signoff run --early` on the placed database, and the proof of
the top against the RTL freeze with its fault case. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, taps, power grid, scan swap, placement into `build/sagebrush_gw` |
| `make clock_tree`, `global_route`, `detail_route`, `final`, `gds` | the later stages, each on the database before it |
| `make signoff` | builds to GDS, then runs the whole `signoff run` into `build/signoff/full` and, beside it, the floorplan, clock, scan shift, four-state and hand-off read-back checks on the final database, each with its log in `build/sagebrush_gw/logs` |
| `make handoff` | GDS, abstract LEF, slow and fast Liberty and SPEF, netlists with and without supplies, SDC of both modes and the pin order into `build/sagebrush_gw/handoff` |
| `make check-handoff` | reads each hand-off view back: LEF and Liberty in OpenROAD, netlists in Yosys, GDS in KLayout, each SDC in OpenSTA with the netlist and SPEF |
| `make power-sources` | writes the bump feed points of the sign-off's IR analysis from the grid |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-scan-flush` | shifts a pattern through every scan chain of a netlist in Icarus (`CHECK_DB`, about 10 minutes) |
| `make check-reset-x` | four-state run of the RTL and of a netlist, with no control output unknown after reset |
| `make check-clocks` | insertion delay, skew, trunk latency and spread, gated share, SLVT share and utilization of a database with clock trees (`CLOCK_DB`) |
| `make check-equiv-top` | proves the top's wiring equal to that of the RTL freeze (4f8fa13), with every unit a black box and the unit files checked byte for byte |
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

- Function: `line_rate` and `fair_share` fail on the frozen RTL (R3-1,
  R3-2), so coverage and mutants are not counted and the gate-level runs
  fail on the same two tests. The allocator change on branch rtl-work
  (`runs/patches/allocator_r3.patch`) passes every function item, with a
  workload of 809 permille, 100% coverage, 26 of 30 and 17 of 20 mutants
  caught and a starting utilization of 46.44%, but placed `clk_core` at
  -79.8 ps on 4 threads against the allowance of -50 ps, so it is not
  merged.
- Timing and electrical: s3 leaves setup at -26.8 ps at SS on allocator
  paths, hold at -11.8 ps at FF (register-file read enables, ring counts)
  and 690 slew misses at SS. The ECO stage on branch eco-work
  (`runs/patches/eco_stage.patch`, run e1 on d7) repairs them to +9.6 ps,
  +5.0 ps and 58 misses before its route, but its route of the changed
  nets has not finished within the memory it was given, so it is not in
  the flow.
- Clocks: clk_core insertion delay 484.3 ps against 350 and skew 125.1 ps
  against 80 on d8 (455.1 and 135.7 ps on d7), read with wires since
  88f0728. Every clock figure the check gave before that commit was read
  without wires. The trunk takes 177 to 198 ps to the gates, and each
  gate's subtree adds up to 290 ps over five buffer levels and a port
  register buffer. One clock pin has 77.7 ps of slew at TT against 60
  (s3).
- Scan: chain 6 of d7 ends on a synchronizer's first stage, since r2's
  chains were stitched before 665fd48. main's own build d8 passes the
  floorplan and scan check.
- Release: the release run from a clean clone of main (s4 on d8) did not
  finish its whole sign-off within the session, so it wrote no report and
  no release note exists yet.
- CI: global placement runs the placer's timing and routability modes,
  which makes `make ci` far longer than its 20-minute aim (4,855 s, all
  eight steps passing, for afcf2f0). The routability mode took 382
  iterations in r2 and kept no inflation, and 1,718 in the release
  attempt, keeping 3.7%. Whether it can be dropped or bounded without
  losing the routes has not been tried.
- Measured power (268.7 mW, s3) is 2.6 times the estimate. The register
  files take 182.8 mW, from their typical-only Liberty plus the
  specification's figure, both estimates.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%; a global credit return one edge early cannot be
  told apart at the pins.
- The generate-loop top is proved equal to the top of the RTL freeze with
  the units as black boxes (`make check-equiv-top`, 21,622 of 21,622
  points, run record "Top Level Proved Equal to the RTL Freeze"). The
  units themselves are matched by their source text, not by a proof.
