051: the third clock-tree attempt's top finished, signed off and brought to main
================================================================================

Run 050 left the top of the third clock-tree attempt in its ECO rounds on the
local branch ``clock-trees-3``. This run finished it, signed off both levels
of the branch, ran the project's own checks on its final netlists, and
brought the branch's flow, constraints and engine views to main (3075c7b),
where both levels were signed off again with ``--record``. The build that
main signed off is the branch's build, copied: the flow at 3075c7b finds
every stage of both levels up to date in it (``make engine top`` does
nothing), since its stage hashes read only file contents.

Top (8 threads, from the floorplan in run 050)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
     - Notes
   * - placement, tree, global and detailed route
     - as run 050
     - -1.2, -3.6 and -69.6 ps of setup; 0 router violations
   * - ECO rounds 1, 2, 3
     - -119.5, -84.9, -20.5 ps at each start
     - the func session sized 214, 101 and 25 cells; 2 hours 7 minutes
       with the routing of each round
   * - after the rounds
     - +7.1 / +10.0 ps
     - read by ``flow/eco_probe.tcl`` on the extracted wires
   * - further rounds (``flow/eco_more.sh``)
     - none
     - setup met, so the stage passed the rounds' output on (2 minutes)
   * - flavour stage
     - +7.1 / +10.0 ps
     - one swap for slew: ``u_cache.read_data[291]`` SDFHx1 L to SL,
       311.1 to 270.3 ps at its loads
   * - final
     - +7.1 / +10.0 ps
     - 214,421 instances, SLVT 12.2%

The engine's stages were run again by the same ``make top``, because the
flavour stage now reads ``5_eco_more`` at both levels: its further rounds
(none for the engine), extraction and flavour stage wrote the same two
swaps, and the engine's final DEF, Verilog and GDS came out byte for byte
equal (sha256 compared before and after).

Sign-off
--------

- Branch worktree, own ``--out``, ``-j 8``: ``fme_top`` passed 29 checks
  and failed ``record`` alone: the exception count (33 against 29), the
  excepted endpoints (7,404 against 6,952) and the new ``multicycles``
  figure differ from ``runs/signoff.csv``, as the scan inputs' multicycle
  path of 10437ed adds them. Setup +7.1 ps (SS, func and bist), hold
  +5.0 ps (SS, shift), DRC (no violation), LVS, gate-level runs 24 of 24,
  levels, IR drop 1.46% on VDD, clock slew at the sinks 43.7 ps (TT).
- Main at 3075c7b, ``signoff run --record`` (``-j 6``): ``fme_engine``
  SIGNOFF PASS, 29 checks (setup +1.6 ps, hold +10.0 ps); ``fme_top``
  SIGNOFF PASS, 30 checks (the same figures as the branch's run).
  ``runs/signoff.csv`` holds the recorded figures.
- The same build with the release bars at e7e739f (``signoff run
  --release``, ``-j 6``, each level in a folder of its own under the
  build cache): ``fme_engine`` SIGNOFF PASS, 30 checks; ``fme_top``
  SIGNOFF PASS, 31 checks (the record check passes against the figures
  written at 3075c7b).

Hand-off views
--------------

``make handoff-views`` on main's build first judged the top's netlist and
both levels' Liberty views up to date, since the branch's checkout had
written the old files after the build's (copied) dates; ``fme_top.v.gz``
was an older top's. They were removed and written again from the finals
(c0b3130), and the views' rule now reads a stamp of the checksums of its
inputs instead of their dates (e7e739f): its first run wrote every view
again byte for byte equal, a second run and a run after touching the
finals wrote none.

Own checks (branch worktree, on the signed-off layouts and parasitics)
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 047 (main before)
     - This run
   * - ``check-flat-timing``
     - setup -46.7 ps (30 endpoints), hold -2.6 ps (24 endpoints): fail
     - pass: setup +1.0 ps (func and bist, slow), hold +5.2 ps (shift,
       fast)
   * - ``check-clock-slew``
     - 57 failures, 101.1 ps worst
     - 9 failures (2 pins at slow and 1 at fast in each mode), 84.8 ps
       worst at ``clkbuf_10_592__f_clk_regs/A`` in the top's register
       tree, 64.1 ps at ``clkbuf_1_0_0_clk_regs/A``; inside the engines
       56.9 ps worst (no pin over 60 ps)
   * - ``check-port-skew``
     - 55.5 to 101.6 ps
     - 56.4 to 169.5 ps: worse. The latest register is
       ``spine_cand_valid[1]`` at 865.2 ps (slow), 61 ps after the next
       one; the earliest are still the result gates' clock pins (695.7 ps
       for ``u_engine1``)
   * - ``check-scan-in-fanout``
     - pass
     - pass: 133 scan inputs, 133 endpoints in func and bist at both
       corners, all at enable 0; shift fails with enable X, as it must
   * - ``scan-handoff``
     - pass
     - pass: 133 chains, 49,048 scan flops, 21 lockup latches, no chain
       differs from the stitch lists
   * - ``check-slvt``
     - pass
     - pass: engine 19.40%, top 13.39%, unit 18.02%
   * - ``check-ir``
     - 2.06% / 1.71%
     - see the README's table

The flat timing's two misses of run 047 are gone: the scan inputs' setup
paths into the engines now have the second period that their function
allows (``check-scan-in-fanout`` is the proof), and the ECO rounds and the
flavour stage repaired hold with the engines' model arcs timed 7% early, so
the result outputs into the spine's result registers, which the model
alone read 12.6 ps better than flat in run 049, now meet hold flat.

Not done
--------

- The two register-tree pins over 60 ps: ``clkbuf_10_592__f_clk_regs/A``
  (84.8 ps at slow, 78.2 ps at fast) hangs 32.7 um from its BUFx16f
  driver, whose three other loads lie within 8 um, under the 40 um at
  which the tree splits a node; its net carries 26.9 fF in the
  signed-off parasitics (slow), and the wire's route was not examined.
  ``clkbuf_1_0_0_clk_regs/A`` (64.1 ps at slow), a first-level node of the
  register tree, was not traced.
- ``spine_cand_valid[1]``, 61 ps behind the other port registers of its
  engine, was not traced; port skew has its third attempt in run 052.
- The duplicate-code finder lists three repeats that the merge brought:
  ``flow/eco_more.sh`` repeats the step and round code of
  ``flow/eco_rounds.sh``; ``repeat_clock_port_wire`` repeats the centre
  loop of ``repeat_clock_wire`` in ``flow/macro_clocks.tcl``; and
  ``flow/eco_probe.tcl`` loads its session as
  ``flow/fme_top/route_eco_fixes.tcl`` does. Not refactored: each change
  would alter the inputs of the signed-off stages (the tree or the ECO
  rounds of both levels) and rerun them.
