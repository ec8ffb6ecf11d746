First synthesis
===============

Both levels were synthesized at full size from the first complete RTL, with the slow corner,
every register kept under its RTL name, and ``WB_ENTRIES`` at 8. Slacks are synthesis's own, with
ideal clocks and wires by fan-out (``results.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ns)
     - Estimate (cells)
   * - ``swc_slice``
     - 10,171
     - 2,176
     - 553,204
     - -0.362
     - 13,000
   * - ``swc_top`` (slices as black boxes)
     - 4,657
     - 1,738
     - 299,816
     - +0.309
     - 11,000

The slice is 22% under its estimate and the top 58% under. The write buffer is the parameter that
moves the slice most. At ``WB_ENTRIES = 12``, the top of the accepted range, it adds about 300
registers and their muxes, which still leaves the slice under 13,000 cells. The top's figure is
dominated by the rotator (about 1,900 cells) and the join and response registers. No logic was
added to reach either estimate. The gap stays listed as an open item in the README.

The slice's worst path ran from ``wr_valid`` through the write-buffer count into ``slot_req``,
inside the 2.0 ns that the slice keeps at its ports.
