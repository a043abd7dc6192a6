003: kit's excluded cells kept out of placement repairs
=======================================================

Runs 001 and 002 passed the list of excluded cells to synthesis only. In the
OpenROAD stages nothing was marked ``dont_use``, so ``buffer_ports`` put
``HB3xp67`` cells, which the kit's own flow excludes, on every port::

    [INFO RSZ-0027] Inserted 1021 HB3xp67_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 132 HB3xp67_ASAP7_75t_L output buffers.

(lines from the top's placement, where the same fault showed). Repair could
equally have chosen scan flops, clock gates or ``DFFHQx4``. The flow now calls
``set_dont_use`` with the same list after every design is linked or loaded,
and the ports of run 003 are driven by ``BUFx2``. No ``*xp*`` cell is left in
the placed DEF.

The RTL had changed between the runs as well (8,828 flops and 70,839 cells at
synthesis), so the figures below are not a like-for-like comparison of the
fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Cells at synthesis
     - 86,881
     - 70,839
   * - Placed instances
     - 91,993
     - 75,545
   * - Die
     - 110.96 x 221.94 um
     - 103.94 x 207.90 um
   * - Utilization
     - 54.7%
     - 55.2%
   * - SLVT share
     - 20.0%
     - 18.4%
   * - WNS, TNS
     - -28.3 ps, -493.2 ps
     - -57.4 ps, -452.1 ps
   * - Worst hold (ideal clocks)
     - +20.0 ps
     - -15.3 ps
   * - Stage times (synth, floorplan, place)
     - 115, 78, 301 s
     - 90, 55, 115 s

The worst setup paths of run 003 start at ``rst_n``. The engine's reset input
is not registered at the spine edge, and after its 444 ps budget it fans out
through five gates to the synchronous resets of ``u_mbist.bist_fail``, which
miss by 57 ps. The interface says that every engine input is registered at the
spine edge, so this is for the RTL to fix rather than the flow. The hold
misses (-15.3 ps) are the port registers behind ``win_data`` and the first
flop of chain 5, against the -25 ps minimum input delay. Hold is repaired only
at the clock tree stage, which was not run.
