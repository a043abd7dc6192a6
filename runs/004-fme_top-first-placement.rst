004: first synthesis and placement of the top
=============================================

The top RTL was taken from the working tree before its first commit and
synthesized with the engine as a black box. Synthesis gave 85,857 cells, of
which 16,439 are flops and 12 are clock gates. The plan allows about 16,000
instances for the top's own logic.

Sixteen chains of at most 400 flops hold 6,400 flops, so the committed flow
stops this design at the scan stitch, as it must. It did so again with a later
top RTL and the views of engine run 005 (``make top``)::

    FLOW-ERROR: 13568 scan flops need chains of 848, over the limit of 400

To see the rest of the flow, the limit was raised to 1,100 in a copy of the
flow under the build folder, and floorplan and placement ran on the views of
engine run 003 (103.94 x 207.90 um). The figures below come from that copy,
not from the committed settings.

The die follows the engine: 2 x 103.94 + 74 um wide plus the core margins, and
2 x 207.90 + 4 um tall, which gives 298.08 x 450.09 um. The spine's free area
left the top's cells at 44.0% at the start. Chains came out at 1,027 and 1,028
flops with 6 lockup latches, after the stitch was changed to keep each clock
tree's flops together within a strip (the first attempt, which ordered by
location alone, needed 550).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 004
   * - Cells at synthesis
     - about 16,000
     - 85,857
   * - Flops
     - at most 6,400 (16 chains of 400)
     - 16,439
   * - Placed instances
     - about 16,000
     - 97,750
   * - Die
     - 216 x 288 um
     - 298.08 x 450.09 um
   * - Utilization after placement
     - 54% at most at the start
     - 52.9%
   * - WNS, TNS (top's own paths)
     - 0
     - -463.7 ps, -134.2 ns
   * - Worst hold (ideal clocks)
     - positive
     - +12.2 ps

The worst paths run from ``u_dispatch.fill_start`` to the
``u_dispatch.fill_*`` registers, through about 1.2 ns of logic and wire. Paths
into and out of the engines were left out of the figures: the engine's
Liberty view was written from its placed database, whose clock pin drives
every flop without a tree (3,828 fF), so the view carries 4.7 ns of clock
insertion and its setup and hold figures are meaningless. The engine's views
must be written after its clock tree.

Stage times on 4 threads were 85 s for the floorplan and 220 s for placement
(49 s global placement, 1 s stitch, 32 s repair, 130 s setup repair, 5 s
detailed placement).

Not checked: the top's signoff ``--early`` run, the top's power grid on M8
and M9, and 946 registers that ``check_setup`` reports with more than one
clock in the functional mode, behind the scan clock muxes, which synthesis
turned into ``AO21`` gates.
