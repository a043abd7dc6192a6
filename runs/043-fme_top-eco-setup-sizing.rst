043: top ECO with setup sizing on extracted wires; the top passes signoff
=========================================================================

Run 042 left the top at -26.6 ps of setup (4 endpoints) in the request
key's buffer tree into ``u_cache.tile_key``. Its third ECO round had seen
the path at -4.8 ps, and the round's ``repair_timing`` took the request
key's inverter ``_096528_`` and buffer ``_096531_`` from the SL to the L
flavour and a size up, judged the path met (+0.4 ps), and the final report
read -26.6 ps. On a routed database the round's repairs read every changed
net by wire-load models (EST-0027 in each round's log), so a resized cell is
judged without the wire that it drives.

A cell swapped for another of the same function keeps its pins, and with
them its nets' parasitics from the SPEF: in a session of its own on run
042's final (``openroad``, slow corner, its SPEF), ``replace_cell`` of the
tree's second buffer ``_096529_`` (BUFx2, 35.7 fF, 204 ps of slew) by a
BUFx6f took the path from -26.6 to +22.4 ps, and the wires stayed annotated
(``report_parasitic_annotation``: 2 unannotated drivers before and after).

Change (commit 83fee48, ``flow/fme_top/route_eco_fixes.tcl``)
--------------------------------------------------------------

- The round's func-mode session sizes: each endpoint under 20 ps, worst
  first (100 a pass, two passes), has the combinational cells of its worst
  path tried at every drive and flavour of their function, one cell at a
  time. A change is kept when it raises the endpoint's slack by 0.5 ps or
  more, the design's worst setup slack does not fall, the worst slack
  through each driver of the cell's inputs does not fall below its value
  before or the endpoint's new slack, and worst hold stays at the flow's
  10 ps margin or its value before. The round applies the list before its
  other repairs.
- Engine inputs above 100 ps of slew get repeaters as the slew misses do.
  The engine was signed off with a BUFx4 driving each input; on run 042's
  final, 52 engine inputs were above 100 ps, all of them ``scan_in`` pins at
  the end of wires from the die's edge, the cause of the own flat timing
  check's -92.3 ps in run 041.

The run: ``make top`` on a copy of the release build (run 041, whose stamps
up to the detailed route match this commit), 8 threads; only the ECO
stage, the final stage and the GDS ran. Then ``signoff run
signoff/fme_top.toml --record -j 7`` on its final database, with the
release run of the engine (run 041, the same engine database) in
``build/signoff/fme_engine``; ``make signoff`` was not used, since its
engine sign-off would have repeated run 041 on the same database.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup / hold)
     - Sizing session (cells, session's worst setup after)
     - Round's changes
     - Nets routed again
   * - 1
     - -81.6 / -17.7 ps
     - 324 cells, -15.2 ps (2 passes of 100 endpoints)
     - 226 repeaters (614 pins), 591 shift hold cells, 8 scan tree splits
     - 2,952
   * - 2
     - -141.6 / -3.0 ps
     - 194 cells, -33.4 ps
     - 34 repeaters, 28 shift hold cells
     - 762
   * - 3
     - -9.9 / +9.8 ps
     - 44 cells, +11.9 ps
     - 5 repeaters, 4 shift hold cells
     - 152
   * - Final report (both corners)
     - +6.8 / +10.0 ps
     -
     -
     -

The router ended each round with 0 violations. The ECO stage took 7,756 s
(rounds of 55, 48 and 24 minutes).

A weakness found in this run: a new drive moves the cell's pins, and the
round routes its nets again. Round 1 took ``wire1649`` from BUFx4f to
BUFx12f (judged -6.0 to -0.3 ps on its endpoint), and its output net,
12.75 fF in the routed database, came back at 37.8 fF; the path into
``g_fill[0].u_fill.win_data[12]`` read -141.6 ps at the start of round 2.
Rounds 2 and 3 recovered it. Run 044 tries the kit's flavours first, which
keep the layout and so the wires.

signoff
-------

``SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, faults,
record`` (63 minutes, beside other runs). Figures from its report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func and bist, SS
     - +6.8 ps, ``u_cache.read_data[193]`` to
       ``g_fill[0].u_fill.win_data[25]``
   * - setup, func, TT and FF
     - +115.3 and +159.8 ps
   * - setup, shift, SS
     - +409.9 ps
   * - hold, worst
     - +5.0 ps, shift, FF, ``u_mbist.status_fail[38]`` to
       ``u_tap.data_shift[39]``
   * - hold, func and bist
     - +23.0 (SS), +15.7 (TT), +10.0 ps (FF)
   * - electrical
     - 19 of 19 items
   * - IR drop (bumps as sources)
     - 1.47% on VDD at ``u_engine3``, 1.33% on VSS at ``u_engine0``,
       against 1.8%
   * - power, workload at TT
     - 433.7 mW (400.1 mW the macros' Liberty figures)
   * - routing, DRC, LVS, gatesim, clocks, crossings, levels, mutants
     - pass (gatesim 24 of 24)

A second run on the same database with the release bars, ``signoff run
signoff/fme_top.toml --release -j 6 --out build/signoff/fme_top_release``
(beside the own checks, 70 minutes), ended in ``SIGNOFF PASS fme_top: 31
passed; not applicable: frozen, antenna, faults``; its record check held
the figures to those that the first run wrote to ``runs/signoff.csv``
(16 of 16 items).

The request key path into ``u_cache.tile_key[52][13]``, -26.6 ps in run
042, is no longer among the worst; its cells ``_096528_`` and ``_096529_``
were sized in round 1.

Own checks on this final
------------------------

Run through ``make`` one by one on this final (the engine of run 041), after
signoff: see the README's table and ``signoff/pending`` for the figures.
