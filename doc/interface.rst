Bittern-FME interface
=====================

Bittern-FME refines integer motion vectors from integer search to eighth-sample
precision against a scaled AV1 reference. You give it a candidate (an 8x8 luma
block, its integer vector and the integer-position cost) on the candidate port,
and it returns the best vector and its cost on the result port. Reference frames
are read over an AXI4 read master, configuration is written on the register
port, and memory BIST is reached through the TAP.

All ports of ``fme_top`` are synchronous to one of three clocks. Inputs are
sampled and outputs are driven on the rising edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.888 ns (1.126 GHz). Scan shift uses 10 ns.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is also the AXI
       port's ARESETn.
   * - ``reg_clk``
     - in
     - Register port clock, 4 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous at the pin.
   * - ``tck``
     - in
     - TAP clock, 40 ns, asynchronous to ``clk`` and ``reg_clk``.
   * - ``trst_n``
     - in
     - TAP reset, active low. It acts synchronously to ``tck``, so ``tck``
       must run while it is low.

Candidate input
---------------

A candidate is transferred in a cycle where ``cand_valid`` and ``cand_ready``
are both high. ``cand_valid`` must stay high with every field unchanged until
the transfer. ``cand_ready`` is low while the unit is unconfigured, during a
flush or a BIST run, and while the core reset is applied.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``cand_valid``
     - 1
     - A candidate is offered.
   * - ``cand_ready``
     - 1
     - The unit takes the candidate in this cycle.
   * - ``cand_tag``
     - 16
     - Returned with the result. The unit does not interpret it.
   * - ``cand_blk_x``, ``cand_blk_y``
     - 13 each
     - Position of the block's top-left sample in the current frame, in
       luma samples. Both must be multiples of 8.
   * - ``cand_mv_x``, ``cand_mv_y``
     - 12 each, signed
     - Integer motion vector in whole luma samples, -2047 to 2047.
   * - ``cand_ref``
     - 3
     - Reference index, 0 to 6.
   * - ``cand_filter_x``, ``cand_filter_y``
     - 2 each
     - Interpolation filter for the horizontal and the vertical pass:
       0 regular, 1 smooth, 2 sharp. The value 3 is reserved and selects the
       regular filter.
   * - ``cand_cost``
     - 16
     - Cost of the integer-position prediction (see the cost definition).
   * - ``cand_src``
     - 512
     - The 8x8 source block. Sample (row r, column c) is in bits
       ``[64r + 8c +: 8]``.

The integer-position cost must be the unit's own cost of the AV1 scaled
prediction at the integer vector, with the same filters, Hadamard transform,
normalization and rounding as the descent uses. Integer search must therefore
compute it with the same definition. The unit never recomputes it: it is the
centre cost of the first descent step.

Result output
-------------

A result is transferred in a cycle where ``res_valid`` and ``res_ready`` are both
high. Results leave in completion order, so the order between candidates is free
and software matches them by tag.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``res_valid``
     - 1
     - A result is offered. Held with its fields until the transfer.
   * - ``res_ready``
     - 1
     - The receiver takes the result.
   * - ``res_tag``
     - 16
     - The candidate's tag.
   * - ``res_mv_x``, ``res_mv_y``
     - 15 each, signed
     - Refined vector in eighth samples: eight times the integer vector plus
       the descent's offset, which lies in -7 to 7 on each axis.
   * - ``res_cost``
     - 16
     - Cost of the refined vector.

AXI4 read master
----------------

The master issues only 8-beat INCR bursts of 32-byte beats on one ID, and takes
read data in order. Up to 32 bursts can be outstanding.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axi_araddr``
     - 40
     - Burst address, always a multiple of 256.
   * - ``m_axi_arlen``
     - 8
     - Always 7.
   * - ``m_axi_arsize``
     - 3
     - Always 5 (32 bytes).
   * - ``m_axi_arburst``
     - 2
     - Always 1 (INCR).
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - 1 each
     - Address handshake.
   * - ``m_axi_rdata``
     - 256
     - Read data. Byte k of the beat is reference sample k of one tile row.
   * - ``m_axi_rresp``
     - 2
     - Response. SLVERR and DECERR are counted as errors.
   * - ``m_axi_rlast``
     - 1
     - Last beat of a burst.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - 1 each
     - Data handshake.

