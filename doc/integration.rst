=============================
Screech-SWC integration notes
=============================

Screech-SWC is delivered as two hardened levels. ``swc_slice`` is hardened once
and placed four times as ``u_slice0`` to ``u_slice3``. ``swc_top`` contains the
four slices, the request distributor, the rotator, the refill staging and the
registers, on a die of 3,649.92 x 2,281.20 um with the PLL keep-out on its
south edge. The slice die is 875 x 1,407 um. The floorplan and its sizes are
derived in the specification (Screech-SWC specification), section Floorplan,
and the ports and registers are specified in the interface document
(Screech-SWC ports and registers).

These notes describe release 1.4, commit ``0332197``: release 1.3 with four
faults of the top's crossing and register units mended and the top laid out
again (the specification, section Release 1.4 (mends at the top)). A clean
clone of the release commit ran ``make signoff`` (run signoff-full-15): SIGNOFF PASS at ``swc_slice`` and at ``swc_top``, every own check passing
(release 1.4 record). The slice is release 1.3's, and the table below keeps
release 1.3's figures, from signoff-full-11, where release 1.4 did not change
them; the top's figures of release 1.4 are in the release 1.4 record and in the
sections below. The figures of releases 1.0 to 1.2 are in their records.

.. list-table:: Sign-off figures, signoff-full-11
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``swc_slice``
     - ``swc_top``
     - Flat
   * - Worst setup slack, both modes, three corners
     - +0.385 ns
     - +0.260 ns, slices as views
     - +0.833 ns (slow, ``func``)
   * - Worst hold slack
     - +0.047 ns
     - +0.036 ns
     - +0.052 ns (fast)
   * - Power on the workload run
     - 18.77 mW (1.2: 18.75 mW)
     - 102.28 mW, slices included (1.2: 102.71 mW)
     -
   * - DRC markers, LVS
     - 0, pass
     - 0, the kit's extra rules included; LVS pass
     -

Release 1.4 changes what you see at the registers in four cases, each listed
in the interface document, section Changes in release 1.4: ``STATUS`` SLOT and
STAGED and the counters read 0 after ``hrst_n`` alone and while ``STATUS.VRESET``
reads 1 until the next snapshot, a ``vrst_n`` during a snapshot never gives a
mix of old bits and 0, a beat 0 offered while ``CTRL`` = 0x0 and an ``RF_SLOT``
write cross goes into the old or the new ``RF_SLOT``, and the ``hrst_n`` window
of section Cases left to software is four ``vclk`` cycles. The ports, pins, pin
order, outlines, abstract shapes and clocks are those of release 1.3. Every view
of the top is new, because the top was laid out again; each slice's clock pin
is now driven through one more buffer, so the slices' registers are clocked
later than in release 1.3 (3.53 to 3.76 ns at the slow corner, the top's
registers at 3.43 to 3.61 ns).

In release 1.3, nothing changed at the ports or registers: the ports, pins, pin order,
outlines, abstract shapes, clocks, registers and function are those of release
1.2, and ``ID`` still reads 0x5357_4302. What changes is the top's clock tree,
its hold and repair cells, the timing of the test mode and therefore every
view of the top. The slice's layout changes in its power recovery and its hold
cells, so its views are new too, but its clock latency is within 0.03 ns of
release 1.2's. The top's registers are now clocked at 3.04 to 3.33 ns at the
slow corner, against 2.99 to 3.97 ns in release 1.2, and the ``shift`` mode
now times ``scan_en`` and the capture paths (section Scan). The top is filled
with the kit's ``sg13g2_fill_8``, ``fill_4``, ``fill_2`` and ``fill_1``, widest
first, so its GDS and DEF hold about 180,000 filler cells instead of about
696,000; no other shape moves. Use the slice views and the top of one build
(section Clocks).


Hand-off views
==============

