040: top rebuilt with the tck leg, tie fanout, stitch fix, M6-M7 clocks and ECO rounds
=====================================================================================

``make top`` at commit 0c766bd rebuilt the top from synthesis against the
engine views of run 039's first build. Each change came from a cause read in
run 038's sign-off reports:

- **Shift hold -588.7 ps and tdo 764 ps off the mean.** The path report
  showed the TAP's registers clocked through 20 delay buffers ahead of the
  tck mux. Placement's repair had cloned the tck mux's gate for the reg_clk
  mux, and the tree stage's leg balance moved only the first mux's leg. The
  top's tree now balances each mux's leg, twice round: the tck leg moved
  from 892.7 ps to the core tree's 386 ps (18 delay buffers removed), the
  reg_clk leg from 950.8 to 396.9 ps (19 removed).
- **Slew at 296 pins, worst 1.557 ns.** One TIELO drove the port buffers of
  every constant AXI read field across the spine's north end. Placement now
  gives each load its own tie cell (``repair_tie_fanout``: 27 TIELO and 6
  TIEHI).
- **Crossings.** The stitch kept the flops of one tree together and put a
  lockup latch after ``u_reset.u_reg_sync.sync_stage1``. Placement now moves
  a synchronizer's first stage off a lockup latch's input by trading places
  with the flop before it in its chain (here its own second stage), and the
  chain list follows.
