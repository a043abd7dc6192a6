001: first synthesis and placement of the engine
================================================

The engine RTL was taken from the working tree before its first commit and
run through synthesis, floorplan and placement with ``make engine``
(``LANES`` = 4). Timing is at the slow corner with ideal clocks, scan flops,
clock gates, 5% OCV, 10% on the macros and 27 ps of setup uncertainty.

Synthesis gave 91,217 cells, of which 8,976 are flops and 76 are clock gates.
The plan allows about 26,000 placed instances for an engine, so the engine is
3.5 times its budget. The floorplan stage counts the cells with their scan
flops and found that they need 184.6% of the free area of a 71 x 142 um die::

    FLOW-SIZE cells 11512 um2, macros 2608 um2, free 6234 um2 in 71.00 x 142.00 um: 184.6%
    FLOW-SIZE die grown to 113.12 x 226.26 um for 53.6% utilization

The flow therefore grew the die at 2:1 to 113.12 x 226.26 um, which in turn
grows the unit's die to about 300 x 455 um. No value of ``LANES`` from 3 to 6
can bring the engine near 26,000 instances, because the filter lanes are a
small part of it. The cells must come out of the RTL before the plan's
floorplan can be used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 001
   * - Cells at synthesis
     - about 26,000
     - 91,217
   * - Flops
     - at most 9,600 (24 chains of 400)
     - 8,976 (chains of 374)
   * - Placed instances
     - about 26,000
     - 96,430
   * - Die
     - 71 x 142 um
     - 113.12 x 226.26 um
   * - Utilization after placement
     - 54% at the start
     - 54.7%
   * - SLVT share
     - at most 28%
     - 28.6%
   * - WNS, TNS
     - 0
     - -5.8 ps, -16.6 ps
   * - Bank read slack
     - positive
     - +8.8 ps

The worst paths run from ``u_satd.difference_first`` to the
``u_satd.coefficient`` registers. The bank read, from
``u_window.g_bank[6].u_bank.u_macro`` (240 ps of derated access) through the
rotation into ``u_rotate.tap_sample[127]``, met with 8.8 ps to spare after a
bank output buffer drove nine loads with a 203 ps slew.

Stage times on 8 threads were 113 s for synthesis, 68 s for the floorplan and
205 s for placement, so the engine's CI path took under 7 minutes.

Not checked: hold with a clock tree, the fast corner, routing, and the
``signoff --early`` run, which needs the engine's sign-off configuration. The
SLVT share is over its limit by 0.6 points at this stage.
