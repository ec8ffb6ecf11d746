Release 1.4
===========

Release 1.4 mends faults of release 1.3 in the top's crossing and register units (the plan,
section Release 1.4 (mends at the top)). The slice's RTL, flow and layout are release 1.3's, and
its sign-off figures are unchanged. The top was laid out again from its RTL, and its flow gained a
soft blockage over the channel between slices 0 and 1, a delay buffer before each slice's clock
pin, and a repair stage on the extracted wires after detailed routing.

A clean clone of ``0332197``, with its build folder linked to an empty folder, ran ``make
signoff SIGNOFF_ARGS=--record`` on 4 threads (run signoff-full-15, 65 minutes)::

    SIGNOFF PASS swc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2466 s
    SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed, each with exit status 0. ``swc_slice``: power 18.77 mW, setup +0.385 ns, hold +0.047 ns, as in release 1.3.
``swc_top``: power 102.64 mW with the four slices (1.3: 102.28 mW), setup +0.332 ns, hold
+0.015 ns, in ``shift`` setup +6.106 ns and recovery of the reset bypass +0.515 ns; 4,923
synthesized cells. The top's DRC ran the kit's extra rules. CI passed at ``51d6aad`` (852 s) and
at ``f78af96`` (971 s) and at ``f07cbc6`` (967 s). An earlier clean run, signoff-full-13 at ``9ca6b97``, is in the trial
table below.

The faults
----------

Four faults were mended in ``rtl/swc_cdc.sv`` and ``rtl/swc_ahb_regs.sv``, each with a test that
fails before the mend and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault
     - Seen failing on
     - Test
   * - After ``hrst_n`` alone, ``STATUS`` SLOT and STAGED and the counters returned the values
       from before the reset
     - release 1.3: SLOT 10 read 4 ``vclk`` cycles after a 300-cycle reset, SLOT_COUNT 130 where
       22 to 26 more than 129 were possible
     - bench run ``reset``, the ``hrst_n`` part of its snapshot checks
   * - ``vrst_n`` cleared the holding registers while ``hclk`` could sample them
     - release 1.3's synthesized top: 78 of 78 holding registers with a reset pin on the ``vclk``
       reset (``make crossing-sources``); simulation cannot show a mix
     - ``make crossing-sources`` on the final netlist, in ``make signoff``
   * - ``RF_SLOT`` could reach ``vclk`` with some bits old and some new while ``vclk`` still took
       beat 0
     - release 1.3's unit: 2,836 of 55,856 cases in a mixed slot, from a bit 1.75 ns ahead of
       ``ENABLE``
     - ``make crossing-sim`` (``tb/swc_crossing_tb.sv``), in CI and ``make signoff``
   * - After ``vrst_n`` alone the ``hclk`` copy kept the values from before the reset until the
       first new snapshot, also after VRESET had fallen (found by the review, row M2)
     - release 1.3: SLOT_COUNT 146 while VRESET read 1, and after it fell
     - bench run ``reset``, the ``vrst_n`` part of its snapshot checks

The first mend of the second fault (``b54bb44``) held back the holding registers' load after
``vrst_n`` but not the handshake, so the first request after the reset carried the holding
registers from before it (review row M1): from a random power-up state REPLAY_COUNT 0x84abcfe9 and
SLOT_COUNT 0xf39fc7f3 in the bench's reset run. ``3a27cb8`` mends it. The last change,
``56eee44``, masks the copy in the read data while VRESET reads 1, since the copy is cleared only
from the next edge and the first read that showed VRESET at 1 still returned the last SLOT and
STAGED. Each bad version is failed by the reset run; the working tree passes in the simulator and
in the Verilator build. The ``hrst_n`` window of section Cases left to software widens from three
to four ``vclk`` cycles, and the bench's ``eco`` run checks the first cycle outside it.

The two required own checks that ``make signoff`` left out now run in it: ``make xcheck`` (the
four-state simulation, ``XCHECK PASS: no unknown control output in 1209 vclk and 1018 hclk
edges``; its self-test fails on a copy with ``rf_ready`` kept through reset, unknown at ``vclk``
edge 3) and ``make throughput-wb8`` (469 response cycles per macroblock at ``WB_ENTRIES`` = 8).

Layout of the mended top
------------------------

