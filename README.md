# Bittern-FME

Bittern-FME is an AV1 scaled-reference sub-pel motion search unit. It takes an
8x8 luma block with the integer vector that integer search found, refines the
vector to eighth-sample precision by a three-step diamond descent over the
scaled AV1 prediction, and returns the best vector with its 8x8 Hadamard cost.
One unit keeps up with one 4K60 luma stream. It is built in ASAP7 for a
1.126 GHz core clock (0.888 ns) as four copies of a hardened engine partition
(`fme_engine`, instances `u_engine0` to `u_engine3`) and a top (`fme_top`)
with an AXI4 read master, a 16 KB reference tile cache, a register port and an
IEEE 1149.1 TAP for memory BIST. It holds 40 SRAM macros.

The unit is **not signed off**. This is the second pass through the layout.
Both levels have been rebuilt and routed without a router violation, and
`signoff` has run in full on each: the engine (run 037) fails on setup
(-23.7 ps at SS, 38 endpoints) and on the slew at its scan-enable tree, and
the top (run 038) on setup (-176.9 ps), shift hold, slew and two crossings,
each listed in `signoff/pending`. Routing, DRC of the engine, LVS, IR drop,
gate-level bench runs and the clock slew at every sink now pass at both
levels. Only SIGNOFF PASS from `signoff`, the machine's sign-off command,
counts as signed off; the project needs that tool and does not repeat its
checks.

![Engine final layout, run 037](doc/images/fme_engine_final.png)

The engine's final layout (run 037, layout stages at 61584d3, ECO at
533015a): the eight window banks (orange) as two rows of two mirrored pairs
at the west edge, each bank's read-data pins facing the gap between the rows
where the rotation and its tap registers lie, the source memory at the south
end, and logic (grey), flops (blue) and buffers (green) filling the rest. The
pins (black) lie on the east edge, which faces the top's spine. Cells are kept
out of the mouth of each pair's channel during global placement, where the
router's last violations lay in run 035.

![Top final layout, run 038](doc/images/fme_top_final.png)

The top's final layout (run 038, layout at 61584d3, ECO at 533015a): the four
engines (lavender) two on each side of the 80 um spine, the four cache banks
(orange) in its middle, the port registers (red) along the engines' spine
edges, and the pins (black) over the whole width of both spine ends, as the
pin plan places them. It routed without a violation in 10 passes (32
minutes). The pin field before the plan and with it:

| South spine end, route guides against tracks (white free, red full) | |
|---|---|
| ![Run 027](doc/images/fme_top_pin_field_run027.png) | ![Run 034](doc/images/fme_top_pin_field_run034.png) |
| run 027, pins in the middle 40 um | run 034 trial, the pin plan |

## Targets and results

Each figure names the run and the commit that produced it. Run records are in
`runs/`, with the run table in `runs/runs.csv`.

