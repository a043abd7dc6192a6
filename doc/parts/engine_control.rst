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

Descent
~~~~~~~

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

Memory BIST
~~~~~~~~~~~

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
     - Low from the start, high from the end of the test until the next start.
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
