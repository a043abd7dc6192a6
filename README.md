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

Release 1.0 is commit e2cb467 (release notes in `doc/release.rst`, figures
from its release run, run 041: a clean checkout with an empty `build/` that
built both levels and ran `SIGNOFF_RELEASE=1 make signoff`). `main` has
moved on from it: the top's ECO stage now sizes the cells of its slowest
paths on the extracted wires (commit 83fee48), and with it the top passes
signoff (run 043).

Both levels are signed off by `signoff`, the machine's sign-off command:
`fme_engine` ends in SIGNOFF PASS with the release bars (run 041, 29
checks, setup met by 0.6 ps and hold by 10.0 ps in every mode and corner),
and `fme_top` in SIGNOFF PASS (run 043 at 83fee48, 30 checks, setup met by
6.8 ps and hold by 5.0 ps in every mode and corner; routing, DRC, LVS, IR
drop, clocks, crossings, levels and the gate-level runs pass). Run 043
reran the top's ECO, final and GDS stages on the release build's routed
database, whose earlier stages' content stamps equal this commit's; it was
not a rebuild from an empty `build/`. A second signoff run of the same
database with the release bars (`signoff run --release`, in a folder of
its own) also ends in SIGNOFF PASS, 31 checks. The unit is **not closed** on the
project's own checks: flat timing across both levels, clock slew at every
clock pin and the port registers' skew across the spine edge fail (see the
table), and the descent loop misses the plan's cycle count; each stands in
`signoff/pending`. Only SIGNOFF PASS from `signoff` counts as signed off;
the project needs that tool and does not repeat its checks.

![Engine final layout, run 039](doc/images/fme_engine_final.png)

The engine's final layout (run 039: layout stages at 61584d3, global route
to GDS at 0c766bd; the release run 041 rebuilt it from synthesis to the
same figures and views): the eight window banks (orange) as two rows of two
mirrored pairs at the west edge, each bank's read-data pins facing the gap
between the rows where the rotation and its tap registers lie, the source
memory at the south end, and logic (grey), flops (blue) and buffers (green)
filling the rest. The pins (black) lie on the east edge, which faces the
top's spine. Cells are kept out of the mouth of each pair's channel during
global placement, where the router's last violations lay in run 035.

![Top final layout, run 043](doc/images/fme_top_final.png)

