013: the engine's CI path from a clean clone
============================================

``bash .ci/run`` was run with an empty ``HOME`` in a fresh clone of commit
761aeea, with an empty ``build/``. Every step passed and the run closed with::

    ci: 8 passed, 0 failed

The engine's flow through placement reproduced run 009 exactly, which shows
that the flow repeats at its pinned thread count and that run 009's inputs
were those of the commit::

    FLOW-RESULT die_um           103.94 x 207.90
    FLOW-RESULT instances        75449
    FLOW-RESULT utilization_pct  55.0
    FLOW-RESULT slvt_pct         17.3
    FLOW-RESULT wns_ps           -7.6
    FLOW-RESULT tns_ps           -39.0
    FLOW-RESULT hold_ps          -13.5

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Model tests (82)
     - 4 s
   * - Engine lock, design, bench and mutants
     - 168 s
   * - Top lock, design, bench and mutants
     - 408 s
   * - Engine synthesis, floorplan and placement
     - 232 s
   * - Engine early sign-off on the placed database
     - 95 s
   * - Top synthesis
     - 87 s
   * - Top early sign-off on the synthesized netlist
     - 103 s
   * - Floorplan and scan check with its self-test
     - 3 s

The whole run took about 19 minutes. The hold figure is with ideal clocks
before the tree; hold is judged after the clock tree (run 010).
