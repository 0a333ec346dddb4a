# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Routed layout, run d4 (b268f6b): wires by layer, register files white, keep-out hatched](runs/images/routed.png)

**Status: not signed off.** The last whole `signoff run` with `--record`
(run s2, on the routed layout d4 of commit b268f6b, the RTL before the
freeze) gives SIGNOFF FAIL with 20 checks passed; slack, clocks, electrical,
routing, drc and lvs are open, each with its figure in `signoff/pending`.
The RTL is frozen at 4f8fa13. Its closure pass (flow of 74f7e1c) placed at
`clk_core` -15.7 ps and routed globally with an overflow of 308. The flow
now places without `-skip_io`, which on the same design gave `clk_core`
+0.7 ps placed, -25.1 ps after the trees and -2.0 ps at global route with
no overflow and 26% less wire (runs r2, c12, g2). Its detailed route had
not ended when these figures were taken, so the frozen RTL has no routed or
signed-off figure yet. Two findings on the
frozen RTL stand as failing bench runs: one input VC streams at 0.744 flit
per cycle instead of one (R3-1), and a head can wait through 80 heads on
its output VC against 15 (R3-2). Their fix is not merged (see Open items).

## Targets and results

The figures come from the runs named in the table; `runs/` gives each
run's commit, stage and record. s2 is the recorded sign-off of d4
(b268f6b), and the project's checks were run on the same final database.
The closure pass and r2 are recorded in Closure Pass of the Frozen RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | fn-main2, b45130e; s2, b268f6b |
| Testbench | every run passes | 15 of 17 items; `line_rate` (0.744 flit per cycle) and `fair_share` (80 heads against 15) fail (open) | fn-main2, b45130e |
| Gate-level simulation | every run passes | 24 of 24 before the two new runs | s2 |
| Coverage | 90% of lines and branches | 100% (915) and 100% (300) before the two new runs; not measured while they fail (open) | function run of 318ca84 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 27 of 30 and 18 of 20 before the two new runs; not drawn while they fail (open) | function run of 318ca84 |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | -15.7 / -315.7 ps (pass); +0.7 / 0 ps without `-skip_io` (r2) | pass, 74f7e1c; r2, 8c20541 flow |
| Placed WNS, clk_gl / clk_ring | -50 ps / 0 ps or better | +61.0 / +1,190.9 ps (pass); +120.2 / +993.9 ps (r2) | pass; r2 |
| WNS after the trees, clk_core | 0 ps or better | -25.1 ps, hold +1.4 ps (open); -99.8 ps with the old placement | c12, c0295e3; c11, 74f7e1c |
| Global-route overflow | none | 0, clk_core -2.0 ps, hold -12.8 ps; 308 with the old placement | g2, c0295e3; g1, 74f7e1c |
| Routed setup, SS / TT / FF | 0 ns or better | -1.198 / -0.864 / -0.684 ns (open, RTL before the freeze) | s2, b268f6b |
| Routed hold, SS / TT / FF | 0 ns or better | -0.086 / -0.109 / -0.121 ns (open) | s2 |
| Shift mode setup / hold, SS | 0 ns or better | +5.048 / -0.086 ns (hold open) | s2 |
| Router markers / shorts | none | 4,784 / 1,119 (open) | s2 |
| DRC deck markers | none beyond a stock block's | 185 in 114 sampled windows (open) | s2 |
| LVS | no short or open | 324 shorts (open), no open net | s2 |
| Static IR drop | 3% or less | 2.12% VSS, 1.88% VDD with the sized grid in d4's layout; 1.69% and 1.50% with the old grid | ir-3; s2 |
| Power at the workload | estimate 104 mW | 273.4 mW at TT | s2 |
| Slew, capacitance | Liberty and SDC limits | 31,900 slew and 122 capacitance misses at SS (open) | s2 |
| Die area | 56,000 um2 or less | 55,986 um2 (299.214 by 187.110 um, fixed) | pass, 74f7e1c |
| Standard cells | planned: synthesized count at depth 2; sign-off ceiling 1.5 times 102,000 | 125,221 synthesized for the frozen RTL; 143,801 with the trees and repair | main build of 4f8fa13; c11 |
| Starting utilization | 46% | 46.0% at the floorplan | pass |
| SLVT share | 25% or less | 3.8% after the trees | c11 |
| Gated share of clk_core flops | 90% or more | 93.6% (14,786 of 15,794) | clock report on d4 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 326.9 / 142.6 / 111.0 ps | clock report on d4, extracted, SS |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 93.5 / 38.9 / 10.5 ps (clk_core open) | clock report on d4 |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 98.6 to 120.7 ps, 22.1 ps | clock report on d4 |
| Port registers from the mean arrival | 50 ps | 99.6 ps at SS, 41 of 2,194 (open) | s2 |
| Clock-pin slew at TT | 60 ps | 121 ps on 9 pins (open) | s2 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains | `make check-scan-flush` on d4 and on sc1 |
| No control output unknown after reset | none | none of 18, on the RTL and on d4's final netlist | `make check-reset-x` on d4 |
| Floorplan and scan check | pass, and fail on its fault case | pass on sc1; CI on 1c79e9f failed it on chain 6's end register, fixed in 665fd48 (not yet run through CI); fault case seen failing | sc1; CI |
| Early sign-off (constraints, taps) | pass | pass | CI, 4f8fa13 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan and scan check, the
check's own fault case, the four-state reset run on the RTL and on the
globally placed netlist with its fault case, the bump feed points against
the grid, and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, taps, power grid, scan swap, placement into `build/sagebrush_gw` |
| `make clock_tree`, `global_route`, `detail_route`, `final`, `gds` | the later stages, each on the database before it |
| `make signoff` | builds to GDS, runs the whole `signoff run` into `build/signoff/full`, then the floorplan, clock, scan shift, four-state and hand-off read-back checks on the final database |
| `make handoff` | GDS, abstract LEF, slow and fast Liberty and SPEF, netlists with and without supplies, SDC of both modes and the pin order into `build/sagebrush_gw/handoff` |
| `make check-handoff` | reads each hand-off view back: LEF and Liberty in OpenROAD, netlists in Yosys, GDS in KLayout, each SDC in OpenSTA with the netlist and SPEF |
| `make power-sources` | writes the bump feed points of the sign-off's IR analysis from the grid |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-scan-flush` | shifts a pattern through every scan chain of a netlist in Icarus (`CHECK_DB`, about 10 minutes) |
| `make check-reset-x` | four-state run of the RTL and of a netlist, with no control output unknown after reset |
| `make check-clocks` | insertion delay, skew, trunk latency and spread, gated share, SLVT share and utilization of a database with clock trees (`CLOCK_DB`) |
| `make check-scan-flush-faults`, `check-reset-x-faults`, `check-clocks-faults` | each check on its own faulty input, which it must reject |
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
  R3-2). The allocator change kept in `runs/patches/allocator_r3.patch`
  passes `line_rate` and gives 831 permille, but `fair_share` still fails
  (up to 55 heads against 15), the starting utilization rises to 47.8% at
  the fixed outline, and placed `clk_core` is -61 ps at best (design review
  rows R4-1 to R4-4). Coverage, mutants and gate-level simulation cannot be
  measured while the two runs fail.
