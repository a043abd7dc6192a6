Bittern-FME design specification
================================

Bittern-FME is the sub-pel motion search unit of the encoder core. It takes an
8x8 luma block with its integer motion vector from integer search, refines the
vector to eighth-sample precision against a scaled AV1 reference, and returns
the best vector and its cost to mode decision. One unit must keep up with one
4K60 luma stream.

The unit is built in ASAP7 for a 0.888 ns core clock at the slow corner. It
contains four copies of one hardened engine partition and a top that feeds them
from memory. The ports, registers, cost and descent rules are defined in the
Bittern-FME interface document, and this specification does not repeat them.

Figures marked *estimate* are planning values. The first synthesis and
placement will replace them, and the table in `Measured`_ collects the run
results.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``fme_top``
     - 1
     - The unit. Top logic in the central spine, four engine instances and the
       four cache banks.
   * - ``fme_engine``
     - 4 (``u_engine0`` to ``u_engine3``)
     - Hardened partition with its eight window banks and its source memory.
       All four instances use one layout.

The unit holds 40 SRAM macros: 32 window banks (``fakeregfile_128x64``), four
source memories (``fakeram7_128x64``) and four cache banks
(``fakeram_256x128``). An engine is planned at about 67,000 cells and 8,800
flops at synthesis, and the top's own logic at about 72,000 cells and 13,700
flops (see `Planned size`_).

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` sets the number of horizontal filter lanes in each engine. It may be
3 to 6 and is 4 in this design. The throughput figures below show why.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 0.888 ns (10 ns in scan shift)
     - Engines, cache, AXI master, dispatch, results and BIST
   * - ``reg_clk``
     - 4 ns
     - Register file and the register side of the configuration crossing
   * - ``tck``
     - 40 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. A signal crosses between them
only through ``cell_sync``, as a handshake of a bundle that is held stable, or
through the reset scheme. The period of ``clk`` is 0.888 ns (1.126 GHz) rather
than 1/1.125 GHz so that the constraints work in whole picoseconds.

Clock uncertainty is 27 ps for setup and 8 ps for hold on every clock and in
every mode. Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at
both the slow and the fast corner, with 5% OCV.

Resets
~~~~~~

Each clock domain has its own active-low reset. Every reset pin is
asynchronous at the boundary, is synchronized in its own domain by
``top_reset``, and acts synchronously from then on. The core also takes its
own synchronized views of ``reg_rst_n`` and ``trst_n``, which lead the slow
domains on both assertion and release. A minimum length of four cycles of the
reset's own clock covers a missed first edge, the two synchronizer stages and
the edge that applies the reset. A reset of one domain leaves
the other domains running, and no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - 4 cycles (3.6 ns)
     - Engines, fills, cache and the AXI master return to idle, and the unit
       is unconfigured until the next flush. ``cand_ready`` stays low until
       then. The register file keeps its contents.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 cycles (16 ns)
     - Registers return to their defaults. The configuration in use is not
       changed, and a flush that has not yet adopted its configuration
       completes without adopting one.
   * - ``trst_n``
     - ``tck``
     - 4 cycles (160 ns) with ``tck`` running
     - The TAP goes to Test-Logic-Reset. A BIST run in progress is not
       stopped. The reset acts on ``tck`` edges, so ``tck`` must run while
       ``trst_n`` is low.

``rst_n`` is also the ARESETn of the AXI master as the AMBA AXI Protocol
Specification, section A3.1.2, defines it. The interconnect port of the unit
must be reset with the same signal, so that reads outstanding at a core reset
are ended by the interconnect and never return into the new state. As a
second guard, the AXI master discards every read beat that arrives with no read
outstanding and counts it in ``AXI_ERRORS``.

Inside the unit the synchronized core reset is copied into registers near
the groups that it resets. The dispatch, the result queue and the read master
take it directly. The cache, the window fills, the spine registers of each
engine and the engine itself take a copy, so they leave reset one cycle
later, and each engine registers its copy once more at its edge. In scan
mode the ``rst_n`` pin reaches every group directly.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - ``reg_clk`` and ``tck``
     - Timed paths
   * - ``func``
     - 0
     - 0
     - 0.888 ns
     - 4 ns and 40 ns
     - Function, with the BIST logic at rest
   * - ``shift``
     - 1
     - free, timed as a scan input
     - 10 ns
     - taken from ``clk`` through the scan clock muxes
     - Shift and capture, including the paths between the three clock trees
   * - ``bist``
     - 0
     - 0
     - 0.888 ns
     - 4 ns and 40 ns
     - BIST paths into the 40 macros at speed

In scan mode ``top_clocks`` feeds the ``reg_clk`` and ``tck`` trees from
``clk`` through ``cell_clock_mux``, and every reset is taken directly from its
pin. Because ``scan_en`` is left free in ``shift``, both the shift and the
capture cycles are timed at 10 ns at both corners. This covers every crossing
between the three trees, which becomes a single-cycle path in scan mode.

Throughput
----------

Rate
~~~~

A 4K60 luma stream is 3840 x 2160 / 64 x 60 = 7.776 M blocks/s. At 1.125 GHz
that is 144.7 cycles a block, and the unit must sustain at most 144 cycles a
block. The testbench reports the figure as ``FIGURE block_cycles N`` in its
``workload`` run, from the steady state of a sustained 2:1 workload. In that
run the first beat of every read arrives 113 cycles (100 ns) after its
address handshake, and the other seven follow one a cycle. Results are taken
without back-pressure.

Cycles a candidate
~~~~~~~~~~~~~~~~~~

The AV1 block inter prediction process (AV1 Bitstream & Decoding Process
Specification, section 7.11.3.4) filters ``intermediateHeight`` rows
horizontally, then filters the block vertically. At 2:1 the vertical step is
2048/1024 samples, so an 8x8 prediction needs
((7 x 2048 + 1023) >> 10) + 8 = 22 intermediate rows. That is 176 horizontal
outputs, or 176 / ``LANES`` cycles. The vertical filter produces 64 outputs at
two a cycle in 32 cycles at every scale. A candidate therefore takes the longer
of the two, which is 44 cycles at 2:1 with four lanes.

A block is evaluated as three descent steps of four points each, which is 12
candidates. Between steps the engine waits for the last cost of the step, so
each of the two step boundaries adds the descent loop. The unit was sized with
a loop of 14 cycles. One engine then takes 12 x 44 + 2 x 14 = 556 cycles a
block, and four engines give 139 cycles a block, 5 cycles (about 4%) inside
the requirement.

The datapath as built takes 19 cycles from a step's last fetch to the next
step's first fetch, so each boundary adds 18 cycles (see `Descent loop
stages`_). A block takes 12 x 44 + 2 x 18 = 564 cycles an engine and 141
cycles a unit block. That is 3 cycles (2.1%) inside the requirement, so the
fetch, the block turnaround and the top must not lose a further cycle.

.. list-table:: Cycles at 2:1 by lane count, without the step boundaries
   :header-rows: 1

   * - ``LANES``
     - Fetch cycles
     - Candidate
     - 12 candidates
     - Per unit block
   * - 3
     - 59
     - 59
     - 708
     - 177, misses 144
   * - 4
     - 44
     - 44
     - 528
     - 132
   * - 5
     - 36
     - 36
     - 432
     - 108
   * - 6
     - 30
     - 32
     - 384
     - 96

Three lanes miss the rate before any loop is counted. Six lanes are held to
32 cycles by the vertical filter, so they gain little over five. Four lanes is
the smallest count that meets the rate.

Below 2:1 a block is faster. At 1:1 there are
((7 x 1024 + 1023) >> 10) + 8 = 15 intermediate rows, 120 outputs and 30
cycles of horizontal filtering. The vertical filter then sets the pace at 32
cycles, and 12 candidates take 384 cycles (412 cycles an engine with 14-cycle
loops). From 1:1 down to 1:16 the vertical filter sets the pace.

Memory traffic
~~~~~~~~~~~~~~

At 2:1 the window of one block covers at most 10 reference tiles (two tile
columns and five tile rows). If every tile misses the cache, that is 80 AXI
beats a block, which is 57% of the 141 cycles the unit takes for a block at
one beat a cycle. The same window is at most 130 words of 8 samples, which
keeps the engine's window write port busy for 130 of its 564 cycles.

Engine
------

The engine takes a block as a header from the top (``engine_header_t``). The
header carries the block position and the origin of its window slot as well as
the vector, because the AV1 start position depends on the block position at
every scale but 2:1. The source block is already in the engine's source memory
when the header arrives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``engine_ctrl``
     - Block intake, the three-step diamond descent, best-cost select in the
       fixed order left, right, up, down, and the result
   * - ``engine_pos``
     - Start positions at 1/1024 sample for the 15 offsets on each axis, and
       the step (AV1 Bitstream & Decoding Process Specification, section
       7.11.3.3)
   * - ``engine_coef``
     - AV1 8-tap coefficients (regular, smooth, sharp) for 16 phases
   * - ``engine_fetch``
     - Column and phase of each output, window addressing and bank selection
       with the row skew
   * - ``engine_rotate``
     - Rotation of the eight bank outputs into the lane tap registers
   * - ``engine_hfilt``
     - ``LANES`` lanes of horizontal filtering with the first rounding
   * - ``engine_rowbuf``
     - Intermediate rows held for the vertical filter, with credits back to
       the fetch
   * - ``engine_vfilt``
     - Two lanes of vertical filtering with the second rounding
   * - ``engine_satd``
     - Difference against the source and the 8x8 Hadamard cost
   * - ``engine_window``
     - Eight window banks (``sram_1r1w_128x64``), written by the top and read
       by the fetch
   * - ``engine_source``
     - Source memory (``sram_sp_128x64``) with its write and read arbitration
   * - ``engine_mbist``
     - March C- controller for the nine macros of the engine

The prediction is bit-exact to the AV1 block inter prediction for 8-bit luma
without compound (InterRound0 = 3, InterRound1 = 11). The horizontal filter
treats the outputs of a candidate as one row-major stream, ``LANES`` outputs a
cycle. With four lanes a cycle never spans two rows. With three, five or six
lanes a cycle can need the tail of one row and the head of the next, which the
window layout allows without a stall.

The engine holds the next block's header while it works on the current one and
computes the next block's first-step positions early. The next block's first
fetch then follows the current block's last fetch with no gap. Without this,
draining, the header round trip across the registered ports and the start
position would cost about 17 cycles a block (estimate). At 564 cycles an
engine block that is 145.25 cycles a unit block, which misses the
requirement.

The source memory is single-port. ``engine_source`` copies the eight source
rows of a block into one of two register sets once a block, and a source
write from the top that collides with that copy waits on ``src_ready``.

Window
~~~~~~

The window memory of an engine is eight banks of 128 words by 64 bits (8 KB).
It holds four slots of 32 rows by 64 samples, and each row is eight words of
eight samples. Word w of row r of slot s is in bank (w + 4 (r mod 2)) mod 8 at
address 32 s + r. Four slots let the top fill windows ahead of the engine
while the engine reads one slot and holds the next block's slot.

A slot must hold the union of the footprints of every point that the descent
can visit. At 2:1 one candidate reads 22 rows, and in a row it reads from
x0 - 3 to x7 + 4, where x7 - x0 = 7 x 2048 / 1024 = 14, so 22 samples. The
descent moves the vector by up to 7 eighth samples either way, which is 3.5
reference samples at 2:1. The start row and column can then take five integer
values, adding 4 to each. With ``origin_x`` on a multiple of 8 the first
column can be up to 7 samples into the slot. The footprint is therefore at
most 26 rows and 33 columns, which fits 32 x 64 with 6 rows and 31 columns to
spare. An exhaustive run of the start-position arithmetic over scales 1024 to
32768 gives the same bound.

The row skew makes bank conflicts impossible for every ``LANES`` from 3 to 6.
The words that one candidate needs from any row lie within 22 consecutive
samples, so they span at most four words. A fetch cycle needs words from one
row, or from the tail of row r and the head of row r + 1. Two words of rows r
and r + 1 share a bank only when their word indices differ by exactly 4,
because the skew moves odd rows by four banks. Every intermediate row of a
candidate is read over the same columns, so both sets lie in the same span of
four words. Their indices differ by at most 3, and the banks never meet.

Bank-read cycle
~~~~~~~~~~~~~~~

The bank read is the critical cycle of the engine. The macro access, the
rotation into the tap registers and their setup share one cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Basis
   * - Period
     - 888
     - target
   * - Setup uncertainty
     - -27
     - target
   * - Tap register setup and clock skew
     - -60
     - estimate
   * - Macro access, 218 ps typical view plus 10%
     - -240
     - estimate
   * - 5% OCV on the remaining 561 ps of cell path
     - -28
     - target
   * - Wire from the farthest bank, about 70 um, buffered
     - -80
     - estimate
   * - Left for the rotation
     - 453
     -

The 10% derate is applied to the access because the macro model has a typical
view only (0.7 V, 25 C). The rotation uses only one-hot selects registered in
the cycle before. Each lane picks its two words from the eight bank outputs
with an 8:1 AND-OR select, then each tap from the 16-byte word pair with a
second 8:1 select on the byte offset. That is about six gate levels, against
the 12 to 14 levels of a full stage.

Descent loop
~~~~~~~~~~~~

Each descent step depends on the best cost of the step before. To keep the
loop short, the start positions of all 15 offsets on each axis are computed
once a block, so the positions of every possible winner are ready before the
step's last cost arrives. The loop then carries only the last cost, the
compare and a select. At 2:1 with four lanes the next step's first fetch
comes 19 cycles after the last fetch of a step (see `Descent loop stages`_).

The loop is 5 cycles over the 14-cycle budget. Most of the excess is the
vertical filter. The last intermediate row feeds only output row 7, whose
eight outputs need four issue cycles at two a cycle after the row arrives,
and the cost takes five cycles after the last vertical output.

The row buffer holds 16 intermediate rows with four lanes (32 with five or
six). It returns a credit for each row that the vertical filter has finished
with, and the fetch stalls without a credit. This keeps a row from being
overwritten when the vertical filter is the slower one.

The bound from the last fetch holds at 2:1, where it sets the throughput.
Below 2:1 the vertical filter paces, and the last intermediate row can be
needed early. At 1:16 (step 64) with a start fraction of 960, output row 1
already needs the last of the 9 intermediate rows, so 7 output rows (28
cycles) of vertical filtering follow the last fetch. Below 2:1 the loop is
therefore counted from the step's last vertical-filter issue, which the cost
follows by 8 cycles and the next fetch by 12. The rules that the engine checks
in simulation are given in `Timing assertions`_.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_axi_read``
     - AXI4 read master, one ID, in-order data, up to 32 outstanding bursts
   * - ``top_tile_cache``
     - Reference tile cache of 64 tiles (16 KB) in four ``sram_sp_256x128``
       banks, with tags in flops
   * - ``top_window_fill``
     - One fill context an engine: footprint, tile lookup, frame-edge
       replication, window writes and slot accounting
   * - ``top_dispatch``
     - Candidate intake, source writes, engine choice and the header hand-off
       once the slot is full
   * - ``top_result``
     - Result collection from the four engines, in completion order
   * - ``top_regs``
     - Register file in the ``reg_clk`` domain
   * - ``top_cdc``
     - Configuration and status crossings between ``reg_clk`` and ``clk``
   * - ``top_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE and the BIST control and status
       data registers
   * - ``top_mbist``
     - March C- controller for the cache banks, and start and collection for
       the four engine controllers
   * - ``top_reset``
     - Reset synchronizer for each domain
   * - ``top_clocks``
     - Scan clock muxes of the ``reg_clk`` and ``tck`` trees

A reference tile is 32 x 8 samples in 256 contiguous bytes, which is one 8-beat
burst. The left and right halves of a tile are in different cache banks, so a
256-bit beat is written in one cycle. The four fill contexts and the refills
share the banks through one arbiter. A tile is not replaced while a fill that
hit it is still reading it. The fill replicates the frame edge samples, so the
engine never clamps.

Configuration and flush
~~~~~~~~~~~~~~~~~~~~~~~

Configuration written on the register port takes effect only at a flush. A
flush stops candidate intake, drains the engines and fills, invalidates the
cache and every window slot, and then adopts the configuration. When the flush
request crosses into the core, the register contents are copied into a staging
copy on the core side, and that copy is adopted at the end of the drain. A
register-port reset seen by the core before the adoption cancels it, so the
configuration in use is never replaced by register defaults. After a core
reset the unit is unconfigured until a flush.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- at speed on all 40 macros, with a controller in each
engine and one in the top. It is reached only through the TAP. A control data
register starts it, and a status data register returns done and one fail bit
for each macro.

A test starts only on a request event that the TAP makes after both resets. The
request is carried into ``clk`` as a toggle and edge-detected against a history
that the core reset loads with the synchronized level. While the core view of
``trst_n`` is asserted and for 3 ``clk`` cycles after its release, starts are
blocked and the history follows the synchronized toggle. A toggle cleared by a
TAP reset is then never seen as a request. A start makes the unit refuse
candidates and drain, and the test then runs to completion whatever the TAP
does. Only a core reset ends it early. The cache and every window slot are
invalidated before candidates are accepted again.

Port budgets
------------

Top ports
~~~~~~~~~

Each value is the external delay at the port as a share of its clock period.
The rest of the period, less uncertainty, is the internal path to or from the
first register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Left inside at 27 ps uncertainty
   * - ``m_axi_*``
     - ``clk``
     - 445 ps
     - 416 ps
   * - ``cand_*``, ``res_*``
     - ``clk``
     - 355 ps
     - 506 ps
   * - ``reg_*``
     - ``reg_clk``
     - 1.8 ns
     - 2.17 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 40% (16 ns)
     - 23.97 ns
   * - ``tdo``
     - ``tck``, falling edge
     - 40% (16 ns)
     - 3.97 ns
   * - every port in ``shift``
     - ``clk`` at 10 ns
     - 40% (4 ns)
     - 5.97 ns

``tdo`` is launched on the falling edge of ``tck``, so its path has only half
of the period less the output delay.

Engine ports
~~~~~~~~~~~~

Every engine port is registered on both sides of the spine edge. Each side
gets half of the period as its maximum delay (444 ps in ``func`` and ``bist``,
5 ns in ``shift``), counted from the mean clock arrival at the engine's
registers. A spine-edge transfer is then one register-to-register cycle split
evenly between the two levels. The minimum delay is -25 ps on every engine
port, so an input holds for 25 ps beyond its register's own hold time and an
output does not change until 25 ps after the mean arrival.

The top's clock tree reaches each engine's ``clk`` pin early by that engine's
own insertion delay at each corner, read from the engine's timing views. The
port registers on both sides of the edge are then balanced within 25 ps.
Without this, a top port register a few microns from an engine port register
fails hold on every top-to-engine bit, because about 50 ps of engine insertion
at the fast corner is hidden from each level's own timing (estimate). The
check is flat timing across the hierarchy at the fast corner in every mode.

Floorplan
---------

Die
~~~

The die is a vertical spine with two engines on each of its long edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Basis
   * - Die
     - 216 x 288 um (71 + 74 + 71 wide, 142 + 4 + 142 tall)
     - estimate
   * - Engine
     - 71 x 142 um, a 2:1 rectangle with its long east edge on the spine
     - estimate
   * - Spine
     - 74 x 288 um
     - estimate
   * - Channel between the engines of a column
     - 4 um, within the 10 um limit for a plain channel
     - estimate

.. list-table:: Engine placement
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_engine0``
     - north-west
     - R0
   * - ``u_engine1``
     - south-west
     - R0
   * - ``u_engine2``
     - north-east
     - MY
   * - ``u_engine3``
     - south-east
     - MY

The east engines are mirrored copies of the one hardened layout, so all four
present the same edge to the spine, with the same bus order from north to
south. If synthesis shows that the engine must grow, the flow grows it at the
same 2:1 aspect ratio and the die follows.

Every macro is placed in R0, R180, MX or MY. The macro pins are on M4, which
runs horizontally, and they lie on one vertical edge of the macro, so that
edge must stay vertical for the wires to leave it. A rotation by 90 degrees
would lay every pin along its own M4 track.

.. list-table:: Macro sizes (ASAP7 abstracts)
   :header-rows: 1

   * - Macro
     - Width x height
     - Used as
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - Window bank, 8 an engine
   * - ``fakeram7_128x64``
     - 16.72 x 21.6 um
     - Source memory, 1 an engine
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - Cache bank, 4 in the spine

Spine
~~~~~

The four cache banks stand upright in the centre of the spine as two mirrored
pairs. Each pair faces a 10 um pin channel. The pairs are stacked on a pitch
of 88.56 um (84 um plus halos, rounded up to the 2.16 um macro grid), so the
stack is 172.56 um tall and centred in the spine. Across the spine the width is made up of a
12 um port band on each long edge, two banks of 16.72 um and the 10 um channel,
which is 67.4 um and leaves about 3.3 um of halo outside each bank. The port
bands hold the top's port registers and the window write pipeline for the
engines on that side.

The remaining 115 um of the spine height is split between its ends. The AXI
master is at the north end and dispatch, results, TAP, BIST and resets at the
south end. The pins follow a pin plan (``flow/fme_top/pin_plan.txt``) that
gives each bus a run of one spine end in proportion to its pins and spreads
them evenly over it, on every other track of M5 and M7 clear of the straps,
so that no layer gives more than half its tracks to pins. The spine end is
76 um wide (the spine less 2 um at each side) and offers 1,197 such slots
with the power grid of commit 33f1ded.

.. list-table::
   :header-rows: 1

   * - End
     - Buses, west to east
     - Pins
     - Share of the slots
   * - North
     - scan ports of ``u_engine0``, half of the top's own chains, AXI
       master, register port, scan ports of ``u_engine2``
     - 527
     - 44%
   * - South
     - scan ports of ``u_engine1``, candidate (with ``cand_src``), result,
       clocks and resets, TAP, scan control, the other half of the top's
       chains, scan ports of ``u_engine3``
     - 808
     - 68%

The engines' scan ports face their engines. The candidate source bus stays
whole at the south end with its valid, because its 512 hold registers share
one enable, and split between the ends that enable missed by 439 ps at
placement. The register port has its own clock and goes north to balance the
ends.

Engine layout
~~~~~~~~~~~~~

The spine edge carries every port of the engine. The eight window banks stand
upright at the west edge as two rows of two mirrored pairs. In each pair the
two banks face their pins into a shared 14 um channel, so the pair is
8.36 + 14 + 8.36 = 30.72 um wide, and the two pairs of a row are 8 um apart.
A bank's 64 read-data pins take the lowest 9.2 um of its pin edge. The north
row stands in R0 and MY and the south row in MX and R180, so every bank shows
its read-data pins to the 24 um gap between the rows. The fetch rotation and
the tap registers are placed in that gap, and every read-data pin is within
about 40 um of them.

The block of banks is 2 x 33.6 + 24 = 91.2 um tall, centred in the core, with
the origins on a 2.16 um grid in y, the smallest step that is a whole number
of rows (0.27 um) and of M4 tracks (0.048 um). The 14 um channels hold the
bank inputs (about 75 a bank, the write mask tied) and their hold buffers.
A single column of four pairs, the first layout, spread the 512 read-data
wires along 137 um of one channel, and the router's last violations, the LVS
shorts and the worst setup paths all lay there.

The source memory is placed at the south end in R0, with its pins facing west
toward the datapath. A 20 um band along the spine edge is kept for the port
registers and control. The filters, row buffer and cost unit fill the rest of the
core, north, south and east of the banks.

Every wide bus (window write, source write, candidate, result, slot release,
BIST and scan) is placed on the spine edge in one bus order. The order is
written once in the repository (``flow/spine_bus_order.txt``), and both the
engine's pin placement and the top's placement read it. The engine has 426
signal pins, which take 102.2 um of the edge at a 0.24 um pitch on M4. With a
2.016 um gap between the seven groups the pins take 114.3 um of the 142 um
edge.

Planned size
~~~~~~~~~~~~

Each level is planned at its size at synthesis, taken from the flow's flat
synthesis at commit 19a2754. This replaces the first estimate of 26,000 placed
instances an engine and 16,000 for the top. No value of ``LANES`` brings the
engine near that estimate (run 020), and the top's own logic does not depend
on ``LANES``.

.. list-table:: Planned size at synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Buffers and ties
     - Flops
     - Sign-off setting
   * - ``fme_engine``
     - 67,232
     - 3,511
     - 8,829
     - 142,000
   * - ``fme_top``, own logic
     - 72,018
     - 7,636
     - 13,732
     - 146,000
   * - Unit
     - 340,946
     - 21,680
     - 49,048
     -

Cells are counted as sign-off counts them: logic, clock gates and flops,
without buffers, tie cells, macros and, in the top, the engines. With its
buffers and ties the engine's netlist holds 70,743 cells. The sign-off setting
is the ``cells`` value of each level's limits, 2.1 times the engine's planned
cells and 2.0 times the top's. The layout adds cells to these counts (82,346
placed cells in the engine at the end of run 029, fillers aside).

The tables below show where the cells and flops are. The cost unit holds a
third of the engine's cells, and the vertical filter, the row buffer, the
horizontal filter, the start positions and the rotation hold most of the rest.
In the top the four window fills hold 43% of the cells and 28% of the flops,
and the register file with its crossing, the tile cache and the dispatch hold
most of the other flops.

.. Generated by scripts/size_table.py from the flat synthesis of fme_engine at commit 19a2754:
   67,232 cells and 8,829 flops, with 3,509 buffers and 2 ties aside

.. list-table:: ``fme_engine`` by instance at synthesis
   :header-rows: 1

   * - Instance
     - Cells
     - Flops
     - Share of cells
   * - ``u_satd`` (cost)
     - 23,133
     - 1,356
     - 34.4%
   * - ``u_vfilt`` (vertical filter)
     - 10,221
     - 698
     - 15.2%
   * - ``u_rowbuf`` (row buffer)
     - 7,977
     - 2,032
     - 11.9%
   * - ``u_hfilt`` (horizontal filter)
     - 7,912
     - 620
     - 11.8%
   * - ``u_ctrl.u_pos_x``, ``u_pos_y`` (start positions)
     - 5,493
     - 1,424
     - 8.2%
   * - ``u_rotate`` (tap rotation)
     - 5,282
     - 404
     - 7.9%
   * - ``u_ctrl`` (descent control)
     - 2,190
     - 494
     - 3.3%
   * - ``u_fetch`` (window fetch)
     - 2,152
     - 422
     - 3.2%
   * - ``u_source`` (source registers)
     - 1,478
     - 1,110
     - 2.2%
   * - ``u_mbist`` (memory BIST)
     - 872
     - 114
     - 1.3%
   * - ``u_window`` (bank wrappers)
     - 347
     - 79
     - 0.5%
   * - ``fme_engine`` itself (port registers)
     - 175
     - 76
     - 0.3%
   * - Sum
     - 67,232
     - 8,829
     - 100.0%

.. Generated by scripts/size_table.py from the flat synthesis of fme_top at commit 19a2754:
   72,018 cells and 13,732 flops, with 7,634 buffers and 2 ties aside

.. list-table:: ``fme_top`` by instance at synthesis
   :header-rows: 1

   * - Instance
     - Cells
     - Flops
     - Share of cells
   * - ``g_fill[0:3].u_fill`` (four window fills)
     - 30,812
     - 3,808
     - 42.8%
   * - ``u_cache`` (tile cache)
     - 11,657
     - 2,461
     - 16.2%
   * - ``u_regs``, ``u_cdc`` (registers and crossing)
     - 10,337
     - 2,515
     - 14.4%
   * - ``u_dispatch`` (dispatch)
     - 8,209
     - 1,898
     - 11.4%
   * - ``u_axi_read`` (AXI master)
     - 3,522
     - 977
     - 4.9%
   * - ``u_result`` (results)
     - 1,567
     - 332
     - 2.2%
   * - ``u_tap``, ``u_mbist`` (TAP and BIST)
     - 1,369
     - 236
     - 1.9%
   * - ``u_reset``, ``u_clocks`` (resets, clock muxes)
     - 17
     - 10
     - 0.0%
   * - ``fme_top`` itself (spine port registers)
     - 4,528
     - 1,495
     - 6.3%
   * - Sum
     - 72,018
     - 13,732
     - 100.0%

You regenerate both tables with ``python3 scripts/size_table.py --commit
COMMIT``. The script synthesizes each level at that commit twice with the
flow's own script, once as it is and once with every cell tagged by the
instance it comes from, and it fails unless both runs map to the same cells and
the rows add up to the flat figures. Flops and clock gates keep their instance.
ABC maps logic across instance edges, so each mapped cell is shared among the
instances in proportion to the unmapped logic that it replaced. The cells of a
row are therefore an attribution, exact only in their sum.

The flat synthesis removes logic and flops that a neighbouring instance never
reads or holds constant, and it maps logic across the edges. With the
hierarchy kept at the rows of the tables (``--hierarchy``), the engine needs
84,396 cells and 9,613 flops (25% more) and the top 79,807 cells and 13,992
flops (11% more). The start positions grow most when kept apart (3,359 cells
and 684 flops), then the rotation, the horizontal filter and the row buffer,
and in the top the register file and crossing (4,715 cells and 224 flops).

Figures at synthesis also move with the order in which ABC reads the netlist.
Commit 7fbec76 changed no synthesized logic and took 337 cells from the top
(72,355 in run 031), and a sorted copy of the engine's netlist maps to 2.4%
more cells. A change of less than about 3% therefore says little about the
RTL.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the core less macros and halos.

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Macros
     - Halos (1 um)
     - Left for cells
   * - Engine
     - 68.8 x 139.8 um, 9,627 um²
     - 2,608 um² (8 x 280.9 + 361.2)
     - up to 784 um²
     - about 6,230 um²
   * - Spine
     - 74 x 288 um, 21,312 um²
     - 5,618 um² (4 x 1,404.5)
     - not yet set
     - about 15,700 um² before halos

The engine starts at 54%, which is about 3,370 um² of cells in the first die.
Its 70,743 cells at synthesis (`Planned size`_) take 9,403 um² with every flop
at the size of its scan twin, an average of 0.133 um² a cell as estimated, so
the flow grew the die at 2:1 to 103.94 x 207.90 um for 53.6% (run 029). The
synthesis that keeps the RTL's register names maps to 9,341 um², one sizing
step less, and the die is 103.40 x 206.82 um (run 035). The
spine is sized by the cache banks and
by the length of the engine edges, not by its logic, so its utilization is well
below the engine's.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

The engine routes on layers up to M6 and the top up to M7, with signals from
M2 and clocks from M4. M8 and M9 carry power from bumps on a 50 um pitch with
VDD and VSS alternating, which gives about four bump columns and five or six
bump rows over the die. The flow does not build M8, M9 or the bumps yet. The
top has the same rails and M5/M6 mesh in the spine, and M7 straps on a 10.8 um
pitch over the whole die pick up each engine's M6 supply pins.

Inside the engine, M1 and M2 follow the cell rows, and M5 and M6 form a mesh at
a 5.4 um pitch. The M6 straps are the engine's supply pins. The macros' M4
supply pins join the M5 straps that cross them.

The static IR-drop target is 3% at 1.25 times the heavier of full load at 2:1
and scan shift. Shift activity is about a third of the functional load
(estimate), so the functional load is the heavier, and at that load the target
is 3% / 1.25 = 2.4%. The drops of the two levels add, so the target is shared.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at functional load
     - At 0.63 V
   * - Engine
     - 0.6%
     - 3.8 mV
   * - Top
     - 1.8%
     - 11.3 mV
   * - Sum
     - 2.4%
     - 15.1 mV

The engine's share is the smaller because the top feeds the engine grid at
every crossing of an M7 strap with an engine M6 strap, so the path inside the
engine is short. Macro power is taken as 1.5 mW for each 128x64
macro and 2 mW for each 256x128 macro (estimate). That is 13.5 mW an engine and
62 mW for the 40 macros of the unit.

Clocking
~~~~~~~~

``clk`` has one tree in the top, which reaches the top's own registers and the
``clk`` pin of each engine. Each engine has its own tree behind that pin. The
macro clock pins are taken off the net while the tree is built and then hung
on the leaf net of the nearest flop, so the macros are clocked with the
registers. The tree builder would otherwise give them a tree of their own,
clocked well ahead of the flops, which costs hundreds of hold buffers at the
bank pins.
The top's tree clocks each engine's pin early by that engine's insertion
delay at each corner, as described in `Engine ports`_.

``reg_clk`` and ``tck`` have small trees of their own in the south end of the
spine. In scan mode they are driven from ``clk`` through the scan clock muxes.
Clock gates are instantiated only through ``cell_clock_gate``, one for each
pipeline stage group or register bank with a shared enable. Their test enable
is ``scan_en``, so every flop is clocked during shift.

Test
----

Every flop is a scan flop, the TAP's included. Synthesis maps flops to
``DFFHQNx*`` and the flow swaps each for the ``SDFHx*`` of the same drive after
the floorplan. Chains are stitched by placement after global placement, in one
horizontal strip a chain, so that both ends of a chain lie near the spine
edge. Each chain holds at most 400 flops, and the
longest chain of a level is within 2% of the mean of that level.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops at the first synthesis
     - Flops a chain
   * - Engine
     - 24
     - 8,828
     - 367 to 368
   * - Top
     - 37
     - 13,568
     - 366 to 367
   * - Unit
     - 133
     - 48,880
     -

The chain counts were set at the first synthesis of each level (flow runs 006
and 008 in runs/) so that engine and top chains have the same length. The top
holds far more flops than its planned 16,000 instances suggested, so it needs
37 chains rather than the 16 first estimated.

Engine e uses ``scan_in`` and ``scan_out`` bits 24e to 24e + 23, and the top
uses bits 96 to 132. Each engine's chains run from the top scan inputs through
the spine into the engine and back, with no top flop between. Lockup latches are inserted where a
chain passes between the ``clk``, ``reg_clk`` and ``tck`` trees. Scan outputs
are forced low outside scan mode, and no chain ends on the first stage of a
synchronizer.

Engine datapath and timing
--------------------------

The engine datapath turns one issued candidate into one 8x8 AV1 prediction and
its Hadamard cost. A candidate passes through seven units in order:
``engine_fetch`` reads the window banks, ``engine_rotate`` moves the bank
outputs into the lane tap registers, ``engine_hfilt`` filters the intermediate
rows, ``engine_rowbuf`` keeps them for ``engine_vfilt``, and ``engine_satd``
compares the prediction with the source block. ``engine_coef`` holds the
Subpel_Filters table of the AV1 Bitstream & Decoding Process Specification
(section 7.11.3.4) and is looked up by both filters. ``engine_window`` holds
the eight window banks. Candidates never overtake each other, so costs leave
in issue order.

``fme_engine`` connects these units to ``engine_ctrl``, ``engine_source`` and
``engine_mbist``. The window write port (``win_*``) is registered once in
``fme_engine`` and once more, decoded to a bank, in ``engine_window``. The
other partition ports are registered inside the control modules.
``scan_out`` is tied low until the flow stitches the chains. The parameter
``LANES`` (3 to 6, default 4) sets the number of horizontal filter lanes.

Prediction
~~~~~~~~~~

For a candidate with slot-relative start positions ``sx`` and ``sy`` and steps
``stepx`` and ``stepy`` (all in 1/1024 sample), the engine computes the
intermediate rows ``r = 0 .. n-1`` with

``n = (((sy & 1023) + 7 * stepy) >> 10) + 8``

which is 22 at 2:1 and 8 or 9 at 1:16. Sample column ``c`` of intermediate row
``r`` reads slot row ``(sy >> 10) + r - 3`` and slot columns
``((sx + stepx * c) >> 10) + t - 3`` for ``t = 0 .. 7``, with phase
``((sx + stepx * c) >> 6) & 15``. Output row ``i`` of the vertical pass uses
intermediate rows ``(((sy & 1023) + stepy * i) >> 10) + t`` with phase
``(((sy & 1023) + stepy * i) >> 6) & 15``. The results are bit-exact to the
block inter prediction process with InterRound0 = 3 and InterRound1 = 11.

Every Subpel_Filters coefficient is even, so both filters multiply by half the
coefficient. Round2(sum, 3) then becomes ``(half_sum + 2) >> 2`` and
Round2(sum, 11) becomes ``(half_sum + 512) >> 10``. Over the three filters the
half coefficients of taps 0 to 7 span -2..0, -1..6, -12..14, 4..64, 0..63,
-12..14, -1..6 and -2..0, so the multipliers are 2, 4, 5, 8, 7, 5, 4 and 2 bits
wide on the coefficient side. Assertions in ``engine_hfilt`` check that every
coefficient is even and fits its width. The intermediate values lie in -1785
to 5865 (sharp filter, phase 8), so they are stored as signed 14-bit values.

Issue and fetch
~~~~~~~~~~~~~~~

``engine_fetch`` takes a candidate on ``iss_valid`` and ``iss_ready`` and, in
the same cycle, computes the base column ``(sx + stepx * c - 3072) >> 10`` and
the phase of all eight output columns by shift-and-add. The issue signals must
therefore come from registers in ``engine_ctrl``. The fetch holds one prepared
candidate besides the one that it is reading, so consecutive candidates follow
each other with no idle cycle. ``iss_ready`` is low while the held context is
full.

The 8 x n horizontal outputs are read as one row-major stream, ``LANES`` per
cycle. Lane ``j`` takes stream position ``k0 + j``, so its column and row come
from a 3-bit add on the column of lane 0, with no multiplier. With three, five
or six lanes a cycle can hold the tail of row ``r`` (row A) and the head of row
``r + 1`` (row B). A cycle never holds two candidates, so a candidate takes
``ceil(8 n / LANES)`` fetch cycles.

Word ``w`` of slot row ``r`` is in bank ``(w + 4 (r mod 2)) mod 8`` at address
``32 slot + r``. Because ``stepx`` is at most 2048, the samples that one
cycle needs span at most ``14 + 8 = 22`` columns, so no two of its words are
four words apart, and rows A and B never need the same bank. The fetch therefore
never stalls on a bank conflict, and the assertion ``banks_conflict_free``
checks it in every cycle.

Each lane needs the word that holds its first tap and, unless the first tap is
at byte 0, the next word. For each lane the fetch decodes these two banks and
the byte offset into one-hot selects and registers them with the lane's column,
row and phase. The bank read enables and addresses go to the macros without a
register, because the macros register them. ``fetch_first`` and
``fetch_last`` are high in the bank-read cycles of the first and last fetch
cycle of a candidate, with ``fetch_id``.

Bank read cycle
~~~~~~~~~~~~~~~

The bank read is the critical cycle. It holds the macro access, the rotation
and the setup of the tap registers:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 888
   * - Setup uncertainty
     - -27
   * - Tap register setup and clock skew
     - -60
   * - Macro access, 218 ps with the 10% derate of a typical-only model
     - -240
   * - 5% OCV on the remaining cell path
     - -28
   * - Wire from the farthest bank
     - -80
   * - Left for the rotation
     - 453

The rotation uses only selects that were registered in the previous cycle.
Each lane ANDs the eight bank outputs with its low-word and high-word one-hot
selects and ORs them (an 8:1 one-hot select), then picks each of its eight taps
from the 16-byte word pair with an 8:1 one-hot select on the byte offset. That
is two AND-OR trees of eight inputs, about six gate levels. Building a 4-word
window per row and shifting it by 0 to 24 samples gives the same taps with a
25:1 select in place of the second 8:1 select, so it was not used. The
coefficient lookup runs beside the rotation from the registered phase and is
registered with the taps.

Filters and row buffer
~~~~~~~~~~~~~~~~~~~~~~

``engine_hfilt`` has three stages in each lane: the eight products, two sums of
four products, and the final sum with the rounding. The final sum is not
registered in the filter. ``engine_rowbuf`` steers each lane to its column and
writes the sum straight into the row's entry. Entry ``g mod ROWS`` holds global
row ``g``, and a 10-bit count of written samples tells the vertical filter how
far the rows are complete.

The row buffer returns credits to the fetch. The fetch counts the rows it has
started, and it may start a row only while fewer than ``ROWS`` rows are started
and not yet released. After the vertical filter has issued the last pair of
output row ``i``, it releases every row below the first row of output row
``i + 1``, or all rows of the candidate after row 7. A cycle that would start a
row without a credit waits, whole. The assertion ``write_within_credit`` checks
that no row is written outside its credit, so no row is overwritten before its
last read, and ``read_rows_written`` checks that the vertical filter reads only
complete columns.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``ROWS``
     - Fetch cycles a candidate at 2:1
   * - 3
     - 16
     - 59
   * - 4
     - 16
     - 44
   * - 5
     - 32
     - 36
   * - 6
     - 32
     - 30

With four lanes the fetch delivers two rows in the four cycles that the
vertical filter spends on an output row, so at 2:1 the buffer holds the eight
rows of the current output row, the two rows fetched meanwhile, about three
rows in the filter pipeline and the head of the next candidate. Sixteen rows
cover this. With five or six lanes the fetch runs ahead of the vertical filter
within a candidate, and about 14 rows build up before the next candidate
starts, so 32 rows are needed for the fetch never to wait within a run of 2:1
candidates. With six lanes the vertical filter is the slower unit on average
(32 against 30 cycles), and a long run of 2:1 candidates is paced by it.

``engine_vfilt`` takes the candidate descriptors in fetch order from a queue of
four. It issues one column pair of one output row in each cycle, in row order
and then column order, as soon as the written-sample count covers column
``c + 1`` of the last row that the pair needs. The issue cycle reads the eight
rows of the pair from the row buffer and looks up the coefficients. Then follow
the products, two sums of four, and the final sum with the rounding and the
clip to 0..255.

Cost
~~~~

``engine_satd`` subtracts each predicted pair from the source samples of the
candidate's register set and forms the pair sum and difference. Coefficient
``(u, v)`` of the unnormalized Hadamard transform gains
``H(u, i) H(v, c) (d(i, c) +/- d(i, c+1))``, with ``H(a, b) =
(-1)^popcount(a & b)``, so all 64 coefficients are updated by one add or
subtract per pair and are final one cycle after the last pair. Three stages
then add the magnitudes (16 groups of four, four groups of four, the total) and
form the cost ``(S + 2) >> 2``. ``cost_valid`` is high for one cycle with
``cost_value`` and ``cost_id``.

Descent loop stages
~~~~~~~~~~~~~~~~~~~

Within a step the four candidates fetch back to back. Between steps the next
position depends on the last cost, so the loop runs from the last fetch cycle
``L`` of a step to the first fetch cycle of the next step. At 2:1 with four
lanes it takes 19 cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - L
     - fetch, rotate
     - Bank read of the second half of the last row, taps registered
   * - L+1, L+2
     - hfilt
     - Products, partial sums
   * - L+3
     - hfilt, rowbuf
     - Final sum and rounding, last four samples written, pair 0 of output
       row 7 issues
   * - L+4, L+5
     - vfilt
     - Pairs 1 and 2 of output row 7 issue
   * - L+6
     - vfilt
     - Last pair issues and reads the row buffer
   * - L+7 to L+9
     - vfilt
     - Products, partial sums, final sum, rounding and clip
   * - L+10
     - satd
     - Difference, pair sum and difference
   * - L+11
     - satd
     - Coefficients updated
   * - L+12 to L+14
     - satd
     - Magnitude sums and the cost register
   * - L+15
     - ctrl
     - ``cost_valid``, compare and select
   * - L+17
     - ctrl, fetch
     - ``iss_valid`` of the next step, positions computed on acceptance
   * - L+18
     - fetch
     - Bank addresses and rotation selects
   * - L+19
     - fetch
     - First bank read of the next step

The datapath uses 15 cycles from ``fetch_last`` to ``cost_valid``, and control
and issue use 4, against a budget of 14 cycles (10 for the datapath, 4 for
control and issue). The main cause is
the vertical filter. The last intermediate row only feeds output row 7, and its
eight outputs need four issue cycles at two a cycle after the row arrives. A
block at 2:1 with four lanes therefore takes 12 x 44 + 2 x 18 = 564 cycles, so
four engines give 141 cycles a block against the 144-cycle requirement. With
five lanes the figures are 20 cycles from the last fetch to the cost and 478
cycles a block.

Where the vertical filter sets the pace (below 2:1, and at 2:1 with six lanes)
the loop is counted from the last vertical issue of the step. The cost follows
it by 8 cycles and the next fetch by 12. Blocks measured in the engine
testbench with four lanes take 478 cycles at 4:3, 464 at 1:1 and 449 at 1:16,
within the 556-cycle block budget. With six lanes every block takes 434
cycles.

A 2:1 candidate that follows a slower candidate can find the row buffer still
full and wait for credits, and the vertical filter is then behind for the 2:1
candidates after it as well. This happens only at a change of scale, which is
at a block boundary because a block uses one reference. The delay ends at the
next step boundary, where the datapath drains.

Timing assertions
~~~~~~~~~~~~~~~~~

``fme_engine`` checks the bounds above in simulation, with the figures that
the datapath reaches at 0.888 ns. The timing of a candidate depends on its
vertical step and start alone, so in these checks a 2:1 candidate is one with
a vertical step of 2048 (``y_scale`` 32768) at any x scale. A 2:1 candidate
is steady when, at its first fetch, every candidate ahead of it in the
datapath (fetched, with its cost still to come) is a steady 2:1 candidate.
Any other candidate can leave the row buffer full and the vertical filter
behind, and only a step boundary, where the datapath drains, ends that delay.
A step or a block has waited on the result port when ``res_valid`` was high
with ``res_ready`` low for 64 cycles in a row between its first fetch and the
check, because only such a wait can stop the issue. No bound applies to it.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``fetch_cycles_at_full_scale``
     - With three to five lanes, where the fetch sets the pace, a steady 2:1
       candidate takes exactly ``ceil(176 / LANES)`` fetch cycles.
   * - ``cost_after_fetch``
     - With three to five lanes the cost of a steady 2:1 candidate follows
       its ``fetch_last`` by at most 14, 15 and 20 cycles.
   * - ``cost_after_vertical``
     - The cost follows the last vertical issue by exactly 8 cycles.
   * - ``loop_at_full_scale``
     - With three to five lanes, where the last candidate of a step is a
       steady 2:1 candidate and the step has not waited on the result port,
       the first fetch of the next step follows that candidate's last fetch
       by at most 18, 19 and 24 cycles (the cost bound plus 4).
   * - ``loop_after_vertical``
     - At every other step boundary where the step has not waited on the
       result port, the first fetch of the next step follows the last
       vertical issue of the step by at most 12 cycles.
   * - ``block_within_limit``
     - A block of steady 2:1 candidates that has not waited on the result
       port takes less than ``12 ceil(176 / LANES)`` cycles plus twice the
       loop bound (744, 566 and 480 cycles with three to five lanes) from the
       first fetch of candidate 0 to the last fetch of candidate 11. With six
       lanes the bound is 434 cycles.
   * - ``scaled_block_within_limit``
     - Every other block that has not waited on the result port takes less
       than the same bound once the cycles from its first fetch to the last
       cost of the candidates ahead of it are taken off its time. A steady
       2:1 block is the slowest, and the candidates ahead can hold the
       block's first step for credits.
   * - ``next_block_issued``, ``zero_gap_between_blocks``
     - When the next header has been held for 64 cycles, the next block's
       first candidate is issued before the last fetch of the current block,
       and at 2:1 its first fetch follows in the next cycle.

Clock gating
~~~~~~~~~~~~

Every register group of the datapath that loads only with valid data is
clocked through ``cell_clock_gate``, with ``scan_en`` as the test enable so
that scan shift clocks every flop. The gates and their enables are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - ``engine_fetch``
     - Held and current candidate contexts
     - Context load
   * - ``engine_rotate``
     - Tap registers of a lane
     - Lane valid
   * - ``engine_hfilt``
     - Products, then partial sums, of a lane
     - Lane valid of the stage
   * - ``engine_rowbuf``
     - One column of one entry
     - Column write
   * - ``engine_vfilt``
     - Issue, product, partial sum and output stages
     - Pair valid of the stage
   * - ``engine_satd``
     - Coefficients, group sums, quarter sums, cost
     - Pair valid, then the block-done pipeline

Control flops (valids, counters, pointers) are clocked by ``clk`` and reset.
Data registers have no reset, and their contents are used only under a valid
flag.

Verification
~~~~~~~~~~~~

The unit tests are in ``tests/engine``. ``run_tests.sh`` generates the inputs
with the reference model and runs two Verilator testbenches for every
``LANES`` value. ``tb_datapath`` drives the datapath units directly with 96
candidates at 2:1, 4:3, 1:1, 1:2, 1:16 and mixed scales, with all filter codes,
and compares every cost with the model. It also checks the fetch cycles at 2:1
and prints the loop figures. ``tb_engine`` runs 32 blocks through
``fme_engine`` at 2:1, 4:3, 1:1 and 1:16 and compares every result with the
model's descent.

Engine control
--------------

The control of an engine is split over four modules. ``engine_ctrl`` takes
block headers, runs the three-step diamond descent, issues the twelve
candidates of each block to the datapath and returns the result.
``engine_pos`` (two instances inside ``engine_ctrl``, one for each axis)
computes the start positions of a block. ``engine_source`` holds the source
memory and the two source register sets that the cost unit reads.
``engine_mbist`` runs March C- on the nine macros of the engine.

The partition ports ``cand_*``, ``res_*`` and ``slot_free_*`` are registered
inside ``engine_ctrl``, ``src_*`` inside ``engine_source`` and ``bist_start``,
``bist_done`` and ``bist_fail`` inside ``engine_mbist``. You connect them in
``fme_engine`` straight to the partition ports, with no further register,
because a second register would move the cycle in which a transfer happens.
Every output is a flop. ``cand_hdr`` and ``src_data`` go straight into flops
with a load enable, and ``cand_valid``, ``src_valid`` and ``res_ready`` pass
through one or two gates of handshake logic before their flops.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Description
   * - ``iss_valid``, ``iss_ready``
     - 1 each
     - ctrl, datapath
     - Candidate handshake. A candidate is taken in a cycle where both are
       high.
   * - ``iss_start_x``, ``iss_start_y``
     - 26 each, signed
     - ctrl
     - Slot-relative start position in 1/1024 sample.
   * - ``iss_step_x``, ``iss_step_y``
     - 12 each
     - ctrl
     - Step between adjacent output samples in 1/1024 sample.
   * - ``iss_filter_x``, ``iss_filter_y``, ``iss_slot``
     - 2 each
     - ctrl
     - As in the header.
   * - ``iss_source_set``
     - 1
     - ctrl
     - Source register set that holds the block's source.
   * - ``iss_id``
     - 4
     - ctrl
     - Candidate number in the block, 0 to 11 (``4 * step + point``).
   * - ``cost_valid``, ``cost_value``, ``cost_id``
     - 1, 16, 4
     - datapath
     - Cost of a candidate, one cycle, in issue order.
   * - ``fetch_first``, ``fetch_last``, ``fetch_id``
     - 1, 1, 4
     - datapath
     - First and last bank-read cycle of a candidate.
   * - ``load_request``, ``load_slot``, ``load_set``
     - 1, 2, 1
     - ctrl
     - One-cycle request to copy a slot's eight source rows into a set.
   * - ``load_done``
     - 1
     - source
     - Pulses when the set holds all eight rows.
   * - ``source_set0``, ``source_set1``
     - 512 each
     - source
     - Source register sets. Sample (r, c) is in bits ``[64r + 8c +: 8]``.
   * - ``scan_en``
     - 1
     - partition port
     - Test enable of the clock gates in ``engine_ctrl`` and
       ``engine_source``.
   * - ``bist_active``, ``bist_read_enable``, ``bist_write_enable``
     - 1 each
     - mbist
     - BIST bus to the eight window banks and the source memory.
   * - ``bist_address``, ``bist_write_data``
     - 7, 64
     - mbist
     - Address and write data (expected data during a read).
   * - ``bist_window_data``, ``bist_source_data``
     - 8 x 64, 64
     - window, source
     - Read data of the banks in bank order, and of the source memory.

Block intake
~~~~~~~~~~~~

The engine works on one block and holds the header of the next one in the
next-header register. ``cand_ready`` is high only while that register is
empty, the engine is out of reset and no memory test is running. It falls in
the cycle after a transfer. A header is taken in a cycle where ``cand_valid``
and ``cand_ready`` are both high.

When a header is taken, the block is given a parity, which alternates from
block to block. The parity selects the half of the position table that the
block uses and its source register set. In the cycle after the transfer both
``engine_pos`` instances start on the block, and ``engine_ctrl`` requests the
source load as soon as the block's register set is free. A set is free when
the last cost of the block that used it before has returned. The positions are
ready 38 cycles after the transfer and the source load takes about 13 cycles,
so on an idle engine the first candidate is issued about 41 cycles after the
header.

The block becomes the issue block in the cycle after the current block has
issued its twelfth candidate, provided that its positions and source are ready.
The datapath holds one candidate while it fetches another, so the next block's
first candidate waits in the datapath while the current block's last candidate
is fetched, and the two fetches follow each other with no gap.

Start positions
~~~~~~~~~~~~~~~

The start position of the AV1 motion vector scaling process (AV1 Bitstream &
Decoding Process Specification, section 7.11.3.3) for a block at position
``pos`` with vector ``8 * mv + k`` eighth samples, ``k`` from -7 to 7, is

``start(k) = Round2Signed((16 * pos + 16 * mv + 2 * k + 8) * scale - (8 << 14), 8) + 32``

and the datapath needs it relative to the slot, ``start(k) - (origin << 10)``.
``engine_pos`` multiplies once a block and adds ``2 * k * scale`` for each
offset, so no multiply is made for a candidate. It uses three identities:

* ``Round2Signed(x, 8)`` equals ``(x + 127 + n) >>> 8``, where ``n`` is 1 for
  ``x >= 0`` and 0 otherwise.
* Adding ``32 - 1024 * origin`` after the shift is the same as adding 256 times
  that value before it.
* ``-262144 * origin - 122753`` equals ``{~origin, 18'd139391}``, so the
  constant needs no adder.

With ``P = (16 * (pos + mv) + 8) * scale`` and ``K = {~origin, 18'd139391}``
the slot-relative start is ``(P + 2 * k * scale + K + n) >>> 8``, where ``n``
is taken from the sign of ``P + 2 * k * scale - 2^17``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Work
     - Widest logic
   * - 1
     - Latch the header fields, form ``16 * (pos + mv) + 8`` and the step
       ``(scale + 8) >> 4``
     - 15-bit add
   * - 16
     - Shift-and-add multiply by ``scale``, least significant bit first
     - 20-bit add
   * - 2
     - ``P - 2^17`` and ``P + K``, low half then high half
     - 18-bit add
   * - 15
     - Step the term ``2 * k * scale`` from ``-14 * scale``, one offset a cycle
     - 20-bit add
   * - 3 (pipelined)
     - Add the term to both bases in two halves, round and store
     - 18-bit add, then a 26-bit increment

The table holds 15 entries of 26 bits for each axis and each parity, which is
1,560 flops for the engine. Each entry is written through its own
``cell_clock_gate``, so the table needs no load multiplexers. A block's half
is written only while the block waits in the next-header register, so the
issue block's half never changes under it. Intermediate values are 36 bits
wide, enough for every header value.
An entry equals ``scaled_start(pos, 8 * mv + k, scale) - (origin << 10)`` of
``fme_pkg`` truncated to 26 bits.

Descent in the engine
~~~~~~~~~~~~~~~~~~~~~

A block is evaluated in three steps of four points around the step's centre.
The centre of the first step is the integer vector, with ``cand_cost`` as its
cost. A point becomes the best only when its cost is strictly lower than the
best so far, so on a tie the earlier point (or the centre) is kept. The best
point of a step is the centre of the next one, and the best point of the third
step is the result.

.. list-table::
   :header-rows: 1

   * - Step
     - Distance (eighth samples)
     - ``iss_id``
     - Points, in order
   * - 1
     - 4
     - 0 to 3
     - left (-4, 0), right (4, 0), up (0, -4), down (0, 4)
   * - 2
     - 2
     - 4 to 7
     - left, right, up and down of the centre at distance 2
   * - 3
     - 1
     - 8 to 11
     - left, right, up and down of the centre at distance 1

The four points of a step are issued as fast as the datapath takes them. The
first point of the next step depends on the step's last cost. Because the
table holds the positions of all 15 offsets on each axis, the positions of
every possible winner are ready before the last cost arrives, and the loop
contains only a compare and a select:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - ``cost_valid`` of the step's last point. The cost is compared with the
       best so far and the winner is registered as the next centre.
   * - t + 1
     - The first point of the next step is formed from the centre, its two
       start positions are selected from the table and registered with
       ``iss_valid``.
   * - t + 2
     - ``iss_valid`` is high.

With a datapath that returns a cost 10 cycles after the last fetch and starts a
fetch in the cycle after it takes a candidate, the loop is 13 cycles from a
step's last fetch to the next step's first fetch, within the 14-cycle budget.
At 44 fetch cycles a candidate a block then takes 12 x 44 + 2 x 12 = 552
cycles.

The costs of two blocks can overlap. While the current block's third-step
costs return, the next block's first-step candidates are already issued. The
descent keeps its own copy of the block's tag, vector, slot and parity, loaded
with the block's first cost, and the issue side keeps the centre of the block
it issues. ``engine_ctrl`` asserts that costs and fetches arrive in candidate
order and that a step's last cost finds the issue side waiting for it.

Result and slot release
~~~~~~~~~~~~~~~~~~~~~~~

One cycle after a block's last cost the result is formed as
``res_mv_x = 8 * mv_x + offset_x`` (the same for y) with the best cost and the
block's tag. It goes into the result register, which drives ``res_valid`` and
holds its fields until the transfer. If the result register is still full, the
result waits in a second register and the engine stops issuing candidates
until the first result is taken. That is the only case in which the engine
stalls. The candidates already taken by the datapath complete normally.

``slot_free_valid`` pulses for one cycle, in the cycle after ``fetch_last`` of
the block's twelfth candidate (``fetch_id`` 11), with the block's slot on
``slot_free_id``. By then the block's source rows are already in its register
set, because the block's first candidate is only issued after the load.

Note that a header with ``mv_x`` or ``mv_y`` of -2048 can give a refined
vector below -16384, which does not fit the 15-bit ``res_mv_x``. The start
positions are still exact, but the result wraps. AV1 limits an eighth-sample
vector to -16383 to 16383, so integer search should not send -2048.

Source memory
~~~~~~~~~~~~~

Source row ``r`` of slot ``s`` is stored at address ``8 * s + r`` of the
single-port ``fakeram7_128x64`` behind ``sram_sp_128x64``. A row is taken in a
cycle where ``src_valid`` and ``src_ready`` are both high, into a one-entry
write buffer, and ``src_ready`` stays low until the buffered write has been
made. Without a collision the top can write one row every two cycles.

A load reads the eight rows of a slot in eight consecutive cycles and stores
each row in the chosen register set one cycle later. The load starts only when
the write buffer is empty, so a row taken before or together with its header
is always written before it is read. Each row of a register set is written
through its own ``cell_clock_gate``. During a load the read has the memory and
a buffered write waits, with ``src_ready`` low. A set is loaded only after the
last cost of the block that used it before has returned, so the datapath
always sees a stable set for every candidate in flight.

The top must send a block's eight source rows before its header (the last row
may be taken in the same cycle as the header) and must not write a slot's rows
before the engine has released the slot.

Engine memory BIST
~~~~~~~~~~~~~~~~~~

``engine_mbist`` tests the eight window banks and the source memory in
parallel over the shared BIST bus, one memory operation a cycle. Every bus
signal comes from a register. A read in cycle c returns data in cycle c + 1,
where each macro's word is compared byte by byte with the expected value, and
the result is folded into the macro's fail bit in cycle c + 2. Reads and writes
are never made in the same cycle, so a 1R1W bank never reads an address that
is being written.

The test runs the 10N March C- algorithm twice. The first pass uses solid data
(0 is all zeros, 1 is all ones). The second pass uses a checkerboard, in which
0 is ``0x5555_5555_5555_5555`` on even addresses and its inverse on odd ones,
and 1 is the inverse of 0.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

A pass is 10 x 128 = 1,280 operations, and the two passes are 2,560.
``bist_start`` raises ``bist_active`` in the next cycle. The last read is
compared and ``bist_done`` rises 2,565 cycles after the cycle in which
``bist_start`` was high, and ``bist_active`` falls at the same time. At
0.888 ns that is 2.28 us.

.. list-table::
   :header-rows: 1

   * - Output
     - Description
   * - ``bist_done``
     - Low after reset and from the start, high from the end of the test
       until the next start.
   * - ``bist_fail[7:0]``
     - Window banks 0 to 7. A bit is set by the first failing read of its bank
       and held until the next start.
   * - ``bist_fail[8]``
     - Source memory, in the same way.

``bist_start`` is ignored while a test runs. During a test ``cand_ready`` and
``src_ready`` are low and the engine starts no block. The top starts a test
only while the engine is idle, so no block is in flight when the test ends. The
memories then hold the last March pattern, and the top must invalidate every
slot before it sends a block again.

Unit tests
~~~~~~~~~~

You run the unit tests from the repository root with
``tests/engine_control/run_tests.sh``. The script lints each module with
``verilator --lint-only -Wall``, builds and runs each testbench, runs every
testbench once on a bad input that must be reported as a failure, and
repeats short runs of the three testbenches in Icarus Verilog, where a control
output that is unknown after reset is reported as a failure. It then
synthesizes each module with Yosys (``read_slang``, ``synth``). It takes about
a minute and builds in ``build/engine_control``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``engine_pos_tb``
     - All 15 entries and the step of 4,032 blocks (32 corner blocks, then
       random blocks with extreme positions, vectors, scales and origins)
       against ``scaled_start`` and ``scaled_step``, and that the other table
       half keeps its values. Offsets beyond the 15-bit vector range are
       checked against the same formula with a wider vector. A corrupted
       ``scale`` must fail.
   * - ``engine_ctrl_tb``
     - ``engine_ctrl`` with ``engine_source`` and a stand-in datapath that
       returns costs from a table, at 44, 32, 5 and random fetch lengths, with
       frequent ties and with ``res_ready`` back-pressure. It checks every
       issued position against ``scaled_start``, the order of the points, the
       result of a reference descent, results held until taken, the source set
       at the first fetch and at the cost of every candidate, slot release
       after the last fetch, the 2-cycle loop, the 14-cycle loop budget and the
       zero gap between blocks. A reference that takes ties, and a cost
       returned out of order, must fail.
   * - ``engine_mbist_tb``
     - March C- on eight bank models and ``engine_source`` with no fault, a
       stuck-at-0 bit in bank 3, a stuck-at-1 bit in bank 7 and a stuck-at-1
       bit in the source memory. Only the faulty macro may fail, and the test
       must end 2,565 cycles after the start. It runs twice to check that a
       start clears the fail bits. A wrong expectation must fail.

The loop and gap checks use the stand-in datapath, so they show the control's
share of the loop only. The bound on the real datapath is asserted in
``fme_engine``. The stand-in gives no coverage of the window or of a real cost,
and the BIST bank models are wired to the bus directly rather than through
``engine_window``.

Reference model
---------------

The Python package ``fme_model`` in ``model/`` is the bit-exact reference for
the unit. It computes the scale, step and start positions of the AV1 motion
vector scaling process (AV1 Bitstream & Decoding Process Specification,
section 7.11.3.3) and the 8x8 block inter prediction of section 7.11.3.4 with
the regular, smooth and sharp filters, followed by the Clip1 of section 7.11.3.1.
On top of the prediction it gives the Hadamard cost, the integer-position cost
that integer search must supply as ``cand_cost``, and the three-step descent
that produces the result. It also gives the window footprint and slot content
that the top writes for a block, a prediction read from that slot alone, the
tile layout of a reference in memory and the bank mapping of the window. The
model works on unbounded integers, so it does not flag a value that is too
wide for a port.

.. list-table::
   :header-rows: 1

   * - Function
     - Use
   * - ``integer_cost(reference, source, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x, filter_y)``
     - Value for ``cand_cost``
   * - ``refine(..., filter_y, cost, trace=None)``
     - Expected ``res_mv_x``, ``res_mv_y`` and ``res_cost``
   * - ``footprint(blk_x, blk_y, mv_x, mv_y, x_scale, y_scale)`` and ``fill_slot(reference, place)``
     - Slot origin, size and content
   * - ``store_frame(frame, base, pitch)`` and ``load_frame(memory, base, pitch, width, height)``
     - Reference image for the AXI memory model

The model needs Python 3.11 with numpy, and its tests need pytest and Icarus
Verilog. One test runs ``scaled_start`` and ``scaled_step`` of ``rtl/fme_pkg.sv``
in Icarus Verilog and compares them with the model. You run the tests from the
repository root with ``python3 -m pytest model/tests``. They take about
5 seconds.

Physical design and flow
------------------------

The unit is built as two levels. The engine (``fme_engine``) is hardened once
and placed four times in the top (``fme_top``), two copies on each side of a
vertical spine that holds the top's own logic and the reference tile cache.
Both levels are implemented in ASAP7 with the tools of OpenROAD and Yosys,
driven by ``make`` from the repository root.

Floorplan of the unit
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~

The pins stand at both ends of the spine, on M5 and M7, as the pin plan in
the top layout section places them. The floorplan places each pin
explicitly on its slot. There is no pin on the die's other edges.

Power grid
~~~~~~~~~~

Both levels use VDD and VSS. In the engine, M1 and M2 follow the rows (0.54 um
pitch, one rail pair per row pair), M5 straps run north to south (0.12 um wide,
2.7 um pitch) and M6 straps east to west (0.288 um wide, 5.4 um pitch). The M6
straps are the engine's supply pins. A memory grid of its own gives each macro
M5 straps at a 2.4 um pitch, which join the macro's M4 supply pins. The core's
M5 stops at the macros' halo.

The top has the same rails in the spine, with M5 straps at 5.4 um and M6 at
5.4 um. Its M7 straps (0.544 um wide) are dense over the engines (1.35 um
pitch), where no top signal runs, and sparse over the spine (10.8 um pitch),
where the dense pitch took 45% of the M7 tracks. The M7 straps pick up the
engines' M6 supply pins through a macro grid, and the cache banks join M5 from
M4. The V6 cuts between M6 and M7 are spaced at 0.34 um, because pdngen's
default via array breaks the V6 spacing rule. M8 (east to west) and M9 (north
to south) straps are 2 um wide, as wide as the layers allow, 1 um apart at a
6 um pitch, and form a near solid mesh under the bumps. The V8 cuts are spaced
at 0.114 um.

The bumps are 16 um pads on a 50 um pitch for each rail, with the VSS bumps
offset by half a pitch in both directions from the VDD bumps. The floorplan
writes each bump as a supply source at every M9 strap of its net under the
pad, in ``build/fme_top/bumps.toml`` and ``bumps.txt``. Sign-off reads the
committed copy, ``signoff/fme_top.bumps.toml``, and holds it equal to the one
that the floorplan writes. With M8 and M9 straps 50 um apart, one source a
bump and M7 straps 10.8 um apart, the top dropped 45.6 mV at its estimated
load; the present grid dropped 7.5 mV on the same estimate.

Routing layers
~~~~~~~~~~~~~~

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
     - M9 straps under the bumps

Clocking and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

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
check. ``reg_clk`` and ``tck`` have no path between them. In ``func`` and
``bist`` the scan inputs' paths into the chains of ``reg_clk`` and ``tck``
carry nothing, because ``scan_en`` is held at 0 there and no scan input
reaches a flop. They keep a bound of the register port's period (4 ns, with
``-ignore_clock_latency``), since the input delay's reference on the core
tree would otherwise count the core clock's latency against the core
period. ``shift`` times those paths on ``clk``.

The top builds its own tree with the engines' and the cache banks' clock pins
taken off the net. Each cache bank then gets a buffer of its own, 10 ps ahead
of the flops that capture its data. The four engines hang on a trunk of their
own: a buffer at the clock port, one at the centre of the four clock pins and
one beside each pin, so that every engine sees the same wire. The flow then
adds a buffer at a time ahead of the top's tree or ahead of the trunk, until
the engines' registers (clock pin plus the insertion delay from
``handoff/insertion_slow.txt``) are clocked with the top's registers at their
ports, and a buffer ahead of any single engine that is still more than 12 ps
early.

Scan
~~~~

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
~~~~~~~~~

Synthesis reads the RTL with ``read_slang`` (``rtl/fme_pkg.sv`` first), treats
the macros and, at the top, ``fme_engine`` as black boxes, and maps to the LVT,
RVT and SLVT libraries of the slow corner. LVT comes first, so flops, tie
cells and clock buffers are LVT. The kit's full and half adder map is not
used, because its adders were too slow at this clock, and ABC maps for delay
at the 888 ps period. ``DFFHQx4`` is never used, because it has no scan twin.
Scan flops, clock gates and lockup latches are never chosen by synthesis or
repair.

Running the flow
~~~~~~~~~~~~~~~~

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
   * - Floorplan (macros, taps, power grid, bumps, pins, scan swap)
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, and at the top ``bumps.toml``
   * - Placement (global placement, scan stitch, repair, detailed placement)
     - ``flow/place.tcl``
     - ``3_place.odb``, ``place.metrics``, ``place.timing``
   * - Clock tree, with setup and hold repair
     - ``flow/cts.tcl``
     - ``4_cts.odb``, ``cts.metrics``, ``cts.timing``
   * - Global route, with repair on its parasitics
     - ``flow/global_route.tcl``
     - ``5_1_grt.odb``, ``congestion.rpt``, ``grt.metrics``
   * - Detailed route and fill
     - ``flow/detail_route.tcl``
     - ``5_route.odb``, ``route_drc.rpt``
   * - Extraction, then the timing ECO on the routed database
     - ``flow/extract.tcl``, ``flow/route_eco.tcl``
     - ``5_route.spef``, ``5_eco.odb``
   * - Final database, netlist and extraction
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.metrics``
   * - GDS
     - ``flow/gds.sh``
     - ``final.gds``
   * - Engine views for the top, one corner a session
     - ``flow/abstract.tcl``
     - ``views/fme_engine.lef``, ``views/fme_engine_{slow,typical,fast}.lib``,
       ``views/insertion_{slow,typical,fast}.txt``

The settings of a level are in ``flow/<level>/setup.tcl``. Its floorplan,
clock tree and placement repairs are in ``floorplan.tcl``, ``clock.tcl`` and
``eco.tcl`` in the same folder.

The ECO stage first removes the tie cells that the scan stitch leaves on the
scan output ports that it drives again, since the written netlist would
otherwise short each chain's output to 0. It then repairs setup and hold on
the extracted wires only where a path misses, keeps every unchanged cell in
place, and routes the changed nets again. A block that meets timing keeps its
wires.

The engine's views are written from its final database and extraction, with
one corner loaded in each session, because with several corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the top.
They are written from a copy of the functional constraints without
``set_driving_cell``, because the timing model would otherwise count the clock
port's driver into every arc. Each session also records the mean clock
arrival at the engine's registers, which the top takes as the engine's
insertion delay.

The top reads the engine's views from ``handoff/``, the copies that were
handed off with ``make handoff``, so the top does not rebuild each time the
engine's database changes. Sign-off holds the handed-off views equal to the
ones that the engine's flow writes (``[[rebuilt]]`` in
``signoff/fme_engine.toml``).

Macro clocks
~~~~~~~~~~~~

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

RTL freeze
----------

The RTL is frozen at commit 1c01374. At that commit the bench's 12 runs pass
at both levels, coverage is 100% of lines and branches with the exclusions in
``signoff/fme_top.coverage.toml`` and ``signoff/fme_engine.coverage.toml``,
and the mutant bars are met (engine 26 of 30 and 20 of 20, top 28 of 30 and
18 of 20), as the CI dry run from a clean clone showed. The last two changes
before the freeze came from the first full pass. A second flush request that
reached the core during the first flush's settle was lost (the ``flush_race``
run), and the engines' reset crossed the die in one cycle after the top's
clock tree (run 024). From the freeze on, CI runs the coverage check, and a
change to ``rtl/`` needs a reason from a report, a review or a failing test.

Changes since the freeze, each with its reason:

- Commit 7fbec76. Sign-off's gate-level runs of the engine (run 029) stopped
  at the first clock edge from a random start, in two simulation-only checks
  (``top_result`` and ``top_window_fill``) that trusted the synchronized
  reset before its two flops had settled. Both now also wait for the reset
  pin. The memory models' stuck-bit hook, which the ``bist_fault`` run uses,
  now takes ``*`` so that one pattern finds a bank in the RTL and in a
  flattened netlist. No synthesized logic changed.
- Commit d12bb95. Sign-off's gate-level runs of the top (run 031) stopped at
  the first clock edge in the engines' checks (first ``coefficients_even``),
  which trusted the engine reset while the top's reset copies still held
  their random start. Each engine module with checks now holds them off
  until it has seen its reset asserted. The bench counts candidate transfers
  only while ``rst_n`` is high. No synthesized logic changed; the generic
  netlists before mapping are proved equivalent.

Measured
--------

The rows below come from the runs named in them (records in ``runs/``).
Timing is at the slow corner after placement, with ideal clocks, scan flops,
clock gates, 5% OCV and 27 ps of setup uncertainty. A cell that says "not yet
run" has no result.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fme_engine``
     - ``fme_top``
   * - Cells after synthesis
     - 70,752 (run 009)
     - 79,985 (run 012)
   * - Placed instances
     - 75,449 (run 009)
     - 91,440 (run 012)
   * - Die
     - 103.94 x 207.90 um (run 009)
     - 284.04 x 422.01 um (run 012)
   * - Utilization
     - 55.0% (run 009)
     - 51.9% (run 012)
   * - WNS, ``func``, slow corner
     - -7.6 ps (run 009)
     - -15.7 ps (run 012)
   * - WNS, ``shift`` and ``bist``, slow corner
     - not yet run
     - not yet run
   * - Flops, and scan chains
     - 8,829, 24 chains of 367 to 368 (run 009)
     - 13,735, 37 chains of 371 to 372 (run 012)
   * - ``block_cycles`` of the ``workload`` run
     - not applicable
     - 137.2 (unit bench, commit fd705c5)

The first pass beyond placement (runs 022 to 032) reached these stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fme_engine``
     - ``fme_top``
   * - After the tree: instances, WNS, hold (placement estimate)
     - 84,617, -5.5 ps, -34.4 ps (run 028)
     - 101,910, -57.1 ps, +8.9 ps (run 027)
   * - Global route overflow
     - 0 (run 028)
     - 59, at the south pin field (run 027)
   * - Detailed route, then ECO: router violations
     - 91, then 96, in the bank pin channel (run 028)
     - 5,301, then 8,403, 7,928 at the south pin field (run 030)
   * - Final: setup, hold at SS (signoff, every mode)
     - -1,107.6 ps, -38.5 ps in shift (run 029)
     - -1,851.8 ps, -697.3 ps in shift (run 031)
   * - Full ``signoff`` run
     - 19 checks pass, 9 fail, each in ``signoff/pending`` (run 029)
     - see run 031 and ``signoff/pending``

The second pass (runs 033 to 035) rebuilt the engine with the bank rows and
the repairs ahead of the detailed route, and tried the top's pin plan
against the earlier engine views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fme_engine``
     - ``fme_top`` (trial)
   * - After the tree: WNS, hold (placement estimate)
     - -3.8 ps, +5.3 ps (run 033)
     - -12.2 ps, +9.1 ps (run 034)
   * - Global route: overflow, WNS, hold
     - 0, -8.2 ps, +9.4 ps (run 033)
     - 0, -156.7 ps, -15.4 ps (run 034)
   * - Detailed route, then ECO: router violations
     - 57, then 2 (run 035)
     - 4 after 6 passes, no ECO (run 034)
   * - Final: setup, hold at SS (signoff, every mode)
     - -57.3 ps, hold met (run 035)
     - not run
   * - Full ``signoff`` run
     - 21 checks pass, open: setup, routing, LVS, clock slew (run 035)
     - not run

The die of each level follows its cells at the 54% start utilization,
and both lie inside the outlines that sign-off holds them to.
