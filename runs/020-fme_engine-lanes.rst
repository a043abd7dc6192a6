020: choice of LANES at the engine's first synthesis
====================================================

The engine was synthesized with ``LANES`` = 3 and with ``LANES`` = 4 from
commit 6f1feeb, with the flow's own synthesis script (``make`` stage
``1_synth.v``) and nothing else changed. The run with three lanes used a copy
of the tree whose engine parameter and ``flow/fme_engine/setup.tcl`` were
set to 3; it was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 3
     - ``LANES`` = 4
   * - Cells at synthesis
     - 64,474
     - 70,752
   * - Flops
     - 8,829
     - 8,828
   * - Fetch cycles a candidate at 2:1
     - 59
     - 44
   * - Engine cycles a block at 2:1 (12 candidates, two 19-cycle loops)
     - 746
     - 566
   * - Unit cycles a block (four engines)
     - 186.5
     - 141.5

Three lanes come nearest the planned 26,000 instances an engine, but they
miss the 144-cycle limit for 4K60 by 30%. ``LANES`` therefore stays at 4.
With either value the engine is about 2.5 times its planned size: the
filter lanes are only a small part of it, and the cost unit, the rotation,
the vertical filter and the row buffer set its size. The plan's estimate is
kept in the specification as an open item rather than met by cutting
function. Five and six lanes were not synthesized, since they can only add
cells.