``make handoff`` collects the views of release 1.3 in ``build/handoff/`` from
the routed layouts of both levels and their constraints. Earlier releases are
handed off from builds of their own commits (``make rebuild-release``, which
checks the commit out as a git clone, so that the manifest can name it).
``make handoff-check`` reads each view once: LEF and Liberty into the OpenROAD
database and timer, the netlist with its SPEF and SDC into the timer, and the
GDS into KLayout. It times each level at the slow, typical and fast corners in
both modes, twelve sessions in all, and fails unless ``ahb_hreadyout`` and
``ahb_hresp`` have timed paths. It also recomputes the
PLL keep-out from the top's LEF size and fails if any obstruction of the
abstract lies in it. The views are flat in ``build/handoff/`` as
``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``, ``LEVEL_CORNER.lib``,
``LEVEL_CORNER.spef`` and ``LEVEL_MODE.sdc``, with ``manifest.csv`` (release,
size, sha256, source, commit and whether the work tree was dirty), 22 views
and the manifest. The SDC files are written with the mode and the port-budget
reference registers resolved, so that they need no variable and no helper of
the sign-off command. The slow and fast SPEF scale the flow's extraction rules
by 1.12 and 0.88 in capacitance, as the sign-off does, and leave resistance
unscaled.

From release 1.2 to 1.3 every view of both levels changes, because both
layouts were built again. The pins, outlines and abstract shapes are those of
release 1.2, so a floorplan built on its abstracts stands. The slice's Liberty
views carry its clock latency of release 1.3, within 0.03 ns of release 1.2's,
and the top's views its new tree. The ``shift`` SDC of both levels no longer
holds ``scan_en`` and gives it its test-mode delays, and the top's ``shift``
SDC also times it from ``hclk``. The netlists, GDS and SPEF are those of the
new layouts. From release 1.1 to 1.2 every view changed as well (release 1.2
record).

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - View
     - ``swc_slice``
     - ``swc_top``
     - How it is made
   * - GDS
     - routed slice with its four SRAMs
     - full die with the four slices and the two staging SRAMs merged
     - streamed from the final DEF by ``make final-slice`` and ``make
       final-top``, whose merge log must name no cell without layout
   * - LEF abstract
     - 238 signal pins on Metal4 on the north edge, supply pins on
       TopMetal1, obstructions on Metal1 to TopMetal1 over the whole
       outline, antenna areas of every signal pin
     - signal pins on Metal4 (north and south) and Metal3 (west and east),
       supply pins on TopMetal2, obstructions on every routing layer over
       the whole die except the PLL keep-out
     - written from the routed database in the session of the slow corner;
       at the top the keep-out is then cut out of each layer's obstruction
   * - Liberty, slow, typ and fast
     - timing model of the routed slice, with the clock latency from the
       ``vclk`` pin to each register
     - timing model of the routed top, with the slices as their views
     - one session per corner with that corner alone loaded, from the final
       SDC without its driving-cell lines, read with the level's SPEF
   * - Netlist
     - routed, with scan stitched and the hold and antenna cells
     - routed, with the slices as instances of ``swc_slice``
     - final netlist of the level's flow
   * - SPEF, slow, typ and fast
     - slice parasitics
     - top parasitics, without the slices' insides
     - extracted from the routed layout at each corner
   * - SDC, ``func`` and ``shift``
     - slice constraints of each mode
     - block constraints of each mode
     - from the level's constraints with the mode selected
   * - Manifest
     - the files of both levels
     -
     - written by ``make handoff``

``make slice-views`` writes the slice's abstract and timing views, which the
top's flow also reads. A view written in a session with several corners
loaded takes the slow corner's clock-to-output at every corner, which would
hide hold misses at the next level. The driving-cell lines are dropped because
the model would otherwise count the driver of the clock port into every arc,
and the level above adds its own drivers.

The timing views are written from the flow's constraints, which use the
functional periods and hold ``test_mode`` at 0. The ``shift`` mode of each level
was timed by its own sign-off from the mode's constraints. When you time the
top flat, read each slice's netlist and read its SPEF under its instance path,
as ``make flat-timing`` does at the slow and fast corners in both modes.

The project's constraint files take the reference of the port budgets from a
procedure of the sign-off command. A tool without that command must read the
SDC of the hand-off, in which the reference is a register clock pin.

.. list-table:: Corners
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the kit's only fast SRAM view


Pins
====

The pin places below were read from the top's final DEF
(``build/swc_top/flow/results/6_final.def``) of the release build. Every pin is placed at the floorplan and stays fixed.

North edge
----------

