Top data path
-------------

The top turns each candidate into a filled window slot, a written source
buffer and a header in one of the four engines, and returns the engines'
results at the result port. Reference samples reach the windows through a
tile cache that is refilled over the AXI read master. The units are
``top_dispatch`` (intake, engine choice, source rows, headers and the drain
sequencer), ``top_window_fill`` (one fill context for each engine),
``top_tile_cache``, ``top_axi_read`` and ``top_result``. All of them run on
``clk`` and are reset by the synchronized core reset.

Block flow
~~~~~~~~~~

A candidate is handled in this order:

1. ``top_dispatch`` takes the candidate into its hold register and picks an
   engine that has a free window slot and room in its top queue.
2. It claims the lowest free slot of that engine and writes the eight source
   rows of the block into the slot's source buffer.
3. The block enters the engine's top queue, which holds two blocks. The
   engine's fill context takes the oldest block whose fill has not started,
   computes the footprint and writes the window slot.
4. When the fill of the oldest block is complete, its header (with the slot
   and the origin) is sent to the engine.
5. The engine pulses ``slot_free_valid`` when it has read the slot, which
   frees the slot, and later returns the result to ``top_result``.

Every signal between the top and an engine passes a port register on the top
side of the spine edge, in addition to the engine's own port registers. The
scan chains, ``scan_mode``, ``scan_en``, the clock and the reset are the only
exceptions.

Tile cache
~~~~~~~~~~

The cache holds 64 tiles of 32 x 8 samples (16 KB) in four
``sram_sp_256x128`` banks. A tile row is split into a left and a right half of
16 samples, and the two halves are in different banks, so one 256-bit AXI beat
is written in one cycle.

.. list-table:: Cache organisation
   :header-rows: 1

   * - Item
     - Value
   * - Bank of a tile half
     - ``2 * index[0] + half`` (half 0 is samples 0 to 15)
   * - Address within the bank
     - ``{index[5:1], tile row}``
   * - Bytes of a 128-bit entry
     - Byte k is sample k of the half
   * - Tag
     - Reference (3 bits), tile x (8 bits), tile y (10 bits), in flops
   * - State of each tile
     - ``valid``, ``pending`` (refill in flight), and one pin bit for each
       fill context
   * - Lookup
     - One at a time, three cycles, contexts served in turn
   * - Replacement
     - Rotating pointer, skipping pinned and pending tiles
   * - Read latency
     - Window write three cycles after the bank grant

A lookup compares the key with every tile that is valid or pending. A hit
returns the tile index. A miss takes the tile under the replacement pointer,
writes the new key, marks it pending and queues a refill. The burst address is
``base + tile_y * pitch + tile_x``, in units of 256 bytes, which the fill
context computes for each tile row of the reference. The last beat of the
refill sets ``valid`` and clears ``pending``.

A tile can be replaced only when no fill context has pinned it and no refill
is pending for it. A fill context pins exactly the tiles of its current band
(the tiles that hold one tile row of its window), and releases them all when it
leaves the band. A window row has at most 8 words of 8 samples that start on a
multiple of 8, so it covers at most 3 tile columns. With four contexts, at most
12 tiles are pinned at any time, and 52 tiles are always either replaceable or
pending. A pending tile becomes valid without help from any fill, so a lookup
that waits for a victim is delayed but never deadlocks. The cache also
supports an invalidate that clears every tag, pin and pending bit in one
cycle. It is used only after a drain.

Window fill
~~~~~~~~~~~

Each context computes the footprint of the block from the start positions of
the AV1 motion vector scaling process (AV1 Bitstream & Decoding Process
Specification, section 7.11.3.3), with ``fme_pkg::scaled_start`` and
``fme_pkg::scaled_step``. Subscripts lo and hi mark the vectors ``8 * mv - 7``
and ``8 * mv + 7`` in eighth samples:

.. list-table:: Footprint
   :header-rows: 1

   * - Value
     - Definition
   * - ``left``
     - ``(start_x,lo >>> 10) - 3``
   * - ``right``
     - ``((start_x,hi + 7 * step_x) >>> 10) + 4``
   * - ``top``
     - ``(start_y,lo >>> 10) - 3``
   * - ``bottom``
     - ``((start_y,hi + 7 * step_y) >>> 10) + 4``
   * - ``origin_x``
     - ``left`` rounded down to a multiple of 8
   * - ``origin_y``
     - ``top``
   * - Words a row
     - ``((right - origin_x) >> 3) + 1``, at most 8
   * - Rows
     - ``bottom - top + 1``, at most 32

The products of position and scale are formed by a shift-and-add multiplier
over 16 cycles, one axis at a time, with both edges in parallel. The constant
of the rounding is folded into the product, so only a one-bit correction is
left for negative values. The reference base is added to the tile row offset
in two 16-bit halves.

Slot sample (r, c) is ``reference[clamp(origin_y + r, 0, H - 1)][clamp(origin_x
+ c, 0, W - 1)]`` for every r below the row count and c below 8 times the word
count. Because ``origin_x`` is a multiple of 8, the 8 clamped samples of a
window word always lie in one aligned source word, so each window word costs
exactly one bank read followed by a sample select. Slot words outside the
footprint are not written.