Register port
-------------

The register port is synchronous to ``reg_clk``. The requester raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keeps them until the
unit answers with ``reg_ack`` high for one cycle. A read returns its data on
``reg_rdata`` in that cycle. The requester may start the next access in the
cycle after the acknowledge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``reg_req``
     - 1
     - Access request.
   * - ``reg_write``
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 8
     - Word address.
   * - ``reg_wdata``
     - 32
     - Write data.
   * - ``reg_ack``
     - 1
     - Access done.
   * - ``reg_rdata``
     - 32
     - Read data, valid while ``reg_ack`` is high.

TAP and scan
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tms``, ``tdi``
     - 1 each
     - IEEE 1149.1 test mode select and data in, sampled on the rising edge
       of ``tck``.
   * - ``tdo``
     - 1
     - Test data out, driven on the falling edge of ``tck``.
   * - ``scan_mode``
     - 1
     - 1 selects scan test: ``reg_clk`` and ``tck`` domains are clocked from
       ``clk``, and every reset is held by the scan pattern.
   * - ``scan_en``
     - 1
     - 1 shifts the chains. Every clock gate is open while it is high.
   * - ``scan_in``, ``scan_out``
     - 133 each
     - Chain inputs and outputs: 24 chains for each engine, then 37 for the
       top. ``scan_out`` is low outside scan mode.

Engine partition ports
----------------------

Each engine (``fme_engine``) is driven by the top. Every input is registered
at the engine's spine edge, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - 1 each
     - Core clock and the core reset, already synchronized by the top.
   * - ``cand_valid``, ``cand_ready``
     - 1 each
     - Header handshake. The engine holds one header besides the block it
       works on.
   * - ``cand_hdr``
     - 148
     - Engine header (table below).
   * - ``res_valid``, ``res_ready``
     - 1 each
     - Result handshake.
   * - ``res_tag``, ``res_mv_x``, ``res_mv_y``, ``res_cost``
     - 16, 15, 15, 16
     - As at the top.
   * - ``win_valid``
     - 1
     - Window write. Always taken.
   * - ``win_slot``, ``win_row``, ``win_word``
     - 2, 5, 3
     - Slot, row within the slot and 8-sample word within the row.
   * - ``win_data``
     - 64
     - Eight samples; the leftmost is in bits 7:0.
   * - ``src_valid``, ``src_ready``
     - 1 each
     - Source row write handshake.
   * - ``src_slot``, ``src_row``
     - 2, 3
     - Source buffer (one for each window slot) and row.
   * - ``src_data``
     - 64
     - Eight source samples; the leftmost is in bits 7:0.
   * - ``slot_free_valid``
     - 1
     - Pulses for one cycle when the engine has finished reading a slot's
       window and source buffer.
   * - ``slot_free_id``
     - 2
     - The slot that became free.
   * - ``bist_start``
     - 1
     - One-cycle start of the engine's March C- test of its nine macros.
       Only given while the engine is idle.
   * - ``bist_done``
     - 1
     - High from the end of the test until the next start.
   * - ``bist_fail``
     - 9
     - One bit for each macro: banks 0 to 7, then the source memory.
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 24 each
     - The engine's chains.

The engine header (``engine_header_t``, first field in the most significant
bits) holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``tag``
     - 16
     - The candidate's tag.
   * - ``blk_x``, ``blk_y``
     - 13 each
     - Block position in the current frame.
   * - ``mv_x``, ``mv_y``
     - 12 each, signed
     - Integer vector in whole samples.
   * - ``filter_x``, ``filter_y``
     - 2 each
     - Filters, as at the top.
   * - ``cost``
     - 16
     - Integer-position cost.
   * - ``x_scale``, ``y_scale``
     - 16 each
     - The reference's scale factors (register ``SCALE``).
   * - ``slot``
     - 2
     - Window slot that holds the block's window, and its source buffer.
   * - ``origin_x``, ``origin_y``
     - 14 each, signed
     - Reference position of the slot's sample (0, 0). ``origin_x`` is a
       multiple of 8.

Window slots
------------