The motion-search pins are on the north edge, 530 pins on Metal4, each 0.30 x
1.00 um at the die edge. From west to east the response lanes stand in the
search array's lane order, each over its own slice, and the request group sits
over the channel between slices 1 and 2.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 8 52 40

   * - Group
     - Pins
     - Position, x (um)
   * - 1
     - ``ms_rsp_data[0]`` to ``ms_rsp_data[127]``, lane 0
     - 38.40 to 897.12, over slice 0
   * - 2
     - ``ms_rsp_data[128]`` to ``ms_rsp_data[255]``, lane 1
     - 943.20 to 1,801.92, over slice 1
   * - 3
     - ``ms_req_valid``, ``ms_req_ready``, ``ms_req_y[0]`` to
       ``ms_req_y[6]``, ``ms_req_x[0]`` to ``ms_req_x[7]``,
       ``ms_rsp_valid``, in this order
     - 1,812.96 to 1,837.44, over the channel between slices 1 and 2
   * - 4
     - ``ms_rsp_data[256]`` to ``ms_rsp_data[383]``, lane 2
     - 1,848.00 to 2,706.72, over slice 2
   * - 5
     - ``ms_rsp_data[384]`` to ``ms_rsp_data[511]``, lane 3
     - 2,752.80 to 3,611.52, over slice 3

Within each lane the bit index rises from west to east. Pixel ``p`` of lane
``k`` therefore takes the eight adjacent pins ``ms_rsp_data[128k+8p]`` to
``ms_rsp_data[128k+8p+7]``, with its bit 0 at the west, and pixel 0 is at the
west end of the lane. A lane runs from 8 um inside its slice's west edge to 8
um inside its east edge at a nominal pitch of 6.76 um. Each pin is snapped to
the 0.48 um Metal4 tracks, so neighbouring pins of a lane are 6.72 or 7.20 um
apart (116 and 11 gaps in each lane). The request group has a pitch of 1.44 um.

``doc/north_pins.rst`` lists every north-edge pin with its place. ``make
north-pins`` generates it from the top's final DEF, and ``make
north-pins-check`` fails if the committed table differs from the DEF.

The floorplan check (``make check-floorplan-top``) holds the lane order on the
placed DEF. It fails unless ``ms_rsp_data`` rises from west to east, the 128
pins of each lane lie over their own slice and the request pins lie between
lanes 1 and 2. It passed with every other floorplan item (12 of 12) in
signoff-full-8.

Other edges
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Layer
     - Pins, in order
   * - West
     - Metal3
     - ``hclk``, ``hrst_n`` and the AHB-Lite pins from y 39.90 to 248.64 um,
       then ``rf_valid``, ``rf_ready`` and ``rf_data[0]`` to ``rf_data[63]``
       from y 270.06 to 457.38 um, all beside the south-west region
   * - South
     - Metal4
     - ``vrst_n`` at x 1,566.72 um and ``vclk`` at x 1,581.60 um, just west of
       the keep-out
   * - East
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``,
       ``scan_out[0]`` to ``scan_out[9]``, from y 1,923.60 to 2,024.40 um,
       level with the north band

Slice pins
----------

A slice has its 238 signal pins on its north edge on Metal4, each 0.20 x
1.00 um, at a pitch of 3.36 um with 10.08 um between groups. From west to east
the groups are clock, reset and test (``vclk`` first, 9.98 um from the west
edge), request, invalidation and flush, refill entry, the flags ``slot_req``,
``wb_free``, ``wb_empty`` and ``rsp_ok``, and last ``rsp_data`` in pixel order.


Memories
========

