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
| Bench runs on the engine's synthesized and final netlists, from three random starts and from all ones | all pass | 24 of 24 | run 037, 533015a |
| Bench runs on the top's final netlists, same starts | all pass | 24 of 24 | run 038, c34b371 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels, with reasoned exclusions | runs 029 and 031 |
| Mutants caught, engine level | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | run 029, b0b1e3c |
| Mutants caught, top level | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | run 031, 81fe6df |
| Descent loop at 2:1 | 14 cycles | 19 cycles: open | engine assertions, 50c4866 |
| Engine size | about 67,000 cells at synthesis (signoff's setting 142,000) | 70,101 cells; passes signoff's size check | run 037, 533015a |
| Engine outline | at most 21,800 um2 | 103.40 x 206.82 um, 21,385 um2 | run 037, 533015a |
| Top size | about 72,000 cells of its own logic at synthesis (setting 146,000) | 80,230 cells at synthesis with the engines' views; passes signoff's size check | run 038, c34b371 |
| Engine global route | no overflow | 0, setup -6.0 ps on global-route wires | run 037, 61584d3 |
| Top global route | no overflow | 0, setup -30.8 ps on global-route wires | run 038, 61584d3 |
| Engine detailed route | no violation | 1 before the ECO, 0 after; routing and LVS pass | run 037, 533015a |
| Top detailed route | no violation | 0 after 10 passes (32 minutes), 0 after the ECO; routing and LVS pass | run 038, c34b371 |
| Engine setup, every mode and corner | no negative slack | -23.7 ps at SS in func and bist (38 endpoints): open | run 037, 533015a |
| Engine hold, every mode and corner | no negative slack | met (+1.7 ps worst) | run 037, 533015a |
| Top setup, every mode and corner | no negative slack | -176.9 ps at SS in func and bist (1,007 endpoints), -38.6 ps at tdo in shift: open | run 038, c34b371 |
| Top hold, every mode and corner | no negative slack | -588.7 ps in shift at SS (scan_in into the TAP's data register, 185 endpoints), -15.9 ps in func at FF (1 endpoint): open | run 038, c34b371 |
| Clock slew at the sinks, TT (signoff) | at most 60 ps | passes at both levels | runs 037 and 038 |
| Port registers against their mean clock arrival (signoff's bar, func) | at most 44.4 ps | pass at both levels; the top's tdo register 764.1 ps off in shift against 500: open | runs 037 and 038 |
| Scan chains | at most 400 flops, longest within 2% of the mean | engine 24 of 367 to 368, top 37 of 371 to 372, 12 lockup latches | runs 028 and 027 |
| Static IR drop, engine (signoff, workload power, ideal M6 pins) | 0.6% of the supply | passes | run 037, 533015a |
| Power on the workload (signoff) | (reported) | engine 94.9 mW, unit 434.2 mW, most of it the macros' Liberty figures | runs 037 and 038 |
| Engine DRC, the kit's deck | no violation | passes | run 037, 533015a |
| Top DRC, the kit's deck | no violation | passes on the 244 windows that the deck ran on | run 038, c34b371 |
| Static IR drop, top (signoff, workload power, the bumps as sources) | 1.8% of the supply | 1.33% on VDD, 1.48% on VSS | run 038, c34b371 |
| SLVT share, final databases (`check-slvt`) | at most 28% of instances | engine 19.22%, top 12.86%, unit 17.73% | this session, 533015a and c34b371 databases |
| Plain channels between partitions (`check-floorplan-final`) | at most 10 um | 4.00 um | this session, same databases |
| Static IR drop, unit (`check-ir`) | 3% per rail at 1.25 times the heavier load | 2.13% on VDD, 1.70% on VSS (func, from the bumps to each cell) | this session, 533015a and c34b371 databases |
| Scan shift through every chain of the final netlists, held to the chain definitions (`gate-scan`) | all pass | 133 chains, 49,069 elements, with the resets high and low | this session, 533015a and c34b371 netlists |
| No unknown control output after reset, four-state (`gate-reset`) | none | none in 5,039 samples | this session, same netlists |
| Memory BIST of all 40 macros through the TAP, final netlists (`gate-bist`) | all pass; one stuck bit fails only its macro; TAP resets as specified | pass; done after 2,578 clk cycles (59 tck) | this session, same netlists |
| Flat timing across the hierarchy (`check-flat-timing`) | no negative slack | setup -176.9 ps (func, slow), hold -629.1 ps (shift, slow): open | this session, same netlists |
| Clock slew at every clock pin, each corner and mode (`check-clock-slew`) | at most 60 ps | 413.5 ps at the top's cache clock buffer (slow), 2,604 pins over: open | this session, same netlists |
| Port registers on both sides of the spine edge (`check-port-skew`) | within 25 ps | 59 to 202 ps: open | this session, same netlists |

## What is closed and what is open

Closed on RTL: bit-exact prediction, cost and descent against the reference
model at 2:1, 4:3, 1:1, 1:16 and with mixed references and frame edges; the
4K60 throughput; AXI error handling; flush and configuration, including a
second flush during the first one's settle; each reset alone and together;
BIST through the TAP with and without a stuck bit. Coverage is 100% of lines
and branches at both levels, with every exclusion reasoned in
`signoff/fme_*.coverage.toml`.

Open, each in `signoff/pending` or in the specification with its figure:

- Engine setup: -23.7 ps at SS in func and bist, 38 endpoints (run 037),
  from `u_vfilt.pair[0]` into the row buffer's taps and from
  `u_satd.difference_first` into the coefficient registers. The ECO's
  repairs run with both corners loaded, where the port budgets count from
  another register than in signoff's sessions of one corner; a repair
  session of one corner is the next step.
- Engine slew: 456.8 ps at 18 inputs of the scan_en tree's first level, fed
  by one buffer over a 90 x 65 um net (run 037).
- Top setup: -176.9 ps at SS (run 038). The top's tree is balanced on
  estimated wires and lands 87 ps later on average, with 35 ps of spread,
  on routed ones; the worst paths cross the spine from the cache into the
  fills with 200 ps of skew against them.
- Top shift hold: -588.7 ps from scan_in into the TAP's data register, and
  tdo's register 764 ps from the mean in shift (run 038).
- Top slew: 296 pins at SS, the worst behind one tie cell that drives every
  constant AXI output (run 038).
- Top crossings: the scan stitch follows the register port's reset
  synchronizer's first stage with a lockup latch (run 038).
- The top was laid out against the engine's views from before run 037's ECO
  rounds; sign-off read the final ones (same LEF). The next `make top`
  rebuilds it from the floorplan.
- Own checks: flat timing, clock slew at every pin and corner (2,604 pins,
  the macros' clock buffers among them) and port skew across the spine edge
  fail, as listed above.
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
| `handoff/` | The engine's views as the top's flow reads them (LEF, Liberty at three corners, insertion delay), written by `flow/abstract.tcl`; the scan chain definitions of the engine, the top and the flat unit (`*.scan.txt`, traced from the final netlists by `make scan-handoff`); and each level's hand-off views in `handoff/<level>/` with their table in `handoff/README.md` (`make handoff-views`). The gzipped GDS and SPEF of each level (about 150 MB together) are not committed, because of the size of a submission; `make handoff-views` writes them again from the final databases, and `handoff/README.md` gives their sha256. |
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
