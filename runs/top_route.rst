Routing the top
===============

The top was taken from placement through the clock trees, global and detailed routing, fill and
the final GDS with the four routed slices merged in (``make route-top final-top``), at the slow and
fast corners. Slacks in this record are the flow's own at the slow corner unless a sign-off run is
named. Overflow counts the gcell edges that hold more wires than they have tracks after the last
global route, which is what gates detailed routing.

Global route overflow
---------------------

The first route (route-1) left 11 gcell edges over their tracks, all in the channel between slices
0 and 1 and at its north mouth::

    [WARNING GRT-9014] 11 gcell edges have more wires than free tracks.
    capacity:21 usage:32 congestion:11 (907.2000, 1231.2000) - (914.4000, 1238.4000)

About 150 nets cross the slice row, 90 of them copies of the drain's ``wr_data`` bus, and about 100
took this one 30 um channel, where the floorplan's layer cuts (Metal2 0.65, Metal3 0.5) and the
via stacks under the channel's supply pair leave some 21 vertical tracks a gcell column. Opening
Metal2 to Metal5 in the slice row and at the channel mouths, with the floorplan's cuts kept in
the north band and the south region, and one more full global route after the repairs still left
44 edges over (route-2). Soft blockages over the channels moved the logic out but left 6 edges.

The drain's 78 output registers are now held in a region at the south-west corner, so that their
bus runs up the west strip beside slice 0, as the plan has it. With the placed slice views one edge
over the upper staging macro remained (route-3), and the gate in ``route-top`` stopped the run
there. With the routed slice views no edge is over (route-4 onwards). The edges that exceed the
reduced capacity, with free tracks left, are reported but do not stop the run::

    [INFO GRT-9010] 684 gcell edges exceed the adjusted capacity by 933 tracks; all have free tracks.

Detailed routing then ends clean in under a minute.

Clock trunk
-----------

From route-3 the ``vclk`` trunk is built by hand before the tree (``clock_trunk.tcl``): ten
``sg13g2_buf_16`` from the south pin up the strip beside the keep-out, east through the gap above
it, up the channel between slices 1 and 2 and into the north band. All 431 loads of the pin are
moved to the trunk's last net, and the tree builder builds the spine and the rest below it. It
balances the slices' clock pins against the pin-to-register latency of their timing views, so the
slice pins are clocked about 1.5 ns before the top's registers. The trunk takes 1.04 ns at the slow
corner. ``hclk`` gets its own tree of 25 buffers in the AHB region, with 36 ps of skew.

The layout differs from the plan in these points:

* The spine is not drawn by hand. The tree builder starts it from one root at the north end of the
  channel between slices 1 and 2.
* The staging macros and the south-west registers are clocked from that spine in the north band,
  not from the trunk as it passes them, so their clock wires cross the slice row a second time.
* The tree builder's skew is not bounded by an option. The skew among the top's registers is
  0.24 ns at the slow corner in sign-off, inside the clocks check's limits.

Reset tree in scan shift
------------------------

The first sign-off of the routed top (signoff-1) failed recovery in the shift mode::

    fail recovery/shift/slow_1p08V_125C: -0.80863 ns (at least 0), vrst_n to
         u_refill.empty_seen[3]$_DFF_PN1_/RESET_B; 7 of 1738 endpoints miss

Under ``test_mode`` the bypass muxes take ``vrst_n`` to every ``vclk`` reset pin, within the 8.0 ns
bound of the constraints. The flow holds ``test_mode`` at 0, so no repair had seen these paths, and
their trees were made of ``sg13g2_buf_1`` chains for slew alone. After the global route's repairs
the flow now sizes the cells on these paths with ``test_mode`` at 1 and a margin of 0.5 ns, then
mends the functional paths that the sizing touched. Buffering under that case was tried first and
undid the functional repairs (the drain bus to slice 3 fell to -2.9 ns), so only sizing is used.
The shift recovery check passes from route-6 on.

Crosstalk buffers
-----------------

The router's repairs also buffered nets that switching neighbours could flip, 49 at placement and
65 at global route, though no limit of the project asks for it::

    [INFO RSZ-9970] Found 65 net(s) ahead of set or reset pins or into blocks that switching
    neighbours could flip.

From route-6 this is turned off before global placement by a hook in ``tools/``, which the database
keeps for the later steps. A flow variable alone (route-5) changed nothing. Placement then added
268 buffers in 198 nets, against 345 in 267 before, and no step reports such nets any more.

