054: the engine rebuilt and signed off, the top on the reset-pin gating started
===============================================================================

In this run the rst_n pin gates ``cand_ready``,
``m_axi_arvalid`` and ``m_axi_rready`` (650e1e5), which changes the top's
logic, so the top must be laid out again. The build cache of the earlier
runs was gone, so ``build/`` pointed at an empty folder and both levels were
built from committed files, eight threads each as the Makefile pins them.
The engine's RTL is the same as at 06ef4ae.

Engine (from the empty folder, at 06ef4ae)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 048 with run 050's flavour stage
     - Run 053
     - This run
   * - placement
     - -17.1 ps setup, -16.7 ps hold
     - the same
     - the same
   * - clock tree
     - -7.9 / +7.5 ps (total -22.8 ps)
     - -7.9 / +7.5 ps (total -17.9 ps)
     - -7.9 / +7.5 ps (total -22.8 ps)
   * - global route
     - -35.0 ps
     - -5.6 ps
     - -12.6 ps, no overflow
   * - detailed route
     - 3 violations
     - 2 violations
     - 12 violations (41 minutes)
   * - ECO rounds, at each start
     - -59.5, -121.0, -17.1 ps
     - -52.8, -116.5, -43.6 ps
     - -56.4, -122.4, then -0.4 ps after the third
   * - flavour stage
     - -0.1 -> +1.6 ps, 2 swaps
     - -1.8 -> +0.9 ps, 1 swap
     - 1 swap (``u_rowbuf`` entry 9 column 4 bit 11, 0.2 -> 24.5 ps),
       setup 1.6 ps, fast hold alone 9.9 ps
   * - final
     - +1.6 / +10.0 ps, 163,671 instances
     - +0.9 / +10.0 ps, 163,681 instances
     - +1.6 / +10.0 ps, 163,683 instances, SLVT 19.6%

So a third build from the same inputs gave a third engine. The stages up
to the tree repeated run 048's figures, and from the global route on each
run differs. The engine took about two and a half hours to its views,
because its rounds each routed for 15 minutes. Its views differ from the
committed ones again (insertion 405.3, 304.1 and 246.9 ps at slow, typical
and fast, against 406.6, 305.2 and 248.1 ps), and were handed off to
``handoff/`` by hand (the copy that ``make handoff`` makes).

Engine sign-off
---------------

``signoff run signoff/fme_engine.toml --record -j 6``, on this build with
the new views in ``handoff/`` (at 650e1e5, whose engine RTL is that of
06ef4ae):

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        54 of 54 items passed, 816 s
    SIGNOFF PASS fme_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is met by 1.6 ps and hold by 9.9 ps in every mode and corner.
``runs/signoff.csv`` holds the figures.

Top on the gated ports (at 650e1e5, not finished)
-------------------------------------------------

The top was started on the new views after the engine (``make top``, eight
threads). Placement ended at -80.1 ps of setup (run 051: -1.2 ps), the
clock tree at -1.0 ps setup and +1.6 ps hold (run 051: -3.6 and +2.2 ps).
The placed worst path was not read. When the session's work had to land,
the global route was running. The detailed route, the ECO rounds (about
two hours in runs 051 and 053), the flavour stage and the top's signoff
(about an hour) were not run. The top at 650e1e5 is therefore not
signed off. The signed-off top of run 051 is the layout of the RTL before
the gating.

The new paths are short. The pin and its three ports share the south end of
the spine only for ``cand_ready``. ``m_axi_arvalid`` and ``m_axi_rready``
lie at the north end, so the pin's net crosses the 420 um die to reach
their gates. Each path is held to 888 ps less the port's output delay by
the rst_n pin's maximum delay in the func constraints.

Engine netlist and checker code
-------------------------------

The change of the engine's timing assertions was not finished. A
partial change to the checker code of ``fme_engine`` was made and then taken
out, untested. It showed that any change to the engine's simulation
checks changes the synthesized engine. The checker's registers drive no
output and synthesis removes them, but ABC maps the rest differently. Each
case below was synthesized with the flow's script from a copy of the RTL
and compared with this run's ``1_synth.v``:

.. list-table::
   :header-rows: 1

   * - Change in the checker region of ``rtl/fme_engine.sv``
     - Netlist
   * - none (the same RTL in another folder)
     - byte for byte equal
   * - two comment lines added
     - byte for byte equal
   * - a bound changed and a guard of the bookkeeping changed
     - different (70,110 cells here, 69,191 there)
   * - only an assertion's bound and the condition around it changed
     - different

So item 2 needs the engine to be laid out again, or a synthesis that does
not see the checker code. Neither was done.

Not run or not done
-------------------

- The top's tree, routes, ECO rounds, flavour stage and signoff. The own
  checks of ``make signoff`` were not run on either level.
- The model spread check (``make model-spread``, e4ae810) on the final top.
- The change of the engine's timing checks (made after this run, at
  453705c) and the plan's descent-loop figures given once (b87f2c0).

Model spread on the engine
--------------------------

``make model-spread-fme_engine`` was run on this engine with the views
that its top reads (``build/fme_engine/views``, written by
``flow/abstract.tcl``), since the hand-off views in ``handoff/fme_engine/``
are still run 050's. It failed. Every corner has arcs later than the
engine's latest path to the same output (252 at fast, 504 at slow and
typical together). At fast these arcs are all about 5.4 ps late, and the
combinational ``scan_mode`` arcs are late as well. At slow they are up to
12.0 ps late (``bist_done``). The cause was not traced. The early side:

::

    model spread: fme_engine slow: 102 of 126 arcs timed, lowest ratio 0.9301 at clk rise -> cand_ready, largest margin 42.6 ps at clk rise -> cand_ready
    model spread: fme_engine typical: 102 of 126 arcs timed, lowest ratio 0.9348 at clk rise -> cand_ready, largest margin 29.0 ps at clk rise -> cand_ready
    model spread: fme_engine fast: 102 of 126 arcs timed, lowest ratio 0.9395 at clk rise -> cand_ready, largest margin 21.6 ps at clk rise -> src_ready
    model spread: FAIL fast: the model's fall arc clk rise -> src_ready is 5.4 ps later than the level's latest path (361.5 against 356.1 ps)

The earliest path comes 7% before the arc, against the 5% that run 046
read, so the hand-off documents now ask for a 7% early derate.