- Routing: the placement without `-skip_io` routes globally with no
  overflow (g2), but its detailed route (d6) had not ended. The old
  placement's detailed route (d5) was stopped after eleven rounds at 1,802
  markers, still converging.
- Timing: routed figures are still those of the RTL before the freeze
  (s2). The ECO stage on the routed database (`runs/patches/eco_stage.patch`)
  repairs hold, slew and capacitance on d4 (hold -121.1 to +5.0 ps at FF,
  31,900 slew misses to 102), but its incremental global route has not
  finished, so it is not in the flow yet.
- Clocks: clk_core skew 93.5 ps against 80 and port registers up to 99.6 ps
  from the mean arrival against 50 (d4, s2). The late port registers in s2
  sit on clock nets that the router detoured round the crossbar area (one
  leaf net ran 53 um south and out to x = 56 um for pins between x = 98 and
  135 um), so they follow the congestion.
- Electrical: 31,900 slew misses at SS in s2; the planned scan enable tree
  brings its slew at a load to 163 ps, and the core reset's repair tree
  reaches 314 ps against 320 ps at SS before routing (run sc1).
- CI: global placement now runs the placer's timing and routability modes,
  which makes `make ci` far longer than its 20-minute aim (105 minutes in a
  clean clone of 1c79e9f on a loaded machine).
- Measured power (273.4 mW, s2) is 2.6 times the estimate: register files
  183.3 mW (109.3 from their typical-only Liberty plus the specification's
  74.0 added, both estimates), registers 29.5, clock tree 25.1, logic 35.5.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%; a global credit return one edge early cannot be
  told apart at the pins; the equivalence of the generate-loop top against
  the earlier top is shown by identical bench logs, not yet by a proof
  (`scripts/equiv_top.sh` proves 85,586 of 90,754 points).
