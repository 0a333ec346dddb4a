# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Routed layout, run d4 (b268f6b): wires by layer, register files white, keep-out hatched](runs/images/routed.png)

**Status: not signed off.** The whole `signoff run` with `--record`, both
modes, slow, typical and fast corners, on extracted parasitics (run s2, on
the routed layout d4 of commit b268f6b) gives SIGNOFF FAIL with 20 checks
passed. Function, gate-level simulation, coverage, mutants, size,
equivalence, structure, crossings, placement, macros, grid, IR drop, power,
sdc, constraints and exceptions pass. Open, each with its figure in
`signoff/pending`: slack, clocks, electrical, routing, drc and lvs. The
routing misses lie in the crossbar area, where the eight 131-bit buses
meet. **RTL freeze** is declared at commit 4f8fa13, whose allocator (round
w4) places at `clk_core` -24.1 ps; that RTL has been placed but not yet
routed, so the routed figures below are of the RTL before it.

## Targets and results

The figures come from the runs named in the table; `runs/` gives each
run's commit, stage and record. s2 is the recorded sign-off of d4
(b268f6b), and the project's checks were run on the same final database.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | s2, b268f6b; also w4, 4f8fa13 |
| Testbench | every run passes | 17 of 17 items, 12 runs | s2; also w4 and CI on 4f8fa13 |
| Gate-level simulation | every run passes | 24 of 24 (12 runs on each of the synthesized and final netlists) | s2 |
| Coverage | 90% of lines and branches | 100% (852) and 100% (288) | s2 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 86.7%, 80% (s2); 27 of 30 and 18 of 20 on w4 | s2; w4, 4f8fa13 |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | -24.1 / -166.6 ps (w4, 3 threads); -286.8 / -122,388 ps before it | w4, 4f8fa13; p2, 1761d10 |
| Placed WNS, clk_gl / clk_ring | -50 ps / 0 ps or better | +61.3 ps (w4); +191.0 / +1,136.5 ps (p2) | w4; p2 |
| Routed setup, SS / TT / FF | 0 ns or better | -1.198 / -0.864 / -0.684 ns (open) | s2, b268f6b |
| Routed hold, SS / TT / FF | 0 ns or better | -0.086 / -0.109 / -0.121 ns (open) | s2 |
| Shift mode setup / hold, SS | 0 ns or better | +5.048 / -0.086 ns (hold open) | s2 |
| Router markers / shorts | none | 4,784 / 1,119 (open) | s2 |
| DRC deck markers | none beyond a stock block's | 185 in 114 sampled windows (open) | s2 |
| LVS | no short or open | 324 shorts (open), no open net | s2 |
| Static IR drop | 3% or less | 1.69% VSS, 1.50% VDD | s2 |
| Power at the workload | estimate 104 mW | 273.4 mW at TT | s2 |
| Slew, capacitance | Liberty and SDC limits | 31,900 slew and 122 capacitance misses at SS (open) | s2 |
| Global-route overflow | none | 224 | grC, b268f6b |
| Standard cells | planned: synthesized count at depth 2; sign-off ceiling 1.5 times 102,000 | 123,078 synthesized (s2), 125,221 for the frozen RTL; 111,215 counted by the size check, 142,840 placed with the tree and repair | s2; main build of 4f8fa13; s2 |
| Starting utilization | 46% | 46.0% at the floorplan | clock report on d4 |
| Die | 1.6 by 1 | 54,720 um2 | s2 |
| SLVT share | 25% or less | 3.3% | clock report on d4 |
| Gated share of clk_core flops | 90% or more | 93.6% (14,786 of 15,794) | clock report on d4 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 326.9 / 142.6 / 111.0 ps | clock report on d4, extracted, SS |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 93.5 / 38.9 / 10.5 ps (clk_core open) | clock report on d4 |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 98.6 to 120.7 ps, 22.1 ps | clock report on d4 |
| Port registers from the mean arrival | 50 ps | 99.6 ps at SS, 41 of 2,194 (open) | s2 |
| Clock-pin slew at TT | 60 ps | 121 ps on 9 pins (open) | s2 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 19,913 flops, final netlist | `make check-scan-flush` on d4 |
| No control output unknown after reset | none | none of 18, on the RTL and on d4's final netlist | `make check-reset-x` on d4 |
| Floorplan and scan check | pass, and fail on its fault case | both seen, on d4 and in CI | d4; CI |
| Early sign-off (constraints, taps) | pass | pass | CI, 4f8fa13 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,mutants`,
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

- Routing: 4,784 router markers and 324 LVS shorts after six rounds of
  detailed routing (d4), nearly all in the crossbar area at 100 to 160 um
  east and 40 to 100 um north. Taking more capacity off M2 to M4 in the
  global route raised overflow from 224 to 9,759 (grB), so the demand has to
  be lowered in the crossbar's structure or placement.
- Timing: routed setup -1.198 ns at SS on the RTL before w4, on the
  allocator's stage-2 loop and long crossbar wires. Repair on global-route
  parasitics stalled (grA), so only the repair after the tree runs. Hold
  misses by 121 ps at FF on scan-chain hops between port regions, with no
  hold repair on routed wires. The frozen RTL (w4) is next to be routed.
- Clocks: clk_core skew 93.5 ps against 80, port registers up to 99.6 ps
  from the mean arrival against 50, and clock-pin slew 121 ps at TT on 9
  pins against 60. A trunk routing rule of double width is not legal on M6
  and M7 in this kit, so the trunk routes without one.
- Electrical: 31,900 slew misses at SS, the worst on the scan enable's
  branch buffers (2.19 ns).
- Measured power (273.4 mW, s2) is 2.6 times the estimate: register files
  183.3 mW (109.3 from their typical-only Liberty plus the specification's
  74.0 added, both estimates), registers 29.5, clock tree 25.1, logic 35.5.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%; the specification gives no allocator rate or bound
  that a lost nomination would break, so mutants 29, 31, 102 and 106
  (nomination choice, second-iteration pointer) survive; one input
  streaming on a single VC into an idle output moves 3 flits in 4 cycles;
  in a directed contention trial one input was not served at output 5 for
  128 cycles while another was served twice a round, which has not been
  traced to the allocator's round-robin rule; a global credit return one
  edge early cannot be told apart at the pins.
- The w4 placement was run once on 3 threads, and the placement spread
  between trials reached 168 ps, so its figure needs a repeat on the flow's
  thread count.
