Bittern-FME integration
=======================

Bittern-FME is delivered as one hard block, ``fme_top``. Four copies of the
hardened engine partition ``fme_engine`` (``u_engine0`` to ``u_engine3``)
stand two on each side of a vertical spine, and the spine holds the logic of
the top and its four cache banks. The block contains 40 SRAM macros, runs its
core clock at 888 ps (1.126 GHz) and takes one supply pair, VDD and VSS, on
M9. You connect it through an AXI4 read master, a candidate input, a result
output, a register port, a TAP and the scan ports. Their protocols are defined
in the Bittern-FME interface document, and the sizes and budgets used here are
derived in the Bittern-FME design specification.

Both levels of run 057 pass ``signoff`` in every mode and corner (commit
94f1f0b). The unit is not closed on the project's own checks: clock slew at
two clock pins of the top and the port registers' skew across the spine edge
fail them. Each figure below names the run and the commit it
comes from, and whatever is still open is listed in one table at the end
(`Open items`_).

Outline
-------

The engines have their long edges on an 80 um spine, with 4 um between the
two engines of a column. The east engines are mirrored copies (MY) of the one
hardened layout, so all four show the spine the same edge. The die is derived
from the engine. Its width is two engine widths and the spine, its height two
engine heights and the gap, and a core margin of 1.08 um (four rows) is added
on every side. The height is then rounded up to a whole row of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Run, commit
   * - ``fme_top`` die
     - 288.96 x 419.85 um, 121,320 um²
     - run 041, e2cb467
   * - ``fme_engine`` die
     - 103.40 x 206.82 um, 21,385 um²
     - run 041, e2cb467
   * - Sign-off bar on the die area
     - ``fme_top`` at most 123,500 um², ``fme_engine`` at most 21,800 um²
     -

The trial die, seen from above, with x measured from the west edge::

       x = 0          104.48             184.48          288.96 um
       +----------------+------------------+----------------+
       |                |  north end pins  |                |
       |   u_engine0    |                  |   u_engine2    |
       |   R0           |      spine       |   MY           |
       |                |                  |                |
       +----------------+   cache banks    +----------------+  4 um gap
       |                |   (two pairs)    |                |
       |   u_engine1    |                  |   u_engine3    |
       |   R0           |                  |   MY           |
       |                |  south end pins  |                |
       +----------------+------------------+----------------+

Signal pins lie only at the two ends of the spine, on the north and south
edges of the die between x = 106.5 and 182.4 um. The east and west edges carry
no pin. Inside the die, the 426 signal pins of each engine face the spine on
M4 in one bus order from north to south (window write, source write, candidate
header, clock and reset, result and slot release, memory BIST, scan), and the
port registers of the top stand beside them in the spine. None of these is a
pin of the unit.

The unit routes its signals on M2 to M7 and covers the whole die with its M8
and M9 supply mesh. The repository does not settle the orientations in which
the unit may be placed on a chip, a keep-out round it, or whether chip wires
may cross it.

``handoff/`` holds the views of both levels of run 057 (commit 94f1f0b),
both signed off on that build: GDS, final netlists with and without supply pins, LEF,
Liberty at three corners with the arcs of every mode, SPEF and the SDC of
each mode, listed in ``handoff/README.md`` with their run, commit, sha256
and the sign-off checks that read them. The gzipped GDS and SPEF are not
committed; ``make handoff-views`` writes them again. Beside them stand the
engine's views that the top's flow reads and the scan chain lists of both
levels and the unit.

Pins and timing budgets
-----------------------