The top's final layout (run 043, at 83fee48): the four engines (lavender)
two on each side of the 80 um spine, the four cache banks (orange) in its
middle, the port registers (red) along the engines' spine edges, and the
pins (black) over the whole width of both spine ends, as the pin plan
places them. It routed without a violation (33 minutes, run 041) and after
each of its three ECO rounds (run 043). The pin field before the plan and with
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
| Cycles a block at 2:1 (`bench_block_cycles`) | at most 144 | 137.2 | run 041 (signoff bench), e2cb467 |
| Bench runs, bit-exact against the model | all pass | all pass at both levels (15 and 17 items of signoff's bench check) | run 041, e2cb467 |
| Bench runs on the engine's synthesized and final netlists, from three random starts and from all ones | all pass | 24 of 24 | run 041, e2cb467 |
| Bench runs on the top's final netlists, same starts | all pass | 24 of 24 | run 043, 83fee48 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels, with reasoned exclusions | run 041, e2cb467 |
| Mutants caught, engine level | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 (run 029); signoff's mutants check passes | run 041, e2cb467 |
| Mutants caught, top level | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (run 031); signoff's mutants check passes | run 041, e2cb467 |
| Descent loop at 2:1 | 14 cycles | 19 cycles: open | engine assertions, 50c4866 |
| Engine size | about 67,000 cells at synthesis (signoff's setting 142,000) | 70,101 cells; passes signoff's size check | run 041, e2cb467 |
| Engine outline | at most 21,800 um2 | 103.40 x 206.82 um, 21,385 um2 | run 041, e2cb467 |
| Top size | about 72,000 cells of its own logic at synthesis (setting 146,000) | 80,230 cells at synthesis with the engines' views; passes signoff's size check | run 041, e2cb467 |
| Engine global route | no overflow | 0, setup -6.0 ps on global-route wires | run 041, e2cb467 |
| Top global route | no overflow | 0, setup -12.3 ps on global-route wires | run 041, e2cb467 |
| Engine detailed route | no violation | 1 before the ECO, 0 after each of its three rounds; routing and LVS pass | run 041, e2cb467 |
| Top detailed route | no violation | 0 after the detailed route (33 minutes, run 041) and after each of its three ECO rounds; routing and LVS pass | run 043, 83fee48 |
| Engine setup, every mode and corner | no negative slack | met, +0.6 ps worst (SS) | run 041, e2cb467 |
| Engine hold, every mode and corner | no negative slack | met, +10.0 ps worst | run 041, e2cb467 |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS fme_engine with the release bars, 29 checks | run 041, e2cb467 (as run 039; views equal byte for byte) |
| Top setup, every mode and corner | no negative slack | met, +6.8 ps worst (SS, func and bist); -10.8 ps in release 1.0 (run 041) | run 043, 83fee48 |
| Top hold, every mode and corner | no negative slack | met, +5.0 ps worst (shift, FF) | run 043, 83fee48 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS fme_top, 30 checks; with the release bars, 31 checks | run 043, 83fee48 |
| Clock slew at the sinks, TT (signoff) | at most 60 ps | passes at both levels | engine run 041, e2cb467; top run 043, 83fee48 |
| Port registers against their mean clock arrival (signoff's clocks check) | within signoff's bar in every mode | passes at both levels, the top's tdo register included | engine run 041, e2cb467; top run 043, 83fee48 |
| Slew, capacitance and fanout (signoff's electrical check) | within the limits | both levels pass (engine run 041; top run 043, 12 pins over in release 1.0) | run 043, 83fee48 |
| Scan chains | at most 400 flops, longest within 2% of the mean | engine 24 of 367 to 368, top 37 of 371 to 372, 21 lockup latches | runs 028 and 040 |
| Static IR drop, engine (signoff, workload power, ideal M6 pins) | 0.6% of the supply | passes | run 041, e2cb467 |
| Static IR drop, top (signoff, workload power, the bumps as sources) | 1.8% of the supply | 1.47% on VDD, 1.33% on VSS | run 043, 83fee48 |
| Power on the workload (signoff) | (reported) | engine 94.8 mW (run 041), unit 433.7 mW, 400.1 mW of it the macros' Liberty figures | run 043, 83fee48 |
| DRC, the kit's deck | no violation | both levels pass | engine run 041, e2cb467; top run 043, 83fee48 |
| SLVT share, final databases (`check-slvt`) | at most 28% of instances | engine 19.45%, top 13.27%, unit 18.02% | run 043 (engine of run 041) |
| Static IR drop, unit (`check-ir`) | 3% per rail at 1.25 times the heavier load | 2.06% on VDD, 1.68% on VSS (func, from the bumps to each cell) | run 043 (engine of run 041) |
| Plain channels between partitions (`check-floorplan-final`) | at most 10 um | 4.00 um | run 043 |
| Scan shift through every chain of the final netlists, held to the chain definitions (`gate-scan`) | all pass | 133 chains, 49,069 elements, with the resets high and low | run 043 netlists (engine of run 041) |
| No unknown control output after reset, four-state (`gate-reset`) | none | none in 5,039 samples | run 043 netlists (engine of run 041) |
| Memory BIST of all 40 macros through the TAP, final netlists (`gate-bist`) | all pass; one stuck bit fails only its macro; TAP resets as specified | pass; done after 2,578 clk cycles (59 tck) | run 043 netlists (engine of run 041) |
| Flat timing across the hierarchy (`check-flat-timing`) | no negative slack | setup -27.8 ps (func and bist, slow, 3 endpoints, `scan_in` ports into the engines' first scan flops; -92.3 ps and 39 endpoints in run 041), hold met (+1.4 ps): open | run 043, with signoff's parasitics |
| Clock slew at every clock pin, each corner and mode (`check-clock-slew`) | at most 60 ps | 294.5 ps at the top's engine clock delay buffer `u_engine0_clock_delay_0` (slow), 125.6 ps at the engines' tree and macro clock buffers; 2,538 pins over: open | run 043 |
| Port registers on both sides of the spine edge (`check-port-skew`) | within 25 ps | 48.4 to 138.3 ps: open | run 043 |

## What is closed and what is open

Closed on RTL: bit-exact prediction, cost and descent against the reference
model at 2:1, 4:3, 1:1, 1:16 and with mixed references and frame edges; the
4K60 throughput; AXI error handling; flush and configuration, including a
second flush during the first one's settle; each reset alone and together;
BIST through the TAP with and without a stuck bit. Coverage is 100% of lines
and branches at both levels, with every exclusion reasoned in
`signoff/fme_*.coverage.toml`.

Closed in layout: both levels, which `signoff` passes in every mode and
corner: the engine with the release bars (runs 039 and 041), the top
with them too (run 043, at 83fee48). The top's last setup miss of release
1.0 (-10.8 ps, `u_cache.request_key[13]` through the request key's buffer
tree into `u_cache.tile_key[52][13]`) and its 12 slew misses are closed:
each ECO round renames the nets that share a name with an instance, whose
wires the rounds had not timed (6e3efc9, run 042), and sizes the cells of
the paths under 20 ps of setup on the extracted wires, which a cell of the
same function keeps (83fee48, run 043). A weakness of that sizing: a new
drive moves a cell's pins and the round routes its nets again, and one such
net came back at three times its capacitance (-141.6 ps at the start of run
043's second round, recovered by its last two rounds). Trying the kit's
flavours first, which keep the wires, routed far fewer nets in a trial
(run 044: 2,225, 229 and 11 nets in the three rounds against 2,952, 762 and
152) and ended at +4.8 ps in the final report against run 043's +6.8 ps;
it is not committed and was not signed off.

Open, each in `signoff/pending` or in the specification with its figure:

- Own checks: see the table; flat timing (`scan_in` into the engines' scan
  inputs through the engines' hold cells), clock slew at every pin and
  corner, and port skew across the spine edge are listed in
  `signoff/pending`. A first attempt on clock slew and port skew, with
  repeaters on every clock wire over 40 um and the top's engine balance
  taken over every port register, was tried outside main (run 045): the
  engine routed at 46.0 ps of clock slew against 125.6, but its first
  rebuild failed signoff's clocks, electrical and shift hold checks and the
  second one's ECO diverged, so it is not adopted and no top was rebuilt
  on it. A second attempt (run 046, on the local branch `clock-trees-2`)
  gave the engine's port registers a balanced tree of their own, split
  every wide tree node in four and sized the clock drivers: the rebuilt
  engine passed `signoff` (setup +1.3 ps, hold +10.0 ps) with 2 clock pins
  over 60 ps at slow (63.7 ps worst, against 143 pins and 125.6 ps) and its
  port registers within 17.0 ps (31.8 ps in run 041). The top was not rebuilt
  on it in the session, so main keeps runs 041 and 043. Port skew has a
  limit in the spine as designed: the result gate's clock pin captures the
  engine's `res_valid` and comes ahead of its own registers by at least the
  gate's delay (about 25 ps at slow).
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
7986cef and 5dc1a6d: 8 passed, 0 failed; at c34b371, 0b944a6, 5c4d4f1 and
6e3efc9 and a46456e, with the BIST document check: 9 passed, 0 failed).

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
