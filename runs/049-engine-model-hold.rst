049: the top's hold across the engines' models, and the flat setup misses
=========================================================================

Run 047's flat timing (``check-flat-timing``) failed hold by 2.6 ps at the
fast corner and 1.9 ps at the slow corner on the engines' result outputs
into the spine's result registers, which the top's sign-off read as met,
and setup by 46.7 ps at the slow corner on the scan inputs into the
engines' first scan flops, which it also read as met. This run found why
the engines' timing models differ from their netlists on both, tried a
hold correction in the top's ECO on main's routed top, and did not adopt
it: the top's setup came out of the ECO rounds at -11.4 ps. Main keeps run
047's top; the correction moves to branch ``clock-trees-3`` (run 050).

Cause of the hold miss: the model keeps the latest path
-------------------------------------------------------

OpenSTA's ``write_timing_model`` writes one clock-to-output arc for each
output, from the latest arrival at it (its maximum), with the constraints'
derates set aside; the top's hold check derates that arc by the
constraints' early factor. The earliest path out of the engine comes
sooner. ``scripts/engine_output_spread.tcl`` (new, 95f062e and d64d55b)
times the final engine under its view constraints for the model's latest
arrival and under each mode's own constraints (input drivers, input delays
and derates removed, as the model writer removes them) for the earliest:

.. list-table::
   :header-rows: 1

   * - Run 046's engine
     - Fast corner
     - Slow corner
   * - smallest share, earliest of the model's latest (all three modes)
     - 95.5% (``cand_ready``, 15.6 ps sooner)
     - 95.0% (``cand_ready``, 30.6 ps)
   * - result outputs (``res_mv_y[0]``)
     - 96.8% (293.3 against 283.9 ps)
     - about 96%
   * - outputs untimed in func and bist (held by case analysis)
     - 24 of 102
     - 24 of 102

