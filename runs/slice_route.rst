Clock tree and routing of the slice
===================================

The slice was taken from its placement through the clock tree, global and detailed route, fill
and GDS at 118.8 MHz, with the slow and fast corners loaded. Every change was judged at the
global route, from the congestion report and the paths that it names. The RTL was being revised
while these runs were made, so the netlist differs slightly between some of them (10,033 to
10,152 cells).

Clock tree
----------

With clusters of 8 sinks and a buffer distance of 160 um, the router's tree spent skew on
timing. In route-1 it reported::

    [INFO CTS-0901]  Latency 943.1 - 2106.3 ps, skew 1163.2 ps, largest slew at a register 98.5 ps

After repair the worst path still missed by 0.575 ns, from ``scan_en`` to ``A_MEN`` of
M(1,1). The port budgets count from the mean clock arrival, so every register or SRAM clocked
far from the mean loses that time on its port paths. A skew bound of 0.2 ns (route-2) balanced
the tree to 132.5 ps, and the repair after the tree then met setup with 0.05 ns to spare.

Global route
------------

In route-2 the first global route ended with 321 tracks of overflow (Metal2 156, TopMetal1 131,
Metal3 33) and the repairs left 193. A global route of route-2's tree on its own placed it over
the SRAMs, in gcell columns with one free upright track::

    violation type: Vertical congestion
        srcs: net:rsp_data[49] net:rsp_data[68]
        comment: capacity:1 usage:2 congestion:1

Metal1 to Metal4 are blocked over the macros, so TopMetal1 is the only upright layer there. Its
width and spacing of 1.64 um need a pitch of 3.28 um, and on the 2.28 um tracks of the
technology file only every other track can be used. The TopMetal1 tracks were moved to 3.28 um
(route-3), and the layer keeps all of them, because a 7.2 um gcell holds two and any reserve
rounds that down to one.

The remaining overflow sat at the east end of the column, where the response pins and bank 1's
wires pass the macros, with only the 5 um margin to the die edge beside them. The column now leaves a 20 um east gap. A
30 um gap also routed clean, but the west channel then fell to 50 um, and the power grid removed
the rows beside M(1,1) that no longer reached a VSS strap (``PDN-0253``). The layer reserves
were lowered from 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 to 0.5, 0.4, 0.1 and 0.1, which
cleared the last single tracks. Detailed routing takes 10 s at these reserves.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First route (tracks)
     - After repairs (tracks)
     - Router DRC
   * - route-2
     - skew bound 0.2 ns
     - 321
     - 193
     - not routed
   * - route-3
     - TopMetal1 tracks at 3.28 um
     - 137
     - 59
     - not routed
   * - route-10
     - 30 um east gap, 40 um north strip, TopMetal1 keeps every track
     - 0
     - 0
     - 0
   * - route-11
     - as route-10 with a 20 um east gap
     - 13
     - 9
     - not routed
   * - route-16
     - 20 um east gap, lower reserves
     - 0
     - 0
     - 0
   * - route-17
     - no east gap, lower reserves
     - 40
     - 36
     - not routed

route-16 has the settings of the flow as it stands. ``make route-slice`` with them, and with the
later change to the reset repair, also routes with 0 overflow and 0 router violations. Small
changes to the placement moved the overflow by tens of tracks in runs between these, so each
setting was kept only where the congestion report showed its cause. A wider north strip (40 um)
and a Metal2 reserve of 0.6 were tried and left out, since neither was needed at the lower
reserves.

Antennas
--------

A diode is placed beside each of the 102 input pins before the global route, so that the top's
wires into the slice end on a diode whatever their length. The abstract gives each input pin
its diode area (``ANTENNADIFFAREA 2.0154``) beside its gate area. The router's check found 0 net
and 0 pin violations after detailed routing.
