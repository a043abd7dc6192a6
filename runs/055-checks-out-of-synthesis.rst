055: the engine rebuilt without its checks in synthesis, the top on its views started
===================================================================================

The build cache was gone again, so both levels were built from committed
files into an empty ``build/``. Before the engine's synthesis started, its
simulation checks were put inside ``ifndef SYNTHESIS`` and synthesis was
given ``-D SYNTHESIS`` (b87f2c0). A change to a check then no longer changes
the engine's netlist (run 054 found that it did), so issue 26 item 2 could
be mended while the engine was laid out:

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
