033: engine, two rows of bank pairs and repair before the detailed route
=========================================================================

Runs 028 and 029 placed the eight window banks as one column of four pairs
at the west edge. Every bank's 64 read-data bits then ran along the 16 um
channel to the rotation's taps, a crossbar 137 um long. The router's last 96
violations, the 12 LVS shorts, the 806 slew misses and the worst setup paths
all lay in that channel. The flow also repaired only hold before the
detailed route, so setup went from -24.6 ps after the tree to -457 ps on
global-route parasitics and -1,107.6 ps at the end, mostly in nets that the
post-route ECO buffered and rerouted as detours.

Changes, judged at global route in scratch folders from the synthesized
netlist of run 029 and then built by ``make engine`` from commit 781182b:

- The banks stand as two rows of two pairs. A bank's read-data pins take
  the lowest 9.2 um of its pin edge, so the north row stands in R0 and MY
  and the south row in MX and R180, and all 512 read-data pins face the
  24 um gap between the rows, where the rotation is placed. Pair channels
  are 14 um.
- ``repair_design`` after placement and after the tree; setup then hold
  after the tree (20 ps of setup margin) and again on global-route
  parasitics, before the detailed route.
- Hold repair may use the kit's HB2 to HB4 delay cells. In the first trial
  the repair on global-route parasitics put up to seven BUFx2 on an input
  port path (``win_data[20]``), spread over 15 um by legalization, and that
  path lost 137 ps of setup.
- The tree builder put six delay buffers (``delaybuf_45`` to ``_50``) ahead
  of the tree of ungated registers to balance it against the clock gates'
  branches, and those registers, the port registers among them, came about
  30 ps after the mean of every flop at the slow corner. Input ports have
  -25 ps of hold budget against that mean, so each input needed 65 to 90 ps
  of hold delay at the fast corner. The cts stage now removes such buffers
  while the registers are more than half a buffer late
  (``FLOW-CLOCK register tree at 432.9 ps, every flop at 402.2 ps``, one
  buffer removed, then 410.0 against 397.1 ps).
- Trials of the tree builder's options, measured at the slow corner on the
  same placement: with ``-no_insertion_delay`` the port registers came
  100 ps before the mean (237.1 against 337.7 ps), so the option was not
  taken.

Global route, slow corner, estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - One column (run 028)
     - Two rows, BUFx2 hold (trial)
     - Two rows, this build
   * - Bank read into the taps, placement
     - not recorded
     - +21.8 ps
     - +53.1 ps
   * - Setup after the tree
     - -5.5 ps
     - -2.1 ps
     - -3.8 ps
   * - Overflows
     - 0
     - 0
     - 0
   * - Setup at global route
     - -285.9 ps
     - -137.6 ps (input hold chains)
     - -8.2 ps
   * - Total negative slack at global route
     - -19,850 ps
     - -1,189.5 ps
     - -26.6 ps
   * - Hold at global route
     - not recorded
     - +9.8 ps
     - +9.4 ps
   * - Bank read into the taps, global route
     - -285.9 ps
     - +3.1 ps
     - +28.6 ps

The same endpoints through the stages of this build (``scripts/stage_slack.py
build/fme_engine``), slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement
     - Tree
     - Global route
   * - ``u_satd.coefficient[2][44]``
     - +24.3
     - +28.2
     - -8.2
   * - ``u_satd.coefficient[4][58]``
     - +25.6
     - +22.7
     - -6.0
   * - ``u_satd.coefficient[3][119]``
     - -9.0
     - +32.3
     - -4.4
   * - ``u_source.write_data[22]``
     - n/a (over +63.9)
     - +15.1
     - -1.4

The worst setup paths at global route are now the cost unit's coefficient
registers, 8 ps short, against 286 ps short in the bank channel before. The
die came out one sizing step smaller, 103.40 x 206.82 um, because the
synthesis that keeps the RTL's register names (commit 0d6ca91) maps to
9,341 um2 of cells where run 029's netlist had 9,403.

Not checked here: the ``-balance_levels`` trial with the removal of delay buffers was measured
in a session of its own, not through the whole stage. The detailed route
and sign-off of this build are in the next run.
