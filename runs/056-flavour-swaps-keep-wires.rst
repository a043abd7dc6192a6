056: the engine rebuilt, and the top's ECO rounds with flavour swaps that keep their wires
=========================================================================================

The build cache of run 055 was gone, with the third-round database of its
top, so both levels were built again from committed files into an empty
``build/``, eight threads each, as ``flow/common.tcl`` pins them. The RTL is
453705c's at both levels. The top was started at once on the engine views
that main held (run 055's), beside the engine, to see its ECO rounds while
the engine was built; the top of record is the one started later on this
run's own engine views.

Engine (``make engine``, from 83a1d0b's flow)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 055
     - This run
   * - placement
     - -3.3 ps setup (total -14.5), -16.3 ps hold
     - the same
   * - clock tree
     - -1.4 / +6.1 ps
     - the same
   * - global route
     - -10.1 ps, no overflow
     - -11.3 ps (total -21.0), +10.0 ps hold, no overflow
   * - detailed route
     - 43 violations (69 minutes)
     - 71 violations (51 minutes)
   * - ECO rounds, at each start
     - -47.0, -74.8, +1.7 ps
     - -44.9, -98.8, +1.2 ps (routing 35, 12 and 12 minutes)
   * - flavour stage
     - none
     - none
   * - final
     - +1.7 / +10.0 ps, 163,650 instances, SLVT 22.0%
     - +1.2 / +10.0 ps, 163,705 instances, SLVT 22.0%
   * - views, insertion at slow, typical and fast
     - 431.3, 323.4, 262.5 ps
     - 430.9, 323.2, 262.4 ps

The engine took 3 hours 4 minutes from synthesis to its views. They differ
from run 055's (the LEF's obstruction edges by a few nanometres, every
Liberty table a little), and were handed off for the top (``make
handoff``, c80b2bc).

Where the rebuild departs from run 055
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage, run again eight times on this run's floorplan at
eight threads, wrote the same database before ``optimize_mirroring`` in the
seven runs that saved it, and one of two after it: ``_124543_`` (AO221x1)
lies at the same site, mirrored (``FN``) in three runs and not (``N``) in
six, the build's among them. Setting one thread around the command did not
change that (one of five such runs mirrored it). The global-route stage,
run again on this run's clock-tree database, wrote the same database byte
for byte. So the engine's placement, and with it every later stage, comes
out in one of at least two ways; whether the stages after the global route
repeat themselves on one input was not tried. The command was not taken
out of the flow in this run: that changes both levels' placement and every
stage after it, and would have voided the build that this run was making.

Engine sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/fme_engine.toml --record -j 4`` at c80b2bc (this
record and the README uncommitted), beside the top's build:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        54 of 54 items passed, 766 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  gatesim      24 of 24 items passed, 2031 s
    PASS  mutants      2 of 2 items passed, 2230 s
    SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met by 1.2 ps and hold by 10.0 ps in every mode and corner; the
synthesized engine has 69,801 cells, as in run 055. ``runs/signoff.csv``
holds the figures. It took 38 minutes.

Model spread of the views that the top reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-spread-fme_engine`` on the final engine against the views in
``handoff/`` (``MODEL_SPREAD_MODELS_fme_engine`` set to that folder, the
report to the build), as in run 055. It failed, as there, because these
views keep the constraints' 4 fF output load twice: 252 arcs at each
corner are later than the level's latest path, by up to 12.3 ps at slow
(``bist_fail[0]``) and 5.7 ps at fast (``src_ready``), as in run 055:

::

    model spread: fme_engine slow: 102 of 126 arcs timed, lowest ratio 0.9334 at clk rise -> src_ready, largest margin 42.0 ps at clk rise -> src_ready
    model spread: fme_engine typical: 102 of 126 arcs timed, lowest ratio 0.9373 at clk rise -> src_ready, largest margin 28.9 ps at clk rise -> src_ready
    model spread: fme_engine fast: 102 of 126 arcs timed, lowest ratio 0.9407 at clk rise -> src_ready, largest margin 21.6 ps at clk rise -> src_ready

The earliest paths lie at 93.3% to 94.1% of the arcs, within the 7% early
derate that the top's flow gives these views.

Top on run 055's engine views (a probe, from 83a1d0b)
-----------------------------------------------------

``make build/fme_top/5_route.odb`` on the views that main held before
c80b2bc repeated run 055's top: placement -80.1 ps (total -140.8) and
+11.1 ps hold, tree +7.3 / +1.6 ps, global route +1.6 / +9.3 ps with no
overflow, detailed route 0 violations (40 minutes). The routed top reads
-56.9 ps setup and -9.1 ps hold on its extracted wires (run 055: -53.4 and
-6.9 ps).

Two copies of that ``5_route`` then ran the ECO rounds, each from a
worktree of its own (``flow/eco_rounds.sh``, 12 router passes, eight
threads, at a lower priority):

.. list-table::
   :header-rows: 1

   * - Round
     - A: the flow at 83a1d0b
     - B: flavour swaps keep their wires (c8ac1d6)
   * - 1, func session
     - 272 cells sized (26,280 trials) to -13.4 ps; 112 of 112 slew drivers
     - 274 cells sized (26,008 trials) to -9.7 ps; 111 of 112 slew drivers
   * - 1, the round
     - 384 sizes, 189 of them flavour swaps; 253 repeaters for 805 pins
       near the slew limit; 249 delay cells at 229 scan inputs; 637 cells
       added, 434 resized, 2,129 nets routed again (27 minutes)
     - 385 sizes, 231 of them flavour swaps; the same repeaters and delay
       cells; 250 cells changed only in flavour kept their places and
       wires; 635 added, 185 resized, 1,533 nets routed again (29 minutes)
   * - nets routed over twice their half perimeter plus 20 um, and over
       50 um, after round 1
     - 72 (11,092 um over their half perimeters; ``5_route``: 4, 493 um)
     - 2 (168 um), both as in ``5_route``
   * - 2, at its start
     - **-954.3 ps**, hold +7.6 ps (stopped here)
     - -31.2 ps, hold +9.1 ps; 29 cells sized to +14.4 ps, 6 slew drivers,
       32 repeaters for 66 pins, 12 delay cells; 50 added, 22 resized
       (17 flavour swaps kept), 145 nets routed again (21 minutes)
   * - 3, at its start
     -
     - +14.4 ps, hold +10.1 ps; 4 cells sized, 2 slew drivers, 6
       repeaters for 14 pins; 6 added, 3 resized, 20 nets routed again
       (22 minutes)
   * - after round 3 (``5_eco``)
     -
     - +14.4 ps setup, total 0, +10.1 ps hold, on its extracted wires with
       both corners loaded; no pin over the slew limit in func
       (``report_check_types -max_slew -violators``); 2 nets routed as
       detours, the same two as in ``5_route``

A's worst path after round 1 is run 053's: ``u_cache.request_key[3]`` to
``u_cache.hit_vector[1]``, where the request key's second buffer drives net
``_038612_`` (10 loads, half perimeter 147 um), routed 640 um, 124.5 fF,
with 796 ps of wire delay to its first BUFx2 (2,398 ps of slew there). Its
twin ``_038637_`` was routed 507 um for 124 um. The round had sized loads on
these nets, so every net of theirs was taken off and routed again; in A
the cells that changed only in flavour were also left unlocked, and the
detailed placement that legalizes the round's cells was free to move them.
B keeps those cells in place with their wires, and its setup sizing takes a
flavour swap over a new drive when it comes within 3 ps of it or reaches
the sizing's margin (``flow/fme_top/route_eco_fixes.tcl``). B's rounds
converged from -56.9 ps where run 055's started at -53.4 ps and went to
-179.5 and -364.3 ps.

Top on this run's engine views (at c80b2bc, not finished)
---------------------------------------------------------

``make top`` at c80b2bc, after the engine views were handed off (04:05).
Placement (-80.1 ps, total -140.8, +11.1 ps hold), tree (+7.3 / +1.6 ps)
and global route (+1.6 / +9.3 ps, no overflow) gave the probe's figures.
The detailed route was running when this session's work landed; the run
was left going in the build cache.

Continuous integration
----------------------

``.ci/run`` in a clean clone at e58b6b8 with an empty ``HOME``: 9 steps
passed, none failed (model, engine-function, top-function, engine-place,
engine-early, top-synth, top-early, floorplan-check, bist-doc).

Not run or not done
-------------------

- The top of record's detailed route, ECO rounds, further rounds, flavour
  and final stages, GDS, ``signoff`` on the top, the own checks of ``make
  signoff``, the hand-off views of both levels and ``make model-spread`` on
  the top: the top could not be laid out within the session after the
  engine (3 hours 4 minutes), and its layout cannot start before the
  engine's views exist, since a rebuilt engine does not repeat the last.
- The probe's flavour and final stages: its layout is on views that no
  engine build now holds, so it cannot be signed off.
- ``optimize_mirroring`` was left in the placement stage (see above).
- The two detoured nets of ``5_route`` (``net2467``, 159 um for a half
  perimeter of 54 um; ``net2674``, 102 um for 39 um) were not looked into.
