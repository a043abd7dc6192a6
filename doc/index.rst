Bittern-FME documentation
=========================

Bittern-FME is the AV1 scaled-reference sub-pel motion search unit of the
encoder core. It refines integer motion vectors to eighth-sample precision in
four engine partitions fed by one top, in ASAP7 at a 0.888 ns core clock.

.. list-table::
   :header-rows: 1

   * - Document
     - File
     - Contents
   * - Bittern-FME interface
     - ``interface.rst``
     - Ports, engine header, window slots, registers, and the cost and
       descent definitions
   * - Bittern-FME design specification
     - ``plan.rst``
     - Clocks, resets and modes, throughput, engine and top units, port
       budgets, floorplan, power grid, clocking and scan
   * - Bittern-FME design review
     - ``design_review.rst``
     - Faults found in the plan, their fixes and the tests that cover them
   * - Scan test
     - ``scan.rst``
     - Shift and capture protocol, chain lengths, lockup latches, parity and
       the chain definition files
   * - Memory BIST
     - ``bist.rst``
     - BIST access sequence through the TAP, run times and the map from
       status bits to macros
   * - Bittern-FME integration
     - ``integration.rst``
     - Outline, pins and their budgets, clocks, resets, power and bumps,
       sign-off corners, scan and BIST access, and the open items
   * - Bittern-FME release 1.0
     - ``release.rst``
     - What version 1.0 delivers, the figures of its release run and the
       open items

You can build HTML pages of each document with docutils, for example
``rst2html.py --halt=info doc/plan.rst build/<name>/plan.html``.
