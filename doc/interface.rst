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
flush or a BIST run, and while ``rst_n`` is low. The pin gates it directly, so
it is low from the falling edge of ``rst_n`` on, without waiting for the core
reset's synchronizer.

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

After ``rst_n`` falls, ``res_valid`` is low from the third ``clk`` edge on, or
from the fourth where the first edge misses the pin, because the result
register takes the core reset through its synchronizer. A result that is
still offered in those cycles is lost with the reset even if it is taken.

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

The core reset ``rst_n`` is this port's ARESETn, as the AXI specification
defines it. Chip integration must reset the unit's interconnect port with the
same signal, so that the bursts outstanding at a core reset are ended and no
beat of theirs arrives after it. ``m_axi_arvalid`` and ``m_axi_rready`` are
low while ``rst_n`` is low, from its falling edge on. The pin gates both
directly, ahead of the core reset's synchronizer. A read beat that arrives with no burst outstanding is
discarded and counted in ``AXI_ERRORS``.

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
     - Low 14 bits of the reference position of the slot's sample (0, 0),
       read as a signed number, so a position from 8192 on arrives 16384 too
       low. The engine keeps the low 16 bits of each slot-relative start
       (64 samples at 1/1024 sample), which this leaves unchanged.
       ``origin_x`` is a multiple of 8.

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
step evaluates four points around the step's centre, which is the best vector
when the step begins. It takes them left, right, up and down, in that order,
and a point becomes the best only when its cost is strictly lower. The centre
of the first step is the integer vector with ``cand_cost``.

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
       AXI reads. Intake closes within 6 ``clk`` cycles of the step 1 edge.
       A candidate taken before then finishes under the old configuration,
       and a later one under the new.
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
     - 4 ``clk`` cycles (3.6 ns)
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
     - ``cand_ready``, ``m_axi_arvalid`` and ``m_axi_rready`` are low from
       the falling edge of ``rst_n`` until the pin rises, and stay low
       while ``core_rst_n`` is low. ``res_valid`` falls at the third or
       fourth ``clk`` edge after the pin.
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
in which they are clocked. The tables of this section are generated from the
sequence file that the gate-level BIST test also reads.

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-steps-begin
   :end-before: .. bist-steps-end

After the request the unit finishes the candidates in flight, then runs the
cache test and the engine tests in parallel. The cache test takes 2,566
``clk`` cycles (about 58 ``tck`` cycles). The run then latches the status,
and intake resumes after the cache and window slots have been invalidated.
An engine that does not report done within 65,535 ``clk`` cycles of the start
is reported with all nine of its fail bits set, so a run always ends. The
drain itself waits for every candidate in flight, so it ends only if the
result port is not held off.

The cycle counts below start at the request edge of step 3 and were measured
with no candidate in flight, ``clk`` at 0.888 ns and ``tck`` at 40 ns. The
``tck`` count of done is the edge at which the TAP's synchronized done bit
rises, so a Capture-DR at any later edge reads done. The latest done adds
the engine timeout to the measured start of the test.

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-cycles-begin
   :end-before: .. bist-cycles-end

``BIST_STATUS`` holds a done bit and one fail bit for each macro. Done is 0
from the request until the run ends, and after a core reset. The bit map
below is traced from the final netlists.

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-layout-begin
   :end-before: .. bist-layout-end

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
The reset pin gates ``m_axi_arvalid`` and ``m_axi_rready`` low from its
falling edge, and the core reset then forgets every outstanding burst. The
pin gates the ports alone: the read master's registers follow the valid and
ready before the gates, so the asynchronous pin reaches no register but its
synchronizer.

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

The unit must deliver a block every 144 cycles. At 2:1 an engine takes 564
cycles a block (twelve candidates of 44 cycles and two 19-cycle loops, each
adding 18 cycles), so four engines give 141 cycles a block if each engine
always has its next header waiting. The top keeps up with that as follows:

.. list-table:: Top throughput at 2:1
   :header-rows: 1

   * - Stage
     - Load a block
     - Budget
   * - Intake and source rows
     - About 40 cycles of ``top_dispatch``
     - 141 cycles
   * - Tag lookups
     - About 20 lookups of 3 cycles, 60 cycles
     - 141 cycles
   * - Cache reads
     - About 130 window words over four banks
     - 564 cycles a context
   * - Fill of one window
     - About 400 cycles with memory latency of up to 120 cycles
     - 564 cycles a context
   * - Refill beats
     - At most 80 beats (10 tiles)
     - 141 cycles

With two blocks in each top queue, an engine holds one header while it works
and a third block is filled in the meantime, so a fill has the whole 564-cycle
block time of its engine.

The ``workload`` run of the unit testbench in ``tb``, with the engine RTL and a
fixed memory latency of 113 cycles, reports ``FIGURE block_cycles 137.2``,
with every engine assertion checked.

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
