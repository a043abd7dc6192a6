# Flat timing checks

The sign-off run times each level on its own. At the top, each engine is a
Liberty view, so the top's slack leaves out the paths inside the engines, and
its clock figures count only the top's own registers. These checks time the
unit flat instead: the top's final netlist is linked with the engine's final
netlist in all four places (`u_engine0` to `u_engine3`), each level's
extracted parasitics are read, and the top's constraints are applied. Four
checks are made on that view.

| Target | Measures | Fails when |
|---|---|---|
| `check-flat-timing` | worst and total setup and hold slack, per mode and corner | any slack is negative |
| `check-clock-slew` | slew at every pin of the clock network, at both levels | a slew is over the clock path limit |
| `check-port-skew` | clock arrival at the registers on both sides of each engine's ports | the spread of one engine is over 25 ps |
| `check-scan-in-fanout` | every endpoint that a scan input port reaches, in `func` and `bist`, with the case value of the scan enable of the flop there | an endpoint is not a scan input, or its flop's scan enable is not 0; also when the same test passes `shift`, which leaves `scan_en` free |

Each target exits non-zero on a failure, and also when a session or one of its
record files is missing, a record line cannot be read, or a result is empty.

## Running the checks

Run the checks from the repository root after the sign-off run of both
levels:

    make check-flat-timing check-clock-slew check-port-skew

`make timing-checks` runs all three, in about half an hour. The sessions are
shared, so the first target runs them and the other two only judge their
records. There is one OpenSTA session for each mode (`func`, `shift`, `bist`)
and corner (`slow` reads the kit's SS Liberty, `fast` reads FF). A session on
the flat unit takes about five minutes and 4.5 GB, runs on two threads, and
waits on a lock so that only one runs at a time.

The results are written under `build/timing/final/`:

| File | Contents |
|---|---|
| `flat_timing.txt` | WNS, TNS and failing endpoints per mode, corner and check |
| `clock_slew.txt` | worst clock pin slew per level and kind of cell, with the limit used |
| `port_skew.txt` | earliest and latest arrival on each side, and the spread, per engine |
| `scan_in_fanout.txt`, `scan_in_fanout_shift.log` | scan inputs and endpoints per mode and corner; the failing judgement of `shift` |
| `MODE/CORNER/session.log` | the session's log |
| `MODE/CORNER/setup.rpt`, `hold.rpt` | the five worst paths of each path group |
| `MODE/CORNER/parasitics.txt` | OpenSTA's count of drivers without parasitics |

### Inputs

Every input is a make variable, and you can point any of them elsewhere on the
command line.

| Variable | Default |
|---|---|
| `TIMING_TOP_NETLIST` | `build/signoff/fme_top/layout/final.v` |
| `TIMING_ENGINE_NETLIST` | `build/signoff/fme_engine/layout/final.v` |
| `TIMING_TOP_SPEF_slow`, `_fast` | `build/signoff/fme_top/parasitics/SS.spef`, `FF.spef` |
| `TIMING_ENGINE_SPEF_slow`, `_fast` | `build/signoff/fme_engine/parasitics/SS.spef`, `FF.spef` |
| `TIMING_SDC_func`, `_shift`, `_bist` | `constraints/fme_top_MODE.sdc` |

A SPEF variable set to `none` leaves that level with pin capacitance only,
and the session log says so.

Before the layouts are final, you can run the checks on the stage databases
with `TIMING_INPUTS=stage`. The netlists are then written from
`TIMING_ENGINE_STAGE_ODB` (default `build/fme_engine/4_cts.odb`) and
`TIMING_TOP_STAGE_ODB` (default `build/fme_top/3_place.odb`), and the
parasitics are estimated from placement. The kit has one set of wire
resistance and capacitance, so both corners read the same estimate. The
results go to `build/timing/stage/`. Note that a top without its clock tree
has one unbuffered clock net, so its slew, skew and slack figures are not
meaningful until the tree is built.

## Timing session

A session reads the corner's standard cell Liberty files from
`flow/libs.tcl` and the three macros' typical views, links `fme_top` with
`fme_engine` as a netlist, and refuses to go on unless exactly four engine
instances are found. The top's SPEF is read as it is, and the engine's SPEF is
read once for each instance with `read_spef -path u_engineN`. A SPEF line that
names a net or pin missing from the netlist stops the session.

The top's SDC is read with `::clock_tree_built` set, so its port budgets count
from the mean clock arrival. In the flat view that mean includes the engines'
registers. Clocks are then propagated, and the analysis is on-chip variation
with clock reconvergence pessimism removal, recovery and removal checks, and
clock gating checks.

Two settings are added to what the top's SDC gives:

- The engine's macros (`fakeregfile_128x64`, `fakeram7_128x64`) have only a
  typical view. They get the same 10% derate as in the engine's own SDC,
  because the top's SDC names only the cache banks.
- The kit's clock gates (`ICG*`) carry a condition on their falling arc that
  makes OpenSTA pass no rising edge through a gate that is held open. The
  session reads a copy of each SEQ Liberty file with that condition removed,
  written under the session folder, so that the registers behind such a gate
  stay timed.

## Clock slew

The clock network is every leaf pin that OpenSTA marks as a clock pin: the
tree's buffers and inverters, clock gates, scan clock muxes, lockup latches,
and the clock pins of registers and macros. The slew is the late (max) value
of the worse transition. A pin that no clock reaches in the mode, such as the
unselected side of a scan clock mux, is counted in a note and left out.

The limit of a pin is the lowest clock path limit among the clocks that reach
it. It is read from the SDC's `set_max_transition -clock_path` (or a
`set_max_transition` on a clock without `-data_path`). Where the SDC sets none
for a clock, 60 ps is used and the output says so.

