Bittern-FME release 1.0
=======================

These notes describe version 1.0 of Bittern-FME at commit e2cb467, as the
release run (run 041) built and judged it from a clean checkout with an
empty ``build/``. Later commits on ``main`` change the documents and the
top's ECO stage; the notes name each of them where it matters (`After the
release run`_).

The unit is **not signed off**. ``signoff run --release`` passes the engine
(SIGNOFF PASS ``fme_engine``, 29 checks) and fails the top on setup (-10.8 ps at SS, 2 endpoints) and the slew at 12 pins; its other 28 checks pass.
Only SIGNOFF PASS from ``signoff``, the machine's sign-off command, counts
as signed off.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of the unit, one module per file, and the SRAMs' behavioural
       models
     - ``rtl/``, ``rtl/macros/``
   * - Unit testbench, bit-exact against the reference model, with its
       bench inputs and their generator
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints of each level in ``func``, ``shift`` and ``bist``
     - ``constraints/``
   * - The flow from synthesis to GDS, with content stamps for every stage
     - ``flow/``, ``Makefile``
   * - Hand-off views of each level: GDS, final netlist with and without
       supply pins, LEF, Liberty at three corners with the arcs of every
       mode, SPEF, and the SDC of each mode (the GDS and SPEF are written
       by ``make handoff-views`` and listed by sha256)
     - ``handoff/fme_engine/``, ``handoff/fme_top/``,
       ``handoff/README.md``
   * - Scan chain definitions of the engine, the top and the unit (133
       chains), traced from the final netlists
     - ``handoff/*.scan.txt``, ``doc/scan.rst``
   * - Memory BIST access sequence through the TAP, in one machine-readable
       file that the document and the gate-level test read
     - ``doc/bist.rst``, ``tests/gate/``
   * - Integration notes: outline, pins and budgets, clocks, resets, power
       and bumps, corners, scan and BIST access, open items
     - ``doc/integration.rst``
   * - Sign-off configurations, coverage exclusions, the top's bumps and the
       pending list
     - ``signoff/``
   * - Run records
     - ``runs/``

Figures of the release run
--------------------------

Each figure is from run 041 at commit e2cb467 unless the row says
otherwise; ``runs/041-release-1.0.rst`` has the tool's lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release run
   * - ``signoff run --release``, engine
     - SIGNOFF PASS
     - SIGNOFF PASS ``fme_engine``, 29 checks; every stage and view equal
       to run 039's
   * - ``signoff run --release``, top
     - SIGNOFF PASS
     - SIGNOFF FAIL ``fme_top``: 28 passed; failed: slack, electrical
   * - Setup, every mode and corner
     - no negative slack
     - engine +0.6 ps; top -10.8 ps at SS in func and bist (2 endpoints)
   * - Hold, every mode and corner
     - no negative slack
     - engine +10.0 ps; top +5.9 ps, shift included
   * - Slew, capacitance, fanout
     - within the limits
     - engine passes; top 12 pins over at SS, worst 514.3 ps against 320
   * - Routing, DRC, LVS
     - no violation
     - both levels pass
   * - Static IR drop (signoff)
     - engine 0.6%, top 1.8%
     - both pass; top 1.47% on VDD and 1.32% on VSS
   * - Power on the workload (signoff)
     - reported
     - engine 94.8 mW, unit 433.7 mW
   * - Cycles a block at 2:1
     - at most 144
     - 137.2
   * - Bench runs, gate-level runs, coverage, mutants
     - all pass, at least 90%, the specification's counts
     - pass at both levels (24 of 24 gate-level runs each, 100% lines and
       branches)
   * - Die
     - engine at most 21,800 um², top at most 123,500 um²
     - engine 103.40 x 206.82 um (21,385 um²), top 288.96 x 419.85 um
       (121,320 um²)
   * - Own checks: SLVT share, plain channels, scan shift (133 chains),
       reset, memory BIST through the TAP
     - as in the README
     - pass (SLVT 17.99% of the unit; channels 4.00 um; 49,069 scan
       elements)
   * - Own check: unit IR drop at 1.25 times the heavier load
     - 3% per rail
     - passes: 2.03% on VDD, 1.68% on VSS
   * - Own checks: flat timing, clock slew at every pin, port skew
     - no negative slack, 60 ps, 25 ps
     - fail: setup -92.3 ps and shift hold -0.3 ps flat; 2,535 clock pins
       over 60 ps; spreads of 48.6 to 150.3 ps


Open items
----------

Each item stood in ``signoff/pending`` of the release commit with its
figure, its cause and the attempts so far.

- ``fme_top:slack``: setup -10.8 ps at SS, 2 endpoints in the request
  key's fanout into the cache's tags.
- ``fme_top:electrical``: slew at 12 pins; ten on nets named like a buffer
  on them, whose wires no ECO round timed (STA-1652). Closed after the
  release by 6e3efc9 (run 042, a trial; see below).
- ``own_flat_timing``, ``own_clock_slew``, ``own_port_skew``: the own checks
  of flat timing, clock slew at every clock pin and port skew across the
  spine edge.
- ``descent_loop``: the descent loop takes 19 cycles at 2:1 against the
  plan's 14 (15 cycles to the cost and 4 in control and issue): the last
  intermediate row feeds only output row 7, and the vertical filter needs
  four issue cycles for its eight outputs. The block budget still holds
  (141 against 144 cycles a block; 137.2 on the workload).
- Two top mutants and four engine mutants survive (``runs/021-mutants.rst``
  gives the reasons).
- The release run judged no lock: its clean checkout stood where the
  locked limits are not, so ``signoff``'s lock check had nothing to compare
  (N/A). ``signoff lock`` in the project's own checkout passes (LOCK PASS).


After the release run
---------------------

- c6fc668: ``make signoff`` runs the engine's signoff alone before the
  top's. In the release run the two ran side by side, and the top's levels
  check and its power found no finished engine run; the top was judged
  again on the same build once the engine's run had ended (run 041).
- 6e3efc9: the top's ECO renames, in each round, every net named like an
  instance, and splits the scan trees in the first round only. On the
  release's routed database (run 042, a trial) signoff's electrical check
  passes in every mode and corner, and setup reads -26.6 ps (4 endpoints)
  on the release's worst path. ``main`` keeps it; a ``make top`` from it
  gives the trial's top, not the release's.
- The documents, ``signoff/pending`` and ``runs/signoff.csv`` (the top's
  figures recorded from the release build, ``signoff run --only
  slack,power --record``).

Reproducing the release run
---------------------------

From a clean clone, with the tools of the README on the path::

    SIGNOFF_RELEASE=1 make signoff

builds both levels side by side, judges each by the release bars, and runs
the own checks. It took about 4 hours 50 minutes from the clone: 3 hours of layout, both levels side by side, and 1 hour 46 minutes of judging (09:26 to 11:12 UTC) in run 041 on the 15 cores of this
machine. ``make ci`` is the short test of every commit.
