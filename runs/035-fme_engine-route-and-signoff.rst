035: engine with the bank rows, routed, ECO and sign-off
========================================================

``make engine`` from commit 781182b built the engine of run 033 through
the detailed route (12 passes, 38 minutes on 8 threads), which ended at 57
violations, 45 of them in one 5 um square at x 20 to 25 um, y 110 to
115 um, where pair 0's channel opens into the gap between the bank rows.
On the extracted route, setup stood at -45.7 ps and hold at +1.7 ps.

The ECO repaired 26 new and 93 resized cells and routed 279 nets again. Its
router stopped on the SE pin of ``u_rowbuf.g_entry[9].g_column[4].value[13]``
(DRT-1231, a pin without an access point) in the first pass. Retried in the
same session, the router started from its own half-written state: the
violations of the stopped pass were carried into the next (854 at 10%), and
the ECO ended at 2,362 violations over the whole die. A free site beside the
ECO's cells did not change the first stop. The ECO's router now runs in
sessions of its own (``flow/eco_route.sh``): each attempt reads
``5_eco_pre.odb``, takes the wires off the nets listed by earlier attempts,
and lists the net of the pin that stops it. Two nets were listed, and the
third attempt routed:

.. list-table::
   :header-rows: 1

   * - Pass of the ECO's router
     - Violations
   * - first
     - 2,587
   * - second
     - 275
   * - fourth
     - 67
   * - last (12)
     - 2

Both remaining violations are shorts of bank read-data nets on M2 and M3 at
(19.9, 113.5) and (22.5, 112.7) um, in the same square as before.

signoff's Yosys reading of the first final netlist stopped on a cell and a
wire of one name (``scan_en_delay_0``): the scan trees named each buffer and
its net alike. The final stage now renames such nets (636 of them), and the
views were written again.

Setup slack of the same endpoints by stage (``scripts/stage_slack.py
build/fme_engine``), slow corner, ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement
     - Tree
     - Global route
     - Final
   * - ``u_satd.coefficient[6][29]``
     - +43.6
     - +31.9
     - +7.6
     - -57.3
   * - ``u_satd.coefficient[5][14]``
     - +23.8
     - +18.9
     - +4.1
     - -42.3
   * - ``u_satd.coefficient[3][59]``
     - +7.6
     - +26.5
     - +2.0
     - -39.8
   * - ``u_satd.coefficient[0][73]``
     - +5.9
     - +23.1
     - +4.3
     - -34.5

These paths start at ``u_satd.difference_first``, which selects about 960
coefficient inputs through a buffer tree of eight levels, and they end on
registers behind a clock gate that are clocked 118 ps before the launching
register (311.2 against 429.6 ps). The paths lost 50 to 65 ps between global
route and the end. The bank read into the taps ends at -0.1 ps.

Final figures (``build/fme_engine/final.log`` and signoff):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - This run
   * - Die
     - 103.94 x 207.90 um
     - 103.40 x 206.82 um
   * - Router violations after the ECO
     - 96
     - 2
   * - Setup, func and bist, SS
     - -1,107.6 ps (358 endpoints)
     - -57.3 ps (24 endpoints)
   * - Hold, every mode and corner
     - -38.5 ps in shift
     - met
   * - Slew and capacitance
     - 806 and 7 misses
     - none
   * - LVS shorts
     - 12
     - 2
   * - Insertion delay, slow / typical / fast
     - 326.6 / 249.1 / 205.4 ps
     - 333.9 / 254.0 / 208.7 ps

Sign-off
--------

``signoff run signoff/fme_engine.toml --record`` on this build, every mode
and corner, took 14 minutes and ended::

    SIGNOFF FAIL fme_engine (not signed off): 21 passed; failed: rtl, ir,
    electrical, rebuilt; open: routing, lvs, slack, clocks

- ``rtl``, ``ir`` and ``electrical`` failed only on their pending rows,
  under which nothing failed any more: the register names now pair with the
  RTL, the static drop passes 0.6%, and no slew or capacitance miss is
  left. The rows are removed.
- ``rebuilt`` failed because the run started before the views of the
  renamed netlist were handed off; ``--only rebuilt`` afterwards passed.
- Open: setup -57.3 ps at SS in func and bist (24 endpoints), the two router
  shorts (``routing`` and ``lvs``), and clock slew 61.4 ps at TT at 4 of
  8,829 sinks.
- Passed among others: hold in every mode and corner (shift included),
  ``gatesim`` 24 of 24, ``drc``, ``power``, ``mutants``, ``equiv``,
  ``crossings``, ``coverage`` and the die-area goal (21,385 um2 against
  21,800).

Not done in this run: the cause of the cost unit's clock skew, the removal
of the two shorts, and the clock slew at TT are the next engine items.
