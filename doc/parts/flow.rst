Physical design and flow
========================

The unit is built as two levels. The engine (``fme_engine``) is hardened once
and placed four times in the top (``fme_top``), two copies on each side of a
vertical spine that holds the top's own logic and the reference tile cache.
Both levels are implemented in ASAP7 with the tools of OpenROAD and Yosys,
driven by ``make`` from the repository root.

Floorplan of the unit
---------------------

The planned die is 216 x 288 um. The spine is 74 um wide and runs the full
height of the die. Each engine is a 71 x 142 um rectangle whose long east edge
abuts the spine, and the two engines of a column are 4 um apart. The flow adds
a 1.08 um core margin (four rows) round the whole die, because the engines
must lie inside the core and the outermost rails need room to join the grid,
so the die as built is 2.16 um larger on each axis than the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Die width
     - 218.16 um
     - 71 + 74 + 71, plus 2 x 1.08
   * - Die height
     - 290.25 um
     - 142 + 4 + 142, plus 2 x 1.08, rounded up to a row
   * - Engine
     - 71 x 142 um
     - 2:1, sized below
   * - Spine
     - 74 um wide
     - one cache pair (43.44 um), two 12 um port bands and 6.56 um of slack

The east engines (``u_engine2``, ``u_engine3``) are mirrored copies (MY) of the
single hardened layout, so all four engines present the same edge, with the
same bus order from north to south, to the spine. The west engines
(``u_engine0``, ``u_engine1``) are placed R0. The die is derived from the
engine's abstract, so it grows with the engine if the engine has to grow.

Inside the spine, the four cache banks (``fakeram_256x128``, 16.72 x 84 um)
form two pairs. In each pair the west bank is mirrored (MY) and the east bank
is upright (R0), so both face their pins into a 10 um channel between them. A
pair is 2 x 16.72 + 10 = 43.44 um wide, which fits the 74 - 2 x 12 = 50 um
left between the port bands. The pairs are stacked on a pitch of 88.56 um
(84 um plus halos, rounded up to the 2.16 um macro grid), so the stack is
172.56 um tall and is centred in the spine. The 12 um band along each long
edge of the spine is kept for the top's port registers and the window-write
pipeline of the engines on that side. Before global placement, every top
register on a net to an engine pin (directly or through up to two buffers or
inverters) is put at the height of that pin, in the band, and held there while
the global placer runs. The engine's pins follow ``flow/spine_bus_order.txt``,
so the registers do too. Neighbouring registers are staggered over four
columns of the band, because a row (0.27 um) is taller than the pin pitch
(0.24 um). The registers are then released, and repair and the legalizer may
move them. Inclusive regions for each engine and bus were tried first, and the
detailed placer stalled on them. The AXI master sits at the north end,
and dispatch, result, register port, TAP, BIST and reset logic at the south
end.

Every macro is placed R0, R180, MX or MY. The macros' pins are on M4, which
runs horizontally, so a pin edge must be vertical for wires to leave it.

Floorplan of the engine
-----------------------

The eight window banks (``fakeregfile_128x64``, 8.36 x 33.6 um) are four
upright pairs stacked against the west edge. In each pair the west bank is
mirrored (MY) and the east bank is R0, so that both face a 12 um channel that
holds the rotation, the tap registers and the hold buffers of the banks'
inputs. The source memory (``fakeram7_128x64``, 16.72 x 21.6 um) sits at the
south end, 20 um in from the spine edge and facing its pins west towards the
datapath. The filters, row buffer and cost unit fill the area between the banks
and the spine edge, and the port registers sit along the spine edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core
     - 68.84 x 139.84 um
     - die less a 1.08 um margin (four rows) on each side
   * - Macro area
     - 2608 um\ :sup:`2`
     - 8 x 8.36 x 33.6 + 16.72 x 21.6
   * - Halo area
     - 784 um\ :sup:`2`
     - 1 um round each macro
   * - Free area
     - 6234 um\ :sup:`2`
     - core less macros and halos
   * - Cell area at 54%
     - 3366 um\ :sup:`2`
     - about 26,000 instances at 0.13 um\ :sup:`2` each, scan flops included
   * - Bank pair pitch
     - 34.56 um
     - 33.6 + 1 um halo, rounded up to the 2.16 um macro grid
   * - Bank stack
     - 137.28 um
     - 3 x 34.56 + 33.6, within the 139.84 um core
   * - Farthest bank pin
     - 68.6 um
     - half the stack, from the tap registers at its middle
   * - Pin channel
     - 12 um
     - about 75 inputs a bank that need hold buffers (the write mask is tied)

