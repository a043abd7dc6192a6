Reference model
---------------

The Python package ``fme_model`` in ``model/`` is the bit-exact reference for
the unit. It computes the scale, step and start positions of the AV1 motion
vector scaling process (AV1 Bitstream & Decoding Process Specification,
section 7.11.3.3) and the 8x8 block inter prediction of section 7.11.3.4 with
the regular, smooth and sharp filters, followed by the Clip1 of section 7.11.3.1.
On top of the prediction it gives the Hadamard cost, the integer-position cost
that integer search must supply as ``cand_cost``, and the three-step descent
that produces the result. It also gives the window footprint and slot content
that the top writes for a block, a prediction read from that slot alone, the
tile layout of a reference in memory and the bank mapping of the window. The
model works on unbounded integers, so it does not flag a value that is too
wide for a port.

.. list-table::
   :header-rows: 1

   * - Function
     - Use
   * - ``integer_cost(reference, source, blk_x, blk_y, mv_x, mv_y, x_scale, y_scale, filter_x, filter_y)``
     - Value for ``cand_cost``
   * - ``refine(..., filter_y, cost, trace=None)``
     - Expected ``res_mv_x``, ``res_mv_y`` and ``res_cost``
   * - ``footprint(blk_x, blk_y, mv_x, mv_y, x_scale, y_scale)`` and ``fill_slot(reference, place)``
     - Slot origin, size and content
   * - ``store_frame(frame, base, pitch)`` and ``load_frame(memory, base, pitch, width, height)``
     - Reference image for the AXI memory model

The model needs Python 3.11 with numpy, and its tests need pytest and Icarus
Verilog. One test runs ``scaled_start`` and ``scaled_step`` of ``rtl/fme_pkg.sv``
in Icarus Verilog and compares them with the model. You run the tests from the
repository root with ``python3 -m pytest model/tests``. They take about
5 seconds.
