046: clock trees, second attempt (engine rebuilt and signed off outside main)
=============================================================================

The second attempt on the own clock-slew and port-skew checks. The engine
was rebuilt from its tree onwards and passed ``signoff``; the top was not
rebuilt in this session, so nothing of the change is on main. The change
stands on the local branch ``clock-trees-2``: b5e616e (the engine's flow),
90befdc (the top's tree and the engine's new views).

What run 045 left
-----------------

Run 045 repeated every clock wire over 40 um and split wide branch points
only where their estimated slew was over 50 ps. Its ECO diverged because
one branch of the register tree had gained a repeater that its neighbour had
not (``u_vfilt.pair[0]`` launched 60 ps after ``u_rowbuf.read_taps[25]``
captured, the same tree level on both sides).

A session on run 041's final engine compared the clock-pin slews on the
placement estimate (``set_wire_rc -clock -layer M5``) with those on the
extracted wires, at the slow corner: 142 pins over 60 ps and 116.9 ps worst
on the estimate, 143 pins and 125.6 ps on the extracted wires. The estimate
is close for the engine, so the misses come from the tree's structure, and
trials judged on the estimate at the tree stage carry over.

Change (engine, b5e616e)
------------------------

- The engine's 438 port registers (the registers in the fan-in of each
  output and the fan-out of each input, as ``check-port-skew`` traces them;
  all on the ungated tree) are taken off the clock before the tree builder
  and hung on a tree of their own (``flow/port_clocks.tcl``): a binary tree
  whose every node stands midway between its two children, 16 registers a
  leaf, tapped into the register tree's path at the deepest net from which
  they are not later than the mean of the other flops, then delayed a
  BUFx4 at a time while more than half a buffer early.
- Every node of the tree that drives more than 8 buffers is split in four,
  one buffer for each quarter of its loads, whatever its slew, so that each
  of its paths gains the same level (``split_wide_clock_nodes``).
- A clock net whose loads see more than 50 ps on the estimate gets a larger
  driver, a step at a time along BUFx4 to BUFx24 (``size_clock_drivers``).
- The macro clock buffers are reached through repeaters every 40 um, laid
  again at each move of ``attach_macro_clocks``.
- ``repair_clock_nets -max_wire_length 45`` (see the ECO's worst path below:
  this was a mistake, corrected for the top in 90befdc).
- ECO: a repair that stops on RSZ-0074 or on signal 11 runs again in a new
  session by sizing alone (``flow/eco_rounds.sh``); the engine puts a delay
  cell ahead of each ``scan_out`` port buffer (run 045's -12.0 ps of shift
  output hold).

Tree trials on run 041's placed engine
--------------------------------------

Four threads each, slow corner, estimated wires, measured by a session of
their own on each tree's database (clock pins of every buffer, gate and
register; port registers as above):

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 60 ps, worst
     - Flops, deviation
     - Port registers
   * - run 041
     - 144, 172.8 ps (``clock_macro_5/A``)
     - 23.8 ps
     - 378.4 to 412.0 ps
   * - port register tree
     - 139, 130.3 ps
     - 23.2 ps
     - 398.0 to 413.0 ps
   * - and wide nodes split, macro repeaters, wire limit 60 um
     - 6, 63.1 ps
     - 25.4 ps
     - 380.0 to 395.0 ps
   * - and drivers sized, wire limit 45 um (b5e616e)
     - 0, 55.0 ps
     - 29.9 ps
     - 409.0 to 423.6 ps
   * - default ``repair_clock_nets``, the port's wire repeated
     - 3, 80.8 ps (a leaf split buffer 105 um from its driver)
     - 22.5 ps
     - 403.6 to 418.6 ps
   * - and far leaf split buffers reached through repeaters (branch
       ``clock-trees-3``, c092732)
     - 1, 60.9 ps (``clkbuf_3_5_0_clk_regs/A``, on a 49 um first-level
       branch of the register tree)
     - 32.5 ps
     - 403.6 to 418.6 ps

The builder's own options were tried first and changed nothing or too
much: ``configure_cts_characterization -max_slew 45e-12`` and
``-branching_point_buffers_distance 10`` built the same 1,400 buffers as
without them; ``-distance_between_buffers`` 20 and 30 um built 1,850
buffers in 9 levels and put the register tree at 569 ps against 396 ps.
``-balance_levels`` is reported obsolete by this version of the builder
(CTS-0132).

Engine rebuild (b5e616e, 8 threads)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
     - Notes
   * - tree
     - -7.2 / +10.0 ps
     - port tree tapped at ``clk_regs`` and delayed by one BUFx4: 416.5 ps
       (411.3 to 425.9) against 407.8 ps for the other flops
   * - global route
     - -6.2 / +5.8 ps
     - run 045: -13.8 / +5.5 ps
   * - detailed route
     - -51.6 / +5.0 ps
     - 1 router violation
   * - ECO round 1, 2, 3
     - -51.6, -65.6, +1.3 ps at each start
     - 725, 153 and 4 nets routed again
   * - final
     - +1.3 / +10.0 ps
     - insertion 390.4 / 292.4 / 237.0 ps (slow, typical, fast) against
       345.7 / 263.1 / 216.1 ps in run 041

