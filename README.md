# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Placed layout, run f6: standard cells grey, register files white, keep-out hatched](runs/images/placed.png)

**Status: not signed off.** The RTL, its testbench and the flow through
detailed placement are complete at full size. Placed timing misses
`clk_core` by 304 ps, so the trial-netlist goal of about 5% of the period
is open, and nothing has been routed yet.

## Targets and results

The figures come from the runs named in the table. The run list in `runs/`
gives each run's commit and stage.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | signoff bench in CI, ece05cc |
| Testbench | every run passes | 17 of 17 items, 12 runs | signoff bench in CI, ece05cc |
| Mutants caught | 26 of 30, and 14 of 20 in control | 22 of 30 (open), control passed | signoff mutants in CI, ece05cc |
| Head latency, local to local | 8 cycles | 8 cycles | bench `+test=sparse`, ece05cc |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | -304 ps / -171,900 ps (open) | f6, ece05cc |
| Placed WNS, clk_gl | -50 ps or better (trial goal) | -9 ps | f6, ece05cc |
| Placed WNS, clk_ring | 0 ps or better | +1,249 ps | f6, ece05cc |
| Standard cells | planned 102,000, at most 1.5 times | 117,305 synthesized, 123,490 placed | f6, ece05cc |
| Starting utilization | 46% | 46.0% at the floorplan, 48.0% after placement | f6, ece05cc |
| Die | 1.6 by 1 | 291.4 by 182.3 um | f6, ece05cc |
| SLVT share | 25% or less | 2.1% | f6, ece05cc |
| Gated share of clk_core flops | 90% or more | 92.9%, counted in the RTL | RTL of 31c0a55 |
| Floorplan and scan check | pass, and fail on its fault case | both seen | CI, ece05cc |
| Early sign-off (constraints, taps) | pass | lock, placement, constrained, exceptions, sdc pass | CI, ece05cc |
| Insertion delay, skew, trunk, IR drop, DRC, LVS | see the specification | not measured, because no clock tree or routing exists yet | . |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,mutants`,
the flow through global placement with the floorplan and scan check, the
check's own fault case, and `signoff run --early` on the placed database.
Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, taps, power grid, scan swap, placement into `build/sagebrush_gw` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | the Murphi protocol models (needs `rumur`, outside CI) |
| `make cycle-model` | the allocator cycle model at output buffer depths 1 to 3 |

Every stage saves its database in `build/`, and a stage is redone when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, KLayout's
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

- Placed `clk_core` timing (-304 ps); the next RTL steps are in the run
  record First Placement and RTL Timing Fixes.
- Mutants at 22 of 30, listed in the pending list under `signoff/`.
- Clock trunk and trees, routing, GDS, the whole sign-off run, the scan
  shift simulation and the four-state run are not done.