The window of an engine has four slots of 32 rows by 64 samples. A row is eight
words of eight samples. Word w of row r of slot s is stored in bank
``(w + 4 * (r mod 2)) mod 8`` at address ``32 s + r``. A fetch cycle needs at
most four adjacent words of one row, or the tail of one row and the head of the
next. Within one cycle the words of a row lie within a span of four, so the two
rows never need the same bank, and the fetch never stalls on a bank conflict.
The reason is that one candidate's samples in one row span at most 22 columns
(seven steps of at most two samples, plus eight taps), which touch at most
four adjacent words. Every lane in a cycle belongs to the same candidate, so
the words of rows r and r + 1 in that cycle lie within four adjacent indices
and never differ by four, the only distance at which they share a bank.

Registers
---------

Registers are 32 bits wide and addressed by word. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4246_4D45.
   * - 0x01
     - ``CONTROL``
     - WO
     - Bit 0: write 1 to flush and adopt the configuration.
   * - 0x02
     - ``STATUS``
     - RO
     - Bit 0 configured, bit 1 flush in progress, bit 2 BIST in progress.
   * - 0x03
     - ``AXI_ERRORS``
     - RO
     - Bits 15:0: read beats with an error response. Bits 31:16: read
       beats that arrived with no read outstanding. Both saturate.
   * - 0x10 + 8k
     - ``BASE_LO`` of reference k
     - RW
     - Address bits 31:0 of the reference's first tile. Bits 7:0 are 0.
   * - 0x11 + 8k
     - ``BASE_HI``
     - RW
     - Bits 7:0: address bits 39:32.
   * - 0x12 + 8k
     - ``PITCH``
     - RW
     - Bytes from one row of tiles to the next, a multiple of 256.
   * - 0x13 + 8k
     - ``SIZE``
     - RW
     - Bits 12:0 width, bits 28:16 height of the reference in samples.
   * - 0x14 + 8k
     - ``SCALE``
     - RW
     - Bits 15:0 ``x_scale``, bits 31:16 ``y_scale``, as the AV1 motion vector
       scaling process computes them: ``((RefWidth << 14) + FrameWidth / 2) /
       FrameWidth``, 1024 to 32768.

Reference frames are stored as tiles of 32 x 8 samples, each 256 contiguous
bytes in row-major order. The tile in tile column tx and tile row ty of
reference k starts at ``BASE + ty * PITCH + tx * 256``.

Cost definition
---------------

The prediction is the AV1 block inter prediction for a scaled reference,
8-bit luma, no compound (InterRound0 = 3, InterRound1 = 11), with reference
samples outside the frame replaced by the nearest edge sample. Each predicted
sample is clipped to 0 to 255 (Clip1), as for a single reference. The cost is
``(S + 2) >> 2``, where S is the sum of the absolute values of the
unnormalized 8x8 Hadamard transform of (source - prediction).

Descent
-------

The descent runs three steps with offsets of 4, 2 and 1 eighth samples. Each
step evaluates the four points left, right, up and down of the current best
vector, in that order, and a point becomes the best only when its cost is
strictly lower. The centre of the first step is the integer vector with
``cand_cost``.

Control, registers and test access
----------------------------------

The control logic of ``fme_top`` sits at the south end of the spine and spans
the three clock domains. The register file runs on ``reg_clk``, the TAP on
``tck``, and the configuration in use, the memory BIST controller and the rest
of the unit on ``clk``. Every signal that passes between the domains goes
through a two-flop synchronizer (``cell_sync``), a held bundle that is sampled
only under a handshake, or the reset scheme described below.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``top_clocks``
     - all
     - Scan clock muxes. In scan mode ``reg_clk_tree`` and ``tck_tree`` are
       driven from ``clk``.
   * - ``top_reset``
     - all
     - Synchronizes each reset pin in its own domain, and ``reg_rst_n`` and
       ``trst_n`` into ``clk`` as well.
   * - ``top_regs``
     - ``reg_clk``
     - Register port and register file.
   * - ``top_cdc``
     - ``reg_clk``, ``clk``
     - Carries the flush command and the configuration to the core, and the
       status back to the register file.
   * - ``top_tap``
     - ``tck``
     - IEEE 1149.1 TAP with the BIST control and status data registers.
   * - ``top_mbist``
     - ``clk``
     - March C- on the four cache banks, start and collection of the four
       engine controllers, and the BIST status.

