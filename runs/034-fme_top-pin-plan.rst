034: top, a pin plan over both spine ends (trial against the handed-off views)
=============================================================================

The top of run 030 took about 1,000 signal pins, the 512-bit ``cand_src``
among them, in the middle 40 um of the spine's 80 um south edge. 7,928 of
the router's 8,403 violations, the 1,107 DRC markers and the 246 LVS shorts
lay there, and the detailed route took 134 minutes for 11 passes. The pin
placer packed each region's pins at its centre at full track density.

The top's floorplan now places the pins itself from a pin plan
(``flow/fme_top/pin_plan.txt``): each bus takes a run of free slots of one
spine end in proportion to its pins, and the slots are every other track of
M5 and M7 clear of the straps over the whole 76 um of the end. The engines'
scan ports face their engines, and the AXI master and the register port go
north. A first plan split ``cand_src`` between the ends; its 512 hold
registers share one enable from ``cand_valid`` at the south end, and that
enable missed by 439 ps at placement, so the bus stays whole at the south
end.

.. list-table::
   :header-rows: 1

   * - End
     - Pins
     - Free slots at half the tracks
   * - North
     - 527
     - 1,089 (48%)
   * - South
     - 808
     - 1,089 (74%)

The trial ran floorplan to detailed route in a scratch folder, against the
engine views then in ``handoff/`` (the routed engine of run 028), with the
flow of commits 781182b and 33f1ded: the repair order of run 033, the scan
trees and stitch, and the scan clock leg. It is a trial of the pin plan, not
a build of the top: the engine views change with the engine of run 035.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027 / 030 (pins in 40 um)
     - Pin plan (trial)
   * - Overflows after global route
     - 59, at the south pin field
     - 0
   * - Busiest bin of the south pin field, route guides against tracks
     - 114%
     - 92%
   * - Router violations, first pass
     - not recorded
     - 38,451
   * - Router violations, last pass
     - 5,301 after 11 passes
     - 4 after 6 passes
   * - Detailed route time, 6 threads (trial) and 8 (run 030)
     - 134 minutes
     - 40 minutes
   * - Setup at global route, slow
     - -1,092.0 ps
     - -156.7 ps
   * - Hold at global route
     - +6.8 ps
     - -15.4 ps

The four remaining violations are a short at (162.9, 74.1) on M2, M3 and V2
and one M3 spacing at (147.4, 119.1), none at the pin fields.

The pin field maps below count the route guides' wire segments in 4 um bins
against the tracks of the busiest layer (``scripts/route_usage.tcl`` and
``scripts/congestion_map.py``; white is free, red is full). They are a
proxy: the global router itself reported no overflow in the trial.

- ``doc/images/fme_top_pin_field_run027.png``: south spine end of run 027,
  x 100 to 190 um, y 0 to 40 um.
- ``doc/images/fme_top_pin_field_run034.png``: the same window in this
  trial.

Setup at global route is not yet met. The worst paths run in the cache
fill (``g_fill[1].u_fill.lookup_address``), where an AND2x2 drives 51 fF at
a 415 ps slew after the hold repair's incremental legalization, and the
launching and capturing registers are 118 ps apart on the top's tree
(734.2 against 616.0 ps), which the block clock hookup delays to meet the
engines' insertion. That is the next item of the top, with the tree built
from the routed engine's insertion delays (run 035).
