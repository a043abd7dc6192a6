044: top ECO sizing by flavour first (trial, not adopted)
=========================================================

Run 043's first round gave 324 cells a new master, 285 of them a new drive
or flavour that the session judged on the extracted wires; every one of
them had its nets routed again, 2,952 nets in all with the round's other
changes, and one of them came back at three times its capacitance (-141.6 ps
at the start of round 2). The kit's three flavours of a cell differ only in
their threshold implant layers (the L, R and SL LEFs of BUFx4f differ in
``LVTN``/``SLVTN`` and ``LVTP``/``SLVTP`` alone), so a new flavour keeps
the pins and the wires.

The trial changed the session's sizing: each endpoint under 20 ps has its
path's cells tried first at the other flavours of their drive, and only if
it stays under 5 ps at every drive and flavour; the round applies a
flavour change and counts the cell as unchanged, so it stays in place and
none of its nets is routed again. It ran in a separate worktree and build
folder from the same routed database as run 043 (the release's), 8 threads,
beside run 043, through the final stage and the GDS. Its change is not
committed: run 043 had passed signoff by the time it ended, and this
session had no time for a second sign-off run. This record describes
the change in full, so that it can be made again.

.. list-table::
   :header-rows: 1

   * - Round
     - Run 043 (every drive and flavour)
     - This trial (flavour first)
   * - 1: before
     - -81.6 / -17.7 ps
     - -81.6 / -17.7 ps
   * - 1: session's sizing
     - 324 cells, -15.2 ps
     - 285 flavour, 39 drive, -11.7 ps (9,551 trials against 20,268)
   * - 1: nets routed again
     - 2,952
     - 2,225
   * - 2: before
     - -141.6 / -3.0 ps
     - -32.4 / -1.1 ps
   * - 2: nets routed again
     - 762
     - 229
   * - 3: before
     - -9.9 / +9.8 ps
     - +7.9 / +10.0 ps
   * - 3: nets routed again
     - 152
     - 11
   * - Final report (both corners)
     - +6.8 / +10.0 ps
     - +4.8 / +10.0 ps
   * - ECO stage
     - 7,756 s
     - 6,071 s

The trial's rounds route far fewer nets and never fall as far as run 043's
second round, but its final is 2.0 ps behind; its last round sized 5 cells
and routed 11 nets, and the final report read 3.1 ps less than that round's
start. No signoff ran on it.
