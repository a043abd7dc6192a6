036: top, pin plan and new grid against the routed engine of run 035 (trial)
============================================================================

A second trial of the top in a scratch folder, floorplan to detailed route,
with the flow of commit 4d3a5c7 and the engine views written from the
engine of run 035 before its final netlist's nets were renamed (the views
differ from the handed-off ones only in ``scan_en``'s setup and hold arcs).
The engine is now 103.40 x 206.82 um, so the top is 288.96 x 419.85 um. The
top's grid is that of commit 33f1ded (M7 at 1.35 um over the engines, 2 um
M8 and M9 straps), which leaves 1,197 pin slots at each spine end: north 527
pins (44%), south 808 (68%).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, slow
     - TNS
     - Hold
   * - Placement
     - -7.9 ps
     - -22.7 ps
     - +10.0 ps
   * - After the tree
     - -16.2 ps
     - -354.7 ps
     - +9.6 ps
   * - Global route (overflow 0)
     - -84.3 ps
     - -991.6 ps
     - -26.1 ps

The detailed route (6 threads, 34 minutes) went 33,385, 5,732, 4,508, 98,
9, 9 and 0 violations in seven passes; run 030's took 134 minutes for 11
passes and ended at 5,301.

The worst paths at global route run in the cache's tag compare
(``u_cache.hit_vector``, ``u_cache.tile_key``), which met after the tree
(+23.2 ps at ``hit_vector[41]``) and missed by 84 ps once the hold repair on
global-route parasitics had legalized its buffers; hold itself stayed 26 ps
short there. The global-route stage took 59 minutes, most of it in the hold
repair. Not run: the ECO, the final stage and sign-off. The top's own build
(``make top``) starts from these views once they are handed off, which they
now are (commit fb2edc1).