The crossings are listed below. Each held bundle must be constrained with a
maximum delay of one period of its destination clock, so that it has settled
before the synchronized signal that qualifies it arrives.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Kind
   * - Flush request toggle
     - ``reg_clk``
     - ``clk``
     - Two-flop synchronizer, edge detected
   * - Configuration (910 bits)
     - ``reg_clk``
     - ``clk``
     - Held bundle, sampled on the flush request edge
   * - Status snapshot (36 bits) with its toggle
     - ``clk``
     - ``reg_clk``
     - Held bundle under a two-phase handshake
   * - Status acknowledge toggle
     - ``reg_clk``
     - ``clk``
     - Two-flop synchronizer
   * - BIST request toggle
     - ``tck``
     - ``clk``
     - Two-flop synchronizer, edge detected
   * - BIST done
     - ``clk``
     - ``tck``
     - Two-flop synchronizer
   * - BIST fail bits (40 bits)
     - ``clk``
     - ``tck``
     - Held bundle, qualified by the synchronized done bit
   * - ``reg_rst_n``, ``trst_n``
     - pins
     - ``clk``
     - Two-flop synchronizers (``reg_rst_n_core``, ``trst_n_core``)

Register port
~~~~~~~~~~~~~

The register file samples ``reg_req`` on a rising edge of ``reg_clk`` and
answers with ``reg_ack`` in the next cycle, so an access takes two cycles when
the next request follows in the cycle after the acknowledge. A request is
taken once, and the cycle in which ``reg_ack`` is high never starts a second
access. Every access is acknowledged. Writes to read-only registers have no
effect, and reserved and unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Stored bits
     - Reset
     - Notes
   * - 0x00
     - ``ID``
     - none
     - 0x4246_4D45
     - Constant.
   * - 0x01
     - ``CONTROL``
     - none
     - 0
     - Writing 1 to bit 0 starts a flush. Reads return 0.
   * - 0x02
     - ``STATUS``
     - none
     - 0
     - Bit 0 configured, bit 1 flush in progress, bit 2 BIST in progress.
   * - 0x03
     - ``AXI_ERRORS``
     - none
     - 0
     - Error count in bits 15:0, unexpected-beat count in bits 31:16.
   * - 0x10 + 8k
     - ``BASE_LO``
     - 31:8
     - 0
     - Bits 7:0 are not stored and read 0.
   * - 0x11 + 8k
     - ``BASE_HI``
     - 7:0
     - 0
     -
   * - 0x12 + 8k
     - ``PITCH``
     - 31:8
     - 0
     - Bits 7:0 are not stored and read 0.
   * - 0x13 + 8k
     - ``SIZE``
     - 28:16, 12:0
     - 0
     -
   * - 0x14 + 8k
     - ``SCALE``
     - 31:0
     - 0
     - Not range checked.
   * - 0x15 + 8k to 0x17 + 8k, 0x04 to 0x0F, 0x48 to 0xFF
     - reserved
     - none
     - 0
     -

``STATUS`` and ``AXI_ERRORS`` show the core through a snapshot that is sent
continuously from ``clk`` to ``reg_clk``. A value read is never older than
9 ``reg_clk`` cycles (36 ns). This bound is two handshake rounds of at most
four ``reg_clk`` edges each and one return of at most four ``clk`` edges.
``STATUS`` bit 2 is high from the BIST request until intake resumes, as
``fme_top`` reports it. After a register reset, ``STATUS`` and
``AXI_ERRORS`` read 0 until the first snapshot arrives, at most 9 ``reg_clk``
cycles after the port leaves reset.

Flush and configuration
~~~~~~~~~~~~~~~~~~~~~~~

The configuration in use is a copy of the reference registers held in the
core (``cfg_valid`` and the ``cfg_`` outputs of ``top_cdc``). It changes only
at a flush. After a core reset the unit is unconfigured and ``cand_ready``
stays low until a flush has completed.