Macro origins are kept on a 2.16 um grid in y. That is the smallest step that
is both a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so every
macro pin sits on an M4 track.

The utilization is the standard cell area over the core less the macros and
their halos. The engine starts at 54%. The flow counts the synthesized cells
with every flop at the size of its scan twin, and if they need more than 54% of
the free area of a 71 x 142 um die, it grows the die in steps of 0.54 um in
width at a fixed 2:1 aspect ratio and reports the new size (``FLOW-SIZE`` in the
floorplan log). The top then follows the engine's new size.

Engine pins
-----------

Every engine port is on the east (spine) edge, on M4, 0.24 um apart (five M4
tracks). Ports are placed from north to south in the order of
``flow/spine_bus_order.txt``, most significant bit first, with 2.016 um (42
tracks) between the groups that the file separates by a blank line. The 426 signal pins take 114.3 um of the
142 um edge, centred on it, which puts ``clk`` near the middle of the edge.

.. list-table::
   :header-rows: 1

   * - Group (north to south)
     - Ports
     - Pins
   * - Window write
     - ``win_valid``, ``win_slot``, ``win_row``, ``win_word``, ``win_data``
     - 75
   * - Source write
     - ``src_valid``, ``src_ready``, ``src_slot``, ``src_row``, ``src_data``
     - 71
   * - Candidate header
     - ``cand_valid``, ``cand_ready``, ``cand_hdr``
     - 150
   * - Clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - Result and slot release
     - ``res_*``, ``slot_free_valid``, ``slot_free_id``
     - 67
   * - Memory BIST
     - ``bist_start``, ``bist_done``, ``bist_fail``
     - 11
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 50

Top pins
--------

The AXI master's ports (``m_axi_*``) are on the north edge of the spine and
every other port is on its south edge, on M5 and M7, within the spine's width
less 2 um at each side. The pin placer spreads them on those edges.

Power grid
----------

Both levels use VDD and VSS. In the engine, M1 and M2 follow the rows (0.54 um
pitch, one rail pair per row pair), M5 straps run north to south (0.12 um wide,
5.4 um pitch) and M6 straps east to west (0.288 um wide, 5.4 um pitch). The M6
straps are the engine's supply pins. The macros' supply pins are on M4 and join
the M5 straps that cross them.

The top has the same rails and M5/M6 mesh in the spine, and M7 straps (0.544 um
wide, 10.8 um pitch) over the whole die. The M7 straps pick up the engines' M6
supply pins through a macro grid, and the cache banks join M5 from M4. The
V6 cuts between M6 and M7 are spaced at 0.34 um, because pdngen's default via
array breaks the V6 spacing rule. M8 and M9, fed from bumps on a 50 um pitch,
are not built yet.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal and clock
     - Supply pins
   * - ``fme_engine``
     - M2 to M6 (clock M4 to M6)
     - M6 straps
   * - ``fme_top``
     - M2 to M7 (clock M4 to M7)
     - M7 now, M8 and M9 from bumps later

Clocking and constraints
------------------------

The constraints are in ``constraints/``, one file for each level and mode.
Times are in ps and loads in fF, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``, ``tck``
     - Case analysis
   * - ``func``
     - 888 ps
     - 4 ns, 40 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - replaced by ``clk`` through the scan clock muxes
     - ``scan_mode`` 1, ``scan_en`` free and timed as an input
   * - ``bist``
     - 888 ps
     - 4 ns, 40 ns
     - as ``func``

No pin holds the BIST controllers, so ``bist`` has the functional constraints,
and the March paths into the macros are timed at the core period in both.
Every mode has 27 ps of setup and 8 ps of hold uncertainty, a 5% derate early
and late on cells and nets, and 10% on the macros, which have only a typical
view. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output has 4 fF.

