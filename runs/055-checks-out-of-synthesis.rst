055: the engine rebuilt without its checks in synthesis, the top on its views started
===================================================================================

The build cache was gone again, so both levels were built from committed
files into an empty ``build/``. Before the engine's synthesis started, its
simulation checks were put inside ``ifndef SYNTHESIS`` and synthesis was
given ``-D SYNTHESIS`` (b87f2c0). A change to a check then no longer changes
the engine's netlist (run 054 found that it did), so the engine's timing checks
could be changed (453705c) while the engine was laid out:

- A copy of the RTL with four changed checks (a bound, a guard of the
  bookkeeping, an assertion of the fetch) synthesized to this run's
  ``1_synth.v`` byte for byte, once the copy's folder is taken out of the
  ``src`` attributes.
- The RTL of 453705c, with item 2's new checks, did the same.
- ``make handoff`` synthesized the engine again from that RTL and found
  every later stage up to date, as their stamps read only contents.

``OPENROAD`` on make's command line asked for twelve threads for the
engine and ten for the top, but every stage script sets eight
(``flow/common.tcl``), and the logs show eight, so both levels ran at the
pinned count.

Engine
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 054
     - This run
   * - placement
     - -17.1 ps setup, -16.7 ps hold
     - -3.3 ps setup (total -14.5), -16.3 ps hold
   * - clock tree
     - -7.9 / +7.5 ps
     - -1.4 / +6.1 ps
   * - global route
     - -12.6 ps, no overflow
     - -10.1 ps, no overflow
   * - detailed route
     - 12 violations (41 minutes)
     - 43 violations (69 minutes), in one spot near (22, 106) um
   * - ECO rounds, at each start
     - -56.4, -122.4, then -0.4 ps
     - -47.0, -74.8, +1.7 ps (routing 40, 17 and 17 minutes)
   * - flavour stage
     - 1 swap
     - none (setup +1.7 ps)
   * - final
     - +1.6 / +10.0 ps, 163,683 instances, SLVT 19.6%
     - +1.7 / +10.0 ps, 163,650 instances, SLVT 22.0%
   * - views, insertion at slow, typical and fast
     - 405.3, 304.1, 246.9 ps
     - 431.3, 323.4, 262.5 ps

The engine took 3 hours 25 minutes from synthesis to its views. The
detailed route and the ECO rounds' routing took 2 hours 50 minutes of it:
each round's ``detailed_route`` passes over the whole engine again, so the
third round took 17 minutes to route 4 nets. Its views were handed off to
``handoff/`` (``make handoff``).

Engine sign-off
---------------

``signoff run signoff/fme_engine.toml --record -j 4`` at 453705c, beside the
top's build, with the new views in ``handoff/``:

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        54 of 54 items passed, 891 s
    PASS  gatesim      24 of 24 items passed, 2599 s
    PASS  mutants      2 of 2 items passed, 2919 s
    SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met by 1.7 ps and hold by 10.0 ps in every mode and corner. The
synthesized engine has 69,801 cells (run 054: 70,101), since the checks'
bookkeeping no longer reaches synthesis. ``runs/signoff.csv`` holds the
figures.

Model spread on the engine
--------------------------

``make model-spread-fme_engine`` on the final engine with the views that
its top reads (``MODEL_SPREAD_MODELS_fme_engine`` set to ``handoff/``; the
chip team's copies in ``handoff/fme_engine/`` are still run 050's). It
failed, as in run 054:

::

    model spread: fme_engine slow: 102 of 126 arcs timed, lowest ratio 0.9339 at clk rise -> src_ready, largest margin 42.0 ps at clk rise -> src_ready
    model spread: fme_engine typical: 102 of 126 arcs timed, lowest ratio 0.9375 at clk rise -> src_ready, largest margin 28.9 ps at clk rise -> src_ready
    model spread: fme_engine fast: 102 of 126 arcs timed, lowest ratio 0.9410 at clk rise -> src_ready, largest margin 21.6 ps at clk rise -> src_ready
    model spread: FAIL fast: the model's rise arc clk rise -> src_ready is 5.8 ps later than the level's latest path (365.3 against 359.5 ps)

Each of the 252 late arcs a corner was divided by the slope of its own
delay table between its first two loads (1.44 and 2.88 fF). At slow the
lateness equals 3.8 to 4.0 fF of load (median 3.9, 204 arcs), at fast 3.9
to 4.2 fF (median 4.0): every clocked arc is the latest path with about
4 fF more load at the output, the port load of the engine's constraints.
The writer does not take it from the constraints it reads: the view session
run on this engine's global-route database, once with the constraints'
``set_load 4 [all_outputs]`` and once without it, wrote the same slow
Liberty byte for byte. Where the 4 fF comes from was not found. The
earliest paths lie at 93.4% to 94.1% of these arcs, so the hand-off
documents keep the 7% early derate and now say that setup read through a
model is pessimistic by up to 12.3 ps.

