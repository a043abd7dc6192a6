041: release run of version 1.0 from a clean checkout
=====================================================

The release run of version 1.0 (commit e2cb467). A clean clone of ``main``
in a folder of its own, with a new and empty ``build/``, built both levels
and ran ``SIGNOFF_RELEASE=1 make signoff``: signoff with the release bars
(``signoff run --release``) at both levels, and every own check.

How it ran
----------

- 06:25 UTC: clone at 2284e88; ``make engine`` from synthesis (8 threads).
- 07:00: the clone fast-forwarded to 0c24b71, which adds only
  ``flow/fme_top/route_eco_fixes.tcl``, a file that no engine stage reads;
  ``make build/fme_top/final.def`` from synthesis beside the engine (8
  threads).
- 09:20: the clone fast-forwarded to e2cb467 (``scripts/signoff.sh`` and the
  README only; no stage reads either).
- 09:28: ``SIGNOFF_RELEASE=1 make signoff``. Its build step found every
  engine stage and every top stage through ``final`` up to date by their
  content stamps, merged the top's GDS, and went on to the signoff runs and
  the own checks.

So every stage of both levels ran once, from an empty ``build/``, on the
content of e2cb467. The top's stages took 2 hours 26 minutes and the
engine's 1 hour 41 minutes, views included, side by side on 16 threads of the machine's 15
cores.

The engine
----------

Every stage repeated run 039 to the figure: global route -6.0 ps, the
routed -58.0 ps, the ECO rounds -26.8 ps and +0.6 ps, final +0.6 ps setup
and +10.0 ps hold. Its views (LEF, Liberty at three corners, insertion
delays) came out byte for byte equal to the ones in ``handoff/``, which the
top was built against.

The top
-------

The changes since run 040 that this is the first routed build of:

- **The tree's engine alignment stops when its side changes** (5c4d4f1). In
  run 040 it took turns 16 times and added about 210 ps to both trees.
- **Repeaters on long wires from each mode's extracted slews**
  (``flow/fme_top/route_eco_fixes.tcl``). Each ECO round starts a func and a
  shift session on its input database and extracted wires, lists the pins
  within 5% of the slew limit, and puts a repeater halfway along each wire
  longer than 60 um to them; a clock net gets a clock buffer. The round's
  ``repair_design`` reads no estimated wires on a routed database
  (EST-0027): on run 040's final it found 3 misses where the extracted
  wires give 10, and left all 10.
- **Shift hold cells counted in a shift-mode session.** The shift session
  lists every flop input under the flow's 10 ps hold margin and counts,
  cell by cell, the HB4 delay cells that meet it; the round puts them at
  the scan inputs, and at a data input only where the functional path has
  the setup slack for them.
- **No gate cloning in the ECO's setup repair**: a clone in run 040 dragged
  its input wire 310 um (529 ps of slew).
- **Three ECO rounds**, as the engine.