To change the configuration, you write the reference registers, write 1 to
``CONTROL`` and poll ``STATUS`` until bit 1 reads 0. Bit 0 then reads 1 if the
new configuration is in use. The flush runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Domain
     - Action
   * - 1
     - ``reg_clk``
     - The ``CONTROL`` write flips the flush request toggle. ``STATUS`` bit 1
       is high from this edge on.
   * - 2
     - ``clk``
     - The synchronized toggle edge copies the 910 configuration bits into
       staging registers and pulses ``flush_request`` for one cycle.
   * - 3
     - ``clk``
     - The data path stops intake and drains the engines, the fills and the
       AXI reads.
   * - 4
     - ``clk``
     - The data path pulses ``config_adopt``. The staged copy becomes the
       configuration in use and ``cfg_valid`` rises. The cache and every
       window slot are invalidated, and intake resumes.
   * - 5
     - ``reg_clk``
     - The status snapshot shows the flush finished and ``STATUS`` bit 1 falls.

The reference registers are a held bundle while the copy is pending, from the
``CONTROL`` write until the core's acknowledge returns in the status snapshot
(at most 10 ``reg_clk`` cycles). A write to a reference register in that time
is acknowledged only after the copy is done. Reads, and writes to other
addresses, are not held.

A second ``CONTROL`` write while the copy is pending is merged with the first.
A ``CONTROL`` write that reaches the core during a drain replaces the staged
copy without a second ``flush_request``, and the newer copy is adopted at the
end of that drain. A ``CONTROL`` write that reaches the core while the core is
in reset is acknowledged and dropped, and ``STATUS`` then reads 0. You must
then flush again after the core reset.

Resets
~~~~~~

Each reset pin is asynchronous at the boundary. It passes through a two-flop
synchronizer clocked by its own domain and then acts synchronously on every
flop of that domain. The core also takes its own views of ``reg_rst_n`` and
``trst_n`` from the pins through synchronizers clocked by ``clk``. Because a
slow domain needs two of its own edges before any of its flops change, the
core sees a slow reset at least one ``reg_clk`` cycle before the slow domain
acts on it, and it sees the release before the slow domain leaves reset. This
ordering holds while the ``reg_clk`` and ``tck`` periods are more than three
``clk`` periods, which the 4 ns and 40 ns clocks meet with margin. In
scan mode every synchronized reset and both core views are replaced by the
pins, so the tester controls them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized output
     - What it resets
   * - ``rst_n``
     - ``core_rst_n``
     - Everything on ``clk``: the engines, the data path, the configuration
       in use (``cfg_valid`` falls), the flush in progress, and the BIST
       controller. It does not reset the core half of the register crossings,
       which belongs to ``reg_rst_n``.
   * - ``reg_rst_n``
     - ``reg_rst_n_sync``, ``reg_rst_n_core``
     - The register file (all reference registers to 0), the register half
       of the crossings, and the core half of the crossings. A staged copy
       that is not yet adopted is cancelled. The configuration in use does
       not change.
   * - ``trst_n``
     - ``tap_rst_n``, ``trst_n_core``
     - The TAP controller (Test-Logic-Reset, IR = IDCODE) and the BIST
       request toggle. A BIST run in progress is not affected.

Every minimum length below follows from the same count. The first edge after
the pin falls may miss it, two edges fill the synchronizer, and the fourth
edge applies the reset to the logic. For ``reg_rst_n`` and ``trst_n`` the
toggles cleared at that fourth edge reach the core's synchronizer output
within 3 ``clk`` cycles. The core keeps following the synchronized level for
at least 4 ``clk`` cycles after the pin rises (one edge to see the release
and a settle count of 3), so the pin may rise right after the fourth edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Other clocks
   * - ``rst_n``
     - 4 ``clk`` cycles (4.5 ns)
     - Not needed. No ``reg_clk`` or ``tck`` flop depends on it.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (16 ns)
     - 18 ``clk`` cycles, which is more than the 3 the core view and the 3
       the cleared toggles need.
   * - ``trst_n``
     - 4 ``tck`` cycles (160 ns), with ``tck`` running
     - 180 ``clk`` cycles, with the same margin.