The trials ran in the working build on 4 threads from the top's synthesis (about 9 minutes each)
and were judged by ``signoff run --only slack,electrical,clocks`` and the own checks of the top.
Their rows are in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Change and finding
     - Decided
   * - top-trial-8 (``b54bb44``)
     - The mended RTL on release 1.3's flow. The last global route left one gcell edge of the
       channel between slices 0 and 1 with one wire more than its tracks (capacity 30, usage 31
       at x 907, y 821 um), and the whole channel over its adjusted capacity. The refill unit's
       credit and flag registers, 104 gates and 139 repair buffers sat in that channel.
     - Keep logic out of the channel.
   * - rebuild-1.3-top (``f202467``)
     - Release 1.3's top rebuilt on this machine: no overflow, 570 edges over the adjusted
       capacity, skew 0.285 ns at the top's flops, as recorded for the release.
     - The flow repeats; the overflow came with the new netlist.
   * - top-trial-9 (``451bfab``)
     - Soft blockages over all three channels: no overflow, 275 edges over the adjusted
       capacity; skew 0.397 ns at the top's flops, the distributor's and join's control
       registers 0.1 ns later; an inverter left without a load by placement.
     - One channel only; remove unloaded buffers.
   * - top-trial-10, -11 (no commit)
     - Channel 0 to 1 only: skew 0.278 ns. The tree built on the extraction rules' estimates as
       well: 0.597 ns.
     - Channel 0 to 1 only.
   * - top-trial-12 (``3a27cb8``)
     - Skew 0.248 ns, hold padding passing, scan_en 5.940 ns to ``u_slice0``; sign-off's
       electrical failed: 1.757 ns of slew at the staging SRAMs' ``A_DIN[54]`` behind a ``buf_1``
       1.1 mm away, after the hold trim had taken out a repair buffer that hold repair had only
       resized.
     - The trim takes out inserted hold cells only.
   * - top-trial-13 (``bd983e8``)
     - Slack and electrical passing, setup +0.427 ns, hold +0.002 ns.
     - A clean run (signoff-full-13).
   * - signoff-full-13 (``9ca6b97``)
     - Clean clone, 65 minutes: SIGNOFF PASS at ``swc_slice``; SIGNOFF FAIL at ``swc_top`` on
       ``slack`` alone (func -0.358 ns from ``u_refill.wr_row[2]`` to ``u_slice3``, an ``inv_1``
       chain across the die; shift -1.188 ns from ``scan_en`` to 54 ``hclk`` scan flops); own
       checks failing: flat timing (skew over both levels 0.427 ns, shift setup -0.073 ns),
       ``scan-en-share`` (8.530 ns), ``crossing-sources`` (three holding registers on a buffered
       tie cell).
     - A repair stage on the extracted wires; the report follows constants through buffers.
   * - top-trial-14 to -18 (no commit)
     - A sizing stage after detailed routing, on extracted wires. On the rules' capacitance the
       flow saw no violation on the path to slice 3, and a ``scan_en`` bound of 7.0 ns everywhere
       left the repair stopping at -5.3 ns. With ``scan_en`` in a pass of its own and the slow
       corner's capacitance 12% up, as sign-off extracts it, the path passed (+0.322 ns,
       top-trial-16). With the fast corner 12% down as well, the trim kept single
       ``dlygate4sd3`` cells at 0.22 ns in the hold padding report (top-trial-17); on the rules'
       values there it passed at 0.187 ns (top-trial-18). The skew over both levels stayed at
       0.428 ns: the top's flops sat 0.14 ns after the slices' on average (3.447 against
       3.306 ns).
     - Slow corner scaled, fast corner on the rules (``1ddbfd1``).
   * - skew-trial-a, -b, -c (no commit)
     - A: the tree with non-default rules on every level, 0.442 ns over both levels. B: a skew
       bound of 0.05 ns, 0.620 ns and a flat hold miss of 0.020 ns. C: a ``buf_2`` before each
       slice's clock pin, 0.322 ns over both levels and 0.178 ns at the top's flops; sign-off then
       failed slew at the SRAMs' ``A_DIN[43]`` (0.62 ns, an ``inv_1`` 397 um away) and recovery
       of the reset bypass in shift (-0.317 ns).
     - C, with repairs of slew and of the reset bypass.
   * - top-trial-19 to -22 (no commit)
     - ``repair_design`` and a sizing pass of the reset bypass after routing: slack and every own
       check passing, flat timing +0.546 / +0.109 ns; the SRAM pin still at 0.62 ns. A sizing
       pass on the drivers of SRAM inputs found nothing at that pin, because the hold trim took
       out the hold cell ``hold5439`` in front of it only afterwards.
     - The trim keeps the slew in view.
   * - top-trial-23, -24 (``51d6aad``)
     - Keeping such a hold cell whole (0.259 ns in the hold padding report) or as a ``buf_4``
       (0.234 ns) broke the 0.20 ns bound, and sign-off read -0.001 ns of hold at another
       staging SRAM data input with no hold cell.
     - Take the cell out and size its driver; pad what still misses.
   * - top-trial-25 (``0332197``)
     - The trim takes out ``hold5439`` and sizes ``rebuffer1557`` to ``inv_4``; a last hold pass
       at 0.03 ns adds no cell. Slack, electrical and clocks passing, setup +0.332 ns, hold
       +0.015 ns; every own check of the top passing.
     - Released: signoff-full-15.

