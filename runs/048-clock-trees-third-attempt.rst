048: clock trees, third attempt (engine rebuilt outside main, top to its tree)
============================================================================

The third attempt on the own clock-slew check, on the local branch
``clock-trees-3``: c092732 (run 046's tree trial: far leaf split buffers
reached through repeaters, the default ``repair_clock_nets`` at both levels
with the clock port's wire repeated, the ECO's trunk sink buffer midway to
its driver), 64acce4 (below) and e3cecba (the rebuilt engine's views). The
engine was rebuilt from its tree to its views and signed off; the top was
built to its tree and judged there. Nothing of it is on main.

Change (64acce4)
----------------

Run 046's last tree trial left one clock pin over 60 ps on the estimate:
``clkbuf_3_5_0_clk_regs/A`` at 60.9 ps, one of four BUFx16f loads 48.7 um
from the register tree's first-level driver, a BUFx24, which is the top of
``size_clock_drivers``' ladder. A larger driver was not at hand, and the
slew came from the wire. ``split_wide_clock_nodes`` now also splits a node
whose farthest buffer load lies more than 40 um from its driver in two
along its wider side, a buffer at each half's centre. The span is the same
at every node of one level, so the level gains a buffer in each branch and
the tree stays balanced. The engine split both first-level nodes of the
register tree and the clock port's repeater net; the top seven nets.

Tree trials (4 threads, slow corner, estimated wires)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 60 ps, worst
     - Flops, deviation
     - Port registers
   * - engine, c092732 (run 046)
     - 1, 60.9 ps
     - 32.5 ps
     - 403.6 to 418.6 ps
   * - engine, 64acce4
     - 0, 55.0 ps (``clkbuf_3_6_0_u_rotate.g_tap[0].gated_clk/A``)
     - 32.2 ps, 24 ps later on the mean
     - 427.2 to 442.2 ps

Engine rebuild (64acce4, 8 threads)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
     - Notes
   * - tree
     - -7.9 / +7.5 ps
     - port registers 432.4 ps (427.2 to 441.8) against 424.7 ps for the
       other flops
   * - global route
     - -35.0 / +10.0 ps
     - ``u_vfilt.position[10]`` to ``u_rowbuf.read_taps[139]``: launched
       at 454.3 ps and captured at 391.6 ps; +31.7 ps on the tree's
       estimate (run 046: -6.2 ps)
   * - detailed route
     - -59.5 / +2.2 ps (at the ECO's start)
     - 3 router violations
   * - ECO rounds 1, 2, 3
     - -59.5, -121.0, -17.1 ps at each start
     - 261, 11 and 2 cells added; 606, 177 and 38 nets routed again.
       Round 2's worst endpoint ``u_satd.coefficient[6][88]``, with 527
       endpoints failing; not traced further. Round 3's repair stopped on
       RSZ-0074 and ran again by sizing alone, as the flow provides
   * - final
     - +0.2 / +10.0 ps
     - insertion 406.6 / 305.2 / 248.1 ps (slow, typical, fast) against
       390.4 / 292.4 / 237.0 ps in run 046

The detailed route started at -35.0 ps on global-route wires, outside
the 20 ps that the flow's closure plan allows; it was let run since the
attempt was judged on its clock slews, and its ECO brought it back.

Own measurement on the final engine, engine alone (a session on
``final.odb`` with the flow's ``final.spef``, every clock pin of every
buffer, gate and register):

- slow: 0 pins over 60 ps, 56.9 ps worst (``u_ctrl.u_pos_x.base_low[4]/CLK``,
  a leaf), 24 over 50 ps; run 046: 2 pins, 63.7 ps; run 041: 143 pins,
  125.6 ps (the last two on signoff's ``SS.spef``)
- fast: 0 pins over 60 ps, 54.2 ps worst
- port registers at slow: 420.9 to 436.6 ps (deviation 4.0 ps)

``signoff run signoff/fme_engine.toml`` (own ``--out``, after ``make
handoff`` on the branch): SIGNOFF FAIL fme_engine, 28 passed; failed:
slack, setup -0.099 ps at SS in func and bist, one endpoint, from the
input ``cand_valid`` to ``u_ctrl.next_header[39]``; not applicable: lock
(the worktree stands away from the locked limits), frozen, antenna,
levels, faults. The flow's final report, which loads both corners in one
session, read +0.2 ps: the port budgets count from the mean clock arrival,
which moves between a session of one corner and of two (run 039 measured
0.3 and 0.7 ps).

Top tree trial (the engine views of e3cecba, 8 threads)
-------------------------------------------------------

The top was built on the branch to its tree: placement -1.2 / +10.0 ps,
tree -3.6 / +2.2 ps. On the estimate (slow corner, a session of its own):
15,766 clock pins, 0 over 60 ps, 54.7 ps worst (``_142764_/B``, the scan
clock mux gate that was at 69.9 ps in run 047's tree). The top side of
``u_engine0``'s edge spreads 93.7 ps with the engine's registers: the
result gate's clock pin at 709.1 ps, its other port registers 754.3 to
802.8 ps, as in run 046.

Not done
--------

- The top was not routed on this engine: a top rebuild takes about three
  hours and its signoff another hour, more than the session had left.
- The engine's last 0.1 ps: the flavour stage of run 047 (not on this
  branch) would take it with an engine margin above the 0.3 ps that a
  session of two corners differs by; main's engine margin is zero, so as
  not to change an engine that meets timing.
- Round 2's fall to -121.0 ps (527 endpoints in ``u_satd``) was not traced
  to its nets.
