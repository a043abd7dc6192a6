038: top rebuilt against the engine of run 037, routed, ECO and sign-off
======================================================================

``make top`` at commit 61584d3 rebuilt the top from synthesis with the pin
plan, the new grid and the scan trees of the second pass, against the engine
views that run 037 wrote before its ECO rounds. Two changes came from the
trial of run 036: repair may size the scan flops after the swap (every flop
was an SDFHx1, and the cache's tag compare started at one that drove 16.5 fF
at 168 ps of slew), and global route repairs setup to a 20 ps margin. The
layout stages took 2 hours on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Router
     - Time
   * - Placement
     - -1.2
     - +10.0
     -
     - 3 min
   * - Tree
     - -1.3
     - -8.8
     -
     - 14 min
   * - Global route (0 overflows)
     - -30.8 (run 036: -84.3)
     - -31.9
     -
     - 41 min, 31 of them hold repair
   * - Detailed route (10 passes)
     - -87.1 on extracted wires
     - -7.8
     - 0 violations
     - 32 min
   * - ECO (12 passes)
     - -176.9
     - -15.9
     - 0 violations
     - 29 min

The ECO added 2,998 cells, most of them hold buffers at the 15 ps margin
that run 037 set, and stepped down 105 hold cells; setup fell from -87.1 to
-176.9 ps. The worst paths run from the cache's read data into the fills'
window data, launched at 1,007.6 ps and captured at 810.6 ps, through five
wire buffers across the spine: the top's tree misses its balance on routed
wires. A trial that compared each flop's clock arrival on global-route
parasitics with the tree's estimate found them 87 ps later on average, with a
spread of 35 ps between flops; buffers every 50 um on the tree made it worse
(94 and 43 ps). The tree's balance on routed wires is the top's next item.

The top's ECO and its earlier stages used run 037's views from before its
ECO rounds; sign-off read the views handed off at the end of run 037 (same
LEF, Liberty changed by the ECO rounds).

Sign-off
--------

``signoff run signoff/fme_top.toml --record`` on this build, every mode and
corner. The figures are in ``signoff/pending`` and in the table below.
The run ended::

    SIGNOFF FAIL fme_top (not signed off): 17 passed; failed: size, rtl,
    crossings, macros, routing, ir, drc, lvs, constrained; open: slack,
    clocks, electrical, levels

``size``, ``rtl``, ``macros``, ``routing``, ``ir``, ``drc``, ``lvs`` and
``constrained`` failed only on their pending rows, under which nothing failed
any more, and the rows are removed. Static drop is 1.33% on VDD and 1.48% on
VSS against 1.8%, and gatesim runs 24 of 24.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 031
     - This run
   * - Setup, func and bist, SS
     - -1,851.8 ps (230 endpoints)
     - -176.9 ps (1,007 endpoints)
   * - Hold, func, FF
     - -1.8 ps
     - -15.9 ps (1 endpoint)
   * - Hold, shift, SS
     - -697.3 ps (1,843 endpoints)
     - -588.7 ps (185 endpoints, scan_in into u_tap.data_shift)
   * - Router violations and LVS shorts
     - 8,403 and 246
     - 0 and 0
   * - DRC markers of the kit's deck
     - 1,107
     - 0 on the 244 windows drawn
   * - Static drop
     - 2.07% on VDD
     - 1.33% on VDD, 1.48% on VSS
   * - Clock slew at the sinks, TT
     - 280.3 ps at 261 sinks
     - passes
   * - Slew at data pins, SS
     - 318 pins, worst 5.69 ns
     - 296 pins, worst 1.557 ns behind one shared tie cell

Still open: ``crossings`` fails on the scan stitch, which follows the
register port's reset synchronizer's first stage with a lockup latch;
``clocks`` on the tdo register, 764.1 ps from the mean in shift against
500 ps.

The own checks ran on the same netlists and databases afterwards:
check-slvt, check-floorplan-final, check-ir (unit 2.13% on VDD at 1.25 times
the functional load), gate-scan, gate-reset and gate-bist pass;
check-flat-timing, check-clock-slew and check-port-skew fail as
``signoff/pending`` lists. Of the self-tests, the cells, reset, BIST and
reorder ones pass; the cut self-test of gate-scan was stopped unrun, because
its own make call started to rebuild the top from the tree against the
engine's final views (it overwrote the top's ``4_cts.odb`` in the build
folder, not the final database).
