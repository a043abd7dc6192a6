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
