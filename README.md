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

The unit is **not signed off**. The engine is: `signoff` ends in SIGNOFF
PASS for `fme_engine` (run 039, 29 checks, setup met by 0.6 ps and hold by
10.0 ps in every mode and corner). The top (run 040) fails on setup
(-14.5 ps at SS, 11 input-port endpoints), on hold in shift (-85.0 ps, 34
endpoints from `scan_in` into the register port's chains) and on the slew
at 10 pins of nets that case analysis holds constant, each listed in
`signoff/pending`; every other check of the top passes, its routing, DRC,
LVS, IR drop, clocks, crossings and gate-level runs among them. Only
SIGNOFF PASS from `signoff`, the machine's sign-off command, counts as
signed off; the project needs that tool and does not repeat its checks.

![Engine final layout, run 039](doc/images/fme_engine_final.png)

The engine's final layout (run 039: layout stages at 61584d3, global route
to GDS at 0c766bd): the eight window banks (orange) as two rows of two
mirrored pairs at the west edge, each bank's read-data pins facing the gap
between the rows where the rotation and its tap registers lie, the source
memory at the south end, and logic (grey), flops (blue) and buffers (green)
filling the rest. The pins (black) lie on the east edge, which faces the
top's spine. Cells are kept out of the mouth of each pair's channel during
global placement, where the router's last violations lay in run 035.

![Top final layout, run 040](doc/images/fme_top_final.png)

