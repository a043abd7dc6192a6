039: engine ECO in rounds, scan-tree split, and the top's clock layers
=====================================================================

Run 037 left the engine at -23.7 ps of setup at SS and 456.8 ps of slew at
18 inputs of the scan_en tree's first level. Both were read from run 037's
reports and fixed on the routed database, without a new layout.

Causes
------

- Run 037 put the ECO's misses down to its session of both corners: the SDC
  counts the port budgets from the register nearest the mean clock arrival
  (``at_mean_arrival``), and a session of two corners picks the register
  nearest at both, where signoff's sessions of one corner pick the nearest
  at theirs. Measured on run 037's final engine, the two choices differ by
  0.3 ps at the slow corner and 0.7 ps at the fast one (an own OpenROAD
  session that ranks the registers as ``at_mean_arrival`` does, per corner
  and for both). That is not the 17 ps seen, so the 15 ps hold margin that
  run 037 set for it, at a cost of 1,038 cells, was taken back to the flow's
  10 ps.
- The misses come from the ECO's own routing. Its repairs meet timing on the
  extracted wires of the routed database, and the 447 nets that it routes
  again come back longer: setup went from -58.0 ps to 0 in the repair and
  read -26.6 ps once the round was routed and extracted. The ECO stage now
  runs in rounds (``flow/eco_rounds.sh``), each on the wires that the round
  before routed.
- The scan_en tree's level-2 nets carried 12 loads over up to 88 x 71 um and
  its delay stage 3 loads over 55 x 146 um: placement repairs these nets with
  the scan ports free, and every later repair passes them by, since case
  analysis holds them. The ECO now splits each scan-tree net whose loads span
  more than 100 um (half the bounding box's perimeter) into groups within
  that span, each with a buffer at its centre, and sizes the driver up.

First build (two rounds)
------------------------

``make engine`` from the routed database of run 037, two ECO rounds, the
scripts of commit 0c766bd less the slew margin (slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Cells added, resized, nets routed again
   * - Routed (run 037's route)
     - -58.0
     - -0.1
     -
   * - Round 1
     - -26.6 (after its route)
     - -6.5
     - 145, 83, 447
   * - Round 2
     - +0.1 (final report)
     - +10.0
     - 21, 18, 78

``signoff run signoff/fme_engine.toml --record`` on it: 27 checks passed,
setup +0.14 ps and hold +10.0 ps in every mode and corner, the scan_en tree's
slew gone; electrical failed on one pin, ``u_satd.quarter_sum[71]/D`` at
320.6 ps against 320 at SS, a net that the second round's repair had left
at its limit before routing it again. ``slack`` failed only on its pending
row, under which nothing failed any more.

Second build (three rounds, a slew margin)
------------------------------------------

The ECO's ``repair_design`` now works 5% inside the slew and capacitance
limits, and the engine takes a third round. A scan-tree group of one load
keeps its wire from the driver (the first build's second round had given a
lone load a buffer of its own). ``make engine`` then ran from the global
route, which an earlier call had redone after the routing layers moved into
``flow/routing_layers.tcl`` (same layers for the engine). The detailed route
came out as in run 037 (1 router violation, -58.0 ps and -0.1 ps on
extracted wires), so the flow repeats at 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Cells added, resized, nets routed again
     - Time
   * - Routed
     - -58.0
     - -0.1
     - 1 router violation
     - 35 min
   * - Round 1
     - -26.8 (after its route)
     - -6.9
     - 163, 84, 475
     - 19 min
   * - Round 2
     - +0.6
     - +10.0
     - 20, 21, 84
     - 11 min
   * - Round 3
     - +0.6 (final report)
     - +10.0
     - 0, 4, 8
     - 11 min

The router left no violation after any round. Insertion delay of the
handed-off views: 345.7 ps slow, 263.1 ps typical, 216.1 ps fast.

Top clock layers (trial)
------------------------

The top's setup in run 038 was lost between the tree's estimate and the
routed tree. A trial on the top's tree of that build (``4_cts.odb``, slow
corner) routed it globally twice and compared the register clock pins'
arrivals with the estimate:

.. list-table::
   :header-rows: 1

   * - Clock nets on
     - 10th percentile
     - Median
     - 90th percentile
     - Worst setup before repair
   * - Estimate (M5 wires)
     - 846.5
     - 859.0
     - 900.3
     - +2.9
   * - M4 to M7, global route
     - 897.4
     - 910.8
     - 995.3
     - -188.3
   * - M6 and M7, global route
     - 885.6
     - 900.7
     - 968.8
     - -142.9

The top now routes its clock nets on M6 and M7 and estimates them on M6
(``clock_routing_layers``); run 040 builds the top with it.

Sign-off
--------

``signoff run signoff/fme_engine.toml --record -j 6`` on the second build,
every mode and corner, with the engine's rows taken out of
``signoff/pending`` (the first build's run had failed ``slack`` on the
stale row alone)::

    SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna,
    levels, faults, record
    figures: ... setup_slack_ns=0.000578 hold_slack_ns=0.010026 ...

Setup is met by 0.6 ps and hold by 10.0 ps at the worst mode and corner;
electrical, routing, LVS, DRC, IR, clocks, crossings, gatesim (24 of 24),
mutants, coverage and rebuilt (the handed-off views against the built ones)
all pass. The setup margin is thin: the top's levels check reads this run,
and a change to the engine's ECO is to be judged against it.

The views handed off from this build differ from the first build's in their
Liberty and in their insertion delay (by 0.1 ps at each corner), and not in
their LEF. The top of
run 040 was laid out against the first build's views and its second ECO
round and sign-off read these.