The engine's ports are registered on both sides of the spine edge, so each side
gets half of the period. The engine's input and output budgets are therefore
444 ps in ``func`` and ``bist`` and 5000 ps in ``shift``, counted from the mean
clock arrival at the engine's registers (``at_mean_arrival``). The top's tree
clocks each engine early by the engine's insertion delay, so that the port
registers on the two sides are balanced within 25 ps. The minimum delay of
-25 ps on every engine port covers that balance: an engine input must hold for
25 ps beyond its register's own hold time, and an engine output must not
change until 25 ps after the mean arrival.

The top's port budgets are the specification's (AXI 445 ps, candidate and
result 355 ps, register port 1.8 ns, TAP pins 40% of the TCK period at the
pins, every port 40% of the shift period in ``shift``). ``scan_in`` and
``scan_out`` take the 355 ps of the core interfaces in ``func`` and ``bist``.
The reset pins are asynchronous and end in synchronizers, so each keeps a
``set_max_delay`` of its domain's period with no hold check. Crossings between
``clk`` and ``reg_clk`` or ``tck`` keep a bound of one core period with no hold
check. ``reg_clk`` and ``tck`` have no path between them.

Scan
----

Every flop is a scan flop. Synthesis maps flops to ``DFFHQNx*``, and after the
floorplan the flow replaces each with the ``SDFHx*`` of the same drive and
flavour. Both give the inverse of the captured data on QN, so the function is
unchanged, and the chain data is inverted at every stage. ``SE`` is tied to
``scan_en``.

After global placement the chains are stitched by location. The flops are cut
into one horizontal strip a chain, with equal counts, and each chain runs west
along the upper half of its strip and back east along the lower half, so that
both ends are near the spine edge. Within a strip the flops of each clock
tree are kept together, largest tree first. A lockup latch (``DLLx1``, open
while its launching clock is low) is placed wherever a chain changes clock
tree, which in the top is between the ``clk``, ``reg_clk`` and ``tck`` trees
and at a flop behind an inverted clock. A chain never ends on a synchronizer's first stage.
The RTL either gates ``scan_in`` with ``scan_mode`` onto ``scan_out``, where
the chain takes the place of ``scan_in``, or ties ``scan_out`` low, where the
flow adds an AND gate with ``scan_mode``. Either way ``scan_out`` is low
outside scan mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Limit
   * - ``fme_engine``
     - 24
     - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 400 flops a chain, so at most 9,600 flops
   * - ``fme_top``
     - 37
     - ``scan_in[132:96]``, ``scan_out[132:96]``
     - 400 flops a chain, so at most 14,800 flops

The longest chain must be within 2% of the mean. The stitch writes each
level's chains to ``build/<level>/scan_chains.txt``.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` (``rtl/fme_pkg.sv`` first), treats
the macros and, at the top, ``fme_engine`` as black boxes, and maps to the LVT,
RVT and SLVT libraries of the slow corner. LVT comes first, so flops, tie
cells and clock buffers are LVT. The kit's full and half adder map is not
used, because its adders were too slow at this clock, and ABC maps for delay
at the 888 ps period. ``DFFHQx4`` is never used, because it has no scan twin.
Scan flops, clock gates and lockup latches are never chosen by synthesis or
repair.

Running the flow
----------------