Round 2's worst path started at ``u_vfilt.pair[1]`` on the register tree's
branch ``clknet_1_1_0_clk_regs``, where ``repair_clock_nets
-max_wire_length 45`` had put a buffer (``max_length1709``, 31.7 ps) that
the symmetric branch ``clknet_1_0_0_clk_regs`` did not get; it was captured
on that branch 32 ps earlier. The repair added 25 buffers over the tree
(none with the default, as in run 041). Round 2 repaired the path and round
3 started at +1.3 ps. The top's tree (90befdc) keeps the default and
repeats only the clock port's wire.

``signoff run signoff/fme_engine.toml`` on the rebuild (own ``--out``):
28 checks pass, among them slack (+1.3 ps setup, +10.0 ps hold), clocks,
electrical, routing, DRC, LVS, IR and gatesim 24/24; ``rebuilt`` failed
because the hand-off views had not yet been copied, and passed alone
(``--only rebuilt``) once ``make handoff`` had copied them. ``lock`` was
not applicable there, since the worktree stands away from the locked
limits. A second full run with the views in ``handoff/`` (own ``--out``):
SIGNOFF PASS fme_engine, 29 checks; not applicable: lock, frozen, antenna,
levels, faults.

Own measurements on the final engine, engine alone (a session on
``final.odb`` with signoff's ``SS.spef``; the project's flat checks need
the top):

- Clock slew at slow: 2 pins over 60 ps (``clock_sink_buffer6909/A`` at
  63.7 ps, the ECO's buffer for the advanced flop
  ``u_satd.difference_first`` hung 59.9 um from the tree's root buffer, a
  BUFx12 that the tree stage did not size since its load was added in the
  ECO; and a 43-flop leaf at up to 58.8 ps), against 143 pins and 125.6 ps
  in run 041. At fast: none over 60 ps (56.5 ps worst).
- Port registers at slow: 404.9 to 421.9 ps (deviation 4.6 ps), against
  382.1 to 413.9 ps (8.5 ps) on run 041's final engine, measured the same
  way.

Top trials (run 043's placed top, run 041's engine views)
---------------------------------------------------------

Four threads each, slow corner, estimated wires. The top side of each
engine's edge was traced as ``attach_block_clocks`` traces it
(``port_flops``, 364 to 372 registers an engine).

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 60 ps, worst
     - Top side of the engines' edges, with the engines
   * - run 043
     - 41, 269.4 ps (``u_engine1_clock_delay_0/A``)
     - 93.7 to 111.1 ps
   * - repeaters on the port's wire and the engine trunk, wide nodes split,
       weak clock inverters sized up, drivers sized (wire limit 45 um)
     - 0, 54.7 ps
     - 93.7 to 119.2 ps

On the top side, the result gate's clock pin is a capture point of the
engine's ``res_valid`` (the gate's enable check) and comes 60 to 110 ps
ahead of its own registers: the gate's delay (about 25 ps at slow) and its
branch's buffers. The plain valid, ready and test registers came 50 to 70 ps
ahead of the registers behind the spine's gates. Two further trials delayed
the early spine gates and the plain registers a buffer at a time: the
gates' registers came within 7 ps of each other and the plain ones onto
them, but the leaves split afterwards moved one gate's registers 25 ps
again, and, with the split moved ahead, the delays added about 80 ps to the
top's tree and left one engine 70 ps from the others. Neither is in
90befdc. The result gate alone keeps an engine's spread above 25 ps at the
slow corner: its clock pin and its registers are apart by at least its own
delay and a buffer.

Top rebuild (90befdc, started in the session)
---------------------------------------------

The top was rebuilt from its floorplan on the new engine views, with the
default ``repair_clock_nets``, the port's wire repeated every 40 um and the
trials' other changes. Its tree stage: setup -8.7 ps, hold +3.6 ps; 2 clock
pins over 60 ps on the estimate (``clock_leaf_split_1826257/A`` at 93.2 ps,
a leaf split buffer 115.6 um from its BUFx24; ``_142764_/B`` at 69.9 ps, a
scan clock mux gate 119.6 um from its BUFx24), which the 45 um wire limit
of the trials had repaired; the top side of the engines' edges 93.7 to
100.3 ps with the engines. The later stages were still running when this
record was written.

Not done
--------

- The top was not rebuilt on the new engine within the session: a top
  rebuild takes about three hours before its sign-off, and it was started
  at 90befdc once the engine's views were written. No figure of it is recorded
  here, and main keeps run 041's engine and run 043's top.
- The root-net slew left by the ECO's clock buffer for the advanced flop
  (63.7 ps) and the 43-flop leaf (58.8 ps) were not repaired, nor the two
  far loads of the top's tree. Branch ``clock-trees-3`` (c092732) reaches
  far leaf split buffers through repeaters, keeps the default
  ``repair_clock_nets`` at both levels and puts the ECO's buffer midway
  to its driver; only its tree stage was tried (the last row of the
  trials' table), and it was neither routed nor signed off.
- The project's own checks were not run on the new engine: they read both
  levels' final netlists.
- The duplicate-code finder reports two repeats on the branch: a centre
  loop of ``repeat_clock_port_wire`` (``flow/block_clocks.tcl``) shared
  with ``repeat_clock_wire``, and a load loop of ``split_wide_clock_nodes``
  shared with ``split_long_clock_leaves`` (``flow/macro_clocks.tcl``). Not
  refactored on the branch: the rebuilt engine's stages read
  ``flow/macro_clocks.tcl``, and a change there would make them stale.
