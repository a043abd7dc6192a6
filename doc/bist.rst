Memory BIST
===========

Bittern-FME holds 40 SRAM macros, and one BIST run started through the TAP
tests all of them. Each of the four engines holds eight window banks and one
source memory, and the top holds the four banks of the tile cache. Each
engine has its own controller (``engine_mbist``), which runs March C- on its
nine macros at once, first with solid data and then with a checkerboard. The
top controller (``top_mbist``) runs March C- on the cache banks with solid
data, starts the engine controllers at the same time and collects their
results. Every test runs at the core clock.

.. list-table::
   :header-rows: 1

   * - Macro
     - Model
     - Words x bits
     - Count
     - Backgrounds
   * - Window bank
     - ``fakeregfile_128x64``
     - 128 x 64
     - 32
     - Solid, then checkerboard
   * - Source memory
     - ``fakeram7_128x64``
     - 128 x 64
     - 4
     - Solid, then checkerboard
   * - Cache bank
     - ``fakeram_256x128``
     - 256 x 128
     - 4
     - Solid

A macro fails when any bit of any read differs from the expected word. The
result is one fail bit for each macro and a done bit, which you read through
the TAP in the ``BIST_STATUS`` data register.

TAP instructions and registers
------------------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, and
data registers shift least significant bit first. ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling
edge. The TAP ports and the rest of the controller are described in the
Bittern-FME interface, section "TAP".

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-instructions-begin
   :end-before: .. bist-instructions-end

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-registers-begin
   :end-before: .. bist-registers-end

Access sequence
---------------

Before the sequence, ``clk`` and ``tck`` must be running, ``scan_mode`` and
``scan_en`` must be low, and ``rst_n`` must have been applied for at least
its minimum length (Bittern-FME interface, section "Resets"). Step 1 applies
the TAP reset. You then drive the TAP as follows, with the ``tms`` and
``tdi`` values given in the order in which they are clocked.

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-steps-begin
   :end-before: .. bist-steps-end

The unit drains the candidates in flight before the test starts, so keep
``res_ready`` high, or the run cannot start. Intake stops during the run and
resumes after the cache and window slots have been invalidated.

Run time
--------

The counts below start at the request, the rising ``tck`` edge that leaves
Update-DR in step 3, and were measured with no candidate in flight, ``clk``
at 0.888 ns and ``tck`` at 40 ns. The done count in ``tck`` cycles is the
edge at which the TAP's synchronized done bit rises, so a Capture-DR at any
later edge reads done. The wait of step 4 is longer than this, and the first
read of a run normally returns done.

An engine that does not report done within the engine timeout is reported
with all nine of its fail bits set, so every run ends. The latest done is
this timeout added to the measured start of the test, and the number of
reads follows from it and from the polling rule. A run whose done bit is
still 0 after that many reads has failed.

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-cycles-begin
   :end-before: .. bist-cycles-end

A candidate in flight lengthens the drain and delays every count by the
same number of cycles.

Status bit map
--------------

Bit 0 of ``BIST_STATUS`` is done, and each other bit belongs to one macro.
The map is traced from the final netlists, from each macro's read data to
the bit of the TAP data register that it reaches.

.. include:: generated/bist_sequence.rst
   :start-after: .. bist-map-begin
   :end-before: .. bist-map-end

The fail bits read 0 while done is 0. All nine bits of one engine set
together most likely mean that the engine timed out, not that nine macros
failed.

Running it from a tester
------------------------

Everything in the tables above comes from one sequence file,
``tests/gate/bist_sequence.json``, which you can convert to your tester's
pattern format instead of copying the tables. Python reads it with the
``json`` module.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``clocks``
     - ``clk`` and ``tck`` periods in ps
   * - ``tap``
     - IR length, Capture-IR value, instructions and data registers
       with their fields
   * - ``steps``
     - Each step as groups of ``tms``, ``tdi`` and ``trst_n`` vectors, one
       character a cycle (x for any value), with the state entered at each
       rising edge and an optional repeat count
   * - ``polling``
     - Steps in order, the steps to repeat until done, and the most reads
   * - ``cycles``
     - Measured counts, the engine timeout and the latest done
   * - ``status_map``
     - Each bit of ``BIST_STATUS`` with the macro's instance path in
       ``fme_top``

Sample ``tdo`` at each rising edge that leaves Shift-DR. The run passes when
done reads 1 and every fail bit reads 0. When done is still 0 after the most
reads, the run has failed, whatever the fail bits read.

A TAP reset by ``trst_n`` during a run does not stop it, and neither does
Test-Logic-Reset reached through ``tms``. Both return the IR to ``IDCODE``,
so you must repeat step 5 before the next read. Only ``trst_n`` clears the
request toggle, and the core ignores that change, so neither reset starts a
run. A core reset ends the run and clears done.

The gate-level BIST test runs this sequence from the same file on the final
netlists, as Gate-level simulations, section "Memory BIST", describes.
