057: the top with the reset-pin gating, its port clocks and its drop laid out
=============================================================================

Both levels were built again from committed files into an empty
``build/``, eight threads each, as ``flow/common.tcl`` pins them. The
engine's RTL and flow are c80b2bc's; the top's are 94f1f0b's: the reset
pin gates ``cand_ready``, ``m_axi_arvalid`` and ``m_axi_rready`` alone
(6e3c0ce), an M5 strap pair lies 0.1 um inside each end of the spine's
rows (9edd3aa), and the first ECO round brings the port registers of
``clk`` within 20 ps of their mean clock arrival (94f1f0b). The top reads
the engine views in ``handoff/`` (run 056, c80b2bc).

Engine (``make engine``)
------------------------

The engine repeated run 056 at every stage: placement -3.3 ps (total
-14.5), -16.3 ps hold; tree -1.4 / +6.1 ps; global route -11.3 ps (total
-21.0), +10.0 ps hold, no overflow; detailed route 71 violations; ECO
rounds starting at -44.9, -98.8 and +1.2 ps; no flavour swap; final +1.2 /
+10.0 ps, 163,705 instances, SLVT 22.0%. Its views are byte for byte those
in ``handoff/`` (LEF, three Liberty files, three insertion files), so the
top's views and the engine that signoff judges agree. The detailed route
took 106 minutes beside the top's build (run 056: 51 minutes alone).

``signoff run signoff/fme_engine.toml`` (no ``--record``; its record check
holds the run to run 056's figures) at 94f1f0b:

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fme_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Top (``make top``)
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
   * - floorplan
     - 39.2% of the free area; M5 strap pairs at 105.616, 119.306,
       138.610, 150.032, 169.336 and 183.026 um; 1,171 pin slots at each
       spine end (1,197 before the pairs), 527 pins north, 808 south
   * - placement
     - -138.4 ps (total -2,312.1), +10.2 ps hold
   * - clock tree
     - -11.3 ps (total -24.3), +7.4 ps hold
   * - global route
     - +0.1 ps, -0.8 ps hold, no overflow (37 minutes)
   * - detailed route
     - 0 violations after 10 passes (97 minutes; 35,852 after the first)
   * - ECO round 1
     - from -64.7 ps setup, -7.1 ps hold; port registers of ``clk``
       -33.7 to +62.9 ps from their mean of 845.3 ps, -19.2 to +59.4 ps
       after two passes; 144 early registers put behind 17 buffers, the
       two late ones (``u_reset.u_core_sync.sync_stage1``, +59.4 ps, and
       ``u_dispatch.hold_source[188]``, +33.0 ps) moved up one buffer
       level; 967 cells added, 181 resized, 2,268 nets routed again
       (repair 44 minutes, routing 2 hours 2 minutes, 0 violations)
   * - ECO round 2
     - from -32.8 ps, +6.6 ps hold; 90 added, 73 resized, 335 nets
       routed again (repair 31 minutes, routing 62 minutes, 0
       violations)
   * - ECO round 3
     - from -0.8 ps, +10.0 ps hold; 2 added, 26 resized, 54 nets routed
       again (repair 21 minutes, routing 41 minutes, 0 violations)
   * - further rounds
     - none: the probe read +6.3 ps on ``5_eco``
   * - flavour stage
     - +6.3 ps setup, +9.7 ps hold; no endpoint under 2 ps and no pin over
       304 ps of slew, so no swap
   * - final
     - +6.3 ps setup (total 0), +9.7 ps hold, 214,532 instances (the four
       engines counted once each as a block), SLVT 14.2%
   * - GDS
     - written (38 s)

The session that started the run ended during the second round's routing.
The next session routed that round again from the repaired database that
the round had saved (``5_eco_2_pre``), with the environment that
``flow/eco_rounds.sh`` gives its routing step, and then ran ``make top``
with ``ECO_FIRST_ROUND=3``, which resumes the rounds from ``5_eco_2``.
No stage before the ECO stage ran again: their stamps held.

Probe on the first ECO round's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only clocks,crossings,power,ir`` on ``5_eco_1`` (a
configuration in the build that names that database, no GDS, and the
engines' power of run 056's signoff), ``-j 4``, while round 3 ran:

::

    PASS  crossings    14 of 14 items passed, 357 s
    PASS  power        5 of 5 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 2563 s
    PASS  clocks       27 of 27 items passed, 7057 s

The drop was 1.46% on VDD (10.2 mV) and 1.31% on VSS (9.19 mV), against
2.01% and 1.84% at 7f58a27; the port registers of ``clk`` spread 23.8 ps
at SS in func and bist (``u_axi_read.ar_tile_q[0]`` at 776.9 ps against a
mean of 800.6 ps), against 45.15 ps at 7f58a27, with none over the 44.4 ps
bar; ``rst_n`` reaches no register as data.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/fme_top.toml --record -j 8`` at 94f1f0b (this record,
the README and the pending list uncommitted), beside the own checks:

::

    PASS  crossings    14 of 14 items passed, 425 s
    PASS  slack        54 of 54 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1947 s
    PASS  clocks       27 of 27 items passed, 3739 s
    PASS  drc          3 of 3 items passed, 6412 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fme_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup is met by 6.3 ps (func and bist, SS:
``g_fill[2].u_fill.state[0]`` to ``u_dispatch.pick_reference[0]``) and hold
by 5.4 ps (shift, FF). The failed items of 7f58a27 now read:

