007: first clock tree of the engine
===================================

``make engine-cts`` built the engine's tree on the placed database of run 006
(103.94 x 207.90 um, 75,431 instances) and then repaired setup and hold with
the slow and fast corners loaded.

The first attempt stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx9p33_ASAP7_75t_R.

The builder picks dummy loads from every library read, and that cell has no
LEF in the flavours the flow reads. ``clock.tcl`` now passes
``-dont_use_dummy_load``, and the second attempt built the tree in 40 s.

The macros' clock pins are taken off the net before the tree is built and are
then hung on the leaf net of the nearest flop. That leaf comes late: the bank
``u_window.g_bank[3].u_bank.u_macro`` is clocked at 414.6 ps against 200.0 ps
at the flop that drives its read enable, and hold repair stopped 83 ps short
after four buffers on the path::

    200.0  200.0   clock network delay (propagated)
    ...
    374.3   data arrival time
    457.0   data required time

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (placed, ideal clocks)
     - Run 007 (tree built)
   * - Instances
     - 75,431
     - 84,777
   * - Utilization
     - 55.1%
     - 60.3%
   * - WNS, TNS
     - -8.1 ps, -10.4 ps
     - -4.0 ps, -27.4 ps
   * - Worst hold
     - -16.5 ps
     - -82.7 ps (bank read enable)
   * - Bank read slack
     - positive
     - -2.4 ps (``g_bank[3]`` into ``u_rotate.g_tap[1].sample_q[20]``)

The next step is to hang each macro on a leaf whose arrival matches the flops
that talk to it, or on a buffer of its own near the root, and to leave the
hold margin at the macro pins that the channel was sized for. Repair took
333 s. Not checked: the shift and bist modes, and the views written from
this database.