The top's final layout (run 040, at 0c766bd): the four engines (lavender)
two on each side of the 80 um spine, the four cache banks (orange) in its
middle, the port registers (red) along the engines' spine edges, and the
pins (black) over the whole width of both spine ends, as the pin plan
places them. It routed without a violation in 10 passes (33 minutes) and
after each of its two ECO rounds. The pin field before the plan and with
it:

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
| Cycles a block at 2:1 (`bench_block_cycles`) | at most 144 | 137.2 | runs 039 and 040 (signoff bench), 0c766bd |
| Bench runs, bit-exact against the model | all pass | all pass at both levels (15 and 17 items of signoff's bench check) | runs 039 and 040, 0c766bd |
| Bench runs on the engine's synthesized and final netlists, from three random starts and from all ones | all pass | 24 of 24 | run 039, 0c766bd |
| Bench runs on the top's final netlists, same starts | all pass | 24 of 24 | run 040, 0c766bd |
| Line and branch coverage | at least 90% | 100% and 100% at both levels, with reasoned exclusions | runs 039 and 040 |
| Mutants caught, engine level | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (run 029); signoff's mutants check passes | run 039, 0c766bd |
| Mutants caught, top level | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (run 031); signoff's mutants check passes | run 040, 0c766bd |
| Descent loop at 2:1 | 14 cycles | 19 cycles: open | engine assertions, 50c4866 |
| Engine size | about 67,000 cells at synthesis (signoff's setting 142,000) | 70,101 cells; passes signoff's size check | run 039, 0c766bd |
| Engine outline | at most 21,800 um2 | 103.40 x 206.82 um, 21,385 um2 | run 039, 0c766bd |
| Top size | about 72,000 cells of its own logic at synthesis (setting 146,000) | 80,230 cells at synthesis with the engines' views; passes signoff's size check | run 040, 0c766bd |
| Engine global route | no overflow | 0, setup -6.0 ps on global-route wires | run 037, 61584d3 |
| Top global route | no overflow | 0, setup -9.7 ps on global-route wires | run 040, 0c766bd |
| Engine detailed route | no violation | 1 before the ECO, 0 after each of its three rounds; routing and LVS pass | run 039, 0c766bd |
| Top detailed route | no violation | 0 after 10 passes (33 minutes) and after each of its two ECO rounds; routing and LVS pass | run 040, 0c766bd |
| Engine setup, every mode and corner | no negative slack | met, +0.6 ps worst (SS) | run 039, 0c766bd |
| Engine hold, every mode and corner | no negative slack | met, +10.0 ps worst | run 039, 0c766bd |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS fme_engine, 29 checks | run 039, 0c766bd (views in 626ee03) |
| Top setup, every mode and corner | no negative slack | -14.5 ps at SS in func and bist (11 endpoints, input ports of the AXI read data): open | run 040, 0c766bd |
| Top hold, every mode and corner | no negative slack | -85.0 ps in shift at SS (34 endpoints, `scan_in` into the register port's chains): open; met in func and bist | run 040, 0c766bd |
| Clock slew at the sinks, TT (signoff) | at most 60 ps | passes at both levels | runs 039 and 040 |
| Port registers against their mean clock arrival (signoff's clocks check) | within signoff's bar in every mode | passes at both levels, the top's tdo register included | runs 039 and 040 |
| Slew, capacitance and fanout (signoff's electrical check) | within the limits | engine passes; top 10 pins over at SS (worst 663.9 ps against 320), on nets held constant by case analysis and one macro clock buffer: open | runs 039 and 040 |
| Scan chains | at most 400 flops, longest within 2% of the mean | engine 24 of 367 to 368, top 37 of 371 to 372, 21 lockup latches | runs 028 and 040 |
| Static IR drop, engine (signoff, workload power, ideal M6 pins) | 0.6% of the supply | passes | run 039, 0c766bd |
| Static IR drop, top (signoff, workload power, the bumps as sources) | 1.8% of the supply | 1.47% on VDD, 1.32% on VSS | run 040, 0c766bd |
| Power on the workload (signoff) | (reported) | engine 94.8 mW, most of it the macros' Liberty figures | run 039, 0c766bd |
| DRC, the kit's deck | no violation | engine passes | run 039, 0c766bd |
| SLVT share, final databases (`check-slvt`) | at most 28% of instances | engine 19.45%, top 13.15%, unit 17.99% | runs 039 and 040 databases, own check this session |
| Static IR drop, unit (`check-ir`) | 3% per rail at 1.25 times the heavier load | 2.06% on VDD, 1.71% on VSS (func, from the bumps to each cell) | runs 039 and 040 databases, own check this session |
| Plain channels between partitions (`check-floorplan-final`) | at most 10 um | 4.00 um | run 040 database, own check this session |
| Scan shift through every chain of the final netlists, held to the chain definitions (`gate-scan`) | all pass | 133 chains, 49,069 elements, with the resets high and low | runs 039 and 040 netlists, own check this session |
| No unknown control output after reset, four-state (`gate-reset`) | none | none in 5,039 samples | same netlists |
| Memory BIST of all 40 macros through the TAP, final netlists (`gate-bist`) | all pass; one stuck bit fails only its macro; TAP resets as specified | pass; done after 2,578 clk cycles (59 tck) | same netlists |
| Flat timing across the hierarchy (`check-flat-timing`) | no negative slack | setup -158.1 ps (func and bist, slow, 59 endpoints: `scan_in` into the engines' scan inputs through hold cells at 396 ps of input slew), hold -84.6 ps (shift, slow): open | same netlists, with signoff's parasitics of runs 039 and 040 |
| Clock slew at every clock pin, each corner and mode (`check-clock-slew`) | at most 60 ps | 354.0 ps at the top's cache clock buffer (slow), 125.6 ps at the engines' macro clock buffers; 2,544 pins over: open | same |
| Port registers on both sides of the spine edge (`check-port-skew`) | within 25 ps | 60.8 to 150.4 ps: open | same |

## What is closed and what is open

Closed on RTL: bit-exact prediction, cost and descent against the reference
model at 2:1, 4:3, 1:1, 1:16 and with mixed references and frame edges; the
4K60 throughput; AXI error handling; flush and configuration, including a
second flush during the first one's settle; each reset alone and together;
BIST through the TAP with and without a stuck bit. Coverage is 100% of lines
and branches at both levels, with every exclusion reasoned in
`signoff/fme_*.coverage.toml`.

Closed in layout: the engine, which `signoff` passes in every mode and
corner (run 039); the top's routing, DRC, LVS, IR drop, clocks, crossings,
gate-level runs and hold in func and bist (run 040).

Open, each in `signoff/pending` or in the specification with its figure:

- Top setup: -14.5 ps at SS in func and bist, 11 endpoints (run 040), from
  the AXI read data ports through four hold buffers. The input budget counts
  from a register about 900 ps down the top's tree, whose 5% derate gets no
  common-path credit against the capture flop, and the tree's engine
  alignment took turns and added about 210 ps of insertion to both the top
  and the engines. The flow now stops that loop (commit 5c4d4f1: the top's
  registers at 633.6 ps against 838.5 after the tree); the top has not been
  routed with it yet.
- Top hold in shift: -85.0 ps at SS, 34 endpoints, from `scan_in` into the
  first flop of the chains on the register port's tree. The flow repairs
  hold under the functional constraints, where that tree is another clock.
- Top slew: 10 pins at SS on nets that case analysis holds constant (a
  scan_en tree buffer that the ECO's split hung 252 um from its driver, the
  scan clock mux gate, seven scan-out port buffers, a clock gate's test
  enable) and the cache's clock buffer on a long clock net. The ECO's
  repairs pass these nets by; a trial repair with the scan ports free left
  them and cost 43 ps of setup (run 040).
- The top was laid out against the engine views of run 039's first build;
  its second ECO round and sign-off read the final ones (same LEF, new
  Liberty, insertion delay 0.1 ps apart). The next `make top` rebuilds it from the
  floorplan.
- Own checks: see the table; flat timing, clock slew at every pin and
  corner and port skew across the spine edge are listed in
  `signoff/pending`.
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
check, and the BIST sequence document's check. From a clean clone with an
empty HOME it passed in about 20 minutes (CI dry runs at 1c01374, a340805,
7986cef and 5dc1a6d: 8 passed, 0 failed; at c34b371, 0b944a6 and 5c4d4f1,
with the BIST document check: 9 passed, 0 failed).

Other targets:

    make engine          # engine to GDS, and its views for the top
    make handoff         # copy the engine's views to handoff/ for the top
    make top             # top to GDS, with the engines as hardened blocks
    make signoff         # both levels to GDS, signoff on each, then the own checks
    make -C tb           # every bench run in Verilator
    make -C tb run TEST=workload

`make signoff` takes hours: it builds the two levels side by side
(`make -j2`, eight threads each), runs the engine's signoff, whose run the
top's levels check and power read, then the top's signoff beside the own
checks, and the drop check last, since it reads both levels' signoff power. `SIGNOFF_RELEASE=1 make signoff` judges each
level by the release bars (`signoff run --release`), which allow no open
item. Its own checks are also targets of their own:
`check-slvt`, `check-floorplan-final` and `check-ir` (`scripts/physical/`),
`check-flat-timing`, `check-clock-slew` and `check-port-skew`
(`scripts/timing/`), and `gate-scan`, `gate-reset` and `gate-bist`
(`tests/gate/`). Each has a self-test that shows it failing on a bad input
(`check-*-self-test`, `timing-self-tests`, `gate-selftest`).