You build both levels with ``make``, or one with ``make engine`` or
``make top``, and ``make top-synth`` stops the top after synthesis. Every
stage writes its database to ``build/<level>/`` and is redone only when the
content of one of its inputs changes (the RTL, a script, a setting, a
constraint file or the previous stage's result). Each stage has a
hash of its inputs in ``build/<level>/<stage>.hash``, which is rewritten only
when the hash changes. The flow runs with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Synthesis
     - ``flow/synth.tcl``
     - ``1_synth.v``, ``synth_stat.rpt``
   * - Floorplan (macros, taps, power grid, pins, scan swap)
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, ``2_floorplan.def``
   * - Placement (global placement, scan stitch, repair, detailed placement)
     - ``flow/place.tcl``
     - ``3_place.odb``, ``3_place.def``, ``place.metrics``, ``place.timing``
   * - Clock tree
     - ``flow/cts.tcl``
     - ``4_cts.odb``, ``cts.metrics``, ``cts.timing``
   * - Engine views for the top
     - ``flow/abstract.tcl``
     - ``views/fme_engine.lef``, ``views/fme_engine_slow.lib``

The settings of a level are in ``flow/<level>/setup.tcl``. Its floorplan,
clock tree and repairs are in ``floorplan.tcl``, ``clock.tcl`` and ``eco.tcl``
in the same folder. The engine's views are written from its database after
the clock tree, at the slow corner only, so ``make top`` builds the engine's
tree first. They are written from a copy of the functional constraints
without ``set_driving_cell``, because the timing model would otherwise count
the clock port's driver into every arc. The engine is not routed yet, so its
view carries placement estimates. The top reads the views from the build
folder beside its own, so ``make BUILD=<folder> top`` builds a complete set
of its own.

Macro clocks
------------

The clock pins of the macros are taken off the clock net before the tree is
built. Left on it, the tree builder puts the macros on a tree of their own,
whose arrival is unrelated to that of the flops around them. After the tree
is built, each macro gets a clock buffer of its own (``clock_macro_<n>``,
``BUFx16f``, because a macro's clock pins load it with 50 fF), placed beside
the macro's clock pin. The buffer is first fed from the net above the leaf of
the nearest flop that captures the macro's read data, or, where that flop is
behind a clock gate, from the gate's own clock input. It then moves up the
tree, one level at a time, while the macro is clocked later than the earliest
of its capture flops less 10 ps. A macro is never hung on a gated branch.

A macro that is clocked early gives its read path (218 ps of access before
the derate) the time it needs, and keeps the hold at its inputs positive.
The cost is setup time on the paths into the macro, chiefly the read
enables. The clock log lists every hookup and its arrival against its target
(``FLOW-CLOCK``).

A stage fails when a constraint gives a warning (such as a name that matches
nothing), when a macro is unplaced, rotated, off the die, off the grid or
overlapping another, when a supply pin is unconnected or the grid does not
reach every cell, when an endpoint is unconstrained or a register is
unclocked, and when a chain is too long or unbalanced.

``make engine-place`` runs the engine through placement, which is the part of
the flow that continuous integration runs. ``make ci`` runs the continuous
integration steps of ``scripts/ci.sh``: the model tests, the function checks
of both levels, the engine's placement and its early sign-off run, the top's
synthesis and its early sign-off run, and the floorplan check. ``make check-floorplan`` first runs
``scripts/check_floorplan.py`` on a small layout with a rotated macro, pins on
the wrong edge and one short chain, and passes only if the check rejects it.
It then holds the placed engine and the flow's settings to the targets below.
``make engine-cts`` builds the engine's clock tree.

.. list-table::
   :header-rows: 1

   * - Target
     - Engine
     - Top
   * - Aspect ratio
     - 2:1
     - follows the engine
   * - Start utilization
     - at most 54% (55% with taps)
     - at most 54%
   * - Placed utilization
     - at most 70%
     - at most 70%
   * - Macro orientation
     - R0, R180, MX, MY, fixed
     - R0, R180, MX, MY, fixed
   * - Macro pairs
     - 4 pairs facing a channel of at least 10 um
     - 2 pairs facing a channel of at least 10 um
   * - Keep-out
     - no standard cell within 1 um of a macro
     - no standard cell within 1 um of a macro
   * - Pins
     - east edge, horizontal layer, in the spine bus order
     - ``m_axi_*`` north, the rest south, vertical layers
   * - Supply pins
     - M6
     - not checked yet
   * - Top routing layer
     - M6
     - M7
   * - Scan chains
     - 24, at most 400, within 2% of the mean
     - 37, at most 400, within 2% of the mean

The check does not yet measure the distance from the banks' pins to the tap
registers, nor where lockup latches are needed.

``make pictures`` draws the placed engine and the placed top with
``scripts/layout_picture.py`` (KLayout's Python module) into
``doc/images/fme_engine_place.png`` and ``doc/images/fme_top_place.png``.
Macros are orange, flops blue, buffers and inverters green, other logic grey
and, at the top, the engines' port registers red. The script fails on a
picture over 300 KB.
