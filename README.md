# sagebrush-gw

sagebrush-gw is one Dragonfly group gateway of a multiprocessor link chip: an
input-queued, virtual-channel router with six credit-based intra-group links
and two global channels, each moving one 128-bit flit per cycle, plus a
register ring target. It runs on three asynchronous clocks (`clk_core`
1.0 GHz, `clk_gl` 937.5 MHz, `clk_ring` 250 MHz) and holds 20 register-file
macros. It is built flat in ASAP7 at the slow corner (SS, 0.63 V, 100 C)
with the team's own Yosys and OpenROAD scripts.

![Placed layout, run r9 (cb9007a): standard cells grey, register files white, keep-out hatched](runs/images/placed.png)

**Status: not signed off.** The RTL, its testbench and the flow through
detailed placement are complete at full size, and the testbench passes its
sign-off checks (bench, coverage, mutants). Placed timing misses `clk_core`
by 280 ps, so the trial-netlist goal of about 5% of the period is open.
Clock trees and global routing have been built on the earlier RTL of
f7c4f02, but detailed routing stopped at register files that the floorplan
then turned by 90 degrees, whose pins the router can't reach. The
floorplan now keeps every register file upright, and the router's pin
access reaches every macro pin, but no routed layout, GDS or whole sign-off
run exists yet. The figures below come from commit cb9007a (placement) and
f5e188b (testbench) unless the table says otherwise; a0fadeb and cb9007a
leave the behaviour unchanged.

## Targets and results

The figures come from the runs named in the table. The run list in `runs/`
gives each run's commit and stage.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Workload throughput | 800 permille or more | 822 | signoff bench, f5e188b |
| Testbench | every run passes | 17 of 17 items, 12 runs | signoff bench, f5e188b |
| Coverage | 90% of lines and branches | 100% and 100% (851 lines, 288 branches) | signoff coverage, f5e188b |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants, f5e188b |
| Head latency, local to local | 8 cycles | 8 cycles | bench `+test=sparse`, f5e188b |
| Placed WNS / TNS, clk_core | -50 ps or better (trial goal) | -280 ps / -91,136 ps (open); -230 / -38,831 ps with the turned register files (r8, f5e188b) | r9, cb9007a |
| Placed WNS, clk_gl | -50 ps or better (trial goal) | +158 ps | r9, cb9007a |
| Placed WNS, clk_ring | 0 ps or better | +1,163 ps | r9, cb9007a |
| Standard cells | planned 102,000, at most 1.5 times | 130,184 placed | r9, cb9007a |
| Starting utilization | 46% | 46.0% at the floorplan, 48.5% after placement | r9, cb9007a |
| Die | 1.6 by 1 | 295.9 by 185.0 um | r9, cb9007a |
| SLVT share | 25% or less | 2.2% | r9, cb9007a |
| Gated share of clk_core flops | 90% or more | 93.1% (13,666 of 14,674) | clock report on the tree of f7c4f02 |
| Insertion delay, clk_core / clk_gl / clk_ring | 350 ps or less | 597 / 321 / 242 ps (clk_core open) | clock report on the tree of f7c4f02, placement parasitics |
| Skew, clk_core / clk_gl / clk_ring | 80 ps or less | 145 / 53 / 15 ps (clk_core open) | as above |
| Trunk latency at the gates, spread | 200 ps or less, 25 ps or less | 210 to 257 ps, 47 ps (open) | as above |
| Scan shift through every chain | every chain shifts | 8 of 8 chains, 18,779 flops | `make check-scan-flush`, 188e368 |
| No control output unknown after reset | none | none of 18 on the RTL (cb9007a) and on the netlist of f5e188b; on the netlist of cb9007a `glb0_rx_credit` is unknown from 234 ns (open) | `make check-reset-x` |
| Floorplan and scan check | pass, and fail on its fault case | both seen | CI |
| Early sign-off (constraints, taps) | pass | lock, placement, constrained, exceptions, sdc pass | CI |
| Routing, DRC, LVS, IR drop, final timing | see the specification | not measured, because detailed routing has not finished | . |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/sagebrush_gw.toml --only lock,design,bench,mutants`,
the flow through global placement with the floorplan and scan check, the
check's own fault case, the four-state reset run on the RTL with its fault
case, and `signoff run --early` on the placed database. The four-state run
of the netlist (`make check-reset-x-netlist`) is left out of CI while it
fails. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, taps, power grid, scan swap, placement into `build/sagebrush_gw` |
| `make clock_tree`, `global_route`, `detail_route`, `final`, `gds` | the later stages, each on the database before it |
| `make signoff` | builds to GDS and runs the whole `signoff run` into `build/signoff/full` |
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

- Placed `clk_core` timing (-280 ps in r9): the worst paths run from the
  input port's incoming tag and the allocator's predicted flags through
  the allocator's first stage. The next
  steps are in the run record First Placement and RTL Timing Fixes.
- Detailed routing stopped at the 12 register files that the floorplan
  turned by 90 degrees, whose M4 pins the router can't reach (run record
  Clock Trees and First Routing). The floorplan is fixed (cb9007a), but the
  clock trees and routing have not been run on it, so no routed layout,
  GDS or whole sign-off run exists, and RTL freeze is not declared.
- Clock trees of the first attempt miss insertion (597 ps), skew (145 ps),
  trunk latency (257 ps) and spread (47 ps) on clk_core, the gate enables
  lose about 300 ps to the tree below each gate, and timing repair after
  the tree is not in the flow yet.
- The four-state run of the netlist of cb9007a fails: `glb0_rx_credit`
  is unknown from 234 ns, after the datapath reset, while the RTL run and
  the netlist run of f5e188b pass. Whether this is a register without a
  reset or the pessimism of the cell models is not known yet.
- The power grid differs from the specification's grid table, and IR drop
  has not been judged.
- Weaknesses listed in the documents: the deadlock rule rests on how the
  route tables are programmed; the free-running share of clk_core flops is
  above the plan's 5%.