The SRAM release withdrew ``RM_IHPSG13_1P_512x64_c2_bm_bist``, which the first
plan used once per bank, two per slice and eight in all. Each withdrawn macro
maps to two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` of the new release, split by
local row parity, sixteen in the four slices.

.. list-table:: Withdrawn macro and its replacements, per slice
   :header-rows: 1
   :widths: 20 9 27 9 20 15

   * - Withdrawn macro
     - Capacity
     - Replacement
     - Capacity
     - Read path slack
     - Budget
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, bank 0
     - 32 Kbit
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``u_sram_b0_h0``
       (``M(0,0)``) and ``u_sram_b0_h1`` (``M(0,1)``)
     - 2 x 16 Kbit
     - ``doc/macro_paths.rst``, rows ``M(0,0)`` and ``M(0,1)``
     - about 2.2 ns (estimate)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, bank 1
     - 32 Kbit
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``u_sram_b1_h0``
       (``M(1,0)``) and ``u_sram_b1_h1`` (``M(1,1)``)
     - 2 x 16 Kbit
     - ``doc/macro_paths.rst``, rows ``M(1,0)`` and ``M(1,1)``
     - about 2.2 ns (estimate)

The capacity is unchanged at 64 Kbit per slice and 256 Kbit in the four slices,
and so are the 64-bit read width and the one-cycle read. The two refill staging
macros in the top are also ``RM_IHPSG13_1P_256x64_c2_bm_bist``, which makes 18
macros in all. The technology set-up drops every view of the 512x64, so a
netlist or DEF that still instantiates it fails at link.

``make macro-paths`` writes ``doc/macro_paths.rst`` from a slice sign-off
run. It has one row for each macro of the slice, ``M(0,0)`` to
``M(1,1)``, and three slack columns, each the worst setup slack at the slow
corner in the ``func`` mode with 5% OCV and the sign-off parasitics:

* read path, from the macro's clock through its data output and the parity
  select to the capture register (E2 to E3),
* address path, into the macro's address and control pins,
* write path, into the macro's write data and enable pins.

The budget column is the margin of the SRAM read in the specification, section
Timing budgets. It is 8.17 ns less the slow clock-to-output of 5.29 ns (5.55 ns
with 5% derate) and about 0.4 ns of parity select and setup. The specification
gives no separate budget for the address and write paths, which the table holds
to the 8.17 ns of their cycle. In signoff-full-8 the worst read path has
+0.949 ns of slack, at ``u_sram_b1_h1``, and the worst input path +0.932 ns,
into the data pins of ``u_sram_b1_h0``. ``make macro-paths`` wrote the
committed table from the slice's sign-off in signoff-full-8.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 40

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Tree entry
   * - ``vclk``
     - 118.8 MHz, 8.4175 ns
     - 25 MHz, 40 ns
     - 250 ps, 50 ps
     - south pin, a hand-placed trunk to the spine in the north band, then
       one tree in each slice from its own ``vclk`` pin
   * - ``hclk``
     - 100 MHz, 10 ns
     - 25 MHz, 40 ns
     - 300 ps, 50 ps
     - west pin, a tree in the AHB region

The two clocks are asynchronous, and you need no phase relation between them.
Each signal between them passes through the synchronizers and handshakes of
``swc_cdc`` and ``swc_sync``. In the ``shift`` mode both clocks enter at the same
pins and use the same trees.

The ``vclk`` tree starts at its south pin. A trunk of ten ``sg13g2_buf_16``,
placed before the clock tree step and kept through the repairs, runs north
beside the keep-out, east through the gap above it and north up the channel
between slices 1 and 2. The tree builder starts the spine at the north end of
that channel and clocks the top's registers, the staging macros and the four
slice clock pins from it, with its skew bounded to 0.10 ns. A slice's ``vclk``
pin is the west end of its north edge, and each slice has its own tree from
that pin with its skew bounded to 0.2 ns. The top tree is balanced to the
pin-to-register latency in the slices' timing views, so the slice pins are
clocked about 1.6 ns before the top's registers (``make clock-tree-top``). Use
the slice views and the top of one build, because the top's tree was balanced
to the latency in those views.

.. list-table:: Clock figures, slow corner unless stated
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Run
   * - Slice tree, skew and mean insertion delay at the flops
     - 0.148 ns, 1.544 ns
     - ``make clock-tree-slice`` on the build of top-trial-7
   * - Top ``vclk`` tree at the top's flops, skew and mean insertion delay
     - 0.178 ns, 3.490 ns (1.3: 0.285 ns, 3.217 ns)
     - ``make clock-tree-top`` in signoff-full-15
   * - ``vclk`` insertion delay at every register of both levels
     - 3.432 to 3.755 ns, mean 3.638 ns
     - ``make flat-timing`` in signoff-full-15
   * - Mean insertion delay, top's registers and slices' registers
     - 3.490 ns and 3.662 ns
     - same
   * - ``vclk`` skew over every register of both levels
     - 0.323 ns, 0.169 ns at fast (1.3: 0.327 ns)
     - same
   * - ``hclk`` tree at the top's flops, skew and mean
     - 30 ps, 0.590 ns
     - same

Release 1.2 clocked eleven top flops that sample the slices' buffer flags up
to 0.78 ns late, through a branch that the tree builder, with no skew bound,
built late on purpose. Release 1.3's bound removes that branch, and ``make
clock-tree-top`` and ``make flat-timing`` fail above 0.30 ns at the top's flops
and 0.40 ns over both levels.

Release 1.4 puts one buffer before each slice's clock pin, because the tree
builder balances the pin against the slice's latest register, which left the
slices' registers 0.14 ns before the top's on average.

The flat figures leave out the SRAMs, whose clock pins are reached at 3.39 to
3.51 ns at the slow corner (``make flat-timing``).


Port budgets
============

Each budget is the delay outside the block, at the slow corner, in both modes.
The inside figure is what the period leaves after the uncertainty, as derived
in the specification, section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 14 12 16

   * - Interface
     - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside, ``func``
   * - Motion search
     - ``ms_req_valid``, ``ms_req_y``, ``ms_req_x`` in, ``ms_req_ready``,
       ``ms_rsp_valid``, ``ms_rsp_data`` out
     - ``vclk``
     - 3.4 ns
     - 0
     - 4.77 ns
   * - Refill
     - ``rf_valid``, ``rf_data`` in, ``rf_ready`` out
     - ``vclk``
     - 4.2 ns
     - 0
     - 3.97 ns
   * - AHB-Lite responses
     - ``ahb_hreadyout``, ``ahb_hresp`` out (since release 1.1)
     - ``hclk``
     - 8.0 ns
     - 0
     - 1.70 ns
   * - AHB-Lite
     - ``hrst_n`` and every other ``ahb_`` port
     - ``hclk``
     - 5.0 ns
     - 0
     - 4.70 ns
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``vclk``
     - 2.0 ns, 20 ns in ``shift``
     - 0
     -

Since release 1.1 ``ahb_hreadyout`` returns to every slave as ``HREADY``
through your fabric's multiplexor in the same cycle, so the block drives both
response outputs straight from flops placed beside their pins on the west edge,
and leaves you 8.0 ns of the 10 ns period. The hand-off check of release 1.4
(run handoff-15) measured, from the ``hclk`` pin with the hand-off SPEF,
``ahb_hreadyout`` at 1.183 ns (slack +1.114 ns) and ``ahb_hresp`` at 1.152 ns
(+1.145 ns) at the slow corner, 0.732 and 0.711 ns at typical, and 0.477 and
0.463 ns at fast, against 1.154 and 1.110 ns at slow in release 1.3. The
shortest is 0.418 ns (``ahb_hresp``, fast).

The budgets count from the mean arrival of the clock at the registers of the
level that is timed, not from the clock pin. In the constraints this is a
reference register pin whose arrival is nearest the mean, at each corner.
Balance the chip's clock to the block's insertion delay, which the top's timing
views contain, so that your registers are clocked with the block's. Your paths
then get the whole budget.

The top's flow repairs the hold of ``ms_req_valid``, ``ms_req_y``,
``ms_req_x``, ``rf_valid`` and ``rf_data`` against a reference 0.15 ns earlier
than the budget, with a minimum input delay of -0.15 ns in the flow mode only.
Over the whole block the slices' registers take the mean arrival about 0.1 ns
earlier at the fast corner than the top's registers alone, and flat timing
missed input hold by 57 ps before this margin was added (top DRC record). The
``func`` and ``shift`` modes keep the minimum of 0 as specified.

``vrst_n`` has no clock and no hold check. It is bounded to 8.0 ns from the pin
to the reset synchronizers, and in the ``shift`` mode to every ``vclk`` reset
pin. Inside the block the bound is shared as 4.0 ns in the top and 4.0 ns in a
slice from its ``rst_n`` pin. Each slice keeps 2.0 ns of its port paths after
uncertainty, and the top takes the rest (6.17 ns in ``func``).


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 18 26

   * - Reset
     - Assertion
     - Release
     - Low for at least
     - Ready after release
   * - ``vrst_n``
     - asynchronous
     - at any time, through the top's reset synchronizer and one pipeline
       register in each unit and each slice
     - 4 ``vclk`` cycles (33.7 ns)
     - readies low at the first 3 ``vclk`` edges, first request and first
       beat taken by the 8th edge
   * - ``hrst_n``
     - asynchronous
     - synchronous to ``hclk``, by the fabric
     - 2 ``hclk`` cycles (20 ns)
     - a transfer in the first ``hclk`` cycle is served

The minimum lengths come from the specification, section Resets. They make
each reset visible to the other domain's synchronizers. The AHB registers use
``hrst_n`` directly, with recovery and removal timed, so the fabric must
release it on an ``hclk`` edge within the AHB-Lite budget. Either reset alone
leaves the other domain working. A ``vclk`` reset empties the window, and
``CTRL.ENABLE`` comes out of an ``hclk`` reset at 1, so video traffic goes on
across an ``hclk`` reset. In the ``shift`` mode you hold both resets high.


PLL keep-out
============

The keep-out is reserved for the video PLL. It is a square of a fifth of the
die height, centered on the south edge and snapped outward to the placement
site, from x 1,596.48 to 2,053.44 um and y 0 to 456.48 um. The block's
placement and routing blockages reach 6 um beyond it on its west, east and
north sides (x 1,590.48 to 2,059.44 um, y 0 to 462.48 um), on every routing
layer up to TopMetal2, because a supply strap's end cap reaches half its width
past a blockage edge.

No cell, wire, supply strap or pin of the block is in the keep-out. The
``vclk`` trunk passes west of it and through the 20 um gap above it, and the six
lowest TopMetal2 straps of each supply net stop at its guard band. Nothing of
the block may cross it, so you must not join the two parts of a split strap
across it, nor route a wire to the block's pins through it. The floorplan check
found it empty and blocked on the placed DEF in signoff-full-8. The top's
hand-off abstract leaves the keep-out free of obstructions on every layer, so
that the PLL can be placed in it.


Power
=====

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Layer
     - Pins
   * - ``swc_slice``
     - TopMetal1
     - ``VDD`` and ``VSS`` straps, 2.2 um wide at a pitch of 75.6 um. The top
       joins them from its TopMetal2 straps through TopVia2.
   * - ``swc_top``
     - TopMetal2
     - ``VDD`` and ``VSS``, 30 horizontal straps per net, 8 um wide at a pitch
       of 75.6 um, the two nets 37.8 um apart. 24 straps per net cross the die
       from the west edge to the east edge. The six lowest per net, south of
       the slice row, are cut by the keep-out into a west part (x 0 to
       1,588.48 um) and an east part (x 2,061.44 to 3,649.92 um).

Each slice's supply reaches it only through the top's straps. You feed the
block at its TopMetal2 straps, and every strap of both nets must be fed,
both parts of each split strap included.

The static drop figures rest on one assumption. The sign-off command feeds
each level's supply net at every pin shape on its top layer as an ideal source,
TopMetal1 for the slice and TopMetal2 for the top. A strap that your grid feeds
at a few points only, or from its ends, will drop more than these figures say.
They were computed at the power of each level's workload run (slice 18.75 mW,
top 102.71 mW with the slices), in signoff-full-8 at commit ``5e379c8``.

.. list-table:: Static drop, signoff-full-8
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - ``swc_slice``, limit 2%
     - ``swc_top``, limit 1%
     - Together, limit 3%
   * - ``VDD``
     - 0.080%
     - 0.221%
     - 0.300%
   * - ``VSS``
     - 0.076%
     - 0.205%
     - 0.281%

Current density was not judged.


What you must not change
========================

* The keep-out, its guard band and its emptiness. No cell, wire or strap of
  the block may be added in it.
* The north-edge pin order. The lanes stand in the search array's lane order
  over their slices, and the bits of each lane rise from west to east. The
  rotator and the join registers are placed for this order.
* The port budgets of each interface and their reference, the mean clock
  arrival at the block's registers. The block's timing was closed against them.
* The pairing of the top with the slice views of its own build, because the
  top's clock tree is balanced to their latency.


Known limits of the hand-off
============================

* The figures are those of signoff-full-8 at ``5e379c8``. Those of releases
  1.0 and 1.1 are in their records.
* The static drop leaves out the package, the bump map and your chip grid,
  because every top-layer pin shape is an ideal source.
* DRC ran the kit's main rules at both levels and left out its extra rules,
  as the sign-off command does at a release for a design of over 10,000 cells.
  An earlier whole run of the slice (slice sign-off at ``WB_ENTRIES`` 12,
  commit ``0c249bf``) passed the extra rules too. The released layouts were not
  checked against them, and density was not checked at either level. The DRC
  and LVS of the top read the SRAMs as the kit's black boxes and the slices as
  black boxes after the slice's own pass.
* The slice's abstract states the antenna areas of all 238 signal pins (gate
  area on the 102 inputs and diffusion area on all), and the slice places a
  diode beside each input pin. The top's flow adds a diode at any slice pin
  whose abstract states no areas. In signoff-full-8 it found them at all 952
  slice pins and added none. The sign-off antenna check of the
  top reads the slices as abstracts. ``make antenna-strict`` runs the kit's
  antenna deck in a stricter form on the merged top GDS. It found no gate over
  the limit of 200 in release 1.2 (worst ratio 199.65, on a gate inside every
  slice, and 199.29 at the top; release 1.2 record).
* The timing views are abstracts of the routed slice and top. The top's flow
  and its sign-off timed the slices through the views of ``make slice-views``,
  which are timed on the flow's own extraction, while sign-off uses larger
  parasitics at the slow corner and smaller ones at the fast corner (slice
  physical sign-off record). Only ``make flat-timing`` times the netlists of
  both levels together.
* The timing views carry the functional constraints with ``test_mode`` at 0.
  The reset bypass of the ``shift`` mode is not in them. It was timed inside
  each level by that level's own sign-off.
* The top's final DEF does not keep the keep-out's routing blockages, because
  the flow's final report removes them. The final database keeps them (top
  routing record).
* The fast SRAM view is at -55 C, against -40 C for the standard cells.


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
     - 1 while shifting, 0 at each capture
     - 1
     - both 25 MHz, in phase while shifting; one clock at each capture
     - ``vrst_n`` and ``hrst_n`` held high

In the ``shift`` mode the reset synchronizers and reset pipeline registers are
bypassed at their outputs, the clock gates pass their clocks and the SRAMs are
disabled. A chain has a lockup latch wherever it changes clock.

From release 1.3 the ``shift`` mode no longer holds ``scan_en``, so the sign-off
times the shift paths, the capture paths and the ``scan_en`` network at 25 MHz
at both corners. ``scan_en`` is timed from ``vclk`` and from ``hclk`` with the
tester's 20 ns outside the top, and each slice gives it 27.75 ns outside, the
tester's 20 ns and 7.75 ns for the top's wire. Your test program must pulse one
clock at each capture (Screech-SWC ports and registers, section Test mode),
because the paths between the clocks are crossings that are not timed for
hold. ``make lockup-timing`` reads the chains' steps between the clocks with
both clocks in phase; the worst is +0.134 ns of hold, into the top's lockup
latch, at the fast corner. The top's wire uses 3.780 ns of its 7.75 ns at the
slow corner, to ``u_slice0`` (``make scan-en-share`` in signoff-full-15), since the
repair after routing sizes the ``scan_en`` tree against that share. The ``shift`` SDC of the hand-off carries
these delays.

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
placement, so their lengths follow the layout. In signoff-full-8 each top chain
held 872 flops, chain 0 with one lockup latch, and the slice chains held 1,256
and 1,257 flops. The clock gates of release 1.2 add no flop to a chain and pass
the clock while ``scan_en`` is 1. The scan shift simulation passed a pattern
through all ten chains on the final netlists with no mismatch.


DMA and software
================

The DMA must start at beat 0 of a column after a ``vclk`` reset and after a
flush, deliver each column whole in row-major order, and not stop in mid-column
while ``CTRL.ENABLE`` is 1 and a flush is wanted. Software abandons a column by
clearing ``ENABLE``, flushing and setting ``ENABLE`` again. The exact rules and
sequences are in the interface document, sections DMA rules and Software
sequences.

Since release 1.1 the block enforces two rules that release 1.0 left to software. A word
write to ``RF_SLOT`` while ``CTRL.ENABLE`` or ``STATUS.FLUSH_BUSY`` reads 1
leaves ``RF_SLOT`` unchanged and gets the two-cycle AHB-Lite ERROR response, so
your fabric and bus master must accept ERROR from this slave. A flush written
within five ``hclk`` cycles after an accepted ``RF_SLOT`` write is held in the
block until the fifth cycle, and ``FLUSH_BUSY`` reads 1 from the write on.
``ID`` reads 0x5357_4302. Two cases stay with software: ``RF_SLOT`` must be
written at least five ``hclk`` cycles before ``vrst_n`` rises, and an
``hrst_n`` assertion alone with ``RF_SLOT`` not 0 can put a column whose beat 0
follows within four ``vclk`` cycles into an undefined slot (the interface
document, sections ERROR response, RF_SLOT and the flush hold, and Cases left
to software).
