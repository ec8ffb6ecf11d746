First placement of both levels
==============================

Both levels were placed at 118.8 MHz with scan flops swapped in, chains stitched, 5% derates and
the setup uncertainty of 250 ps. Slacks are from the flow's detailed placement report at the slow
corner, with ideal clocks.

Slice
-----

With equal logic bands for the two banks, 465 nets crossed between the bands and the trial global
route overflowed by 11,443, because the placer spread the capture logic of bank 1 over its whole
band. Bank 1's band was cut to 160 um, which holds its parity select, capture register and ties,
and a timing repair step was added after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank 1 band
     - Worst slack (ns)
     - Trial overflow
     - Nets between bands
   * - place-1
     - equal bands
     - -0.947
     - 11,443
     - 465
   * - place-2
     - 160 um, repair after placement
     - +0.259
     - 381
     - 221

Top
---

The first top placement failed on the reset. One synchronizer drove the 1,734 top registers and
the four slices, and repair strung about 40 buffers across the die::

    Startpoint: u_reset_sync.chain[1]$_DFF_PN0_
    Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by vclk)
                                     -1.14   slack (VIOLATED)

The released reset is now registered again for each top unit (distributor, refill, join and
rotator), at the same depth as the slices' own reset register. The flow's constraints also hold
``test_mode`` at 0, because left free it timed the reset bypass at the functional period.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset
     - Worst slack (ns)
     - TNS (ns)
   * - place-1
     - one synchronizer for the top and slices
     - -1.140
     - -31.39
   * - place-2
     - one reset register per unit
     - +1.346
     - 0.00

Hold is not repaired before the clock tree. The worst hold figure (-0.45 ns in the slice, at
SRAM data inputs) is left to the clock tree stage. Nothing was routed in these runs.
