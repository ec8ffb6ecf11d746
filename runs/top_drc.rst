Top DRC and flat hold after the rebuild
=======================================

The whole sign-off of the top at commit ``c965b70`` (top sign-off record) failed DRC with two
rules. Both were traced to the layout and fixed in the flow, the top was rebuilt with
``make final-top`` and the DRC was run again alone (``signoff run signoff/swc_top.toml --only drc``,
75 minutes on a loaded machine). Flat timing of the rebuilt layouts then missed hold at the fast
corner, which a margin in the flow's constraints fixed.

NW.b1 over the upper staging SRAM
---------------------------------

The 260 NW.b1 markers were p-well strips 1.66 um wide and 73 um tall, side by side at x 1,302 to
1,481 um and y 363.0 to 436.3 um::

    'NW.b1' polygon: (1302.39,362.96;1302.39,436.3;1304.05,436.3;1304.05,362.96)
    'NW.b1' polygon: (1338.92,362.96;1338.92,436.3;1340.58,436.3;1340.58,362.96)

That band is the array supply region (``VDDARRAY!``, 45.5 to 118.8 um in the macro) of the upper
staging SRAM, which is placed R0 with its top edge at 436.3 um, 2.2 um below filler row 113. The
sign-off DRC reads a kit macro as a black box. Its checked layout held 260 n-well strips of that
array edge in the top cell, without the taps that join them, so each strip was a net of its own
and the rule for n-wells of different nets fired between them. The lower staging SRAM is mirrored,
so its array edge faces the core's edge, and its checked layout held only the two end strips
there. The slice keeps rows 10 um from its SRAMs and passed.

The top now cuts every row within 10 um of a staging SRAM (35 and 38 rows), as the slice does.
The checked layout of the rebuilt top holds no n-well shape of a macro, and the well rules find
nothing.

TM2.bR beside the TopMetal2 straps
----------------------------------

The 19 TM2.bR markers were signal wires on TopMetal2 running more than 50 um along an 8 um supply
strap, 2.3 to 4.1 um from it::

    'TM2.bR' edge-pair: (782.5,439;1137.9,439)/(1140.704,443.14;779.696,443.14)
    'TM2.bR' edge-pair: (157.78,175;1204.02,175)/(1207.551,178.54;154.249,178.54)

The kit's recommended rule wants 5 um beside a line wider than 5 um, and the router keeps only the
2 um of the plain rule. Before global routing the top now places an obstruction on TopMetal2 that
reaches 5 um beyond each of the 72 straps wider than 5 um. TopMetal2 carries few wires, so the
lost tracks cost nothing: its demand went from 5.5% to 4.8% of its tracks, and global routing
still has no overflow. The rebuilt top has no TM2.bR marker.

Metal1 pins off grid inside the slices
--------------------------------------

The DRC run on the rebuilt top failed one other rule, with 16,384 markers (the report's limit)::

    fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
    (All features are on a drawing grid of 5 nm)' at (3592.33, 1772.60) in swc_top ...

Every marker lies in the slice row, on Metal1 pin shapes of ``RM_IHPSG13_1P_BLDRV``, a cell inside
the SRAMs of the slices. The working tree's slice GDS had been streamed again, so no passing
sign-off run of that file existed and the top read the slices' layout whole, SRAM cells included.
A top checked after its slice's passing run reads each slice as a black box. The clean-checkout
``make signoff`` signs the slice off first and then the top, and decides this item.

Flat hold at the motion-search inputs
-------------------------------------

Flat timing of the rebuilt layouts missed hold at the fast corner, in both modes::

    flat-timing:     -0.057  ms_req_x[3]    u_distributor.gen_entry[4].stored_x[3]$_DFF_PN0_/D
    flat-timing: fast func: setup 2.929 ns (TNS 0.000), hold -0.057 ns (TNS -1.230)

The port budget counts from the register whose clock arrival is nearest the mean over the
registers. Alone, the top's own registers set it. In flat timing the slices' registers are most of
them, and they are clocked earlier: at the fast corner the mean over all registers is 1.539 ns
against 1.637 ns at the top's. The launch of the input moved 0.26 ns earlier than the capturing
replay entries. The flow's constraints now repair the hold of the motion-search and refill inputs
against a reference 0.15 ns earlier than the budget. The sign-off modes keep the budget.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (``c965b70``)
     - After (``68e32ca``)
   * - NW.b1 markers
     - 260
     - 0
   * - TM2.bR markers
     - 19
     - 0
   * - Top setup and hold in sign-off, slices as views
     - +0.512 and +0.053 ns
     - +0.715 and +0.096 ns
   * - Flat setup, slow, functional
     - +0.948 ns
     - +0.948 ns
   * - Flat hold, fast
     - -0.011 ns (-0.057 ns before the margin)
     - +0.057 ns
   * - Hold cells in the top
     - 1,078
     - 1,052
   * - ``vclk`` skew over every register of both levels, slow and fast
     - not measured
     - 0.441 and 0.211 ns

The sign-off slacks after the change come from a run of every check but DRC and mutants on the
working tree (``--only``, ``--record``), whose LVS failed for the same reason as the off-grid
pins. That run's figures were not kept, because its power left out the slices. The clean-checkout
run records the figures.
