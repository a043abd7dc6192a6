Scan test
=========

Every flop of Bittern-FME is a scan flop (``SDFH``) on one of 133 chains.
Ports 0 to 95 carry the 24 chains of each engine, ``u_engine0`` first, so
engine e uses ports 24e to 24e + 23. Ports 96 to 132 carry the top's own 37
chains. An engine chain runs from the top's ``scan_in`` pin through the spine
into the engine and back to ``scan_out`` with no top flop, latch or inverter
on the way. The ports are listed in Bittern-FME interface, section "TAP and
scan", and the stitch is described in Bittern-FME design specification,
section "Scan".

In scan mode the ``reg_clk`` and ``tck`` trees are driven from ``clk`` by the
scan clock muxes, so ``clk`` is the only clock that runs. Every clock gate is
open while ``scan_en`` is high. The reset synchronizers are bypassed, and each
reset reaches its logic directly from its pin.

Shift and capture
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - One rising edge a bit, 10 ns period or slower
     - Capture pulse
   * - ``reg_clk``, ``tck``
     - Steady, not used
     - Steady, not used
   * - ``rst_n``, ``reg_rst_n``, ``trst_n``
     - Either level, steady
     - Pattern inputs, steady through the capture pulse
   * - ``scan_in``
     - Chain data
     - Not used
   * - Every other input
     - Not used
     - Pattern inputs

The flops have no reset pins. A reset is logic in front of the data input,
which the flop ignores while ``scan_en`` is high, so the reset pins have no
effect on the shift. In capture they are ordinary inputs of the pattern and
can be at either level. The engines register the core reset once more, and
that copy is a scan flop set by the load. You must change the reset pins only
while ``scan_en`` is high, because in shift mode the path from ``reg_rst_n``
into its synchronizer failed hold by 0.70 ns in the top's sign-off of run
031, and shift hold from ``scan_in`` still fails by 0.59 ns in run 038.

The shift-mode constraints of both levels clock ``clk`` at 10 ns, the fastest
shift that they time. Every input except the clocks may change from 0 to 4 ns
after a rising edge of ``clk``, and every output must be valid 4 ns before the
next rising edge. Drive ``scan_in`` and ``scan_en`` in those first 4 ns, and
strobe ``scan_out`` in the last 4 ns before the next rising edge. The shift
cycles in the definition files count from such a strobe. Chain 124 holds ``u_tap.tdo``, the only
flop that shifts on the falling edge, at its 21st position between two
lockup latches, so the chain takes 372 shift cycles for its 371 flops.

The gate-level test shifts at the same 10 ns period. It has no delays, so it
drives each bit 2 ns after the falling edge and strobes 1 ns before the
rising edge.

Chains
------

These figures come from the final netlists of the engine (run 037, sha256
``324879d96b83...``) and the top (run 038, sha256 ``a89af6a7eeb5...``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Level
     - Flops
     - Lockup latches
     - Parity
   * - 24e to 24e + 20
     - Engine e, chains 0 to 20
     - 368
     - 0
     - 0
   * - 24e + 21 to 24e + 23
     - Engine e, chains 21 to 23
     - 367
     - 0
     - 1
   * - 96 to 99
     - Top
     - 372
     - 0
     - 0
   * - 100
     - Top
     - 372
     - 1
     - 0
   * - 101 to 114, 122, 123, 125, 126
     - Top
     - 371
     - 1
     - 1
   * - 124
     - Top
     - 371
     - 2
     - 1
   * - 115 to 121, 127 to 132
     - Top
     - 371
     - 0
     - 1

The chains hold 367 to 372 flops, 49,048 in all. Each takes as many shift
cycles as it has flops, so a full load takes 372 cycles (3.72 us at 10 ns),
and the unload of one pattern overlaps the load of the next.

A flop gives only the inverse of its data on ``QN``, and the chains hold no
other inverter. A chain's parity is therefore its flop count modulo 2, and a
parity of 1 means that ``scan_out`` gives the inverse of ``scan_in``. After a
load, the flop at an odd position from ``scan_in`` holds the inverse of its
bit.

A lockup latch (``DLLx1``) is placed wherever a chain passes from one clock
tree to another, for example from a ``clk`` flop to a ``reg_clk`` flop. It is
clocked by the tree of the flop ahead of it and is transparent while that
clock is low, so it holds the bit through the high phase, and the next flop
takes it at the following rising edge whatever the skew between the trees.
The latches add no shift cycle. The 21 latches are all in the top, in chains
100 to 114 and 122 to 126, and the engine chains have none.

Chain definition files
----------------------

``make scan-handoff`` traces every chain in the final netlists and writes
three files to ``handoff/``. It fails on any chain that it cannot trace from
``scan_out`` back to its own ``scan_in`` bit, and on any scan flop that no
chain reaches.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fme_unit.scan.txt``
     - All 133 chains of the flat unit, with instance paths from ``fme_top``
       (``u_engine2/u_satd.cost[3]$_DFF_P_``)
   * - ``fme_top.scan.txt``
     - The top's own 37 chains, and for ports 0 to 95 the engine chain that
       each one passes
   * - ``fme_engine.scan.txt``
     - The engine's 24 chains, with the engine's port bits

Each file begins with comment lines that name the generator, the format, and
each netlist read with its sha256, and that describe the fields. A chain line
is followed by one line for each element, ``scan_in`` first:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - Index, ``scan_in`` and ``scan_out`` bits, flops, latches, parity,
       shift cycles, and the flop count of each clock and edge
   * - ``flop``
     - Position from ``scan_in`` (0 first), instance, clock, edge, invert
   * - ``latch``
     - Flops ahead of it, instance, clock, transparent level, invert
   * - ``block``
     - Flops ahead of it, engine instance, and the engine's ``scan_in`` and
       ``scan_out`` bits (top file only)

The clock of an element is the clock port that its clock pin traces back to
in function (``clk``, ``reg_clk`` or ``tck``). Its edge is the same on that
clock and on ``clk`` in scan mode. The invert bit is 1 where the element holds
the inverse of the ``scan_in`` bit after a load.

To use the files with an ATPG tool:

1. Check that the sha256 in the header matches the netlist that you load.
2. Declare the 133 chains by their ports, with ``scan_mode`` and ``scan_en``
   at 1 as the shift condition and ``clk`` as the only shift clock.
3. Let the tool trace the chains, and compare its lengths, order, latches and
   parities with ``fme_unit.scan.txt``. A difference means that the tool and
   the file read different netlists.
4. For patterns of one engine alone, use ``fme_engine.scan.txt``, and map
   engine chain k of ``u_engine``\ e to port 24e + k through the ``block``
   lines of ``fme_top.scan.txt``.

Checking the netlists
---------------------

``make gate-scan`` holds the final netlists to ``fme_unit.scan.txt``. It
traces every chain again and requires each to match its definition, element
by element. It then shifts patterns through all 133 chains at gate level and
checks both ``scan_out`` and the output of every flop and latch in every
cycle against the place the file gives it, once with the resets high and once
with them low. A cut chain fails at ``scan_out``, and two flops that swap
places fail at those two flops. You must therefore run ``make scan-handoff``
after every new final netlist, or ``make gate-scan`` fails on the changed
chains. Gate-level simulations, section "Scan shift", describes the test and
its self-tests.