Hand-off
--------

``make handoff handoff-check`` on signoff-full-15's build (run handoff-15): 23 of 23 files read
back in 12 timing sessions, the manifest names release 1.4 and ``0332197`` with one changed path
(``runs/signoff.csv``, rewritten by the ``--record`` run). At slow in ``func``:
``ahb_hreadyout`` 1.183 ns from the ``hclk`` pin (setup slack +1.114 ns, hold +0.472 ns) and
``ahb_hresp`` 1.152 ns (+1.145 ns, +0.449 ns); the shortest at fast 0.418 ns (``ahb_hresp``).

Figures
-------

The own checks of signoff-full-15:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Own check
     - Result
   * - Flat timing, ``func``: setup at slow / hold at fast
     - +0.546 / +0.042 ns (1.3: +0.833 / +0.071 ns)
   * - Flat timing, ``shift``: setup at slow / hold at fast
     - +1.060 / +0.042 ns (1.3: +3.389 / +0.052 ns)
   * - Flat timing, ``vclk`` skew over both levels, slow / fast
     - 0.323 / 0.169 ns (limit 0.40 ns at slow); the top's registers 3.432 to 3.611 ns, the
       slices' 3.532 to 3.755 ns
   * - Clock tree of the top, ``vclk`` skew at the flops, slow
     - 0.178 ns (limit 0.30 ns; 1.3: 0.285 ns)
   * - Hold padding report of the top
     - 184 cells (96 inserted, 88 resized) in 164 chains, the largest hold slack of a padded
       path 0.183 ns (limit 0.20 ns)
   * - Lockup latch report, worst step
     - hold +0.134 ns at fast, into ``scan_lockup_0``
   * - The top's share of the ``scan_en`` budget in ``shift``, slow
     - 3.780 ns at ``u_slice0``, 3.061, 1.755 and 0.785 ns at slices 1 to 3 (limit 7.75 ns)
   * - Static drop, VDD and VSS, slice + top
     - 0.080% + 0.265% = 0.345%; 0.075% + 0.196% = 0.271%
   * - Crossing sources
     - 78 holding registers, each changed only at its clock edge
   * - Crossing delay sweep
     - 55,856 cases, 2,836 with ``RF_SLOT`` bits split at beat 0, 0 in a mixed slot
   * - Four-state reset simulation
     - no unknown control output in 1,209 ``vclk`` and 1,018 ``hclk`` edges
   * - Workload at ``WB_ENTRIES`` = 8
     - 469 response cycles per macroblock
   * - Scan shift, floorplan and Metal4 area checks
     - passing; the top's chains 876 and 876 flops with one lockup latch



What was not run, and what stays open
-------------------------------------

* The four-cycle window for ``hrst_n`` alone with ``RF_SLOT`` not 0 rests on ``RF_SLOT`` reaching
  its synchronizer within 8.0 ns of ``hrst_n`` at the pin, which no constraint bounds (review row
  M5).
* ``make crossing-sim`` models the crossing paths as transport delays at the crossing unit's
  inputs, and starts columns after a ``vclk`` reset only, not after a flush. RTL simulation has no
  metastability; the delay sweep stands for both ways a first stage can settle.
* The power-up check of the reset run cannot fail release 1.3, whose fault needs one domain to be
  reset while the other runs.
* ``make throughput-wb8`` has not been seen to fail on a bad input as a whole; its verdict is the
  bench's own check of 448 response cycles.
* The slice's hold cells are not trimmed after routing, as in release 1.3.
* ``make release`` (the release bars) and ``make antenna-strict`` were not run on release 1.4.
* Not run: static drop with real bumps, glitch power, and the kit's density rules.