The floorplan of the top places the pins from a pin plan. Each line of the
plan names a spine end and a group of ports. The groups of one end take runs
of that end from west to east in the order of the plan, each run in proportion
to the pin count of its group, and the pins of a group are spread evenly over
its run in dictionary order of their names. The slots are every other track of
M5 and of M7 that lies 0.2 um clear of the supply straps, within the spine
less 2 um at each side (76 um). A group therefore alternates between the two
layers, and neither layer gives more than half its tracks to pins. M5 pins are
0.024 x 0.084 um and M7 pins 0.032 x 0.069 um, both on the die edge. Each end
offers 1,171 slots, of which the north end takes 527 (45%) and the south end
808 (69%) (run 057; 1,197 slots in run 036, before the M5 strap pairs at the
spine's row ends took 26 tracks from each end). The floorplan stops if a port
is in no line of the plan.

The table gives each interface with the x range of its pins in the floorplan
of run 036. The ranges were not measured again on run 057's floorplan, whose
ends offer 26 slots fewer. All signal pins are on M5 or M7. The budget is the largest
external delay, at input and output, with which the unit is timed in ``func``
and ``bist``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Clock
     - Edge, M5 and M7
     - Budget outside
   * - AXI4 read master (316 pins)
     - ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``,
       ``m_axi_arburst``, ``m_axi_arvalid``, ``m_axi_rready``
     - out
     - ``clk``
     - north, x 118.6 to 164.6 um
     - 445 ps
   * -
     - ``m_axi_arready``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``,
       ``m_axi_rvalid``
     - in
     - ``clk``
     - north, as above
     - 445 ps
   * - Register port (77 pins)
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - north, x 164.9 to 175.8 um
     - 1.8 ns
   * -
     - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - north, as above
     - 1.8 ns
   * -
     - ``reg_clk`` (x 166.1 um), ``reg_rst_n`` (x 170.8 um)
     - in
     -
     - north
     - ``reg_rst_n`` asynchronous
   * - Candidate input (603 pins)
     - ``cand_valid``, ``cand_tag``, ``cand_blk_x``, ``cand_blk_y``,
       ``cand_mv_x``, ``cand_mv_y``, ``cand_ref``, ``cand_filter_x``,
       ``cand_filter_y``, ``cand_cost``, ``cand_src``
     - in
     - ``clk``
     - south, x 111.4 to 167.7 um
     - 355 ps
   * -
     - ``cand_ready``
     - out
     - ``clk``
     - south, as above
     - 355 ps
   * - Result output (64 pins)
     - ``res_valid``, ``res_tag``, ``res_mv_x``, ``res_mv_y``, ``res_cost``
     - out
     - ``clk``
     - south, x 167.8 to 173.3 um
     - 355 ps
   * -
     - ``res_ready``
     - in
     - ``clk``
     - south, as above
     - 355 ps
   * - Core clock and reset
     - ``clk`` (x 173.5 um), ``rst_n`` (x 173.5 um)
     - in
     -
     - south
     - ``rst_n`` asynchronous
   * - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - ``tck``
     - south, x 173.6 to 173.8 um
     - ``tms`` and ``tdi`` 16 ns at the pins, ``trst_n`` asynchronous
   * -
     - ``tdo``
     - out
     - ``tck``, falling edge
     - south, x 174.0 um
     - 16 ns at the pin
   * - Scan control
     - ``scan_mode``, ``scan_en``
     - in
     -
     - south, x 174.1 to 174.4 um
     - held at 0
   * - Scan data, north end
     - ``scan_in`` and ``scan_out`` bits 0 to 23 (``u_engine0``), 96 to 114
       (top), 48 to 71 (``u_engine2``), in that order
     - in, out
     - ``clk``
     - north, x 106.5 to 118.4 and 176.1 to 182.4 um
     - 355 ps
   * - Scan data, south end
     - ``scan_in`` and ``scan_out`` bits 24 to 47 (``u_engine1``), 115 to 132
       (top), 72 to 95 (``u_engine3``), in that order
     - in, out
     - ``clk``
     - south, x 106.5 to 111.3 and 174.7 to 182.4 um
     - 355 ps

The budgets of the core and register ports count from the mean clock arrival
at the registers of the unit on that clock, not from the clock pin. The
registers at your end of each path must therefore be clocked with those of the
unit, which means that your tree has to account for the clock insertion delay
of the unit. The repository does not yet give that delay as a hand-off
figure. The TAP is timed at its pins. ``tms`` and ``tdi`` may reach their pins
up to 16 ns (40% of the period) after the rising edge of ``tck``. ``tdo``
changes on the falling edge, and your side has 16 ns from the pin to the
rising edge that captures it.

The smallest external delay is 0 ps on all ports. Your side can therefore
change an input right at the clock edge, and the unit promises no output hold
beyond the edge itself. In all modes the inputs are timed as driven by a
``BUFx4_ASAP7_75t_R`` and the outputs with a 4 fF load, and these budgets do
not cover a weaker driver or a larger load.

The reset pins are asynchronous. The unit bounds the path from each one to
its synchronizer by one period of the domain of the reset (888 ps, 4 ns and
40 ns), and from ``rst_n`` to the three ports that it gates (``cand_ready``,
``m_axi_arvalid`` and ``m_axi_rready``) by 888 ps, and checks no hold on
them. No register of the unit samples a reset pin but its synchronizer, so
you can assert and release a reset at any time, within the lengths given in
`Resets`_.

In ``shift`` every port except ``clk``, ``reg_clk`` and ``tck`` has 4 ns at
input and output (40% of the 10 ns shift period), counted from the mean
arrival of ``clk``. ``scan_mode`` is then 1 and ``scan_en`` is timed as an
input. The ``bist`` mode has the functional budgets. The shares of each period
are derived in the Bittern-FME design specification, section "Port budgets".

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func`` and ``bist``
     - In ``shift``
     - Drives
   * - ``clk``
     - south end
     - 888 ps
     - 10 ns
     - Engines, cache, AXI master, dispatch, results and memory BIST
   * - ``reg_clk``
     - north end
     - 4 ns
     - replaced by ``clk``
     - Register file and the register side of the configuration crossing
   * - ``tck``
     - south end
     - 40 ns
     - replaced by ``clk``
     - TAP controller and its data registers

Each clock comes from its pin, and the three are asynchronous to each other.
The unit has no clock generator. Inside the unit, each signal between the
clocks passes a two-flop synchronizer or a bundle that is held under a
handshake, so you need no phase relation between them. The reset ordering
described below does need the ``reg_clk`` and ``tck`` periods to be more than
three ``clk`` periods, which the 4 ns and 40 ns clocks meet with margin. In
scan mode the ``reg_clk`` and ``tck`` trees are driven from ``clk`` through
the scan clock muxes, so only ``clk`` has to run in ``shift``.

The constraints take a 50% duty cycle and 27 ps of setup and 8 ps of hold
uncertainty on all three clocks. ``tdo`` is launched on the falling edge of
``tck``, so its path depends on the duty cycle of ``tck``. The repository does
not set a source, a duty-cycle tolerance or a jitter figure for any of the
clocks, and it does not split the uncertainty into jitter and skew. See the
Bittern-FME interface, section "Clocks and resets", and the Bittern-FME design
specification, sections "Clocks" and "Modes".

Resets
------

Each reset is active low and asynchronous at its pin. It passes a two-flop
synchronizer clocked by its domain and acts synchronously from then on.
The core also takes synchronized views of ``reg_rst_n`` and ``trst_n``,
and these lead the slow domains on assertion and release. A reset of
one domain leaves the other domains running, and the three resets need no
order among themselves for normal operation.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - The same length in ``clk`` cycles
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - 4
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (16 ns)
     - 18, against the 3 that the view of the core and the 3 that the
       cleared toggles need
   * - ``trst_n``
     - ``tck``
     - 4 ``tck`` cycles (160 ns), with ``tck`` running
     - 180

Note the following rules:

- While ``rst_n`` is low, ``cand_ready`` is low from the pin's falling edge
  on, so no candidate is taken during a core reset. The pin gates the port
  alone: the intake registers follow the ready before the gate, and what they
  hold is cleared by the core reset before any of it reaches a port. ``res_valid`` falls at the
  third or fourth ``clk`` edge after the pin, and a result offered before then
  is lost with the reset.
- After ``rst_n`` the unit is unconfigured and ``cand_ready`` stays low until
  a flush through the register port has completed.
- ``trst_n`` acts on the edges of ``tck``, so ``tck`` must run while it is
  low. At power-up, hold it low for its minimum length with ``tck`` running.
  The core blocks BIST starts while it sees ``trst_n``, which keeps a request
  toggle left at 1 from starting a test in live traffic.
- Keep ``tms`` high for 3 ``tck`` cycles after ``trst_n`` rises.
- A memory BIST run must be started after both ``rst_n`` and ``trst_n`` have
  been applied.
- In scan mode every synchronized reset is replaced by its pin, so the tester
  controls the resets directly.

``rst_n`` is also the ARESETn of the AXI4 read master. You must reset the
interconnect port that the master connects to with the same signal, so that
reads outstanding at a core reset are ended there and none of their beats
returns after it. ``m_axi_arvalid`` and ``m_axi_rready`` are low while
``rst_n`` is low, from its falling edge on. A read beat that arrives with no read outstanding is
dropped and counted in ``AXI_ERRORS``.

The minimum lengths, what each reset clears and the behaviour of each port
during a reset are given in the Bittern-FME interface, sections "AXI4 read
master", "Resets" and "Reset hazards", and in the Bittern-FME design
specification, section "Resets".

Power
-----

Supply pins
~~~~~~~~~~~

The unit has one supply domain with two rails, VDD and VSS, and no other
supply pin. Its supply pins are the M9 straps, 2 um wide, which run north to
south from y = 1.07 to 418.78 um. Straps of the two rails alternate 3 um
apart, so each rail has one strap every 6 um, 48 straps a rail on the trial
die (VSS from x = 0.58 um and VDD from x = 3.58 um, run 036). M8 straps of
the same width and pitch run east to west below them. Below M8, the engines
take their supply from M7 straps at a 1.35 um pitch that cross their M6 supply
pins, and the spine has M7 straps at 10.8 um over its M5 and M6 mesh, with an
M5 strap pair 0.1 um inside each end of its rows (at x = 105.616, 119.306,
138.610, 150.032, 169.336 and 183.026 um), which feed the first sites of the
rows beside the engines and the cache banks.

Bump plan
~~~~~~~~~

The bump plan places C4 bumps with 16 um pads on a 50 um pitch on each rail.
VDD bumps are centred at x = 12.5 + 50i and y = 12.5 + 50j um from the
lower-left corner of the die. VSS bumps are offset by half a pitch in both
directions, at x = 37.5 + 50i and y = 37.5 + 50j um. Each bump feeds the mesh
at every M9 strap of its rail under its pad. The layout draws no pad. The plan
is a list of feed points that the floorplan writes and that sign-off takes as
the sources of the supply.

.. list-table::
   :header-rows: 1

   * - Die
     - VDD bumps (feed points)
     - VSS bumps (feed points)
     - Run, commit
   * - 288.96 x 419.85 um
     - 54, 6 columns by 9 rows (144)
     - 48, 6 columns by 8 rows (120)
     - run 041, e2cb467 (as in run 036)
   * - 290.04 x 422.01 um (first pass)
     - 54 (162)
     - 48 (136)
     - run 031, 81fe6df

The committed bump list, ``signoff/fme_top.bumps.toml``, is the one that the
floorplan of run 041 writes; sign-off holds the two equal, and they are.

Power and current
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - Unit power on the workload of sign-off (``func``, typical corner)
     - 432.7 mW
     - run 057, 94f1f0b
   * - Engine power on the workload, each
     - 93.9 mW, most of it the macros' Liberty figures
     - run 057, 94f1f0b
   * - Current in each rail
     - not measured, about 0.62 A derived below
     - run 057, 94f1f0b

The repository records power, not current. At the 0.70 V of the typical
corner, the 432.7 mW of run 057 corresponds to about 0.62 A in each rail.

Static IR drop
~~~~~~~~~~~~~~

The static drop inside the unit, from the bumps to its cells, is budgeted at
3% of the supply at 1.25 times the heavier of full load at 2:1 and scan shift.
The functional load is the heavier, so the budget at that load is 2.4%, shared
between the levels as below. The drop in your package and grid before the
bumps is outside this budget, and the repository gives no figure for it. The
shares are derived in the Bittern-FME design specification, section "Routing
and power grid".

.. list-table::
   :header-rows: 1

   * - Level
     - Share at functional load
     - Measured
     - Run, commit
   * - Engine, from its M6 supply pins
     - 0.6% (3.8 mV at 0.63 V)
     - 0.41%, passes
     - run 057, 94f1f0b
   * - Top, from the bumps
     - 1.8% (11.3 mV at 0.63 V)
     - 1.46% on VDD (10.2 mV), 1.31% on VSS (9.19 mV), passes
     - run 057, 94f1f0b
   * - Unit, both levels (own check)
     - 2.4%, or 3% at 1.25 times the load
     - 1.25% on VDD and 1.51% on VSS at 1.25 times the load (``func``,
       from the bumps to each cell), passes
     - run 057, 94f1f0b

Sign-off corners and derates
----------------------------

Both levels are signed off in the ``func``, ``shift`` and ``bist`` modes at
three corners, on parasitics extracted from the final layout. The top is timed
flat with the engines as their hand-off timing models, and the checks of the
project also time the netlists of both levels flat across the hierarchy. Setup
and hold are checked at all three corners. Setup is closed at SS, and hold at
SS and FF. The supplies and temperatures are those of the hand-off Liberty of
the engine (``handoff/fme_engine_slow.lib``,
``handoff/fme_engine_typical.lib``, ``handoff/fme_engine_fast.lib``).

Each hand-off timing model holds only the latest path to every output,
without the constraints' derates, and its arcs carry no conditions. The
models in ``handoff/<level>/`` are run 057's, written without the
constraints' output load (since 789c26a), and ``make model-spread`` measured
them against their final databases (``<level>_model_spread.txt`` beside
them): every arc matched the level's latest path, and the earliest path to
an output came at 95.1% to 95.6% of its arc on the engine (``src_ready``,
up to 30.4 ps sooner) and at 63.0% to 63.4% on the top (``reg_ack`` from
``reg_clk``, up to 166.8 ps sooner). A hold check across them must derate
their arcs early by 5% (engine) and 38% (top) beyond its own derates.
Case analysis on ``scan_mode`` and ``scan_en`` does not remove the arcs
that exist only through the scan clock and reset multiplexers: the reports
list 50 scan-only arcs of the engine (24 not removed by case analysis) and
450 of the top (296 not removed); disable them with
``set_disable_timing`` in ``func`` and ``bist``.

The engine views that the top's own flow and sign-off read
(``handoff/fme_engine_*.lib``, run 056, which run 057's engine repeated
byte for byte) are written with the constraints' 4 fF output load, which
the model writer counts twice on a routed database, and the top's flow
derates their arcs early by a further 7%: on run 056's engine the earliest
path to an output came at 93.3% of their arc at SS, 93.7% at TT and 94.1%
at FF (``src_ready``, 42.0 ps sooner at SS).

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Clock slew, power and the static IR drop are taken at TT.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at sign-off
   * - On-chip variation, cells and nets, all modes
     - 5% early and late (0.95 and 1.05)
   * - Macros that have only a typical view (the cache banks in the top, the
       window banks and source memories in the engine)
     - 10% early and late on delays, 10% late on their checks
   * - Clock uncertainty, all clocks and modes
     - 27 ps for setup, 8 ps for hold
   * - Input driver and output load
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - Clock slew at the registers' clock pins, TT
     - at most 60 ps
   * - Port registers against their mean clock arrival
     - within 44.4 ps in ``func`` and ``bist``, 500 ps in ``shift``
   * - Port registers on the two sides of the spine edge (own check)
     - within 25 ps
   * - Static IR drop
     - as in `Static IR drop`_

See the Bittern-FME design specification, sections "Clocks" and "Clocking and
constraints".

Scan hookup
-----------

The unit has 133 scan chains on ``scan_in[132:0]`` and ``scan_out[132:0]``.
Engine e uses bits 24e to 24e + 23 and the top uses bits 96 to 132. The chains
of the engines are 367 to 368 flops long and those of the top 371 to 372 (runs
028 and 027). The scan ports of each engine sit at the spine end nearest that
engine, as the pin table shows. ``scan_mode`` at 1 selects scan test, in which
the ``reg_clk`` and ``tck`` trees are clocked from ``clk`` and each reset is
taken from its pin. ``scan_en`` at 1 shifts the chains and opens all clock
gates. Shift runs on ``clk`` at 10 ns. In function and in BIST, hold
``scan_mode`` and ``scan_en`` at 0, and ``scan_out`` is then low. The chain
definitions, the shift and capture protocol and the states of the reset pins
are given in the Scan test document.

Memory BIST access
------------------

Memory BIST tests all 40 macros at speed and is reached only through the TAP
(``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``). No mode pin selects it.
``scan_mode`` and ``scan_en`` stay at 0, ``clk`` runs at 888 ps and ``tck`` at
40 ns. The TAP has a 4-bit instruction register with ``IDCODE`` (0x0BF2_E001)
after reset, ``BIST_CONTROL`` (1000) to request a run and ``BIST_STATUS``
(1001) to read the done bit and one fail bit a macro in 41 bits. The unit has
no boundary-scan register. A run takes no candidate from the request until
the cache and the window slots have been invalidated after the test, and the
drain before the test ends only if the result port is not held off. The
access sequence, its cycle counts and the status bit map are given in the
Memory BIST document, and the TAP in the Bittern-FME interface, section
"TAP".

Open items
----------

.. Open items are given in this table only. Refresh it from signoff/pending
   (one row a key, keyed as there) and from the README's open list.

Each row is an item that is open in the pending list of sign-off (by its key)
or in the open list of the README, with its figure, run and commit.
The figures come from run 057 at commit 94f1f0b (both levels, and the own
checks across them on that build), with earlier figures from run 051 at
3075c7b and run 052 (port skew's third attempt, a branch, not signed off).
Flat timing across the hierarchy passes (run 057: setup +1.2 ps, hold +5.4
ps). The engine's timing checks have the gaps that the README's open list
names.

.. list-table::
   :header-rows: 1

   * - Key
     - Figure
     - Run
     - Commit
   * - ``descent_loop``
     - 19 cycles from a step's last fetch to the next step's first fetch at
       2:1 against the plan's 14; the block takes 564 cycles and the unit
       141 a block, inside 144
     - engine assertions, no run
     - 50c4866
   * - ``own_clock_slew``
     - own check-clock-slew, every clock pin at every corner: 12 failures,
       the top's two first-level register-tree nodes at slow and fast in
       each mode, 107.7 ps worst (``clkbuf_1_0_0_clk_regs``, slow); no
       engine pin over 60 ps (59.1 ps); 9 failures and 84.8 ps in run 051,
       57 in run 047 and 2,538 in run 043; signoff's sink check at TT
       passes (54.3 ps). Attempt 1 (run 045)
       not adopted; attempt 2 (runs 046, 047); attempt 3 (runs 048, 050,
       051) on main since 3075c7b
     - 045 to 048, 050, 051, 057
     - 94f1f0b
   * - ``own_port_skew``
     - own check-port-skew: the registers on both sides of each engine's
       spine edge spread 68.5 to 176.9 ps against 25 ps (run 051: 56.4 to
       169.5 ps; run 047: 55.5 to 101.6 ps). The result gate, whose clock pin captures ``res_valid``
       94 ps ahead of its own registers, keeps the spread above 25 ps with
       the spine as designed. Attempt 3 (run 052, branch ``port-skew-3``,
       not signed off): the gate taken out of the RTL, each engine's gated
       groups and plain port registers brought onto one arrival; about 25
       to 57 ps across the edge at the tree stage, 38 to 93 ps routed
     - 045, 046, 047, 051, 052, 057
     - 94f1f0b