Timing is at the slow corner with 5% OCV and 27 ps of setup uncertainty.
Figures marked as estimates rest on placement or global-route parasitics, a
vectorless load, or the macros' typical-only views.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cycles a block at 2:1 (`bench_block_cycles`) | at most 144 | 137.2 | run 029 (signoff bench), b0b1e3c |
| Bench runs, bit-exact against the model | all pass | all pass at both levels (15 and 17 items of signoff's bench check) | runs 029 and 031 |
| Bench runs on the engine's synthesized and final netlists, from three random starts and from all ones | all pass | 24 of 24 | run 035, fb2edc1 |
| Bench runs on the top's final netlists, same starts | all pass | 24 of 24 on the first pass's top netlists (`--only gatesim`) | d12bb95 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels, with reasoned exclusions | runs 029 and 031 |
| Mutants caught, engine level | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | run 029, b0b1e3c |
| Mutants caught, top level | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 031, 81fe6df |
| Descent loop at 2:1 | 14 cycles | 19 cycles: open | engine assertions, 50c4866 |
| Engine size | about 67,000 cells at synthesis (signoff's setting 142,000) | passes signoff's size check | run 035, fb2edc1 |
| Engine outline | at most 21,800 um2 | 103.40 x 206.82 um, 21,385 um2 | run 035, fb2edc1 |
| Top size | about 72,000 cells of its own logic at synthesis (setting 146,000) | 72,355 cells (run 031); not yet run against the corrected limits | run 031, 81fe6df |
| Engine global route | no overflow | 0, setup -8.2 ps on global-route wires | run 033, 781182b |
| Top global route | no overflow | 0 with the pin plan (trial against the earlier engine views); 59 in run 027 | run 034, 33f1ded |
| Engine detailed route | no violation | 2 shorts after the ECO, at the mouth of one pair channel: open | run 035, fb2edc1 |
| Top detailed route | no violation | 0 after 7 passes with the pin plan against the new engine (trial, no ECO yet); 8,403 after the ECO of run 030: open | run 036, 4d3a5c7 |
| Engine setup, every mode and corner | no negative slack | -57.3 ps at SS in func and bist (24 endpoints): open | run 035, fb2edc1 |
| Engine hold, every mode and corner | no negative slack | met (+1.0 ps worst) | run 035, fb2edc1 |
| Top setup, every mode and corner | no negative slack | -1,851.8 ps at SS (230 endpoints), -1,162.0 ps at FF: open | run 031, 81fe6df |
| Top hold, every mode and corner | no negative slack | -697.3 ps in shift (reset pin into its synchronizer, 1,843 endpoints), -1.8 ps in func at FF: open | run 031, 81fe6df |
| Engine clock slew | at most 60 ps | 61.4 ps at TT at 4 of 8,829 sinks: open | run 035, fb2edc1 |
| Engine port registers against their mean clock arrival (signoff's bar, func) | at most 44.4 ps | 38.8 ps at SS, 28.7 at TT, 23.5 at FF, 0 of 455 over | run 035, fb2edc1 |
| Scan chains | at most 400 flops, longest within 2% of the mean | engine 24 of 367 to 368, top 37 of 371 to 372, 12 lockup latches | runs 028 and 027 |
| Static IR drop, engine (signoff, workload power, ideal M6 pins) | 0.6% of the supply | passes | run 035, fb2edc1 |
| Engine power on the workload | (reported) | 94.4 mW, most of it the macros' Liberty figures | run 035, fb2edc1 |
| Engine DRC, the kit's deck | no violation | passes | run 035, fb2edc1 |
| Top DRC, the kit's deck | no violation | 1,107 markers in 12 rules, at the south pin field: open | run 031, 81fe6df |
| Static IR drop, top (signoff, workload power, the bumps as sources) | 1.8% of the supply | 2.07% on VDD at an engine: open | run 031, 81fe6df |
| SLVT share, final databases (`check-slvt`) | at most 28% of instances | engine 16.41%, top 14.53%, unit 15.97% | run 032 |
| Plain channels between partitions (`check-floorplan-final`) | at most 10 um | 4.02 um | run 032 |
| Static IR drop, unit (`check-ir`) | 3% per rail at 1.25 times the heavier load | 2.52% (func, VSS; the top's load an estimate) | run 032 |
| Scan shift through every chain of the final netlists (`gate-scan`) | all pass | pass | run 032 |
| No unknown control output after reset, four-state (`gate-reset`) | none | none in 5,039 samples | run 032 |
| Memory BIST of all 40 macros through the TAP, final netlists (`gate-bist`) | all pass | pass, no fail bit | run 032 |
| Flat timing across the hierarchy (`check-flat-timing`) | no negative slack | setup -1,851.8 ps (func, slow), hold -688.3 ps (shift, slow): open | run 032 |
| Clock slew at every clock pin, each corner and mode (`check-clock-slew`) | at most 60 ps | 122.1 ps at the engines' clock gates (fast), 5,347 misses: open | run 032 |
| Port registers on both sides of the spine edge (`check-port-skew`) | within 25 ps | 182 to 225 ps at slow: open | run 032 |

## What is closed and what is open

Closed on RTL: bit-exact prediction, cost and descent against the reference
model at 2:1, 4:3, 1:1, 1:16 and with mixed references and frame edges; the
4K60 throughput; AXI error handling; flush and configuration, including a
second flush during the first one's settle; each reset alone and together;
BIST through the TAP with and without a stuck bit. Coverage is 100% of lines
and branches at both levels, with every exclusion reasoned in
`signoff/fme_*.coverage.toml`.

Open, each in `signoff/pending` or in the specification with its figure:

- Engine setup: -57.3 ps at SS in func and bist, 24 endpoints (run 035).
  The paths run from `u_satd.difference_first` through an eight-level
  buffer tree into coefficient registers behind a clock gate that are
  clocked 118 ps before the launching register. They met at global route
  and lost 50 to 65 ps in the detailed route and its ECO. The next step is
  the tree's balance between gated and ungated branches, not more repair.
- Engine routing: 2 shorts between bank read-data nets at the mouth of one
  pair channel into the gap between the bank rows, where the router's 57
  violations before the ECO also lay (run 035); the same 2 shorts fail LVS.
- Engine clock slew: 61.4 ps at TT at 4 of 8,829 sinks (run 035).
- The top has not been rebuilt against the new engine. Its pin plan, scan
  trees, scan clock leg and grid were tried on the earlier views (run 034:
  0 overflows, 4 router violations) and on copies of the first pass's
  databases (shift hold -697.3 to -59.6 ps, static drop 1.67% against 1.8%),
  but the first pass's figures (runs 030, 031) stand in `signoff/pending`
  until the top's next run: setup -1,851.8 ps, 8,428 routing markers, 1,107
  DRC markers, 246 LVS shorts, clock slew 280.3 ps, port skew 182 to 225 ps.
  In the trial, setup at global route was -156.7 ps in the cache fill, with
  118 ps of skew on the top's tree.
- The top's `rtl` check passes on the new synthesized netlist only; its
  final netlist is from before synthesis kept the RTL's register names.
- The descent loop takes 19 cycles at 2:1 against the plan's 14; the block
  budget still holds (141.5 against 144 cycles a block).
- Two top mutants and four engine mutants survive; `runs/021-mutants.rst`
  gives the reasons, and no test written since changed them.

## RTL freeze

The RTL was frozen at commit 1c01374. The last changes before the freeze came
from the first full pass: a second flush request that reached the core during
the first flush's settle was lost (found by the `flush_race` run), and the
engines' reset crossed the die in one cycle after the top's clock tree (found
by the top's timing after the tree). Any later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message. Two such
changes so far, both simulation-only: commit 7fbec76 holds two of the top's
checks off until the reset pin arrives and lets the memory models' stuck-bit
hook match flattened names, after sign-off's gate-level runs of the engine
failed on both (run 029); commit d12bb95 holds the engines' checks off until
each engine has seen its reset, after the top's gate-level runs stopped in
them (run 031). Neither changes the synthesized logic.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural models of the three SRAMs |
| `tb/` | The unit testbench (`fme_tb`), which also tests each engine where it stands |
| `model/` | The bit-exact Python reference model and its tests |
| `tests/` | Unit tests of each block, the generated bench inputs in `tests/cases/` with their generator, and the gate-level simulations in `tests/gate/` |
| `constraints/` | One SDC per level and mode (`func`, `shift`, `bist`) |
| `flow/` | The Tcl flow from synthesis to GDS, and the engine's views |
| `handoff/` | The engine's views as handed to the top (LEF, Liberty at three corners, insertion delay), generated by `flow/abstract.tcl`, and the scan chain definitions of the engine, the top and the flat unit (`*.scan.txt`, traced from the final netlists by `make scan-handoff`) |
| `scripts/` | CI and sign-off drivers, the placement check, and the project's own timing (`scripts/timing/`) and physical (`scripts/physical/`) checks |
| `signoff/` | Sign-off configurations, locked limits, coverage exclusions, the top's bumps and the pending list |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`) and review table |
| `runs/` | Run table and records |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout
and its Python module, GNU make, and Python 3 with numpy and pytest. The ASAP7
platform of OpenROAD-flow-scripts must be at `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the engine's flow through placement, `signoff run --early` on
the placed engine and on the synthesized top, and the floorplan and scan
check. From a clean clone with an empty HOME it passed in about 20 minutes
(CI dry runs at 1c01374, a340805, 7986cef and 5dc1a6d: 8 passed, 0 failed).

Other targets:

    make engine          # engine to GDS, and its views for the top
    make handoff         # copy the engine's views to handoff/ for the top
    make top             # top to GDS, with the engines as hardened blocks
    make signoff         # both levels to GDS, signoff on each, then the own checks
    make -C tb           # every bench run in Verilator
    make -C tb run TEST=workload

`make signoff` takes hours. Its own checks are also targets of their own:
`check-slvt`, `check-floorplan-final` and `check-ir` (`scripts/physical/`),
`check-flat-timing`, `check-clock-slew` and `check-port-skew`
(`scripts/timing/`), and `gate-scan`, `gate-reset` and `gate-bist`
(`tests/gate/`). Each has a self-test that shows it failing on a bad input
(`check-*-self-test`, `timing-self-tests`, `gate-selftest`).