Top on the new views (at 453705c, not finished)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 054
     - This run
   * - placement
     - -80.1 ps setup
     - -80.1 ps (``rst_n`` to ``m_axi_rready``), +11.1 ps hold
   * - clock tree
     - -1.0 / +1.6 ps
     - +7.3 / +1.6 ps
   * - global route
     - not finished
     - +1.6 / +9.3 ps, no overflow

The placed worst path is the reset pin's new path to ``m_axi_rready``: the
pin's buffer at the south end, three wire repeaters across the die, the
gate, and two fanout buffers of the gated handshake ahead of the output
buffer, 523.1 ps against 443.0 ps. The tree stage's repair mended it. When
the session's work had to land, the top was in its detailed route (second
pass, about 5,000 violations left), 55 minutes after the route began. Its ECO
rounds, further rounds, flavour stage and final stage, the hand-off views
of both levels, the model spread on the top, ``signoff`` on the top and
the own checks of ``make signoff`` were not run.

Continuous integration
----------------------

``.ci/run`` in a clean clone at 653c3da with an empty ``HOME``: 9 steps
passed, none failed (model, engine-function, top-function, engine-place,
engine-early, top-synth, top-early, floorplan-check, bist-doc).

Next session: the top's route and ECO rounds, the model load
-------------------------------------------------------------

The build of this run came back, so the top continued from its global
route with ``make -o build/fme_engine/final.gds -o build/fme_engine/final.odb
top`` (8 threads, as ``flow/common.tcl`` pins it).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - detailed route
     - 0 violations, 67 minutes
   * - ECO round 1
     - started at -53.4 ps setup, -6.9 ps hold (run 051: -119.5 ps); the
       func session sized 265 cells, the shift session put 262 delay cells
       at 243 scan inputs; 709 cells added, 317 resized, 1,964 nets routed
       again (37 minutes, 0 violations)
   * - ECO round 2
     - started at -179.5 ps (``g_fill[0].u_fill.win_data[13]``, a net that
       round 1 routed again); its func session stopped twice at the same
       point, 34 minutes in, on STA-2201 (``get_property`` given a name)
       after 122 endpoints: at 6aec3f1 with a guard for an empty path,
       which did not cover it. At 7c6c2e2 the sizing named and left that
       endpoint (``u_dispatch.hold_source[477]``, D; the error is raised
       inside ``get_property`` given a name, from a call that the log does
       not show) and went on: 236 cells resized after 31,933 trials, the
       session's worst setup -75.7 ps, hold -2.6 ps. The round put 42
       repeaters on long wires and 14 delay cells at scan inputs; 79 cells
       added, 369 resized, 973 nets routed again (repair 42 minutes, route
       36 minutes)
   * - ECO round 3
     - started at -364.3 ps setup, +9.9 ps hold; the func session sized
       314 cells (45,832 trials) to -246.8 ps; 15 repeaters, one delay
       cell; 29 cells added, 506 resized, 1,181 nets routed again (repair
       50 minutes, route 31 minutes)
   * - after round 3 (``5_eco``)
     - -59.2 ps setup, -398.0 ps total, on the extracted wires with both
       corners loaded (``flow/eco_probe.tcl`` and a report of the paths);
       72 pins over the 320 ps slew limit, up to 496 ps

``flow/eco_rounds.sh`` resumes at the round that ``ECO_FIRST_ROUND`` names
(6aec3f1), from the database that the round before routed; rounds 2 and 3
ran so, under ``make``, the second at 7c6c2e2. Round 1 never reached the
changed code, so a run from the first round repeats it.

The rounds did not converge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each round's start was worse than the one before until the third: -53.4,
-179.5 and -364.3 ps, then -59.2 ps after it. Two causes were read on
``5_eco``, the output of round 3:

- Slew at loads near their driver is never repaired. The top's own repair
  (``flow/fme_top/route_eco_fixes.tcl``) puts repeaters only on loads 60 um
  or more from their driver and leaves the rest to the round's
  ``repair_design``, which reads no extracted wire on a routed database
  (EST-0027). The func sessions listed such loads each round, at slews that
  rose from round to round (up to 603 ps in round 2's session, 925 ps in
  round 3's). Of the 72 pins over the limit on ``5_eco``, 35 are first
  inputs of AO21 gates: for example the four fill contexts' select gates on
  ``u_cache.read_data[337]`` and ``[248]`` (SDFHx1 at the L flavour, 29 and
  31 fF of wire, loads 1 to 52 um from the flop).
- The rounds' routes take detours. Signal nets routed longer than twice the
  half perimeter of their pins plus 20 um, and over 50 um: 5 in
  ``5_route`` (565 um over their half perimeters), 32 in ``5_eco`` (3,244
  um). On the worst path, ``g_fill[0].u_fill.data_bank[0]`` to
  ``g_fill[0].u_fill.win_data[12]``, the select runs through three wire
  buffers with 71.5, 48.5 and 39.7 ps of wire delay before them; two of
  their nets (``net1606``, ``net1605``) are routed 135 and 110 um for half
  perimeters of 68 and 82 um (94 and 95 um in ``5_route``). ``_139932_``'s D net carries 44 fF of wire for two loads 2
  and 19 um from the flop.

8be6094 sizes the drivers of the first kind in the func session, on the
extracted wires: every drive and flavour of the driver's function is tried,
and the smallest cell that brings the loads under their limit is kept,
provided the worst setup slack does not fall and hold stays at the flow's
margin. On ``5_eco``, with the func session alone, 34 of 34 such drivers
came under the limit (758 trials; 14 cache read registers to a stronger
drive or the SL flavour), worst setup unchanged at -59.2 ps. The
detours are not mended.

After 8be6094 the further rounds (``flow/eco_more.sh``, at most three)
were started on ``5_eco`` outside ``make`` (whose stamps would have run the
ECO rounds again from the first, since ``flow/fme_top/route_eco_fixes.tcl``
had changed), with the round's router at 12 passes. Its first round read
-59.2 ps on ``5_eco``; the func session's setup sizing resized 72 cells
(20,432 trials) and left the worst setup at -59.2 ps, and the slew sizing
brought 34 of 34 drivers under the limit; the round added 19 cells,
resized 109 and routed 339 nets again (repair 32 minutes, route 37
minutes). The setup of its output was being read when the session's work
had to land, and the build cache was lost before it was read again: the
figure after that round is not known. The flavour and final stages,
``signoff`` on the top, the own checks, the hand-off views and the top's
model spread were not run on this layout.

The hand-off models' 4 fF
~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier part of this record says that the 4 fF by which each clocked
arc was late did not come from the constraints, from a view session on the
global-route database. On the final database it does. In one session at the
fast corner on run 055's final engine and its SPEF, ``write_timing_model``
wrote ``src_ready``'s arc at the model's pin load (1.2978 fF) as 365.3 ps
(rise) with the view constraints, and 359.7 ps with their ``set_load 4
[all_outputs]`` left out, or with the derates and port delays taken off
as well; ``report_checks`` in the same session gave 359.5 ps (rise) and
362.2 ps (fall) with no port load, in one-corner and three-corner sessions
alike. The writer moves the port loads aside before it times the outputs,
but on a database with parasitics the delays keep them, while the model's
pin takes the net's load without them: the load counts twice at the level
above. Without parasitics (the global-route test, the self-test level)
the move works.

``flow/view_constraints.tcl`` now drops ``set_load`` for the hand-off
models (789c26a); ``flow/abstract.tcl`` keeps it, so that the engine views
of run 055's top stay as they are (the fast view written again came out
byte for byte). ``make model-spread-fme_engine`` on run 055's engine with
models so written passed::

    model spread: fme_engine slow: 102 of 126 arcs timed, lowest ratio 0.9514 at clk rise -> res_valid, largest margin 30.3 ps at clk rise -> res_valid
    model spread: fme_engine typical: 102 of 126 arcs timed, lowest ratio 0.9536 at clk rise -> src_ready, largest margin 21.1 ps at clk rise -> src_ready
    model spread: fme_engine fast: 102 of 126 arcs timed, lowest ratio 0.9560 at clk rise -> src_ready, largest margin 15.9 ps at clk rise -> src_ready
    model spread: fme_engine: 50 scan-only arcs, 24 not removed by case analysis

Its report lists the 50 arcs without a path in func and bist: ``clk`` to
each of the 24 ``scan_out`` bits (a path in shift; case analysis on
``scan_mode`` and ``scan_en`` does not remove them), ``scan_mode`` to each
``scan_out`` bit, and the setup and hold checks of ``scan_en`` (removed by
it). These models and the report were not committed: the hand-off README,
which holds each file's sha256, can only be written again with the top's
final files (its GDS and SPEF are not committed), so ``handoff/`` keeps
runs 050 and 051's files until the top is finished.
