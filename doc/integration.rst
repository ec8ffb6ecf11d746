=============================
Screech-SWC integration notes
=============================

Screech-SWC is delivered as two hardened levels. ``swc_slice`` is hardened once
and placed four times as ``u_slice0`` to ``u_slice3``. ``swc_top`` contains the
four slices, the request distributor, the rotator, the refill staging and the
registers, on a die of 3,649.92 x 2,281.20 um with the PLL keep-out on its
south edge. The floorplan and its sizes are derived in the specification
(Screech-SWC specification), section Floorplan. The ports and registers are specified in
Screech-SWC ports and registers.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - View
     - ``swc_slice``
     - ``swc_top``
     - Corners or modes
   * - GDS
     - routed slice with its four SRAMs
     - full die with the slices and the staging SRAMs merged
     -
   * - LEF
     - abstract with signal pins on the north edge, supply pins on
       TopMetal1, obstructions from Metal1 to TopMetal1
     - abstract with signal pins on their edges and supply pins on
       TopMetal2
     -
   * - Liberty
     - timing view including the clock latency from the pin to each register
     - timing view of the whole block
     - slow, typical, fast
   * - Netlist
     - routed, with scan stitched
     - routed, slices as instances
     -
   * - SPEF
     - slice parasitics
     - top parasitics, without the slices' insides
     - slow, fast
   * - SDC
     - slice constraints
     - block constraints
     - ``func``, ``shift``

.. list-table:: Corners
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's only fast SRAM view

Each Liberty view is written in a session that loads its own corner alone, from
an SDC without driving cells. With several corners loaded, the fast view would
take the slow clock-to-output and hide hold misses at the next level. When you
time the top flat, read each slice's SPEF under its instance path, as ``make
flat-timing`` does at the slow and fast corners in both modes.

``make final-slice`` and ``make slice-views`` write the slice's views, and
``make final-top`` writes the top's GDS, DEF, netlist and SPEF. The top's LEF
and Liberty views have no target yet.


Memories
========

The SRAM release withdrew the macro that the first plan used. Each withdrawn
macro maps to two macros of the new release, split by local row parity.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 30 10 20

   * - Withdrawn macro
     - Per slice
     - Capacity
     - Replacement
     - Capacity
     - Read path slack
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, bank 0
     - 1
     - 32 Kbit
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_sram_b0_h0``,
       ``u_sram_b0_h1``)
     - 2 x 16 Kbit
     - at least +0.324 ns, routed
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, bank 1
     - 1
     - 32 Kbit
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_sram_b1_h0``,
       ``u_sram_b1_h1``)
     - 2 x 16 Kbit
     - at least +0.324 ns, routed

The capacity is unchanged at 64 Kbit per slice and 256 Kbit in the four slices,
and so are the 64-bit read width and the one-cycle read. The budget in the
specification leaves an estimated 2.2 ns of read path slack at the slow corner.
The routed slice's worst setup slack over all its paths is +0.324 ns at the
slow corner with the sign-off parasitics (slice sign-off record, signoff-4), so
the read path has at least that much. The two refill staging macros in the top
are also ``RM_IHPSG13_1P_256x64_c2_bm_bist``, which makes 18 macros in all. The
technology set-up drops all views of the 512x64, and a netlist or DEF that
still instantiates it fails at link.


Pins
====

The motion-search pins are on the north edge. From west to east they stand in
the search array's lane order, with each lane over its own slice.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 10 55 35

   * - Group
     - Pins
     - Position
   * - 1
     - ``ms_rsp_data[0]`` to ``ms_rsp_data[127]``, lane 0
     - over slice 0
   * - 2
     - ``ms_rsp_data[128]`` to ``ms_rsp_data[255]``, lane 1
     - over slice 1
   * - 3
     - ``ms_req_valid``, ``ms_req_ready``, ``ms_req_y[6:0]``,
       ``ms_req_x[7:0]``, ``ms_rsp_valid``
     - middle of the edge, between lanes 1 and 2
   * - 4
     - ``ms_rsp_data[256]`` to ``ms_rsp_data[383]``, lane 2
     - over slice 2
   * - 5
     - ``ms_rsp_data[384]`` to ``ms_rsp_data[511]``, lane 3
     - over slice 3

