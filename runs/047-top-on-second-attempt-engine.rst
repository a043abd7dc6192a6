047: the top rebuilt on run 046's engine, and the flavour ECO stage
==================================================================

Run 046 rebuilt the engine with its second clock-tree attempt and started
the top on the new engine views; the top's ECO was still running when that
session ended, and the run stopped with it. This run finished the top,
added a flavour ECO stage for its last two setup misses and one slew pin,
signed off both levels on main, and ran the project's own checks on the
new final netlists. Main now carries run 046's engine (its flow as
fedeabe, the cherry-pick of b5e616e) and this run's top (04e29c2, the
cherry-pick of 90befdc, and 9dd0761).

Top rebuild (04e29c2, 8 threads)
--------------------------------

The top was rebuilt from synthesis on the engine views of run 046.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
     - Notes
   * - placement
     - -1.2 / +10.0 ps
     - 93,376 instances
   * - tree
     - -8.7 / +3.6 ps
     - 4 repeaters on the clock port's wire, 198 and 33 long leaves
       split, 6 clock driver steps; 2 clock pins over 60 ps on the
       estimate (a leaf split buffer and a scan clock mux gate, 116 and
       120 um from their BUFx24 drivers)
   * - global route
     - -0.3 / -7.9 ps
     - no overflow (M7 at 29.8%)
   * - detailed route
     - -58.5 / -3.8 ps (at the ECO's start)
     - 0 violations, 43 minutes
   * - ECO rounds 1, 2, 3
     - -58.5, -54.8, -44.7 ps at each start
     - 940, 62 and 9 cells added; 2,304, 386 and 76 nets routed again;
       the func session sized 195, 92 and 15 cells; 2 hours 2 minutes
   * - after the rounds
     - -0.5 / +10.0 ps
     - 2 endpoints: ``g_fill[0].u_fill.read_address[6]`` and ``[7]``
   * - flavour stage (9dd0761)
     - +5.1 / +10.0 ps
     - see below
   * - final
     - +5.1 / +10.0 ps
     - 214,524 instances, SLVT 12.2%

The first round's repair had also been started in the session of run 046,
and stopped with it; the round ran again from the routed database.

First signoff run, on the rounds' output
----------------------------------------

``signoff run signoff/fme_top.toml`` on the final made from the rounds'
output failed on two checks and was stopped after its gate-level runs, to
fix them: slack (setup -0.519 ps at SS in func and bist, 2 endpoints, from
``g_fill[2].u_fill.read_valid`` to ``g_fill[0].u_fill.read_address[6]``)
and electrical (one pin over the slew limit, ``g_spine[3].header_q[120]/D``
at 323.1 ps against 320 ps in every mode at SS). The checks that had run
before it was stopped passed: lock, rebuilt, size, placement, structure,
design, grid, bench, coverage, crossings, equiv, macros, parasitics,
power, corners and gatesim.

The slew pin sits at the end of a 105 um net (19.5 fF, ``core_cand_hdr[564]``)
from an AO21x1 in the R flavour; the round's slew list, drawn from the
round's input wires, had the pin under its 5% margin, and its route came
back longer. A fourth round would have routed its repairs as detours
again, as each round had (runs 039 to 045).

Change: the flavour ECO stage (9dd0761)
---------------------------------------

The kit draws each cell alike in its L, R and SL flavours: the same outline
and pin shapes (``flow/eco_flavour.tcl`` compares both before a swap), only
the threshold implant differs. A cell swapped for another flavour of its
own drive keeps every wire, so the stage needs no router and the
extracted wires stay valid. Between the ECO rounds and the final stage,
the stage extracts the rounds' output (``flow/extract.tcl`` on ``5_eco``),
then in one session with both corners:

- each endpoint under the block's margin (top 2.0 ps, engine 0.0 ps) has
  the cells of its worst path tried in their other flavours, one at a
  time, kept when the endpoint gains 0.1 ps, the design's worst setup
  does not fall, the drivers of the cell's inputs do not fall, and hold
  stays at the 10 ps margin;
- each driver of a pin over the block's share of the slew limit (top 95%,
  engine 100%) takes the flavour that gives its loads the least slew,
  under the same setup and hold conditions.

The engine's margins are none, so an engine that meets its limits comes
out unchanged and its views stay those that the top was built against.

Results:

- Engine: 0 endpoints under 0 ps; one driver over the limit, a TIEHIx1
  whose constant net reads 5,285 ps (no flavour lowered it; signoff's
  electrical check does not count tie nets). No cell swapped. The final
  stage ran again on the stage's output: the final DEF, Verilog and GDS
  and the three corners' views came out byte for byte equal to those of
  run 046 (the database and the SPEF differ in their bytes; the SPEF by
  its date line).
- Top: ``_083259_`` INVx4 L to SL (read_address[6] -0.5 to +0.8 ps),
  ``_083293_`` NOR2x1 L to SL (read_address[7] +0.8 to +5.2 ps),
  ``_083998_`` NOR2x1 R to L (``g_fill[1].u_fill.read_bank[0]`` +0.5 to
  +5.7 ps); slew drivers ``_080755_`` AO21x1 R to SL (323.1 to 233.5 ps),
  ``_096543_`` AOI21x1 R to SL (316.0 to 220.1 ps), the flop
  ``u_cache.read_data[336]`` SDFHx1 L to SL (306.6 to 266.0 ps). Setup
  -0.5 to +5.1 ps, hold 10.0 ps. Extraction 54 s, the stage 149 s.

Sign-off (9dd0761)
------------------