- crossings, func and bist: pass; ``rst_n`` reaches no register of
  ``clk`` as data.
- record: 7,406 excepted endpoints, written to ``runs/signoff.csv`` with
  the run's other figures (7,404 in run 051's record, 10,908 at 7f58a27).
- ir: 1.4616% on VDD (10.2 mV at ``u_engine3``) and 1.3129% on VSS (9.19
  mV at ``u_engine0``), against 1.8% (2.0129% and 1.8434% at 7f58a27).
- clocks, port skew of ``clk`` at SS in func and bist: 23.2 ps
  (``u_axi_read.ar_tile_q[0]`` at 776.9 ps against a mean of 800.0 ps), 0
  of 988 over 44.4 ps (45.15 ps at 7f58a27).

Power on the workload is 432.7 mW (396.4 mW of it the macros' Liberty
figures), clock slew at the sinks 54.3 ps at TT, the worst slew 303.7 ps
(limit 320 ps), and the synthesized top 80,054 cells. The run took 1 hour
47 minutes.

Own checks of ``make signoff``
------------------------------

Run one after another with ``make`` at 94f1f0b on this run's build,
beside the top's signoff (each target's log in the build):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-slvt``
     - pass: engine 21.77%, top 15.48%, unit 20.31% (82,841 of 407,814)
       against 28%; its self-test failed its bad inputs as it must
   * - ``check-floorplan-final``
     - pass: 10 plain channels, 4.00 um the widest
   * - ``timing-self-tests``
     - pass
   * - ``check-flat-timing``
     - pass: setup +1.2 ps (func and bist, slow), hold +5.4 ps (shift,
       fast), no endpoint below zero in any mode or corner (48 minutes)
   * - ``check-clock-slew``
     - **fail**, 12 failures: ``clkbuf_1_0_0_clk_regs/A`` at 107.7 ps
       (slow) and 96.6 ps (fast), ``clkbuf_1_1_0_clk_regs/A`` at 93.2 and
       80.2 ps, in each mode; no engine pin over 60 ps (59.1 ps). Listed
       in ``signoff/pending`` after three attempts (run 051: 9 failures,
       84.8 ps)
   * - ``check-port-skew``
     - **fail**, 24 failures: 68.5 to 176.9 ps across the engines' spine
       edges against 25 ps, from the result gate's clock pin to the
       spine's valid registers. Listed in ``signoff/pending`` after three
       attempts (run 051: 56.4 to 169.5 ps)
   * - ``check-scan-in-fanout``
     - pass: 133 scan inputs, 133 endpoints in func and bist at both
       corners; shift fails with the enable free, as it must
   * - ``scan-handoff``
     - pass; the chain lists in ``handoff/`` written again
   * - ``gate-selftest``
     - pass (39 minutes)
   * - ``gate-scan``
     - pass: 133 chains, 49,068 elements, with the resets high and low
   * - ``gate-reset``
     - pass: 5,039 samples, none unknown or wrong
   * - ``gate-bist``
     - pass: done after 2,578 clk cycles (59 tck), with the TAP reset by
       ``trst_n`` and by Test-Logic-Reset in a second run
   * - ``check-ir``
     - pass: func 1.25% on VDD (7.89 mV) and 1.51% on VSS (9.49 mV) at
       1.25 times the load, from the bumps to each cell; shift 0.18% and
       0.28% (an estimated load); its self-test rejected every bad input
       (40 minutes, after both signoff runs)


Hand-off views
--------------

The hand-off views of both levels were written from this run's final
databases by the Makefile's hand-off rules (``make`` on the files of
``handoff/fme_engine/`` and ``handoff/fme_top/``, one corner a session),
then ``make model-spread MODEL_SPREAD_RUN=057`` measured their spread, and
``make handoff-views HANDOFF_RUN=057`` wrote ``handoff/README.md`` with the
reports of both signoff runs. The engine's models: earliest paths at 95.1%
(slow), 95.3% (typical) and 95.6% (fast) of their arcs, lowest at
``src_ready``, and 50 scan-only arcs, 24 of them not removed by case
analysis. The top's models: earliest paths at 63.4% (slow), 63.2%
(typical) and 63.0% (fast) of their arcs, lowest at ``reg_ack`` from
``reg_clk``, up to 166.8 ps sooner (at ``reg_ack`` from ``clk``), and 450
scan-only arcs, 296 of them not removed by case analysis. The chain lists
(``make scan-handoff``) were traced again from the final netlists.

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty ``HOME``, at 94f1f0b (beside
the top's last ECO round) and at 5a4f4e1 (this run's views and figures): 9
steps passed, none failed, each time (model, engine-function,
top-function, engine-place, engine-early, top-synth, top-early,
floorplan-check, bist-doc).

Not run or not done
-------------------

- ``signoff run --release`` on either level: the release bars were last
  run on run 051's build.
- ``signoff run --record`` on the engine: its record check passed against
  run 056's figures, which this run repeated.
- The pin x ranges of each interface in the integration notes were not
  measured again on this floorplan.
- The two first-level register-tree nodes that fail ``check-clock-slew``
  were not looked into; the item stays pending after its three attempts.
- ``optimize_mirroring`` is still in the engine's placement stage; this
  run's engine happened to repeat run 056's views.
