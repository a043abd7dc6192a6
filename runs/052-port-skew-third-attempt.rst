052: port skew, third attempt (tree trial on branch ``port-skew-3``)
===================================================================

The third attempt on the own ``check-port-skew``. It was built on the flow
of run 051 (branch ``clock-trees-3``) on the local branch ``port-skew-3``
(cd45bbc, worktree and build outside the repository), and judged at the
tree stage and on the routed database before its ECO; nothing of it is on
main, whose RTL is unchanged.

What limits the spine as designed
---------------------------------

On run 050's tree (slow corner, placement estimate, read by a probe that
groups each engine's top-side port registers by the clock gate that they
sit behind), every group was tight, but the groups stood apart:

.. list-table::
   :header-rows: 1

   * - Registers (``u_engine1``)
     - Clock arrival
   * - result gate's clock pin (captures ``res_valid``)
     - 710.9 ps
   * - header, source, window and result groups (behind the spine's gates)
     - 773.6, 777.0, 806.2 and 804.1 ps (each within 3 ps)
   * - plain port registers
     - 710.9 to 858.9 ps

The gates' registers come 94 ps after the gates' clock pins (the gate and
the tree builder's branch below it). The result gate's clock pin is itself
a port register of the engine's ``res_valid``, so no balance brings it and
its own registers within 25 ps of each other.

The change
----------

- RTL (``rtl/fme_top.sv``): the result registers take the engine's
  outputs every cycle, without the gate. The top takes a result in the
  cycle after the engine's valid, from the value of the valid's cycle, as
  before: a take needs the engine's valid in the cycle before, and the
  registers now hold that cycle's value in every cycle. The bench's 12
  runs pass on the changed RTL (Verilator, ``make -C tb``).
- Flow (``flow/spine_clocks.tcl``, from the top's clock script before the
  engines' trunk): each engine's gated groups moved up their clock paths
  onto the earliest of them (never onto a net whose driver lies over 20 um
  from the gate, which the long leaves' split would buffer again), then
  every group of every engine delayed onto the latest that remains; the
  plain port registers on a tree of their own, with leaves in 20 um
  squares and every leaf at the same depth, tapped and delayed onto the
  same arrival. The engines' trunk then balances the engines to these as
  before.

Four tree trials (8 threads, about 16 minutes each; trial 3 was stopped
once its balance had been read, trial 1 stopped by itself):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result at the balance
     - Cause found
   * - 1: plain tree by count alone
     - gated groups within 13 ps per engine; plain registers 461 to 627 ps
     - leaves spanned up to 260 um (the engines' test-result registers sit
       far from the spine); the stage stopped in the long leaves' split
   * - 2: leaves in 20 um squares
     - plain trees 30 to 60 ps per engine
     - targets per engine, so the common trunk could not serve all four;
       a gate moved onto a far net was split again later (57 ps)
   * - 3: one target for all engines, no far nets
     - gated groups within 6 ps of 556 ps; plain trees 35 to 60 ps
     - halving alone put one more buffer in front of some leaves
   * - 4: every leaf at the same depth
     - plain trees 24 to 39 ps; the four engines within 4 ps of their
       top-side registers' mean
     - kept

End of the tree stage of trial 4 (estimate, slow; setup +8.9 ps, hold
+7.8 ps):

.. list-table::
   :header-rows: 1

   * - Engine
     - Gated groups
     - Plain registers
     - Top side
   * - ``u_engine0``
     - 778.5 to 783.5 ps (means)
     - 785.4 to 834.4 ps
     - 57.0 ps
   * - ``u_engine1``
     - 774.7 to 783.9 ps
     - 769.8 to 794.5 ps
     - 24.7 ps
   * - ``u_engine2``
     - 774.6 to 785.0 ps
     - 772.5 to 817.4 ps
     - 44.8 ps
   * - ``u_engine3``
     - 771.7 to 781.8 ps
     - 779.1 to 795.9 ps
     - 25.3 ps

The engines' own registers stand at their clock pins (370.0 to 371.6 ps)
plus the views' insertion delay (406.6 ps), about 777 ps, inside the top
side's range; inside each engine they spread about 15 ps (run 051's
routed engines: 14.6 ps at slow). So the whole edge spans about 25 to
57 ps at the tree stage, against 100 to 150 ps on run 050's tree and 56.4
to 169.5 ps routed in run 051. ``check-port-skew`` itself was not run on
the trial: its stage inputs stopped on the top's tree-stage SPEF, which
names pins that the netlist written with it does not have
(``scan_en_delay_01052:0``); the figures above are the probe's, on the
same database.

Routed (before the ECO)
-----------------------

The trial went on through the flow: global route +8.0 / +2.2 ps with no
overflow, detailed route 0 violations in 29 minutes (run 050's top: 53
minutes), setup -73.6 ps and hold -4.5 ps on the extracted wires at the
first ECO round's start. The same probe on the routed database with its
extracted SPEF (slow):

.. list-table::
   :header-rows: 1

   * - Engine
     - Gated groups (means)
     - Plain registers
     - Top side
     - Engine's registers (pin plus insertion)
   * - ``u_engine0``
     - 794.7 to 800.5 ps
     - 796.0 to 877.7 ps
     - 84.4 ps
     - 791.5 ps
   * - ``u_engine1``
     - 799.3 to 814.7 ps
     - 798.5 to 828.9 ps
     - 31.0 ps
     - 798.7 ps
   * - ``u_engine2``
     - 796.0 to 800.4 ps
     - 791.9 to 843.9 ps
     - 52.0 ps
     - 794.4 ps
   * - ``u_engine3``
     - 794.7 to 847.1 ps
     - 804.6 to 826.9 ps
     - 55.8 ps
     - 795.8 ps

With the engines' own spread (about 15 ps, centred on the figure in the
last column), the edges span about 38 to 93 ps routed, against 56.4 to
169.5 ps for run 051's routed and signed-off top (``check-port-skew``).
Routing moved ``u_engine3``'s header group 39 ps behind its other groups
and widened the plain trees (the longest wires of their upper levels);
neither was traced. The ECO rounds were stopped in the first round's
route, to keep the machine's cores for the release sign-off runs of
run 051 and the CI run; the own check was not run on the trial.

What still limits it
--------------------

- The plain registers' tree: leaves of 1 to 16 registers differ in load,
  and the steps after the balance (the long leaves' split and the clock
  drivers sized to 50 ps) moved ``u_engine0``'s tree 37 ps behind its
  gated groups.
- The delay step (a BUFx2, about 25 ps at slow) is coarse against 25 ps.
- Routing adds its own spread: a header group 39 ps late, the plain trees
  up to 82 ps wide (run 051's routed top put ``spine_cand_valid[1]`` 61
  ps behind the other port registers).

Added to the engines' own spread (taken from run 051's routed engines,
centred on each engine's clock pin plus its insertion delay), this
estimate meets 25 ps for ``u_engine1`` alone (24.7 ps) and misses for the
other three (26.6 ps for ``u_engine3``, 44.8 and 57.0 ps for the others).
Routed, it misses for all four (about 38 to 93 ps). With attempts 1 (run
045) and 2 (runs 046 and 047), it is the third, and the target stays in
``signoff/pending`` with these figures.
