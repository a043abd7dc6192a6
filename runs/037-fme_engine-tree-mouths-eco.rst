037: engine with split clock leaves, channel-mouth blockages and ECO rounds
=========================================================================

Three causes were read from run 035 and fixed in one run from the floorplan
(commit 61584d3 and the ECO changes after it):

- The 2 router shorts and the 57 violations before them lay where pair 0's
  channel opens into the gap between the bank rows. The floorplan now keeps
  cells out of a 6 um band across each channel's mouth during global
  placement (``mouth_depth``), and the placement stage drops the blockages
  before legalization, since the taps and end caps inside them failed the
  legality check (DPL-0033 on the first try).
- The clock slew of 61.4 ps at TT sat at u_mbist flops 55 um from their leaf
  buffer. The tree stage gives the far sinks of a leaf a buffer of their own
  (77 leaves split).
- The cost unit's coefficient registers behind their clock gate were clocked
  118 ps before ``u_satd.difference_first``, which selects all 960 of their
  inputs. The tree stage hangs that flop on the ancestor net of its leaf that
  is at least 90 ps earlier (432 to 329 ps at the tree), since its own input
  had 486 ps of slack.

Results through the stages (``FLOW-RESULT``, slow corner, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Router violations
   * - Placement
     - -17.1
     - -16.7
     -
   * - Tree (repair 143 s, was 816 s)
     - -4.0
     - +3.4
     -
   * - Global route (0 overflows)
     - -6.0
     - +0.5
     -
   * - Detailed route (12 passes)
     - -58.0 on extracted wires
     - -0.1
     - 1 (57 in run 035)

The ECO stage was run four times on the same routed database. Each round
read the previous round's final report:

.. list-table::
   :header-rows: 1

   * - ECO round
     - Change
     - Final setup
     - Final hold
     - Found by
   * - 1
     - none (run 035's ECO)
     - -16.9 (res_ready into u_ctrl.pending_mv through an HB4 hold cell)
     - +5.9
     - final report
   * - 2
     - hold cells on paths within 30 ps of failing setup step down while
       hold stays above 10 ps (58 cells)
     - -7.9 (7 endpoints, difference_first into coefficient)
     - -3.8 at FF (2 engine inputs)
     - signoff, every check
   * - 3
     - a clock buffer at difference_first, and repair_design with the scan
       ports free
     - -90.5
     - -5.1
     - final report
   * - 4
     - the clock buffer hung one tree level up, no scan-port repair, hold
       margin 15 ps (1,038 cells added)
     - -23.7 (u_rowbuf.read_taps[37], then the coefficient paths)
     - see below
     - signoff

Round 3's repair_design with the scan ports free rebuffered the
difference_first tree (10 levels against 8) and the clock buffer made the
flop 51 ps later; both were taken back. In round 2, signoff also found the
flop's clock pin at 141.6 ps of slew at TT: hung directly on a trunk net, it
has a long stub. The ECO router stopped once on DRT-1231 in round 4 and
routed on the second attempt.

The ECO's repairs run with both corners loaded. The SDC counts the port
budgets from the mean clock arrival, which signoff's sessions of one corner
find at another register, so the ECO saw the res_ready path meet setup
where the final report missed it by 17 ps, and hold at the engine inputs
met where signoff missed it by 3.8 ps. The flow has no repair session of one
corner yet.

Setup slack of the same endpoints by stage (``scripts/stage_slack.py
build/fme_engine``), round 4:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement
     - Tree
     - Global route
     - Final
   * - ``u_rowbuf.read_taps[37]``
     - +31.3
     - +25.8
     - +4.0
     - -23.7
   * - ``u_satd.coefficient[3][44]``
     - -17.1
     - +19.6
     - +15.6
     - -17.5
   * - ``u_satd.coefficient[7][29]``
     - +10.5
     - +21.9
     - +0.3
     - -16.8