GDS merge
---------

The first final run (final-1) wrote a correct GDS, but the recipe's check failed it, because the
merge prints its line "All LEF cells have matching GDS/OAS cells" only when no empty cell is allowed,
and the staging macro's bit-cell views are allowed empty. The check now fails on any ``[ERROR]`` of
the merge and requires its last line. A slice GDS without the ``swc_slice`` cell made the merge
report ``[ERROR] LEF Cell 'swc_slice' has no matching GDS/OAS cell`` and the check fail. The final
GDS holds the four slice instances at their DEF places with the slice cell 875 x 1320 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow (edges)
     - Router DRC
   * - route-1
     - stock layer cuts, tree builder, placed slice views
     -
     -
     - 11
     - 0
   * - route-2
     - channels opened, last full global route
     - +1.603
     - +0.104
     - 44
     - 0
   * - route-3
     - drain region, clock trunk
     -
     -
     - 1
     - not routed
   * - route-4
     - routed slice views
     - +1.119
     - +0.082
     - 0
     - 0
   * - route-6
     - reset sizing in shift, crosstalk buffers off
     - +0.763
     - +0.079
     - 0
     - 0
   * - route-8
     - slice views of 875 x 1320 um
     - +0.953
     - +0.107
     - 0
     - 0

The figures of route-2 are at global route, the others from the final report with extracted
parasitics. Route-7 and route-8 rebuilt the same flow after the slice's views changed.

Sign-off of the physical checks
-------------------------------

Sign-off ran the checks slack, electrical, clocks, placement, macros, grid, routing and antenna
on the final DEF. In signoff-4, on route-8, all pass but the shift-mode setup from ``scan_in[0]``
(see the open items)::

    FAIL  slack        45 of 48 items passed
            fail setup/shift/slow_1p08V_125C: -17.148 ns (at least 0), scan_in[0] to
                 u_cdc.snapshot_slot[1]$_DFF_PN0_/SCD; 1 of 3879 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

Signoff-2 failed macros as well, because the slice's views were rewritten while it ran. Signoff-3
and signoff-4 ran on layouts made from the views that they read.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-4)
     - Slow
     - Typical
     - Fast
   * - Setup WNS, functional mode (ns)
     - +0.852
     - +2.390
     - +2.974
   * - Hold WNS, functional mode (ns)
     - +0.371
     - +0.218
     - +0.115
   * - Setup WNS, shift mode (ns)
     - -17.148
     - -15.220
     - -14.152

Setup and hold TNS are 0 in the functional mode, and -17.15 ns at one endpoint in the shift mode.
The mean ``vclk`` latency at the top's registers is 3.00 ns at the slow corner, their skew 0.241 ns, the port skew 0.118 ns and the worst clock slew
78.6 ps. The join-to-response paths through the rotator have +2.38 ns at the slow corner and
+5.83 ns at the fast corner in the flow's final timing (``u_join.join_data[109]`` to
``u_rotator.ms_rsp_data[109]``, 4.7 ns of data path), which settles the design review's finding
R10. The die is 3,649.92 x 2,281.20 um (8,326,198 um2), with 183,594 um2 of cells besides the
macros, 61.6% of the core used and 2.43 m of signal wire.

Open items
----------

* The shift-mode setup from ``scan_in[0]`` to the first flop of top chain 0 fails by about 17 ns at
  every corner. The chain starts on an ``hclk`` flop, while the port is timed against ``vclk`` with
  the shift budget of 20 ns, so the 8.0 ns crossing bound from ``vclk`` to ``hclk`` can never be met.
  No layout can mend it. The chain must start on a ``vclk`` flop, with the ``hclk`` flops inside it,
  or the constraints must time ``scan_in[0]`` against ``hclk`` in the shift mode.
* The worst functional path at the slow corner is the drain bus from the south-west corner to slice
  2, at +0.70 ns in signoff-1. It is the price of the drain region.
* The floorplan check passes on the placed DEF. On the routed DEF the keep-out holds no cell, wire
  or grid shape, but the item "keep-out blocked" fails, because the flow's final report removes
  the routing blockages from ``6_final.def``. The final database keeps them.
* 332 gcell edges exceed the reduced capacity of the last global route by 416 tracks in all, with
  free tracks left on each. The count moves between 200 and 700 from run to run.
* The clock-tree skew is not bounded by an option of the tree builder (see Clock trunk).