- ``signoff run signoff/fme_engine.toml --record`` on the engine after
  the flavour stage: SIGNOFF PASS fme_engine, 29 checks; setup +1.3 ps,
  hold +10.0 ps; not applicable: frozen, antenna, levels, faults, record.
  (A first recorded run before the flavour stage, at 04e29c2, gave the
  same.)
- A run of the engine with the release bars (``--release``, own
  ``--out``): SIGNOFF PASS fme_engine, 30 checks.
- ``signoff run signoff/fme_top.toml --record``: SIGNOFF PASS fme_top, 30
  checks; not applicable: frozen, antenna, faults, record. Setup +5.1 ps
  (SS, func and bist, ``g_fill[2].u_fill.read_valid`` to
  ``g_fill[0].u_fill.read_address[6]``), hold +6.2 ps (shift, FF); electrical
  passes in every mode and corner; IR 1.46% on VDD, 1.31% on VSS; power
  429.9 mW (396.2 mW of it the macros' Liberty figures); routing 0
  violations and 0 opens; DRC and LVS pass; gatesim 24 of 24; levels,
  clocks and crossings pass. The top was not run again with the release
  bars in this session.

Own checks on the new final netlists
------------------------------------

``make -k`` of every own check in ``make signoff``'s list, after the top's
signoff (the timing and drop checks read its parasitics and power):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 047
     - Run 043 (main before)
   * - ``check-slvt``
     - pass: engine 19.36%, top 13.24%, unit 17.96%
     - pass: 19.45%, 13.27%, 18.02%
   * - ``check-floorplan-final``
     - pass, 4.00 um
     - pass, 4.00 um
   * - ``check-ir``
     - pass: 2.06% on VDD, 1.71% on VSS at 1.25 times (func)
     - pass: 2.06%, 1.68%
   * - ``scan-handoff``
     - pass: 133 chains, 49,048 scan flops, 21 lockup latches; the
       chains equal the committed definitions (only the netlists' hashes
       in their headers changed)
     - pass
   * - ``gate-scan``, ``gate-reset``, ``gate-bist``, ``gate-selftest``,
       ``timing-self-tests``
     - pass (5,039 reset samples, 0 unknown; BIST done after 2,578 clk
       cycles)
     - pass
   * - ``check-flat-timing``
     - fail: setup -46.7 ps (func and bist, slow, 30 endpoints), hold
       -1.9 ps (slow, 11) and -2.6 ps (fast, 24) in every mode
     - fail: setup -27.8 ps (3 endpoints), hold met
   * - ``check-clock-slew``
     - fail: 57 failures, 14 pins at slow and 5 at fast in each of the
       three modes; 101.1 ps worst
     - fail: 2,538 failures, 294.5 ps worst
   * - ``check-port-skew``
     - fail: 55.5 to 101.6 ps against 25 ps
     - fail: 48.4 to 138.3 ps

The first run of ``scan-handoff`` and of ``gate-selftest``'s engine cut
stopped on ``build/fme_engine/scan_chains.txt``, which the build folder of
run 046 lacked (its placement stage had been copied from the release build
without it); the file was copied from the release build, whose placement
stage's content stamp and database equal run 046's, and both passed.

Flat timing:

- Setup: the same class as in run 043, ``scan_in`` ports into the
  engines' first scan flops through two HB4 hold cells inside the engine
  (``scan_in[16]`` to ``u_engine0/u_ctrl.pending_mv_x[3]/SI``: the port's
  budget counts from the top's reference at 790.2 ps, the flop's clock
  arrives at 690.3 ps). The engine's insertion grew by 45 ps at slow
  (390.4 against 345.7 ps), so the top's engine clock branch comes earlier,
  and 30 such paths miss against 3.
- Hold: the engines' result outputs into the spine's result registers
  (``u_engine0/u_ctrl.res_mv_y[0]`` to ``g_spine[0].result_mv_y_q[0]``,
  -2.6 ps at fast): launched at 423.4 ps inside the engine and captured at
  481.4 ps on the spine. The top's signoff, which times the engine by its
  timing model, reads the same path at +13.3 ps (TT). These registers sit
  behind the spine's result gate, the latest of the edge's port
  registers (port skew below).

Clock slew: the remaining pins at slow are the top's leaf split buffer
``clock_leaf_split_1826257/A`` (101.1 ps, 116 um from its BUFx24, as the
tree stage's estimate showed), three more top leaf split buffers and a
register tree buffer (72.7 to 75.8 ps), the top's scan clock mux gate
``_142764_/B`` (63.2 ps), and in each engine the ECO's clock buffer for the
advanced flop (63.7 ps) and a macro clock repeater (61.1 ps). Branch
``clock-trees-3`` addresses each of these (run 048).

Port skew: each engine's earliest register on the edge is the result
gate's clock pin (655.6 to 680.7 ps at slow), its latest a plain valid
register of the spine or the engine's header register (749.4 to 777.1 ps).

Not done
--------

- The flavour stage repeats three short procedures of the top's ECO
  session (``flow/fme_top/route_eco_fixes.tcl``: the path's cells, a cell's
  input drivers, a lookup by name), and its two trial loops share their
  shape (the duplicate-code finder's two rows). Moving them to a shared
  file would change the inputs of the top's ECO stage and rerun it (two
  hours); left for the next rebuild.
- The build that this run signed off was not rebuilt from an empty
  ``build/``: the engine's stages up to placement are the release build's
  (their content stamps equal), its later stages run 046's, and the top's
  stages this run's.
