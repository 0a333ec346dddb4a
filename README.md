# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Routed layout e5, the second release build of the allocator change after both ECO rounds: wires by layer, register files white, keep-out hatched](runs/images/routed.png)

**Status: not signed off.** Release 1.0 (sagebrush-gw Release 1.0 in
`doc/`) is the routed layout d8 of the frozen RTL (4f8fa13), built by
main's flow from a clean clone. Its recorded sign-off s5 (`make signoff
SIGNOFF_FLAGS=--record` at c84fa1b, which changed no stage input since the
build) gives SIGNOFF OPEN with 21 checks passed. The table below gives
release 1.0. Its line_rate and fair_share runs fail (R3-1, R3-2), and
setup, hold, slew, clock-pin slew and clk_core insertion delay and skew
are open.

The second release build is main's own build of the allocator change that
passes line_rate and fair_share, from a clean clone at fdff725 through the
tree stage and at 62ec5b0 for the ECO rounds (runs p5, c14, g8, d9, e4
and e5). It routes without markers. The first ECO round (e4) left hold at
-39.4 ps at FF, on a port register that it had moved off a clock branch
net, and the second round (e5, `make eco2`) repairs on the first round's
extraction. Its sign-off s8 (`make signoff SIGNOFF_FLAGS=--record` at
ddf6883, branch release-2, which changed no stage input) had not finished
when the session ended, so this build has no verdict. The following table
gives what was measured on it.

| Figure | Target | Second release build | Run |
|---|---|---|---|
| Setup, func, SS / TT / FF | 0 ns or better | -0.0143 (5 endpoints, all from `lnk3_rx_vc` into port 3's route costs) / +0.112 / +0.182 ns | s8 timing reports, unfinished |
| Hold, func, SS / TT / FF | 0 ns or better | +0.019 / +0.014 / +0.007 ns | s8 timing reports, unfinished |
| Shift mode setup / hold, SS | 0 ns or better | +5.093 / +0.019 ns | s8 timing reports, unfinished |
| Slew misses, SS / TT / FF | none | 3 / 0 / 0 | s8 timing reports, unfinished |
| Router markers | none | 0 | e5 |
| Standard cells | sign-off ceiling 1.5 times 102,000 | 148,639 | e5 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 485.9 / 315.2 / 170.7 ps (clk_core open) | check-clocks in s8's `make signoff` |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 122.8 / 71.7 / 11.0 ps (clk_core open) | the same |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 201.0 to 208.8 ps (open), 7.8 ps | the same |
| Gated share, SLVT share | 90% or more, 25% or less | 94.1%, 3.4% | the same |
| Floorplan and scan, scan shift, four-state, hand-off | pass | pass | the same |

main has moved on since the second release build. It builds the clk_core
trunk with its branch buffers at the centre and balances the gates by
their deficit, which takes the trunk to 156.2 to 170.0 ps in the tree
stage (x4, and c15 of a third clean-clone build, whose global route g9
has no overflow and whose detailed route had not ended), and
the first ECO round now calls the same procedures as the second and
gives a register with a slow clock pin a buffer of its own in place of a
move to a leaf buffer. Neither change has been routed.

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

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan and scan check, the
check's own fault case, the four-state reset run on the RTL and on the
globally placed netlist with its fault case, the bump feed points against
the grid, `signoff run --early` on the placed database, and the proof of
the top against the RTL freeze with its fault case. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, taps, power grid, scan swap, placement into `build/sagebrush_gw` |
| `make clock_tree`, `global_route`, `detail_route`, `eco`, `eco2`, `final`, `gds` | the later stages, each on the database before it; `eco` repairs timing and design rules on the routed block's extracted parasitics and routes it again, and `eco2` repeats the repair on the extraction that `eco` leaves |
| `make signoff` | builds to GDS, then runs the whole `signoff run` into `build/signoff/full` and, beside it, the floorplan, clock, scan shift, four-state and hand-off read-back checks on the final database, each with its log in `build/sagebrush_gw/logs` |
| `make handoff` | GDS, abstract LEF, slow and fast Liberty and SPEF, netlists with and without supplies, SDC of both modes and the pin order into `build/sagebrush_gw/handoff` |
| `make check-handoff` | reads each hand-off view back: LEF and Liberty in OpenROAD, netlists in Yosys, GDS in KLayout, each SDC in OpenSTA with the netlist and SPEF |
| `make power-sources` | writes the bump feed points of the sign-off's IR analysis from the grid |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-scan-flush` | shifts a pattern through every scan chain of a netlist in Icarus (`CHECK_DB`, about 10 minutes) |
| `make check-reset-x` | four-state run of the RTL and of a netlist, with no control output unknown after reset |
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

- Timing and electrical: the timing reports of s8 on e5 (unfinished)
  give setup -14.3 ps at SS on 5 endpoints, all from `lnk3_rx_vc` into
  port 3's route cost registers, where the stage's own extraction read
  -0.7 ps. The input's reference clock reads 13.7 ps later in sign-off,
  which was not traced. Hold is met at every corner, and 3 slew misses
  at SS are left, not traced. The stage's extraction read hold 9 ps worse
  than sign-off on e4 (s7) and the same at FF on e5 (s8), so the second
  round's 10 ps hold margin, which made its hold repair take 72 minutes,
  has no settled basis to come down yet.
- ECO stage: in e4 the first round moved registers with more than 50 ps
  of clock slew at SS to the nearest leaf buffer, which put a port
  register (`input_ports[2].port.link_side.in_flit[7]_reg`) 98 ps after
  the port's reference clock at FF, and the second round mended it with
  hold buffers. main now gives each such register a BUFx4 of its own
  beside its clock pin (trial cp1 on d9: hold at FF into that register
  +25.2 ps before hold repair). The change has not been routed.
- Clocks: clk_core insertion delay 485.9 ps against 350 and skew 122.8 ps
  against 80 on e5 (project clock check). The trunk reaches the gates at
  201.0 to 208.8 ps against 200 there. main now builds the trunk with its
  branch buffers at the centre and balances by each gate's deficit, which
  took the trunk to 156.2 to 170.0 ps on p5 in the tree stage x4 (Clock
  Trees and Tree Repair, section Trunk Latency on p5), and to clk_core
  460.9 ps and 119.0 ps. It has not been routed. The clock gate copy trial
  (branch clock-work, skew 56.1 ps on estimates) is not merged and needs an
  architecture review.
- Run time: the tree stage's hold repair (9,242 buffers) took about 124
  minutes in c14, the first ECO round 93 minutes and the second 90, most
  of it in the timer's updates with the reconvergence credit on.
- CI: global placement runs the placer's timing and routability modes,
  which makes `make ci` far longer than its 20-minute aim (3,414 s for
  stop 14's landing at 6d6c540). Whether the routability mode can be
  dropped or bounded without losing the routes has not been tried.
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