The first version of the script counted paths from inputs too (the scan
outputs' gates from ``scan_mode``, 785 ps), which the model leaves out; the
model's ``scan_out`` arcs are 325 ps, and the script now times from
registers alone.

On run 047's final top at the fast corner, through the model,
``u_engine0/res_mv_y[0]`` to ``g_spine[0].result_mv_y_q[0]`` reads
+10.1 ps (clock at the engine's pin 209.3 ps, arc 280.6 ps after the early
derate); flat timing reads the same path at -2.6 ps (launch clock 423.4 ps
inside the engine, data at the register 12.6 ps sooner). The spread gives
8.9 ps of the 12.6.

Cause of the setup miss: the model's check arcs
-----------------------------------------------

``scan_in[16]`` to ``u_engine0/u_ctrl.pending_mv_x[3]/SI`` at the slow
corner reads +30.2 ps through the model and -46.7 ps flat. The model's
setup arc for ``scan_in[16]`` (-102.0 ps, fall) is a scalar taken without
the derates and with an ideal edge at the input (the view constraints have
no input driver); flat, the path inside the engine, two HB4 hold cells,
takes the late derate and the 75 ps edge that the top's repeater gives,
and the capture clock the early derate: about 50 ps of the 77 ps. The
remaining 24 ps is the input budget's reference register, whose arrival
differs between the two views (790.2 ps flat, 766.3 ps through the model).

With ``scan_en`` held at 0 in func and bist, these paths end at scan
inputs that no flop takes. ``check-scan-in-fanout`` (new, d64d55b) records
in every flat session the endpoints that each scan input reaches, with the
case value of the scan enable of the flop there: on run 047's netlists
(func, slow) each of the 133 scan inputs reaches one endpoint, a scan
input whose enable is 0; shift mode, which leaves ``scan_en`` free, fails
the same test (enable X), as the target requires. That proves a
multicycle path for these inputs in func and bist, which branch
``clock-trees-3`` carries (10437ed); it changes the top's constraints and
so needs the top rebuilt from its floorplan, and is not on main.

Trial: the hold correction on main's top (95f062e)
--------------------------------------------------

``flow/fme_top/engine_model_hold.tcl`` set an early cell derate of
0.95 x 0.93 on the four engine instances in the top's ECO rounds, their
mode sessions and the flavour stage (an instance derate replaces the
design's in OpenSTA, so the factor is the product). On run 047's final it
left 104 endpoints under zero (-10.8 ps) and 128 under the 10 ps margin.
The ECO stage ran again from run 047's routed database (8 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Run 047, at its start
     - Run 049, at its start
   * - 1
     - -58.5 ps; 940 cells added, 2,304 nets routed again
     - -58.5 ps; 1,045 cells added (588 shift hold cells against 462),
       2,514 nets routed again
   * - 2
     - -54.8 ps; 62 cells
     - -41.4 ps; 46 cells, 274 nets
   * - 3
     - -44.7 ps; 9 cells
     - -54.8 ps; 8 cells, 46 nets
   * - after the rounds
     - -0.5 ps (2 endpoints)
     - -11.4 ps (4 endpoints, ``g_fill[0].u_fill.read_address[3,5,6,7]``)
   * - flavour stage, final
     - +5.1 / +10.0 ps
     - -11.4 / +7.3 ps; no swap found (138 trials), one slew driver swapped

The path into ``read_address[7]`` runs through an OAI21x1 that the third
round's routing left on a 25.2 fF net (265.8 ps of slew, 107.8 ps), whose
cells are all in the SL flavour already; only a new size, and so another
round, would mend it. The ECO stage took 2 hours.

Flat timing of that final (the top's flow netlist without its physical
cells and its flow extraction, the engine's final netlist and extraction;
func only): hold +7.3 ps at fast and +17.0 ps at slow, no endpoint below
zero, against -2.6 and -1.9 ps in run 047; setup -37.4 ps at slow (33
endpoints, the scan inputs of the class above). The correction does what
it was for; the setup of the rounds is what kept it off main.

Decision and what main holds
----------------------------

The correction was taken off main again (5b7e0da): a fourth round would
have taken the session's remaining time before sign-off. The flow at
5b7e0da rebuilds run 047's top from its routed database: with run 047's
ECO output restored, ``make top`` ran the flavour stage again (its script
had changed) and made the same six swaps; the final DEF and Verilog came
out byte for byte equal to run 047's, and the GDS equal by klayout's
layout comparison (its bytes differ in the date fields).

Other changes kept on main:

- The flavour stage judges the engine's setup at the slow corner alone
  (5a99052 on main, 3ec271e on the branch): with two corners
  loaded, ``at_mean_arrival`` picks the register nearest the mean at both,
  which put run 048's ``cand_valid`` to ``u_ctrl.next_header[39]`` at
  +1.2 ps where sign-off read -0.1 ps. The engine's hold at the fast corner
  is checked afterwards in a session of that corner, and the stage fails
  if it falls below the margin. On run 046's engine the stage read +1.3 ps,
  swapped nothing, and its final stage did not run again.
- The engine's flavour margin is 0.5 ps.
- A block's ``engine_model_hold.tcl`` is sourced at the global level (58e1f2b),
  where the first version had left its factor a local and stopped the
  top's flavour stage once.

Not done
--------

- The fourth ECO round on main's top; branch ``clock-trees-3`` adds
  further rounds while setup stays below zero (``flow/eco_more.sh``,
  c5e8e06, run 050).
- The model's setup arcs keep no derate and an ideal input edge for every
  engine input, not only the scan inputs; flat timing passes the others
  (run 047), and no correction for them was written.

Sign-off and own checks at 5b7e0da
----------------------------------

With run 047's top restored and the flow at 5b7e0da:

- ``signoff run signoff/fme_engine.toml --record`` (6 cores): SIGNOFF PASS
  fme_engine, 29 checks; setup +1.3 ps, hold +10.0 ps; the figures equal
  the recorded ones, so ``runs/signoff.csv`` did not change.
- ``signoff run signoff/fme_top.toml --record`` (8 cores): SIGNOFF PASS
  fme_top, 30 checks; setup +5.1 ps, hold +6.2 ps, power 429.9 mW; DRC took
  52 minutes; ``runs/signoff.csv`` did not change. A second run with the
  release bars (``--release``, own ``--out``): SIGNOFF PASS fme_top, 31
  checks.
- Own checks (``make -k``, after the sign-off runs): ``check-slvt`` (engine
  19.36%, top 13.24%, unit 17.96%), ``check-floorplan-final`` (4.00 um),
  ``timing-self-tests``, ``scan-handoff`` (133 chains unchanged),
  ``gate-selftest``, ``gate-scan``, ``gate-reset``, ``gate-bist`` and
  ``check-ir`` (2.06% on VDD, 1.71% on VSS at 1.25 times, func) pass;
  ``check-scan-in-fanout`` passes (133 scan inputs, 133 endpoints in func
  and bist at both corners; shift fails with enable X, as it must);
  ``check-flat-timing`` (-46.7 / -2.6 ps), ``check-clock-slew`` (57
  failures, 101.1 ps) and ``check-port-skew`` (55.5 to 101.6 ps) fail with
  run 047's figures.