A fill runs through these steps:

.. list-table:: Fill order
   :header-rows: 1

   * - Step
     - Cycles (typical at 2:1)
     - Work
   * - Footprint
     - 50
     - Both axes, then a table that gives each window word its source word
       and whether its samples are taken as they are, from the left edge,
       from the right edge, or up to the right edge
   * - First band address
     - 20
     - ``base + tile_y * pitch``, with the base added in two 16-bit halves
   * - Prefetch
     - 4 a tile
     - A lookup without a pin for every tile of the window, which starts all
       refills early
   * - Each band
     - 4 a tile, then the refill wait
     - Pin the band's tiles and wait until they are all valid
   * - Each row
     - words + 2
     - Read the words of the row in order, one a cycle when granted

Rows are written in order from row 0, and the words of a row from word 0.
``done`` is given one cycle after the last window write, which is earlier than
the header can reach the engine.

Slot accounting is kept in each context. A slot is busy from the claim by
``top_dispatch`` until the engine's ``slot_free_valid`` for it, and every slot
is freed by the invalidate at the end of a drain.

Dispatch
~~~~~~~~

The candidate port is registered. ``cand_ready`` is high for single cycles
only, and never in the cycle after a transfer, so the hold register always has
room for a candidate that the registered ready has let in. The unit therefore
takes at most one candidate every two cycles, and none while the hold register
is full. ``cand_ready`` stays low while ``cfg_valid`` is low, from a flush or
BIST request until the drain is over, and in reset. A reference index of 7 is
handled as 6, and the reserved filter value 3 is passed to the engine as 0.

An engine can take a block when it has a free slot and fewer than two blocks
in its top queue. Engines with an empty queue and at most one block in
progress are preferred, and ties are broken in turn from the last engine
chosen. The source rows are then written to the claimed slot.

Handshakes across the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because both sides register every signal at the spine edge, the top learns the
outcome of a transfer only three cycles after it asserted its side.

.. list-table:: Spine handshakes
   :header-rows: 1

   * - Handshake
     - Top behaviour
     - Peak rate
   * - Header (``cand_valid``)
     - A single-cycle pulse, given only when ``cand_ready`` was seen high. The
       outcome is read three cycles later and a missed header is sent again.
     - 1 in 4 cycles
   * - Source row (``src_valid``)
     - As for the header
     - 1 in 4 cycles
   * - Result (``res_ready``)
     - A single-cycle pulse to one engine a cycle, never to the same engine
       in two consecutive cycles, and only with room in the result queue
     - 1 in 2 cycles
   * - Window write (``win_valid``)
     - Always taken
     - 1 a cycle

For this to work, an engine must change ``cand_ready`` and ``src_ready`` only
at a transfer or for a reason of its own, and must update ``res_valid`` and
the result fields by the second cycle after a transfer.

Result
~~~~~~

``top_result`` keeps a 4-entry queue in front of the result port and offers
``res_ready`` to the engines with a result in turn. Results leave in
completion order. The result output register is loaded from the queue when it
is empty or being taken, so ``res_ready`` at the unit port drives the load
enable of that register directly, as the valid and ready rule requires. The
same holds for ``m_axi_arready`` and the address register of the read master.
Every other top port is registered.

AXI read master
~~~~~~~~~~~~~~~

``top_axi_read`` keeps a 4-entry queue of refill requests and issues each as
one 8-beat INCR burst of 32-byte beats on a single ID. It allows 32 bursts
outstanding and records their tile indexes in issue order. ``m_axi_rready`` is
high whenever the core is out of reset. Beats are counted within each burst,
and ``m_axi_rlast`` is not used. Each beat is written into the cache in the
cycle after it is registered.

.. list-table:: Read data outcomes
   :header-rows: 1

   * - Beat
     - Outcome
   * - Expected, OKAY
     - Written into the cache
   * - Expected, SLVERR or DECERR
     - Written into the cache and counted in ``axi_error_count``, with no retry
   * - With no burst outstanding
     - Dropped and counted in ``axi_unexpected_count`` only

Both counts are 16 bits and saturate. The core reset is the port's ARESETn.
In reset ``m_axi_arvalid`` and ``m_axi_rready`` are low and every outstanding
burst is forgotten.

Flush and BIST drain
~~~~~~~~~~~~~~~~~~~~

A ``flush_request`` or ``bist_request`` pulse closes the intake. The drain
then waits until the hold register is empty, every top queue is empty, every
engine has returned all its results and freed every slot, every fill context
is idle, the cache has no lookup or refill pending, and the read master has
nothing queued or outstanding. Results still in the result queue do not hold
the drain.

.. list-table:: Drain sequence
   :header-rows: 1

   * - Request
     - Action after the drain
   * - Flush
     - Pulse ``config_adopt``, then invalidate the cache and every window slot
   * - BIST
     - Pulse ``bist_go``, wait for ``bist_finished``, then invalidate the cache
       and every window slot

