Bittern-FME design review
=========================

The plan of the unit was checked by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across the partition
boundary and the corners, the clock and power plans, and the hazards of the
design itself. Each row is a fault that a worked case showed, with the fix
that the specification now carries and the test or run that closes it. Rows 11
to 13 come from a second reading of the corrected plan, and row 14 from a
bench run written to raise coverage.

A row is closed only when its covering test or run has passed, and the run
table in ``runs/`` records that. A cell that says *planned* names a test or
run that does not exist yet. The bench runs
are those of the top-level testbench (``workload``, ``scales``, ``edges``,
``axi``, ``results``, ``regs``, ``reset_each``, ``reset_all``, ``bist``,
``bist_fault``, ``tap`` and ``flush_race``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The engine header had no block position and no slot origin. With a
       4:3 reference (``x_scale`` 21845) and a zero vector, the block at
       x = 8 starts at phase 13 and the block at x = 16 at phase 8, so the
       engine could not compute AV1 positions or map them into the window.
       At 2:1 the fraction is the same for every x, which hid the fault.
     - high
     - ``engine_header_t`` carries ``blk_x``, ``blk_y``, ``origin_x`` and
       ``origin_y``.
     - ``scales`` run at 4:3 and 1:1 against the reference model
   * - 2
     - Below 2:1 the vertical filter sets the pace. At 1:1 the last fetch of
       a step is at cycle 120 while the vertical filter ends at 144. The loop
       bound was broken, and with no stall path the row buffer was
       overwritten.
     - high
     - The row buffer returns credits and the fetch stalls without one. A
       candidate takes the longer of 176 / ``LANES`` and 32 cycles.
     - Engine assertions ``write_within_credit`` (row-buffer overwrite),
       ``loop_at_full_scale`` and ``loop_after_vertical``, and the ``scales``
       run, bit-exact at 2:1, 1:1 and 1:16
   * - 3
     - The 556-cycle block had no block-to-block turnaround. Draining, the
       ready and header round trip across the registered ports and the start
       position cost about 17 cycles, which is 143.5 cycles a unit block
       against 144.
     - medium
     - The engine holds the next header and computes its first-step
       positions during the current block, so the gap between blocks is
       zero.
     - Engine assertion ``zero_gap_between_blocks``, the gap check of
       ``engine_ctrl_tb``, and ``block_cycles`` of the ``workload`` run
   * - 4
     - The centre cost came from integer search in an unstated metric. At
       2:1 the integer vector is itself a half-sample interpolation, so a SAD
       or an unfiltered cost biases every half-sample decision. Computing the
       centre as a thirteenth candidate costs (13 x 44 + 28) / 4 = 150 cycles
       a block.
     - medium
     - ``cand_cost`` must be the unit's own cost of the AV1 scaled
       prediction at the integer vector, as the interface states.
     - ``results`` and ``workload`` runs, with ``cand_cost`` from the
       reference model and the result vector and cost checked
   * - 5
     - Configuration had no point of effect. A base address rewritten while
       fills are in flight gives a window with tiles of two frames, and tiles
       cached under the old base still hit. A reset of one domain left the
       two copies of the configuration disagreeing.
     - medium
     - Configuration takes effect only at a flush, which drains, invalidates
       the cache and the window slots, and adopts the registers. After a
       core reset the unit is unconfigured until a flush. A register-port
       reset alone leaves the configuration in use.
     - ``regs`` run that rewrites a base under traffic and then flushes, and
       ``reset_each``
   * - 6
     - A core reset with reads outstanding let stale read beats fill a new
       tile. Every burst is 8 beats, so ``m_axi_rlast`` still lined up and
       nothing flagged an error.
     - medium
     - ``rst_n`` is the AXI ARESETn, and the interconnect port is reset with
       it. The testbench memory model follows that rule. A beat that arrives
       with no read outstanding is discarded and counted in
       ``AXI_ERRORS``.
     - ``reset_each`` with a core reset in mid-traffic, and the ``axi`` run
       with an unexpected beat
   * - 7
     - The TAP is reset synchronously, so with ``tck`` stopped it keeps a
       random power-up state. A start bit that powers up set would start a
       test that was never requested. A TAP reset during a test could stop
       it and leave March patterns in slots that still held valid tags.
     - medium
     - A test starts only on a TAP request event after both resets,
       edge-detected against a history that the core reset loads. A test
       always runs to completion, and the cache and window slots are
       invalidated before candidates are accepted again.
     - ``bist`` with a TAP reset in mid-test, and ``tap``. Gate-level runs
       from random start states with ``tck`` stopped (planned)
   * - 8
     - Scan capture was timed in no mode. With ``reg_clk`` and ``tck`` taken
       from ``clk`` through the scan muxes, every crossing becomes a
       single-cycle path between trees that were never balanced. With
       insertion delays of 80 and 250 ps, hold fails by about 110 ps at the
       fast corner.
     - medium
     - The ``shift`` mode leaves ``scan_en`` free and times it as a scan
       input, so shift and capture are both timed at 10 ns at both corners.
     - ``signoff`` timing in the ``shift`` mode at the slow and fast corners
       (planned)
   * - 9
     - A macro rotated by 90 degrees lays its M4 pins along M4 tracks, so no
       wire can leave them. Upright, a cache bank is 84 um tall against the
       58 um spine first drawn, and two rows of upright window banks need
       81 um against a 71 um deep engine. The die could not be built as
       drawn.
     - high
     - Macros are placed only in R0, R180, MX or MY. The spine is vertical
       at 74 x 288 um with the cache banks in two facing pairs. Engines are
       71 x 142 um with the window banks in upright facing pairs. The
       bank-read budget is derived again for up to 70 um of wire.
     - Macro check of the floorplan stage in CI (orientation, grid, overlap)
       and the first placed run of each level
   * - 10
     - The engine's own clock insertion was missing from the port budgets.
       A top port register a few microns from an engine port register, with
       about 50 ps of engine insertion at the fast corner, fails hold by
       about 40 ps on every top-to-engine bit. Each level passes alone.
     - medium
     - The top's tree clocks each engine's ``clk`` pin early by the
       engine's insertion delay at each corner, and the engine port budgets
       have separate minimum delays. Port registers on both sides are
       balanced within 25 ps.
     - Flat timing across the hierarchy at the fast corner in every mode
       (planned)
   * - 11
     - A TAP reset after the core reset can start a memory BIST in live
       traffic. ``tck`` is stopped at power-up and the request toggle powers
       up at 1, so the core reset loads the history with 1. A later
       ``trst_n`` with ``tck`` running clears the toggle, and the core sees
       the 1 to 0 change as a request.
     - medium
     - ``trst_n`` is synchronized into ``clk``. While it is asserted, and
       until the synchronized level has settled after its release, starts
       are blocked and the history is reloaded.
     - ``reset_each`` and ``bist`` runs, and hazard (c) of ``tb_bist``
   * - 12
     - A register-port reset during a flush could put the default
       configuration into use. The drain takes many cycles, and a
       ``reg_rst_n`` pulse inside it returns the registers to their
       defaults before the core copies them.
     - medium
     - The configuration is copied to a staging register on the core side
       when the flush request arrives, before the drain. A register-port
       reset seen before the adoption cancels it, and the configuration in
       use stays unchanged.
     - ``regs`` and ``reset_each`` runs, and hazard (a) of ``tb_config``
   * - 13
     - The 14-cycle loop from a step's last fetch cannot be met at small
       scales, where the vertical filter paces. At 1:16 with a start
       fraction of 960, output row 1 already needs the last of the 9
       intermediate rows, so 28 cycles of vertical filtering follow the last
       fetch.
     - medium
     - The loop is counted from the step's last fetch at 2:1, where it sets
       the throughput, and from the step's last vertical-filter issue below
       2:1. The plan's "Timing assertions" states the bounds that the engine
       checks and the steps and blocks that they leave out.
     - Engine assertions ``loop_at_full_scale``, ``loop_after_vertical``,
       ``block_within_limit`` and ``scaled_block_within_limit``, and the
       sustained 1:16 phase of the ``scales`` run
   * - 14
     - A second flush request could be lost. When a ``CONTROL`` write reached
       the core one to three cycles after the first flush's adoption, the
       request arrived during the settle, and the end of the settle cleared
       it. ``STATUS`` then stayed at flushing for good and the staged
       configuration was never adopted.
     - high
     - The dispatcher remembers a request of the kind being served that
       arrives after the drain was served, and keeps it pending at the end
       of the settle.
     - ``flush_race`` run, which failed before the fix

The datapath as built takes 19 cycles from a step's last fetch to the next
step's first fetch at 2:1, not 14 (15 cycles to the cost and 4 in control
and issue), because the last intermediate row feeds only output row 7 and
the vertical filter needs four issue cycles for its eight outputs. A block
then takes 564 cycles an engine and 141 cycles a unit block, 3 cycles
inside 144 instead of 5. The assertions hold the built figures, as the
plan's "Timing assertions" states them. The 14-cycle bound of row 13 stays
open with that figure; the throughput it protects is met (``workload`` run:
137.2 cycles a block).

