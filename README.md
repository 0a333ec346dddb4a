# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Placed layout, run r9 (cb9007a): standard cells grey, register files white, keep-out hatched](runs/images/placed.png)

**Status: not signed off.** The design has been taken once through every
stage to GDS and through the whole `signoff run`, both modes, slow, typical
and fast corners, on extracted parasitics (run s1, layout of commit
922f1a0). The verdict is SIGNOFF FAIL. Function, coverage, mutants, size,
equivalence, structure, crossings, placement, macros, grid, power, sdc,
constraints and exceptions pass, and every failing check stands in
`signoff/pending` with its figure. The layout does not route: the crossbar,
where the eight 131-bit buses meet, was placed at the density cap, and
detailed routing left 65,487 markers there. Timing is far from closed
(placed `clk_core` -280 ps, routed -2.09 ns). HEAD (the merge of 54ca7f1)
adds the specification's power grid, a global ingress fault fix, the clock
stage with repair and a lower density cap, which brought global-route
overflow from 4,631 to 227 (run g6), but it has not been routed yet. The
routed picture is `runs/images/routed.png`. RTL freeze is not declared.

## Targets and results

The figures come from the runs named in the table. The run list in `runs/`
gives each run's commit and stage. s1 is `make signoff` on the layout of
922f1a0 (whose RTL and flow equal 79854d9 up to the checks and the feed
points).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | s1, 922f1a0; also on f60aacd |
| Testbench | every run passes | 17 of 17 items, 12 runs | s1, 922f1a0; also on f60aacd |
| Coverage | 90% of lines and branches | 100% and 100% | s1, 922f1a0 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 86.7%, 85% | s1, 922f1a0; passes on f60aacd |
| Gate-level simulation | every run passes | 22 of 24: routing seed 2 fails on both netlists (open, fixed in f60aacd, synthesized netlist passes) | s1, 922f1a0 |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | -280.1 / -91,136 ps (open); -286.8 / -122,388 ps on p1 | r10, 79854d9; p1, 54ca7f1 |
| Placed WNS, clk_gl / clk_ring | -50 ps / 0 ps or better | +157.8 / +1,162.6 ps | r10, 79854d9 |
| Routed setup / hold, SS | 0 ns or better | -2.089 / -0.497 ns (open) | s1, 922f1a0 |
| Routed setup / hold, TT | 0 ns or better | -1.637 / -0.448 ns (open) | s1 |
| Routed setup / hold, FF | 0 ns or better | -1.410 / -0.422 ns (open) | s1 |
| Shift mode setup / hold, SS | 0 ns or better | +4.967 / -0.497 ns (hold open) | s1 |
| Router markers / DRC deck markers | none | 52,842 / 3,946 in the sampled windows (open) | s1 |
| LVS shorts | none | 208 (open) | s1 |
| Static IR drop | 3% or less | 3.40% VSS, 3.14% VDD at 263 mW (open) | s1, grid before the specification's mesh |
| Power at the workload | estimate 104 mW | 262.9 mW, 183.4 of it in the register files | s1 |
| Global-route overflow | none | 4,631 (g5, 79854d9); 227 (g6, 54ca7f1) | g5, g6 |
| Standard cells | planned 102,000, at most 1.5 times | 123,033 synthesized, 131,710 placed with the tree | s1 |
| Starting utilization | 46% | 46.0% at the floorplan, 48.5% after placement | r10 |
| Die | 1.6 by 1 | 295.9 by 185.0 um | r10 |
| SLVT share | 25% or less | 2.2% (r10), 3.3% with repair (c8) | r10, c8 |
| Gated share of clk_core flops | 90% or more | 93.6% (14,786 of 15,794) | clock report on the final database, 922f1a0 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 454 / 271 / 299 ps (clk_core open) | c8, 54ca7f1, placement parasitics |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 112 / 43 / 18 ps (clk_core open) | c8 |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 177 to 194 ps, 17 ps | c8 |
| Port registers from the mean arrival | 50 ps at SS | 187 ps (open) | s1 |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 18,793 flops, on the final netlist | `make signoff`, 922f1a0 |
| No control output unknown after reset | none | none of 18 on the RTL and on the globally placed netlist of f60aacd; the check of 922f1a0 failed on its final netlist before the fix of its own-state pessimism | `make check-reset-x` |
| Floorplan and scan check | pass, and fail on its fault case | both seen | CI |
| Early sign-off (constraints, taps) | pass | pass | CI |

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
| `make signoff` | builds to GDS, runs the whole `signoff run` into `build/signoff/full`, then the floorplan, clock, scan shift and four-state checks on the final database |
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

- Routing (s1, d2): 65,487 markers after five rounds of detailed routing,
  almost all in the crossbar area, and 208 LVS shorts from them. The lower
  density cap (54ca7f1) took global-route overflow from 4,631 to 227, but
  the first round of its detailed route still had 111,186 markers, and the
  run ran out of memory in its second round beside the sign-off run. The
  crossbar's structure and placement are the next step.
- Timing: placed `clk_core` -280 ps; routed -2.09 ns setup and -0.50 ns
  hold at SS on 922f1a0, whose flow had no repair after the tree. The clock
  stage of 54ca7f1 repairs setup and hold (-211.7 ps after repair, c8), but
  global-route estimates fall to -1,074 ps on long wires, and one hold path
  misses by 42 ps after repair. The allocator trial u4 (-174 ps placed) is
  kept off main, because its mutant score fell to 25 of 30.
- Clocks: clk_core insertion 454 ps and skew 112 ps against 350 and 80,
  port registers up to 187 ps from the mean arrival, clock-pin slew 143 ps
  at TT against 60. Each gate's registers spread over its port's region, so
  the tree below a gate is deeper than the plan's 150 ps. A trunk routing
  rule of double width is not legal on M6 and M7 in this kit.
- IR drop 3.40% at 263 mW on the earlier grid (s1). The specification's
  mesh of HEAD gave 12.8 mV (2.0%) in an own analysis at 115 mW (run i2),
  but has not been signed off. Measured power is 2.5 times the estimate,
  mostly in the register files.
- `runs/signoff.csv` holds only the figures of a partial recorded run; the
  whole run s1 was not recorded.
- RTL freeze is not declared.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%; the new global credit-return boundary case catches
  no bound error that the older cases miss; no grant-exact check of the
  allocator exists in the bench; local input ports were not examined for
  the configuration-update fault found in the global ingress.
