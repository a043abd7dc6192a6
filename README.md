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

The unit is **not signed off**. This is the trial netlist: full RTL, testbench,
constraints and a flow through placement. Routing, GDS and sign-off at every
level are the next work.

![Placed engine, run 009](doc/images/fme_engine_place.png)

The placed engine (run 009, reproduced by run 013 at 761aeea): the eight
window banks stand in upright mirrored pairs on the west side, the source
memory at the south-east, and every port is on the east (spine) edge.
`doc/images/fme_top_place.png` shows the placed top (run 012).

## Targets and results

Each figure names the run and the commit that produced it. Run records are in
`runs/`. Run 013 is the engine's CI path from a clean clone; it reproduced
run 009 exactly. Runs 009 and 012 were made from a working tree whose flow
inputs equal those of commit fd705c5: `make engine` and `make top` find every
stage up to date at that commit. Timing after placement is at the slow corner with
ideal clocks, scan flops, clock gates, 5% OCV and 27 ps of setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cycles a block at 2:1 (`bench_block_cycles`) | at most 144 | 137.2 | bench `test=workload`, fd705c5 |
| Bench runs, bit-exact against the model | all pass | 11 of 11 | `signoff --only design,bench`, fd705c5 |
| Mutants caught, engine level | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff --only mutants`, db87fc0 |
| Mutants caught, top level | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants`, fd705c5 |
| Descent loop at 2:1 | 14 cycles | 19 cycles: open | engine assertions, 50c4866 |
| Engine size | about 26,000 placed instances | 75,449: open | run 013, 761aeea |
| Top size | about 16,000 placed instances | 91,440: open | run 012, fd705c5 |
| Engine WNS after placement, slow corner | within about 5% of the period (-44 ps) | -7.6 ps | run 013, 761aeea |
| Top WNS after placement, slow corner | within about 5% of the period (-44 ps) | -15.7 ps | run 012, fd705c5 |
| Engine utilization after placement | 54% at the start | 55.0% on a die grown to 103.94 x 207.90 um | run 013, 761aeea |
| Scan chains | at most 400 flops, longest within 2% of the mean | engine 24 of 367 to 368, top 37 of 371 to 372 | runs 009 and 012, fd705c5 |
| SLVT share | at most 28% of instances | engine 17.3%, top 13.7% (flow's count) | runs 009 and 012, fd705c5 |
| Setup and hold in every mode at SS and FF, routed | no negative slack | not yet run | |
| Static IR drop | 3% at 1.25 times the heavier load | not yet run | |
| Memory BIST of all 40 macros on the final netlist | all pass | RTL only: all pass | bench `test=bist`, fd705c5 |

## What is closed and what is open

Closed on RTL: bit-exact prediction, cost and descent against the reference
model at 2:1, 4:3, 1:1, 1:16 and with mixed references and frame edges; the
4K60 throughput; AXI error handling; flush and configuration; each reset alone
and together; BIST through the TAP with and without a stuck bit.

Open, each in `signoff/pending` or in the specification with its figure:

- The engine and the top are about 3 and 6 times their planned sizes. No
  value of `LANES` brings the engine near 26,000 instances, and fewer than four
  lanes miss 4K60 (run 020). The floorplan therefore grows each engine at 2:1
  beyond the planned 71 x 142 um.
- The descent loop takes 19 cycles at 2:1 against the plan's 14; the block
  budget still holds (141.5 against 144 cycles a block).
- Mutants: the bars are met at both levels, but survivors remain (five at the
  top, four in the engine). `runs/021-mutants.rst` gives the reason for each;
  the top's late BIST compare needs a fault hook that acts on one address,
  which is not written yet.
- The engine's clock tree is built (run 010: WNS -7.0 ps, hold -48.9 ps
  after 200 hold buffers, from about 50 ps of skew between gated and free
  branches). The top's tree, routing, GDS, the full `signoff` run at every
  level and mode, and the project's own sign-off scripts (flat timing, scan shift
  simulation, four-state reset simulation, gate-level BIST, IR drop) are not
  built yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural models of the three SRAMs |
| `tb/` | The unit testbench (`fme_tb`), which also tests each engine where it stands |
| `model/` | The bit-exact Python reference model and its tests |
| `tests/` | Unit tests of each block, and the generated bench inputs in `tests/cases/` with their generator |
| `constraints/` | One SDC per level and mode (`func`, `shift`, `bist`) |
| `flow/` | The Tcl flow: synthesis, floorplan, scan, placement, clock tree |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`) and review table |
| `runs/` | Run table and records |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module,
GNU make, and Python 3 with numpy and pytest. The ASAP7 platform of
OpenROAD-flow-scripts must be at `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the engine's flow through placement, `signoff run --early` on the
placed engine and on the synthesized top, and the floorplan and scan check.

Other targets:

    make engine          # engine: synthesis, floorplan, placement
    make top             # top with the engines as hardened blocks
    make -C tb           # every bench run in Verilator
    make -C tb run TEST=workload