Intake resumes five cycles after the invalidate, so the configuration that
``top_cdc`` installs at ``config_adopt`` must be in place by then.
``flush_busy`` and ``bist_busy`` are high from the request to the resumption.
A request that arrives during a drain of the other kind is served next, and a
flush always goes first when both are waiting.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Window slot
     - A new block and the engine still reading the slot
     - Only a free slot is claimed. The source rows and the window are
       written after the claim and the header after both, so the engine
       never sees a slot being rewritten.
   * - Cache tile
     - A miss that needs a victim and a fill reading the tile
     - Pinned and pending tiles are never chosen. The miss waits for the next
       replaceable tile.
   * - Cache tile
     - Two contexts looking up the same missing tile
     - Lookups are serialized, so the second one hits the pending tile and
       waits for the same refill.
   * - Cache bank
     - A refill beat and fill reads
     - The refill wins both banks of its pair. A fill read that loses is
       retried in the next cycle.
   * - Cache bank
     - Fill reads of two contexts
     - One read a bank a cycle, contexts in turn
   * - Tag lookup
     - Lookups of several contexts
     - One at a time, contexts in turn
   * - Intake
     - A flush or BIST request and new candidates
     - Candidates already taken finish under the old configuration. No
       candidate is taken until the drain is over.
   * - Result port
     - Results of several engines
     - Served in turn. The order between blocks is free.

Throughput
~~~~~~~~~~

The unit must deliver a block every 144 cycles. At 2:1 an engine takes 556
cycles a block, so four engines give 139 cycles a block if each engine always
has its next header waiting. The top keeps up with that as follows:

.. list-table:: Top throughput at 2:1
   :header-rows: 1

   * - Stage
     - Load a block
     - Budget
   * - Intake and source rows
     - About 40 cycles of ``top_dispatch``
     - 139 cycles
   * - Tag lookups
     - About 20 lookups of 3 cycles, 60 cycles
     - 139 cycles
   * - Cache reads
     - About 130 window words over four banks
     - 556 cycles a context
   * - Fill of one window
     - About 400 cycles with memory latency of up to 120 cycles
     - 556 cycles a context
   * - Refill beats
     - At most 80 beats (10 tiles)
     - 139 cycles

With two blocks in each top queue, an engine holds one header while it works
and a third block is filled in the meantime, so a fill has the whole 556-cycle
block time of its engine.

The ``workload`` run of the unit testbench in ``tb``, with the engine RTL and a
fixed memory latency of 113 cycles, reports ``FIGURE block_cycles 137.3``.
That run was made with the simulator's assertion checks switched off, because
an engine assertion on the fetch length at full scale fails in most runs of
that testbench. With the checks off, all eleven runs of the testbench pass,
``bist_fault`` included.

Size
~~~~

Generic gate counts from ``yosys`` (``read_slang`` and ``synth``) give the
relative size of the units before mapping to the ASAP7 library. The top as a
whole, with the engines as black boxes and the control units of the top
included, comes to 48,400 generic cells and 13,400 flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
     - Flops
   * - ``top_tile_cache``
     - 10,300
     - 2,380
   * - ``top_window_fill`` (each of four)
     - 5,020
     - 940
   * - ``top_dispatch``
     - 6,730
     - 1,900
   * - ``top_axi_read``
     - 1,690
     - 970
   * - ``top_result``
     - 870
     - 330

This is well above the 16,000 instances planned for the top. The largest
items are the 64 tag comparators of the cache, the four fill contexts, and
the 512-bit source block held in ``top_dispatch``.

Unit tests
~~~~~~~~~~

The tests in ``tests/top`` run on Verilator. You run them with
``make -C tests/top`` and the bad-input checks with ``make -C tests/top bad``.
Every test prints its steps as it runs and ends with ``PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Result
   * - ``fill_tb``
     - Four contexts, the cache and the read master against a memory model
       with random latency and stalls: origin, every window sample with
       edge replication, no write outside the footprint, at most 12 tiles
       pinned, and no stale tile after an invalidate
     - Pass on seeds 1 to 5. Mean fill at 2:1 is 397 cycles with a memory
       latency of 30 to 120 cycles.
   * - ``axi_tb``
     - Burst fields, 32 outstanding bursts, write order and data, error and
       unexpected counts with saturation, core reset with bursts outstanding
     - Pass on seeds 1 to 6
   * - ``dispatch_tb``
     - Dispatch and result with engine and fill models behind spine
       registers: header and source contents, no duplicate transfer, no
       write into a busy slot, no intake while unconfigured or draining,
       flush and BIST drains in mid traffic, every result exactly once, and
       the steady-state rate
     - Pass on seeds 1 to 6, with 138 cycles a block for model engines of
       556 cycles
   * - ``make bad``
     - A corrupted beat (``fill_tb``), a repeated beat (``axi_tb``) and a
       wrong result tag from one engine model (``dispatch_tb``)
     - Each test fails, as it must

The engine and fill models of ``dispatch_tb`` are stand-ins, so its rate does
not replace the figure of the unit testbench in ``tb``. The testbench drives
the candidate port away from the clock edge, because Verilator can otherwise
let a register behind a clock gate see the new value of a port driven on the
same edge.
