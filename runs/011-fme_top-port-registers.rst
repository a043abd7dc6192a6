011: top placement with 37 chains and the port registers in the spine band
==========================================================================

``make top`` placed the top on the views of engine run 010, which are now
written after the engine's clock tree and from constraints without
``set_driving_cell``. Run 012 repeated it on a later top RTL, in which long
paths had been pipelined.

With 37 chains the stitch no longer stops the flow (run 004 needed chains of
848)::

    FLOW-SCAN 13735 flops in 37 chains, 371 to 372 long (mean 371.2), 11 lockup latches

Before global placement, the flow puts every top register that drives an
engine input, or captures an engine output, at the height of its engine pin
in the 12 um band beside the engine, and holds it there while the global
placer runs. The placer then runs as usual, and the detailed placer did not
stall as it did with regions::

    FLOW-PORTS 1428 port registers seeded beside the pins of 4 blocks
    FLOW-TIME global_placement             44.0 s

After repair and legalization, the 1,428 registers lie 5.7 um from their
engine pins on average and 10.5 um at most, measured in a separate timing
session on run 012. They keep the bus order of ``flow/spine_bus_order.txt``
(``doc/images/fme_top_place.png``, where they are red).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (16 chains, limit raised)
     - Run 011
     - Run 012 (later RTL)
   * - Cells at synthesis
     - 85,857
     - 79,800
     - 79,985
   * - Flops
     - 16,439
     - 13,736
     - 13,735
   * - Placed instances
     - 97,750
     - 91,983
     - 91,440
   * - Die
     - 298.08 x 450.09 um
     - 284.04 x 422.01 um
     - 284.04 x 422.01 um
   * - Utilization
     - 52.9%
     - 52.1%
     - 51.9%
   * - WNS, TNS
     - -463.7 ps, -134.2 ns
     - -296.6 ps, -397.5 ps
     - -15.7 ps, -90.7 ps
   * - Worst hold (ideal clocks)
     - +12.2 ps
     - +40.2 ps
     - +30.7 ps
   * - Worst setup into an engine input
     - not meaningful
     - +17.9 ps
     - +17.9 ps (``u_engine2/scan_in[18]``)
   * - Worst setup from an engine output
     - not meaningful
     - +428.8 ps
     - +250.0 ps (``u_engine2/src_ready``)
   * - Worst hold at an engine port
     - not meaningful
     - +180.6 ps
     - +180.6 ps

In run 011 the worst path ran from ``u_axi_read.count_rst_n`` to the output
``m_axi_rready`` (-296.6 ps), and from ``u_reset.u_core_sync.sync_stage2`` to
``m_axi_arvalid`` (-72.3 ps). The later RTL removed both. In run 012 the
worst paths are ``u_cache.done_pending[3]`` to ``u_cache.request_key[1]``
(-15.7 ps) and ``u_dispatch.queue_head[0]`` to ``g_spine[0].header_q``
(-12.6 ps). The second group ends at the candidate header's port registers,
which are now held at the engine edge, away from the dispatch logic at the
south end of the spine.

The engine's slow view holds placement estimates of a block whose tree is
built but which is not routed, so the figures across the engine ports are
estimates. The top's own tree was not built, so the top's figures are for
ideal clocks. Stage times were 77 s for synthesis, 76 s for the floorplan
and 110 s for placement on 8 threads.

Not checked: the top's clock tree, the fast corner, and the shift and bist
modes.