The same check recomputed these figures of the plan and found them
consistent: the 2:1 cycle counts (176 outputs, 44 cycles a candidate, 556
cycles an engine block, 139 cycles a unit block), the window read width and
slot capacity, AXI and cache bandwidth at four lanes, the scan chain rules,
the IR-drop split, and shift load against functional load (shift at about a
third of functional).

Implementation review
---------------------

The first full pass through the layout (runs 027 to 032) was read against
the targets, and each finding below names the run that shows it fixed or
still open. Figures are at the slow corner unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 28

   * - No.
     - Finding
     - Fix
     - State
   * - I1
     - Setup was repaired only after the detailed route. The engine went
       from -24.6 ps after the tree to -457 ps at global route and
       -1,107.6 ps at the end, the top from -57.1 to -1,851.8 ps, mostly in
       nets that the ECO buffered and rerouted as detours.
     - ``repair_design`` after placement and after the tree, setup then
       hold after the tree and again on global-route parasitics; hold may
       use the kit's delay cells; the ECO stays small.
     - Engine at global route -6.0 ps, -58.0 ps once routed; the ECO in
       three rounds on extracted wires met setup by 0.6 ps in signoff (run
       039): closed. Top at global route -9.7 ps, routed -69.4 ps, final
       -14.5 ps after two ECO rounds (run 040; -176.9 ps in run 038). With
       the tree's alignment fixed and three ECO rounds, routed -81.6 ps and
       final -10.8 ps (run 041). With the ECO's cells of paths under 20 ps
       sized on the extracted wires, +6.8 ps in signoff, SIGNOFF PASS
       (run 043, 83fee48): closed.
   * - I2
     - The eight window banks stood in one column, and their 512 read-data
       wires ran along 137 um of one channel. The last router violations,
       the 12 LVS shorts, the 806 slew misses and the worst setup paths lay
       there (runs 028, 029).
     - Two rows of two pairs, with every bank's read-data pins facing the
       24 um gap between the rows, where the rotation is placed.
     - Bank read +28.6 ps at global route against -285.9 ps (run 033).
       With cells kept out of the channel mouths, 1 router violation before
       the ECO and 0 after; routing and LVS pass (run 037): closed.
   * - I3
     - About 1,000 pins took the middle 40 um of the spine's south edge,
       where 7,928 of 8,403 router violations, 1,107 DRC markers and 246
       LVS shorts lay (runs 030, 031).
     - A pin plan over the whole width of both spine ends at every other
       free track of M5 and M7.
     - 0 overflows, 0 router violations after 10 passes in 32 minutes and
       after the ECO; signoff's routing, DRC and LVS pass (run 038):
       closed.
   * - I4
     - Clock slew 62.4 ps at TT in the engine and 280.3 ps in the top; the
       spine's port registers 182 to 225 ps apart against 25 ps, because
       the top was balanced to the engine's tree views.
     - Clock nets repaired to 60 ps at the slow corner; the engine's
       register tree brought to the mean arrival; the top balanced to the
       routed engine's insertion delays.
     - Signoff's clocks check passes at both levels in every mode (runs
       039, 040; the tdo register is back on the core tree). The top's
       clocks route on M6 and M7 (run 039 trial: -142.9 against -188.3 ps
       before repair). The engine alignment loop of the top's tree took
       turns 16 times and added about 210 ps to both trees (run 040); it
       now stops when its side changes (run 041: the top's registers at
       633.6 ps after the tree against 838.5). Open: the own checks' clock
       slew (2,538 pins over 60 ps: the engines' trunk buffers at 17 loads,
       the top's engine clock branch at 294.5 ps) and port skew (48.4 to
       138.3 ps) (run 043). A trial with repeaters on every clock wire over
       40 um took the engine's routed clock slew to 46.0 ps, but neither
       rebuilt engine passed signoff and no top was rebuilt on it (run 045,
       not adopted). Attempt 2 (run 046, not on main): the engine rebuilt
       with its port registers on a tree of their own, wide tree nodes
       split and clock drivers sized passes signoff, with 2 clock pins over
       60 ps at slow (63.7 ps) and its port registers within 17.0 ps (31.8
       in run 041). Runs 046 and 047 put it on main with a top rebuilt on
       it: the own clock-slew failures 2,538 to 57 (101.1 ps worst), port
       skew 55.5 to 101.6 ps, while flat timing fell (hold -2.6 ps at the
       engines' result outputs, setup -46.7 ps on 30 ``scan_in`` paths).
       Attempt 3 (run 048, not on main): an engine with no clock pin over
       60 ps missed signoff by 0.1 ps at one input; its top was built to
       its tree only. The spine's result gate keeps port skew above 25 ps
       at slow: its clock pin captures ``res_valid`` ahead of its own
       registers by the gate's delay. Run 049 traced flat timing's misses
       to the engine's timing model (each output's latest path kept; setup
       arcs without derates) and met flat hold with a correction in the
       top's ECO, not adopted (setup -11.4 ps after the rounds). Run 050
       signed off attempt 3's engine (SIGNOFF PASS, 29 checks) and started
       its top again with that correction, further ECO rounds and a proved
       multicycle path for the scan inputs in func and bist. Run 051
       finished that top (setup +7.1 ps, hold +5.0 ps) and brought the
       attempt to main (3075c7b; both levels SIGNOFF PASS): flat timing
       passes (setup +1.0 ps, hold +5.2 ps), clock slew has 9 failures
       (84.8 ps worst, two register-tree buffers of the top) and port skew
       56.4 to 169.5 ps. Run 052, port skew's third attempt (a branch,
       not signed off): the result gate taken out of the RTL, the gated
       groups and the plain port registers of each engine brought onto one
       arrival; about 25 to 57 ps across the edge at the tree stage, 38
       to 93 ps routed. Clock
       slew and port skew stay open after three attempts.
   * - I5
     - Shift mode: top hold -697.3 ps from the scan clock muxes' delayed
       core leg; 96 engine scan outputs untimed at the top; engine hold
       -38.5 ps from ``scan_en``; unbuffered scan ports and chains ending
       far from their pins.
     - The muxes' core leg hung on the core tree, engine views with shift
       arcs, ``scan_en`` and ``scan_mode`` trees, port buffers on the scan
       outputs, chains ending at their pins.
     - Engine hold met in every mode, and its ``scan_en`` tree within the
       slew limit (run 039); 0 untimed scan outputs at the top. Each scan
       clock mux's leg is balanced (the tck leg had kept 20 delay buffers):
       top shift hold from -588.7 to -85.0 ps (run 040). Each ECO round of
       the top now counts shift hold cells in a shift-mode session: hold met
       in every mode (run 041): closed.
   * - I6
     - 1,682 top crossings unlisted; signoff's ``rtl`` check failed on
       register names of two-dimensional arrays; the top's gate-level runs
       stopped in the engines' checks.
     - Crossings listed by bundle with their schemes checked against the
       RTL; synthesis keeps the RTL's register names; the engines' checks
       wait for their reset.
     - ``rtl`` and ``gatesim`` pass at both levels (runs 039, 040). A
       synchronizer's first stage no longer feeds a lockup latch:
       ``crossings`` passes at the top (run 040): closed.
   * - I7
     - Static drop 1.00% at a bank against 0.6% in the engine and 2.07%
       against 1.8% in the top; the own check summed each level's worst
       point and read 2.52% on the lighter rail.
     - An M5 grid over each memory by master and core M5 at 2.7 um in the
       engine; M7 at 1.35 um over the engines and 2 um M8 and M9 straps in
       the top; the own check solves the flat unit from the bumps.
     - Signoff passes at both levels: engine (run 037), top 1.33% on VDD
       and 1.48% on VSS against 1.8% (run 038): closed.
   * - I8
     - Slew, capacitance, DRC and router misses at both levels.
     - Items I1 to I3.
     - DRC and routing pass at both levels (runs 039, 040). The engine's
       electrical check passes (run 039). Top: one tie cell a load, and the
       296 slew misses are 10 (run 040). Repeaters from each mode's
       extracted slews in each ECO round fixed those ten; 12 others stand
       (run 041), ten of them on nets named like a buffer on them, whose
       SPEF nodes each round read as that buffer's pins (STA-1652). Each
       round renames those nets (6e3efc9): the top's electrical check
       passes (run 042 trial; run 043 in full): closed.
