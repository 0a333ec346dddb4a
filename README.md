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
build) gives SIGNOFF OPEN with 21 checks passed. The table under Targets
and results gives release 1.0. Its line_rate and fair_share runs fail
(R3-1, R3-2), and setup, hold, slew, clock-pin slew and clk_core insertion
delay and skew are open.

The second release build (e5) is main's build of the allocator change
that passes line_rate and fair_share, from a clean clone at fdff725
through the tree stage and at 62ec5b0 for the two ECO rounds (runs p5,
c14, g8, d9, e4 and e5). It has no sign-off verdict. s8 ran out of session
time, and s9 (`make signoff SIGNOFF_FLAGS=--record` at 1c61c03, which
changed no stage input) was ended by the kernel for want of memory after
3 h 15 min. s10 (`signoff run --only routing,ir,power,macros` on e5 at
the same commit) ran four of the checks that s9 had not reached. The
following table gives what s9 and s10 printed and the project's checks
beside s9.

| Figure | Target | Second release build (e5) | Run |
|---|---|---|---|
| Testbench, coverage, mutants, gate-level runs | pass | pass: 17, 3, 2 and 24 items | s9 |
| Equivalence of final and synthesised netlists | pass | pass, 6 of 6 | s9 |
| Final netlist against the RTL | pass | fail: 13,973 of 20,963 registers unproved (open, fix in main) | s9 |
| DRC, LVS, grid, placement, crossings | pass | pass | s9 |
| Setup, func, SS / TT / FF | 0 ns or better | -0.0143 (11 endpoints, from `lnk3_rx_vc`) / met / met (open, cause found) | s9 |
| Hold, func and shift, SS / TT / FF | 0 ns or better | +0.019 / +0.014 / +0.007 ns | s9 timing reports |
| Slew misses, SS / TT / FF | none | 2 / 0 / 0 (open) | s9 |
| Routing, macros | pass | pass, 0 router violations, 1,473,609 um of wire | s10 |
| Static IR drop | 3% or less | 2.32% (16.2 mV) | s10 |
| Power at the workload | estimate 104 mW | 270.1 mW at TT (register files 182.7, estimates) | s10 |
| Clocks, SDC audit, constrained, exceptions, goals | pass | not run to the end on e5 | . |
| Router markers | none | 0 | e5 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 485.9 / 315.2 / 170.7 ps (clk_core open) | check-clocks in s9's `make signoff` |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 122.8 / 71.7 / 11.0 ps (clk_core open) | the same |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 201.0 to 208.8 ps (open), 7.8 ps | the same |
| Gated share, SLVT share | 90% or more, 25% or less | 94.1%, 3.4% | the same |
| Floorplan and scan, scan shift, four-state, hand-off | pass | pass | the same |

Two of e5's open sign-off items have a cause found since, and main
carries the fix, not yet built to a final database. The two slew misses
were not traced.

- The rtl check fails because Yosys's memory passes reshaped two arrays
  and their flops carried other RTL bits' names. main's synthesis maps
  arrays to flops first (ae479c7), and its floorplan netlist passes the
  check (run record RTL Comparison of the Allocator Build).
- Setup misses at SS because the ECO rounds read the SDC before the
  parasitics, so the port budgets counted from a register clocked 13.7 ps
  earlier than the one that sign-off picks. With the parasitics read first
  a session gives sign-off's -14.3 ps on e5 exactly, and main's ECO rounds
  do so (632af8c).

main also builds the clock trees from SLVT buffers (217b20a). On p5's
placement this takes the trunk to 134.9 to 148.1 ps and clk_core's
insertion delay from 460.9 to 411.8 ps, and clk_core meets setup after
the tree stage, with 2,034 fewer hold buffers (run x6; its global route
g10 has no overflow and clk_core at -15.1 ps). clk_core's skew over all
sinks, register files included, reads 127.0 ps there. A third clean-clone
build of main (c15 and g9 at 232f722, d10 at 8ff8be3 and its first ECO
round e6 at 239d6b8, before the synthesis and clock buffer changes)
reads setup -12.1 ps at SS and hold -37.7 ps at FF after e6's route, on a
port register that is clocked across 98 um of tree wire. A fourth
clean-clone build of main at 217b20a, with every change above, has been
placed (p6, clk_core -0.2 ps), its trees built
(c16: trunk up to 147.4 ps, clk_core 407.8 ps of insertion delay and
118.9 ps of skew, setup -9.9 ps) and globally routed with no overflow
(g11, clk_core -13.8 ps), and its detailed route ends with no violation
(d11). Its ECO rounds and sign-off are still to run.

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

- Sign-off: the allocator build has no verdict yet. A whole run takes
  about 3.5 hours, most of it in the SDC and clock audits at SS, which
  run one after another on one thread, and it holds up to about 15 GB, so
  it cannot share the machine with a detailed route.
- Final netlist against the RTL: fails on e5 (s9) and on the third
  build's placed database, and passes on its floorplan and tree-stage
  databases, with equal netlists behind them all. main's synthesis now
  keeps each flop's RTL name, and the check passes on its floorplan
  netlist. It has not been run on a final netlist of that synthesis.
- Setup: the reference register of the port budgets is now read as
  sign-off reads it, so the ECO rounds see the -14.3 ps of e5. The third
  build's first round ends at -12.1 ps at SS after route, with the second
  round still to come.
- Hold at FF on port registers: the first ECO round leaves
  `input_ports[2].port.link_side.in_flit[7]_reg` clocked 103.5 ps after its
  neighbour at FF (e6, -37.7 ps), because it hangs at the end of 98 um of
  tree wire at the north edge. The clock-pin buffer of the round sharpens
  its edge but does not shorten that wire. The second round repairs the
  path with hold buffers. The cause lies in the tree stage.
- Clocks: clk_core insertion delay 485.9 ps against 350 and skew 122.8 ps
  against 80 on e5. The best figures on p5 without a change of the plan
  are 411.8 ps and 119.0 ps (x6 and x4, tree stage). Gate copies (x5)
  reach 406.7 ps and 64.5 ps but break the requirement of nine gates in
  their regions (design review rows R5-1 to R5-3) and are not adopted. The
  clock entry lies about 400 um from the north west registers, which at
  the best measured transport rate takes about 240 ps before the gate and
  the tree below it.
- Run time: the tree stage's hold repair (9,242 buffers) took about 124
  minutes in c14, the first ECO round 93 minutes (126 in e6, beside other
  runs) and the second 90, most of it in the timer's updates with the
  reconvergence credit on.
- CI: `make ci` now places for wirelength alone, in a folder of its own
  that no later stage reads (`flow/global_place_ci.tcl`), and runs the
  function checks beside the other steps. A dry run of b26fcc4 in a clean
  clone with an empty HOME (run ci6, beside an ECO route on 12 threads)
  printed "ci: 11 passed, 0 failed" in 17 min 9 s, against 3,561 s for
  stop 16's landing. CI's floorplan, scan, four-state and early checks
  therefore read that placement, not the flow's timing-driven one, which
  `make check-floorplan` and `make signoff` check.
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
