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
starts, so 32 rows are needed for the fetch never to wait at 2:1. With six
lanes the vertical filter is the slower unit on average (32 against 30
cycles), and a long run of 2:1 candidates is paced by it.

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

Descent loop
~~~~~~~~~~~~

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
full and wait for credits. This happens only at a change of scale, which is at
a block boundary because a block uses one reference.

Timing assertions
~~~~~~~~~~~~~~~~~

``fme_engine`` checks the bounds above in simulation. The figures are the
ones that the datapath reaches at 0.888 ns:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``fetch_cycles_at_full_scale``
     - In a run of 2:1 candidates, where the fetch sets the pace (``LANES`` 3
       to 5), a candidate takes exactly ``ceil(176 / LANES)`` fetch cycles.
   * - ``cost_after_fetch``
     - In a run of 2:1 candidates the cost follows ``fetch_last`` by at most
       15 cycles (21 with five lanes).
   * - ``cost_after_vertical``
     - The cost follows the last vertical issue by exactly 8 cycles.
   * - ``loop_at_full_scale``
     - In a run of 2:1 candidates the first fetch of a step follows the last
       fetch of the previous step by at most 19 cycles (25 with five lanes).
   * - ``loop_after_vertical``
     - Elsewhere, the first fetch of a step follows the last vertical issue
       of the previous step by at most 12 cycles.
   * - ``block_within_limit``, ``scaled_block_within_limit``
     - From the first fetch of candidate 0 to the last fetch of candidate 11
       a 2:1 block takes less than ``12 ceil(176 / LANES)`` cycles plus twice
       the loop bound with three to five lanes, and less than 556 cycles with
       six. A block at any other scale takes less than 556 cycles with four
       to six lanes.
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