Results through the stages (``FLOW-RESULT`` and the ECO's own lines, slow
corner, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Router
     - Time
   * - Placement
     - -1.2 (run 040: -1.2)
     - +10.0
     -
     - 3 min
   * - Tree
     - +1.4 (run 040: +3.1)
     - +9.8
     -
     - 9 min
   * - Global route (0 overflows)
     - -12.3 (run 040: -9.7)
     - -2.6
     -
     - 25 min, 15 of them hold repair
   * - Detailed route (at most 10 passes)
     - -81.6 on extracted wires (run 040: -69.4)
     - -17.7
     - 0 violations
     - 33 min
   * - ECO round 1: 184 repeaters, 588 shift hold cells at 568 scan inputs;
       1,056 cells added, 172 resized, 2,424 nets routed again
     - -75.3 after its route (run 040: -118.9)
     - -12.3
     - 0 violations
     - 26 min
   * - ECO round 2: 13 repeaters, 37 shift hold cells; 147 added, 59
       resized, 448 nets
     - -9.0 (run 040's final: -12.9)
     - +9.5
     - 0 violations
     - 22 min
   * - ECO round 3: 6 repeaters, 2 shift hold cells; 20 added, 6 resized,
       55 nets
     - -10.8 (final report)
     - +10.0
     - 0 violations
     - 22 min

The worst setup path of the final report runs from
``u_cache.request_key[13]`` through the request key's buffer tree (two
BUFx2 at 188 and 203 ps of slew) into ``u_cache.tile_key[52][13]``, whose
clock arrives 84 ps before the launch's; a second endpoint misses by
0.3 ps. The third round's repairs did not reach it.

Sign-off with the release bars
------------------------------

``make signoff`` ran the levels' signoff side by side with the own checks,
as ``scripts/signoff.sh`` then had it:

- ``fme_engine``: ``SIGNOFF PASS fme_engine: 29 passed; not applicable:
  lock, frozen, antenna, levels, faults`` in 18 minutes; its record check
  passed (every figure within 2% of run 039's row of ``runs/signoff.csv``).
- ``fme_top``: ``SIGNOFF FAIL fme_top (not signed off): 26 passed; failed:
  slack, electrical, levels, record``. Its levels check found no run of the
  engine's own on the engine's GDS (``fail fme_engine: no run of its own
  has judged this GDS``) and its power left out the engines (54.4 mW
  against 433.7), since the engine's run ran beside it and had not ended
  when the top read it. The record check failed on that power and on the
  hold slack, which moved from -85.0 to +5.9 ps.

``scripts/signoff.sh`` now runs the engine's signoff alone first (c6fc668).
On the same build, the top was then judged again:

- ``signoff run signoff/fme_top.toml --only slack,power --record``: power
  433.67 mW, setup -10.8 ps, hold +5.9 ps, written to ``runs/signoff.csv``
  (a release run compares with the record and may not write it).
- ``signoff run signoff/fme_top.toml --release``, with the engine's
  release run in ``build/signoff``: ``SIGNOFF FAIL fme_top (not signed off): 28 passed; failed: slack,
  electrical; not applicable: lock, frozen, antenna, faults``. Levels
  (the engine's own run on the same GDS and RTL) and record pass; the
  run took 70 minutes beside the other runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 040
     - Run 041
   * - Setup, func and bist, SS
     - -14.5 ps (11 endpoints, AXI read data inputs)
     - -10.8 ps (2 endpoints, 11.1 ps in all), ``u_cache.request_key[13]``
       into ``u_cache.tile_key[52][13]``
   * - Hold, every mode
     - -85.0 ps in shift at SS (34 endpoints)
     - met, +5.9 ps worst
   * - Slew at SS
     - 10 pins, worst 663.9 ps
     - 12 pins, worst 514.3 ps (``scan_en_tree_0_168302_split12830/A``)
   * - Routing, DRC, LVS, gatesim, clocks, crossings
     - pass
     - pass (the whole top run took 47 minutes beside the other runs)
   * - Static drop (signoff)
     - 1.47% VDD, 1.32% VSS
     - 1.47% VDD, 1.32% VSS

Of the 12 slew pins, ten lie on nets named like a buffer on them: the
nets into the scan tree split's buffers (the split names its buffer and
its new net alike, and the driver's net keeps the driver's name) and the
nets into the scan-out port buffers. In the SPEF that each ECO round
extracts, a node of such a net (``scan_en_tree_0_163297_split12824:77``)
reads as a pin of the instance, STA-1652 in the round's log, and the net
is timed without its wire. Only the final stage, which renames such nets
before its own extraction, showed them. The other two are a port
register's data input (348.7 ps) and a driver's output (343.6 ps); the
top's repeater pass takes input pins only.

Own checks
----------

The own checks of ``make signoff`` on this build: check-slvt (engine
19.45%, top 13.14%, unit 17.99%), check-floorplan-final (channels
4.00 um), timing-self-tests, scan-handoff, gate-selftest, gate-scan (133
chains, 49,069 elements, resets high and low), gate-reset and gate-bist
pass; check-ir passes (unit 2.03% on VDD and 1.68% on VSS at 1.25 times the functional load, from the bumps to each cell). check-flat-timing fails: setup -92.3 ps in func and bist
at slow (39 endpoints, ``scan_in`` into the engines' first scan flops
through the engines' own HB4 hold cells, the first at 279 ps of input slew
from the top's wire; run 040: -158.1 ps), hold -0.3 ps in shift at slow (1
endpoint, ``reg_wdata[5]`` into ``u_regs.x_scale[101]``; run 040:
-84.6 ps). check-clock-slew fails on 2,535 pins (worst 293.8 ps at the
top's engine clock delay buffer ``u_engine0_clock_delay_0/A``; the cache's
clock buffer, 354.0 ps in run 040, got a repeater), check-port-skew on
spreads of 48.6 to 150.3 ps against 25 ps. ``signoff/pending`` lists the
three.