Within each lane the bit index rises from west to east, with pixel 0 of the
lane at its west end. The request pins sit in the middle because each request
goes to all four slices.

.. list-table:: Other edges
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``hclk``, ``hrst_n`` and the AHB-Lite pins nearest the south-west
       corner, then ``rf_valid``, ``rf_ready`` and ``rf_data[63:0]`` north of
       them, all beside the south-west region
   * - South
     - ``vclk`` and ``vrst_n``, just west of the keep-out
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``, level
       with the north band

A slice has all its signal pins on its north edge.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Tree
   * - ``vclk``
     - 118.8 MHz, 8.4175 ns
     - 25 MHz, 40 ns
     - 250 ps, 50 ps
     - trunk of ten buffers from the south pin, tree builder's spine in the
       north band, one tree in each slice
   * - ``hclk``
     - 100 MHz, 10 ns
     - 25 MHz, 40 ns
     - 300 ps, 50 ps
     - 25 buffers in the AHB region

The two clocks are asynchronous. Each signal between them passes through the
synchronizers and handshakes of ``swc_cdc`` and ``swc_sync``. The top's
``vclk`` tree is balanced to the clock latency in the slice's timing views, so
take those views and the top's tree from the same build. The trees as routed
are given in the specification, section Clocking.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 18 26

   * - Reset
     - Assertion
     - Release
     - Low for at least
     - Ready after release
   * - ``vrst_n``
     - asynchronous
     - through the block's own synchronizer and one pipeline register
     - 4 ``vclk`` cycles
     - first request and first beat taken by the 8th ``vclk`` edge
   * - ``hrst_n``
     - asynchronous
     - synchronous to ``hclk``, by the fabric
     - 2 ``hclk`` cycles
     - the first ``hclk`` cycle

Either reset alone leaves the other domain working. A ``vclk`` reset empties
the window, and ``CTRL.ENABLE`` comes out of an ``hclk`` reset at 1. Video
traffic therefore goes on across an ``hclk`` reset. The exact effect of each
reset is given in the specification, section Resets.


DMA and software
================

The DMA must start at beat 0 of a column after a ``vclk`` reset and after a
flush, deliver each column whole in row-major order, and not stop in mid-column
while ``CTRL.ENABLE`` is 1 and a flush is wanted. Software changes ``RF_SLOT``
only while ``ENABLE`` is 0, and abandons a column by clearing ``ENABLE``,
flushing and setting ``ENABLE`` again. The exact rules and sequences are in
Screech-SWC ports and registers, sections DMA rules and Software sequences.


Scan
====

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 12 14 30 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - ``vclk`` 118.8 MHz, ``hclk`` 100 MHz
     - functional
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
     - ``vrst_n`` and ``hrst_n`` held high

In the ``shift`` mode the reset synchronizers and reset pipeline registers are
bypassed at their outputs, the clock gates pass their clocks and the SRAMs are
disabled. A chain has a lockup latch wherever it changes clock.

.. list-table:: Chains
   :header-rows: 1
   :widths: 25 30 45

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Level
     - Slice port
   * - 0, 1
     - top
     -
   * - 2, 3
     - ``u_slice0``
     - ``scan_in[0]``, ``scan_in[1]``
   * - 4, 5
     - ``u_slice1``
     - ``scan_in[0]``, ``scan_in[1]``
   * - 6, 7
     - ``u_slice2``
     - ``scan_in[0]``, ``scan_in[1]``
   * - 8, 9
     - ``u_slice3``
     - ``scan_in[0]``, ``scan_in[1]``

Chain ``2+2s+j`` enters slice ``s`` at ``scan_in[j]`` and leaves it at
``scan_out[j]``. The chains are stitched by location after the first global
placement, so their lengths follow the layout. At ``WB_ENTRIES`` = 8 each top
chain held 869 flops and each slice chain 1,088, and ``make scan-shift-top``
shifted a pattern through all ten with no mismatch.