## Port register skew

Every engine input is registered at the engine's edge, and every output comes
from a register, so each spine path runs from a register on one side to a
register on the other. For each engine instance, each port is traced one
register deep on both sides:

- Input port: back from the port net's driver to the top's launching
  registers, and forward into the engine to its capturing registers.
- Output port: back into the engine to its launching registers, and forward
  into the top to its capturing registers.

The ports `clk`, `rst_n`, `scan_mode`, `scan_en`, `scan_in` and `scan_out` are
not traced, as they are the clock, the reset, test controls and the scan
chains rather than spine data. A trace that ends at a pin with no clock (a tie
cell, or a gate whose other input is held by case analysis) and a port with
registers on one side only are listed as NOTE lines in the session's
`port_skew.txt`, and counted in the table.

The arrival of a register is its rising clock arrival midway between early and
late, the same measure as the SDC's mean clock arrival. The spread of an
engine is the latest arrival minus the earliest, over the registers of both
sides, and it must be at most 25 ps at every corner and mode.

## Self-tests

Each check has a self-test target:

    make check-flat-timing-self-test check-clock-slew-self-test check-port-skew-self-test

`make timing-self-tests` runs all three in about a minute. They use a small
two-level design in `selftest/` (`spine_top` with two `spine_block`
instances, hand-written SPEF for a few nets of each level). The good design
must pass every check. Each check must then fail on its bad input:

| Check | Bad input |
|---|---|
| flat timing | `spine_tight.sdc`, a 40 ps period |
| flat timing | a copy of `spine_block.spef` that names a pin the netlist lacks (the session must stop) |
| clock slew | `spine_slew.sdc`, a clock path limit of 3 ps |
| port skew | `spine_top_skewed.v`, engine 1 clocked through six buffers |

Every check must also fail on a copy of the good records with one session log
removed, and on a copy with a record line that no pattern reads. A bad case
counts only when the failure shows the expected reason.

`check-scan-in-fanout` carries its bad case in its own target, on the
unit's sessions: the same test on `shift`, which leaves `scan_en` free, must
fail with a scan enable of X (run 049: 133 scan inputs, each ending at a
scan input whose enable is 0 in `func`, and at enable X in `shift`). The
spine design has no scan inputs. Its judge fails as the others do on a
missing session log or an unreadable record line.

## Limitations

- The engine's own SDC is not read, so a clock path slew limit that only the
  engine's SDC sets is not applied to the engine's pins.
- A SPEF whose divider is not `/` stops the session, because it cannot be
  read under an instance path here.
- The stage inputs give estimates only, and the top's stage netlist has no
  clock tree.
- With the top's tree-stage database named as its stage input
  (`TIMING_TOP_STAGE_ODB=build/fme_top/4_cts.odb`), the session stops:
  the SPEF written from it names pins that the netlist written with it
  does not have (`scan_en_delay_01052:0`, run 052), and the checks fail
  as they must on a SPEF that does not fit. Not traced; run 052 measured
  its tree with a probe instead.