A reset of one domain alone leaves the other domains running. The 4-cycle
figure for ``rst_n`` assumes that every core flop takes its reset at a single
edge, which is the rule for the RTL of the unit. A reset that is registered
again on its way to the engines is delayed but keeps its length.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - During its own reset
     - During another domain's reset
   * - Register port
     - ``reg_ack`` is low for the whole of ``reg_rst_n_sync``, including its
       first cycle. A request that is held across the release is served at
       the first edge after ``reg_rst_n_sync`` rises, which is 2 to 3
       ``reg_clk`` cycles after the pin.
     - During ``rst_n`` the port keeps working. ``STATUS`` reads 0 and a
       flush command is dropped.
   * - TAP
     - The controller stays in Test-Logic-Reset and ``tdo`` is low. Keep
       ``tms`` high for 3 ``tck`` cycles after ``trst_n`` rises, because the
       controller leaves reset 2 to 3 edges after the pin.
     - A BIST request made while ``rst_n`` is applied is ignored.
   * - Candidate, result and AXI
     - Closed while ``core_rst_n`` is low, as the top data path section
       describes.
     - Not affected by ``reg_rst_n`` or ``trst_n``.

TAP
~~~

The TAP is an IEEE 1149.1 controller on ``tck_tree`` with a 4-bit instruction
register. ``tms`` and ``tdi`` are sampled on the rising edge and ``tdo``
changes on the falling edge. Outside Shift-IR and Shift-DR ``tdo`` is driven
low. Capture-IR loads 0001. Data registers shift least significant bit
first. Update-IR and Update-DR take effect at the rising edge that leaves the
update state.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - DR length
     - Capture-DR
     - Update-DR
   * - 0001
     - ``IDCODE`` (after reset)
     - 32
     - 0x0BF2_E001
     - none
   * - 1000
     - ``BIST_CONTROL``
     - 1
     - 0
     - With 1, requests a BIST run
   * - 1001
     - ``BIST_STATUS``
     - 41
     - Done and fail bits (below)
     - none
   * - 1111 and every other code
     - ``BYPASS``
     - 1
     - 0
     - none

Test-Logic-Reset reached through ``tms`` reloads IDCODE but does not clear
the BIST request toggle. Only ``trst_n`` clears it, because the core would
otherwise see the cleared toggle as a request. The unit has no boundary-scan
register, so SAMPLE/PRELOAD and EXTEST are not provided and their codes select
BYPASS.

BIST access sequence
~~~~~~~~~~~~~~~~~~~~

A BIST run tests all 40 macros. The top controller runs March C- on the four
cache banks, and each engine runs its own March C- on its nine macros. The run
must be started through the TAP after both ``rst_n`` and ``trst_n`` have been
applied. You drive the TAP as follows, with ``tms`` values given in the order
in which they are clocked.

.. list-table::
   :header-rows: 1

   * - Step
     - ``tms``
     - ``tdi``
     - States and effect
   * - 1. Reset
     - 1 for 7 cycles, then 0
     - any
     - ``trst_n`` low for the first 4 of the 7 cycles with ``tck`` running.
       Test-Logic-Reset, then Run-Test/Idle.
   * - 2. Select ``BIST_CONTROL``
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 0 0 0 1 during the four shift cycles
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR, four shifts of
       IR = 1000, Exit1-IR, Update-IR, Run-Test/Idle.
   * - 3. Request the run
     - 1 0 0, then 1, then 1 0
     - 1 during the shift cycle
     - Select-DR-Scan, Capture-DR, Shift-DR, one shift, Exit1-DR,
       Update-DR, Run-Test/Idle. The request toggle flips as Update-DR is
       left.
   * - 4. Wait
     - 0
     - any
     - Stay in Run-Test/Idle for at least 100 cycles.
   * - 5. Select ``BIST_STATUS``
     - as step 2
     - 1 0 0 1 during the four shift cycles
     - IR = 1001.
   * - 6. Read the status
     - 1 0 0, then 0 for 40 cycles and 1 for the last, then 1 0
     - any
     - 41 bits leave on ``tdo``, bit 0 first. If bit 0 is 0, return to
       step 4 and repeat step 6 only.

After the request the unit finishes the candidates in flight, then runs the
cache test and the engine tests in parallel. The cache test takes 2,566
``clk`` cycles (about 58 ``tck`` cycles). The run then latches the status,
and intake resumes after the cache and window slots have been invalidated.
An engine that does not report done within 65,535 ``clk`` cycles of the start
is reported with all nine of its fail bits set, so a run always ends within
about 1,460 ``tck`` cycles of the end of the drain. The drain itself waits for
every candidate in flight, so it ends only if the result port is not held off.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bit
     - Meaning
   * - 0
     - Done. 0 from the request until the run ends, and after a core reset.
   * - 1 + 9e + b
     - Engine e (0 to 3), window bank b (0 to 7) failed.
   * - 1 + 9e + 8
     - Engine e source memory failed.
   * - 37 + k
     - Cache bank k (0 to 3) failed.

