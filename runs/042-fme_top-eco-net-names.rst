042: top ECO with nets renamed in each round (trial on run 041's route)
=======================================================================

Run 041's top ended with 12 slew misses, ten of them on nets named like a
buffer on them: the nets into the scan tree split's buffers, whose driver's
net keeps the driver's name, and the nets into the scan-out port buffers.
In the SPEF that each ECO round extracts, a node of such a net
(``scan_en_tree_0_163297_split12824:77``) reads as a pin of that instance,
STA-1652 in the round's log, and the net is timed without its wire; only the
final stage renames such nets before its own extraction.

Commit 6e3efc9 changes the top's own ECO repairs
(``flow/fme_top/route_eco_fixes.tcl``): each round renames every net that
shares its name with an instance, as the final stage does, and the scan
tree split runs in the first round only, so that no round draws new long
wires that no later round times.

The trial ran ``flow/eco_rounds.sh`` and ``flow/final.tcl`` on run 041's
routed database (``5_route.odb``, the same input as the release's ECO
stage), 8 threads, in a scratch folder, and then ``signoff run
signoff/fme_top.toml --only electrical,slack`` on its final database, with
the engine's release run in ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - Round
     - Run 041 (release)
     - This trial
   * - 1: before
     - -81.6 / -17.7 ps
     - -81.6 / -17.7 ps (1,075 nets renamed; otherwise the same round)
   * - 2: before
     - -75.3 / -12.3 ps, 13 repeaters for 30 pins
     - -75.3 / -12.3 ps, 26 repeaters for 43 pins, no split
   * - 3: before
     - -9.0 / +9.5 ps, 6 repeaters
     - -11.9 / +9.9 ps, 7 repeaters
   * - Final report
     - -10.8 / +10.0 ps
     - -26.6 / +9.9 ps

signoff on the trial's final database::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row
            fme_top:electrical: remove the row
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.026592 ns, u_cache.request_key[13]
            to u_cache.tile_key[52][13]; 4 of 29274 endpoints miss, by
            0.04255 ns in all

Every slew, capacitance and fanout item passes, in every mode and corner;
the one failure is the pending row, which the commit after this record
removes. Setup is 15.8 ps worse than the release's on the same path: the
request key's buffer tree (``_096531_``, a BUFx3, at 133.9 ps against
100.4) drives more wire, and the third round's setup repair did not reach
it. Hold is met. Only these two checks ran on the trial; the rest of
signoff did not.

``main`` keeps 6e3efc9: a ``make top`` from it gives this trial's top. The
release 1.0 (commit e2cb467, run 041) does not contain it.