- **Setup -176.9 ps.** The routed tree spread wider than its estimate (run
  039's trial), and the single ECO round lost 90 ps in 6,626 rerouted nets
  and 2,456 hold buffers at a 15 ps margin. Clock nets now route on M6 and
  M7 and the tree is estimated on M6; the ECO runs two rounds at the flow's
  10 ps hold margin.

Results through the stages (``FLOW-RESULT``, slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Router
     - Time
   * - Placement
     - -1.2
     - +10.0
     -
     - 3 min
   * - Tree
     - +3.1
     - +0.9
     -
     - 13 min
   * - Global route (0 overflows)
     - -9.7 (run 038: -30.8)
     - -12.5 (run 038: -31.9)
     -
     - 19 min, 9 of them hold repair (run 038: 41 and 31)
   * - Detailed route (10 passes)
     - -69.4 on extracted wires (run 038: -87.1)
     - -11.1
     - 0 violations
     - 33 min
   * - ECO round 1: 1,125 cells added, 246 resized, 2,722 nets routed again
     - -118.9 after its route
     - -16.0
     - 0 violations
     - 21 min
   * - ECO round 2: 85 added, 99 resized, 403 nets
     - -12.9 (final report)
     - +9.7
     - 0 violations
     - 18 min

The first round's worst path after its route ran from
``u_cache.request_key[19]`` through a hold buffer and a chain of BUFx2 and
an INVx1 at 217 ps of slew into ``u_cache.tile_key[62][19]``: the request
key's fanout tree across the 64 tags, whose resized and buffered nets came
back longer from the router. The second round repaired it with 99 resizes.
The clock launch and capture of that path were 13 ps apart once the common
part was credited.

The layout stages took 1 hour 49 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/fme_top.toml --record -j 7`` on this build, every mode
and corner, with the engine's own run 039 in ``build/signoff``. The pending
rows for crossings, clocks, levels and electrical had been taken out before
it; the run ended::

    SIGNOFF FAIL fme_top (not signed off): 28 passed; failed: electrical;
    open: slack; not applicable: frozen, antenna, faults, record
    figures: ... power_mw=433.71 period_ns=0.888 setup_slack_ns=-0.014453
    hold_slack_ns=-0.084996 ...

.. list-table::
   :header-rows: 1

   * - Check
     - Run 038
     - This run
   * - Setup, func and bist, SS
     - -176.9 ps (1,007 endpoints)
     - -14.5 ps (11 endpoints, 39.5 ps in all), ``m_axi_rdata[76]`` into
       ``u_axi_read.beat_data_q[76]``
   * - Hold, func and bist, FF
     - -15.9 ps (1 endpoint)
     - met
   * - Hold, shift
     - -588.7 ps at SS (185 endpoints)
     - -85.0 ps at SS (34 endpoints), -53.0 ps at FF (83): ``scan_in[105]``
       into ``u_regs.width[54]``
   * - Output setup at tdo, shift
     - -38.6 ps
     - met
   * - clocks (tdo register in shift)
     - 764.1 ps from the mean
     - passes, 27 of 27 items
   * - crossings
     - fails on reg_rst_n's synchronizer
     - passes, 14 of 14 items
   * - levels
     - open (engine not signed off)
     - passes (run 039)
   * - Slew at SS
     - 296 pins, worst 1.557 ns
     - 10 pins, worst 663.9 ps
   * - Routing, DRC, LVS
     - pass
     - pass (DRC in 56 minutes)
   * - Static drop
     - 1.33% VDD, 1.48% VSS
     - 1.47% VDD, 1.32% VSS against 1.8%
   * - gatesim
     - 24 of 24
     - 24 of 24

The setup misses are all on the AXI read data inputs. The input budget
counts from the register nearest the mean clock arrival, 900.6 ps down the
tree at SS, and OpenSTA credits no common path between that register and
the capture flop, so the 5% derates on the roughly 850 ps that both share
cost the path about 85 ps; four hold buffers (190 ps) sit on it for the
fast corner's hold. The shift-hold misses run from ``scan_in`` ports into
the first flop of chains on the register port's tree, which the flow's hold
repair, run under the functional constraints, never times. The slew misses
are on nets that case analysis holds constant in every mode's constraints
the flow reads (a scan_en tree buffer that the ECO's split hung 252 um from
its driver, the scan clock mux gate, seven scan-out port buffers, a clock
gate's test enable) and on the cache's clock buffer ``clock_macro_0``, whose
input net runs 177 um; the ECO's repairs pass all of them by.

The electrical row went back into ``signoff/pending`` after the run, with
the new slack row.

Own checks
----------

The own checks of ``make signoff`` ran one by one on the finals of runs 039
and 040 and on this run's sign-off outputs: check-slvt (engine 19.45%, top
13.15%, unit 17.99%), check-floorplan-final (channels 4.00 um), check-ir
(unit 2.06% on VDD and 1.71% on VSS at 1.25 times the functional load),
timing-self-tests, gate-selftest (its cut self-test included), gate-scan
(133 chains, 49,069 elements), gate-reset and gate-bist pass.
check-flat-timing fails: setup -158.1 ps in func and bist at slow (59
endpoints, ``scan_in`` into the engines' scan inputs through two HB4 hold
cells inside the engine, the first at 396 ps of input slew from the top's
wire, which the engine's timing model does not see), hold -84.6 ps in shift
at slow and -40.1 ps at fast. check-clock-slew fails on 2,544 pins (worst
354.0 ps at ``clock_macro_0/A``), check-port-skew on spreads of 60.8 to
150.4 ps against 25 ps. ``signoff/pending`` lists the three.

Trials on this build, for the next one
--------------------------------------

Both ran in scratch folders from this build's databases; neither changed it.

- **A third ECO round with the scan ports free.** Round 2's routed database
  through one more round whose ``repair_design`` ran again with
  ``scan_mode`` and ``scan_en`` out of case analysis: 18 cells added, 67
  nets routed again, and setup fell from -12.9 to -56.3 ps in the final
  report, in the request key's fanout into ``u_cache.tile_key``; the
  scan-tree and scan-out slews stayed (714.9 ps at the split buffer). Not
  adopted: the misses need repairs aimed at those nets.
- **The engine alignment loop of the top's tree** (``flow/block_clocks.tcl``)
  took turns between delaying the top's tree (about 26 ps a step) and the
  engines' trunk (about 31 ps) 16 times, since its window is 16 ps wide and
  the four engines spread by 8 ps; it stopped at its 24-step cap with about
  210 ps added to both sides. It now stops when the side to delay changes
  and leaves the rest to the per-engine trims. The tree stage on this
  build's placement, with the change: the top's port registers at 633.6 ps
  against 838.5, the engines' registers 1.9 to 9.7 ps ahead of them, setup
  +1.4 ps and hold +9.8 ps after the tree (against +3.1 and +0.9). A routed
  trial was stopped before its global route ended, to keep the cores for
  the own checks; the change is not yet routed.