The fail bits read 0 while bit 0 is 0. The core holds them from before done
rises until after it falls, so the TAP can sample them without a handshake.
A request made while a run is in progress is ignored, and a TAP reset during
a run does not stop it. A core reset ends the run and clears done. The cache
test uses solid backgrounds (all zeros and all ones over the 128-bit word),
so it does not target coupling between bits of one word.

Reset hazards
~~~~~~~~~~~~~

Three cases where a reset of one domain could corrupt another are settled by
the rules below. Each has a directed unit test in ``tests/control``.

.. list-table::
   :header-rows: 1

   * - Case
     - Failure without the rule
     - Rule
     - Test
   * - (a) Register-port reset during a flush
     - Configuration A is in use. You write B and flush, and ``reg_rst_n``
       is applied during the drain. If the core adopted the registers at the
       end of the drain, it would put the reset values, or a mixture of B
       and the reset values, into use.
     - The core copies the whole configuration when the flush request
       crosses, before the drain, and adopts only that copy. A register
       reset that the core sees before ``config_adopt`` cancels the
       adoption, so A (or the unconfigured state) remains. A register reset
       alone never changes the configuration in use.
     - ``tb_config``: the reset is swept over 140 points from the ``CONTROL``
       write to past the adoption.
   * - (b) Reset of one side of a toggle crossing
     - The flush toggle is 1 and ``reg_rst_n`` returns it to 0. The core sees
       an edge and starts a flush that nobody requested.
     - The core sees ``reg_rst_n`` through ``reg_rst_n_core`` before any
       register flop changes. While that view is low and for 3 ``clk``
       cycles after, the core follows the synchronized toggle level without
       making events, and the status sender restarts from 0. The core halves
       of the register crossings are not reset by ``rst_n``, so a core reset
       makes no edge toward the register side.
     - ``tb_config``: register and core resets at random points of both
       handshakes, with the toggles at 0 and at 1.
   * - (c) TAP reset after the core reset
     - The unit powers up with ``tck`` stopped and the request toggle at 1.
       The core reset loads the history with 1. When ``tck`` starts with
       ``trst_n`` low, the toggle clears and the core would start a BIST in
       live traffic.
     - The core sees ``trst_n`` through ``trst_n_core``. While that view is
       low and for 3 ``clk`` cycles after, starts are blocked and the
       history follows the synchronized toggle. ``trst_n`` must be low for at
       least 4 ``tck`` cycles with ``tck`` running.
     - ``tb_bist``: 12 power-up sequences with ``tck`` stopped, then a TAP
       reset, with no request allowed.

Unit tests
~~~~~~~~~~

You run the unit tests with ``tests/control/run_tests.sh``. It builds each
testbench with Verilator in ``build/top_control``, runs it with three seeds
from a random initial state (``SEEDS`` selects others), and runs the
four-state check with Icarus. ``tests/control/run_mutants.sh`` edits a copy of the RTL in
one place for each rule above and checks that the matching test fails.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``tb_top_reset``
     - Minimum-length pulses reach every domain, the core views lead the slow
       domains on assertion and release, and scan mode passes the pins.
   * - ``tb_config``
     - Register map, flush, held writes, hazards (a) and (b), a flush during
       a core reset, status lag, and an access in the first cycle after a
       register reset.
   * - ``tb_top_tap``
     - IDCODE after reset, IR capture, BYPASS for every unused code,
       ``BIST_CONTROL``, ``BIST_STATUS`` qualification, and the toggle kept
       through a ``tms`` reset.
   * - ``tb_bist``
     - Hazard (c), a clean run through the TAP with the March operation
       count, stuck bits in each cache bank and in two engine macros, TAP
       activity during a run, an engine timeout, and a core reset during a
       run.
   * - ``tb_four_state``
     - No control output of these modules is unknown after the three resets
       at their minimum lengths (Icarus).
