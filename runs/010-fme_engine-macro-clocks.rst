010: engine clock tree with the macros on buffers of their own
==============================================================

Run 009 placed the current engine RTL with ``make engine``. Synthesis gave
70,752 cells, of which 8,829 are flops, and the floorplan grew the die to
103.94 x 207.90 um as before. The reset is now registered at the spine edge,
so the ``rst_n`` paths that missed by 57 ps in run 003 are gone. The worst
setup paths run from ``u_vfilt.position[11]`` into ``u_rowbuf.read_taps``
(-7.6 ps) and from ``u_satd.difference_first`` into ``u_satd.coefficient``.
The bank read from ``g_bank[7]`` into ``u_rotate.g_tap[0].sample_q[52]`` met
with 5.5 ps to spare, with ideal clocks.

Run 010 built the tree on that database with ``make engine-cts``. In run 007
each macro clock pin was hung on the leaf net of the nearest flop. The
macro's two clock pins (25 fF each) and the wire to it then slowed that leaf,
and the bank was clocked about 200 ps after the flop that drives its read
enable, so hold at ``ren_in`` missed by 83 ps.

A first attempt in this run gave each macro a ``BUFx16f`` of its own, fed
from the parent of the leaf that clocks its read enable's flop. The enable is
a mux of the function's and the BIST's, the nearest flop behind it was
``u_mbist.bist_read_enable`` for six banks, and two banks were put on the
gated clock of ``u_fetch.current``, which would have stopped their clock
with the fetch. The banks were clocked at 470 ps and the bank read missed by
143 ps before repair::

    130.5  465.7 ^ clock_macro_8/Y (BUFx16f_ASAP7_75t_L)
      4.2  469.9 ^ u_window.g_bank[7].u_bank.u_macro/rclk (fakeregfile_128x64)
    ...
    -143.5   slack (VIOLATED)

The hookup in ``flow/macro_clocks.tcl`` now starts from the flops that
capture the macro's read data, refuses any gated branch, and moves the buffer
up the tree until the macro is clocked no later than the earliest capture
flop less 10 ps. The log shows each step::

    FLOW-CLOCK u_window.g_bank\[6\].u_bank.u_macro from clknet_3_0_0_clk_regs at 441.4 ps, target 366.6 ps
    FLOW-CLOCK u_window.g_bank\[6\].u_bank.u_macro from clknet_1_0_0_clk_regs at 376.3 ps, target 366.6 ps
    FLOW-CLOCK u_window.g_bank\[6\].u_bank.u_macro from clknet_0_clk_regs at 329.9 ps, target 366.6 ps

Hold at every macro input is now met at both corners, and the read
enables, which lose the time that the banks gain, still meet setup within
0.2 ps. The figures in the table come from the stage report and
from a separate timing session on ``4_cts.odb`` with the slow and fast
corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (placed, ideal clocks)
     - Run 007 (tree built)
     - Run 010 (tree built)
   * - Instances
     - 75,449
     - 84,777
     - 83,876
   * - Utilization
     - 55.0%
     - 60.3%
     - 59.9%
   * - WNS, TNS
     - -7.6 ps, -39.0 ps
     - -4.0 ps, -27.4 ps
     - -7.0 ps, -86.6 ps
   * - Worst hold
     - -13.5 ps
     - -82.7 ps (bank read enable)
     - -48.9 ps (fast), -22.6 ps (slow), scan inputs in ``u_satd``
   * - Worst hold at a macro input
     - n/a
     - -82.7 ps
     - +18.1 ps (``g_bank[3]`` ``ren_in``, fast)
   * - Worst setup at a read enable
     - n/a
     - n/a
     - -0.2 ps (``g_bank[0]``)
   * - Bank read slack
     - +5.5 ps
     - -2.4 ps
     - +12.1 ps (``g_bank[7]`` into ``u_rotate.g_tap[0].sample_q[3]``)

The stage took 80 s for the tree and 338 s for repair. Hold repair stopped
after 200 buffers with a warning (``RSZ-0064``), and 48.9 ps of hold is still
missing at the scan inputs of ``u_satd.pair_difference``,
``u_satd.difference_row`` and ``u_satd.pair_sum``, whose chain neighbours in
``u_satd.coefficient`` are clocked late. The capture flops behind clock gates
arrive about 50 ps before those on the ungated tree, and that imbalance also
gives the -7.0 ps of setup into ``u_satd.coefficient``.

Not checked: the shift and bist modes, and routing.
