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
(``fakeram_256x128``). An engine is planned at about 26,000 placed instances
and the top at about 16,000, 120,000 in all (estimate).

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
     - 4 cycles (4.5 ns)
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
run every AXI read returns after a fixed 100 ns (113 cycles) and results are
taken without back-pressure.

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

The datapath as built takes 20 cycles from a step's last fetch to the next
step's first fetch, so each boundary adds 19 cycles (see `Descent loop`_). A
block takes 12 x 44 + 2 x 19 = 566 cycles an engine and 141.5 cycles a unit
block. That is 2.5 cycles (1.7%) inside the requirement, so the fetch, the
block turnaround and the top must not lose a further cycle.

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
beats a block, which is 57% of the 141.5 cycles the unit takes for a block at
one beat a cycle. The same window is at most 130 words of 8 samples, which
keeps the engine's window write port busy for 130 of its 566 cycles.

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
position would cost about 17 cycles a block (estimate). At 566 cycles an
engine block that is 145.75 cycles a unit block, which misses the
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
compare and a select. At 2:1 with four lanes it runs as follows, from the
last fetch cycle L of a step.

.. list-table:: Descent loop at 2:1
   :header-rows: 1

   * - Stage
     - Cycles
     - Cycle reached
   * - Bank read and rotation of the last fetch
     - 1
     - L
   * - Horizontal filter
     - 3
     - L+1 to L+3
   * - Row buffer write, vertical issue of output row 7
     - 4
     - L+4 to L+7
   * - Vertical filter of the last pair
     - 3
     - L+8 to L+10
   * - Hadamard cost
     - 5
     - L+11 to L+15
   * - Compare and select
     - 1
     - L+16
   * - Issue of the next step
     - 2
     - L+17, L+18
   * - Bank addresses and rotation selects
     - 1
     - L+19
   * - Total, to the first bank read of the next step
     - 20
     - L+20

The loop is 6 cycles over the 14-cycle budget. Most of the excess is the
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
follows by 8 cycles and the next fetch by 12.

The engine asserts these bounds in simulation:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bound with four lanes
   * - ``loop_at_full_scale``
     - At 2:1, at most 20 cycles from the last fetch of a step to the first
       fetch of the next
   * - ``loop_after_vertical``
     - Below 2:1, at most 12 cycles from the last vertical issue of a step
       to the first fetch of the next
   * - ``block_within_limit``
     - Every block, at every scale, below 12 x 44 + 40 = 568 cycles from its
       first fetch to its last
   * - ``zero_gap_between_blocks``
     - At 2:1 the next block's first fetch follows the current block's last
       fetch in the next cycle, once its header has been held for 64 cycles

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
master is at the north end, with its pins on the north edge. Dispatch, results,
the register port, TAP, BIST and resets are at the south end, with the
candidate, result, register, TAP, scan, clock and reset pins on the south edge.
The top pins are on the vertical layers M5 and M7, within the spine width less
2 um at each side.

Engine layout
~~~~~~~~~~~~~

The spine edge carries every port of the engine. The eight window banks stand
upright along the west edge as four mirrored pairs, stacked in one column. In
each pair the west bank is mirrored (MY), so both banks face their pins into a
shared 12 um channel, and the pair is 8.36 + 12 + 8.36 = 28.7 um wide. The
fetch rotation, the tap registers and the macro hold buffers are placed in
that channel. With the rotation at the middle of the column, every bank pin is
within about 70 um of the tap registers.

The column is 4 x 33.6 = 134.4 um of macro in a core of 139.8 um (142 um less
a 1.08 um margin at each end). Macro origins are kept on a 2.16 um grid in y,
the smallest step that is a whole number of rows (0.27 um) and of M4 tracks
(0.048 um). The pair pitch must therefore be 34.56 um, which leaves a 0.96 um
gap and a 137.3 um column. The next grid step (36.72 um) would make the column
143.8 um, which does not fit. The 12 um channel width comes from the bank
inputs (about 75 a bank, the write mask tied) that need hold buffers.

The source memory is placed at the south end in R0, with its pins facing west
toward the datapath. A 20 um band along the spine edge is kept for the port
registers and control. The filters, row buffer and cost unit lie between the
bank column and that band, about 21 um wide over the height of the engine.

Every wide bus (window write, source write, candidate, result, slot release,
BIST and scan) is placed on the spine edge in one bus order. The order is
written once in the repository (``flow/spine_bus_order.txt``), and both the
engine's pin placement and the top's placement read it. The engine has 426
signal pins, which take 102.2 um of the edge at a 0.24 um pitch on M4. With a
2.016 um gap between the seven groups the pins take 114.3 um of the 142 um
edge.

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

The engine starts at 54%, which is about 3,370 um² of cells. For 26,000
instances that is an average of 0.13 um² a cell (estimate), which the first
synthesis will confirm or correct. The spine is sized by the cache banks and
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

Measured
--------

The rows below are filled from runs. A cell that says "not yet run" has no
result.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fme_engine``
     - ``fme_top``
   * - Cells after synthesis
     - not yet run
     - not yet run
   * - Placed instances
     - not yet run
     - not yet run
   * - Utilization
     - not yet run
     - not yet run
   * - WNS, ``func``, slow corner
     - not yet run
     - not yet run
   * - WNS, ``shift``, slow corner
     - not yet run
     - not yet run
   * - WNS, ``bist``, slow corner
     - not yet run
     - not yet run
   * - Flops, and longest scan chain
     - not yet run
     - not yet run
   * - ``block_cycles`` of the ``workload`` run
     - not applicable
     - not yet run
