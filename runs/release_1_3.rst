Release 1.3
===========

Release 1.3 is commit ``f202467``: release 1.2 with the same RTL, closed more cleanly at
the top and timed in test (the plan, section Release 1.3 (closure quality)). The top's clock tree
has a skew bound, the flow's estimates follow extraction from global route on, hold is repaired
only where it misses and trimmed after routing, power recovery runs at both levels, the ``shift``
mode times ``scan_en`` and the captures, and the top is filled with the widest filler cells first.
The benches gained two tests (runs/mutants.rst, section Release 1.3).

A clean clone of ``f9a7ab9``, with its build folder linked to an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record`` on 4 threads (run signoff-full-11, 46 minutes). It gave SIGNOFF PASS at
both levels, every own check passing, and recorded figures equal to ``runs/signoff.csv``. Beside
it and after it:

#. ``make release`` on signoff-full-11's build (run release-6, 51 minutes): SIGNOFF PASS at
   ``swc_slice`` (30 passed) and ``swc_top`` (31 passed), the release bars of both levels.
#. ``make handoff handoff-check`` on signoff-full-11's build (run handoff-14): 23 of 23 files read
   back, 12 timing sessions, the manifest says release 1.3; ``ahb_hreadyout`` 1.154 ns and
   ``ahb_hresp`` 1.110 ns from the ``hclk`` pin at slow.
#. ``make scan-en-share`` and its self-test, the own check that ``f202467`` adds to ``make
   signoff``, on a build whose top layout is signoff-full-11's (run scan-en-1): 7.490 ns.
#. ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``f202467``, the release commit,
   with the new check in it (run signoff-full-12, 50 minutes beside release-6): SIGNOFF PASS at
   both levels, every own check passing, the same figures as signoff-full-11 and the recorded
   figures unchanged; then ``make scan-en-share-selftest`` on its build, which failed on each bad
   input with its finding.
#. ``make antenna-strict`` on signoff-full-10's layout (run antenna-13), whose wires equal
   signoff-full-11's: only the top's filler cells differ.

``make rebuild-release RELEASE=1.2`` rebuilt release 1.2 from ``5e379c8`` in its own build folder
(run rebuild-1.2). Its first attempt (rebuild-1.2-a) stopped at the slice's ``record`` check,
because the figures of release 1.2 were recorded in ``81d8ec4``, after the release commit, and the
release commit's own file held release 1.1's. The rebuild now takes ``runs/signoff.csv`` from
``81d8ec4``. The second attempt gave SIGNOFF PASS at ``swc_slice`` (29 passed) and ``swc_top`` (30
passed), every own check passed, and its figures equal release 1.2's: slice 18.752 mW, setup
+0.272 ns, hold +0.046 ns; flat slow ``func`` +1.043 / +0.085 ns; static drop 0.300% and 0.281%.
The target as a whole then failed, at the hand-off that follows ``make signoff``: the rebuild
unpacked the commit with ``git archive``, and the hand-off manifest, which names the commit it was
built from, stopped on a tree without git (``handoff_manifest: git rev-parse HEAD failed``). The
first record of this release reported the sign-off and left that failure out.
``make model`` at ``9b4abee``: 21 of 21 checks passed. Neither depends on the filler change.

``make rebuild-release RELEASE=1.3`` (run rebuild-1.3, from ``fbba2e5``) rebuilt release 1.3 from
``f202467``: SIGNOFF PASS at ``swc_slice`` (29 passed) and ``swc_top`` (30 passed),
every own check passed, ``scan-en-share`` included, the same figures, and then stopped at the
hand-off manifest in the same way, 49 minutes after its start. ``make rebuild-release`` now checks the release out as a git clone (``c983f18``).
With it, ``make rebuild-release RELEASE_TARGETS="handoff handoff-check"`` on the rebuilt builds
read back 23 of 23 hand-off files for release 1.3 (run rebuild-1.3-h; the manifest names
``f202467`` and a clean tree) and for release 1.2 (run rebuild-1.2-h; the manifest names
``5e379c8`` and a tree with one changed path, ``runs/signoff.csv`` taken from ``81d8ec4``). The
sign-off part was not run again after the change, which touches only how the tree is unpacked.

CI (``.ci/run`` with an empty HOME, on a clean clone) passed at ``b700032`` in 17 minutes, at
``ffc2e42`` in 16, at ``c0ad86a`` in 15, at ``f202467``, the release commit, in 15 (882 s), at
``fbba2e5`` in 14 (811 s), and at ``1193d59``, after the change to ``make rebuild-release``, in 14
(827 s).

The commits after ``f202467`` change documents and ``make rebuild-release`` only (the releases it
knows, and a git clone in place of an unpacked archive). The first clean run of this release,
signoff-full-10 at ``9b4abee``, failed at the top's DRC on a time-out (section The top's DRC); its
other figures equal signoff-full-11's, and the tables below keep its run name where they were
first read there.

Verdicts
--------

``make signoff`` (signoff-full-11; signoff-full-12 printed the same, with ``scan-en-share`` among
the own checks)::

    SIGNOFF PASS swc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2106 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,037: the extra rules were run
    SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and the project's own checks ran; read the verdicts above

``swc_slice``: power 18.77 mW, setup +0.385 ns, hold +0.047 ns. ``swc_top``: power 102.28 mW with
the four slices, setup +0.260 ns, hold +0.036 ns; in ``shift`` +3.162 / +0.036 ns; 9,031 placed
cells; the command's ``clock_skew_ns`` 0.313 ns. These equal signoff-full-10's.

The top's DRC
-------------

signoff-full-10 (a clean clone of ``9b4abee``, 3 hours 35 minutes) gave SIGNOFF PASS at the slice
and SIGNOFF FAIL at the top on ``drc`` alone, with 29 checks passing::

    ERROR drc          2 of 3 items passed, 11562 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The sign-off command runs the kit's extra DRC rules at a design of fewer than 10,000 cells, and
the top fell to 9,037 as its hold cells went, so they ran at the top for the first time. They run
flat, in six parts of one thread each. The main deck and parts 1, 2, 3 and 5 finished within 35
minutes; parts 0 and 4 had not finished after 180.

Cause. The command reads its checked GDS flat, and 696,185 of the top's 705,222 instances were
filler cells: 693,261 ``sg13g2_fill_2`` and 2,924 ``sg13g2_fill_1``, about 2.5 mm2
of empty rows around the slices, since the die is set by the four slices and its 1.6:1 outline.
Each filler draws Activ ties, a GatPoly shape and contacts (8 in a ``fill_2``, 16 in a
``fill_8``), so the flat layers held about 5.5 million contacts. Copies of parts 0 and 4 run by
hand on that checked GDS with KLayout's verbose log (outside the repository) spent over 45 minutes
on one operation each, and were stopped there: part 0 in rule Act.c (GatPoly enclosure by Activ),
part 4 in the latch-up rules LU.c and LU.c1, which grow the ties' contacts by up to 6 um inside
Activ. Both work on the layers that the fillers draw.

Fix. The top's flow fills with ``sg13g2_fill_8``, ``fill_4``, ``fill_2`` and ``fill_1``, widest
first (``f59d0e6``), in place of the two narrow ones. The top then has 179,804 fillers (171,077 of
8 sites), and nothing else changes: its DEF apart from the filler components, and its netlist apart
from the fillers, are byte for byte those of signoff-full-10. The fillers have no leakage in the
kit's Liberty. A run of the DRC alone on that layout (``signoff run signoff/swc_top.toml --only drc
--out DIR``, run drc-fill8) passed in 29 minutes, parts 0 and 4 in 17 and 24; in signoff-full-11 the
check took 35 minutes beside the others, and the whole ``make signoff`` 46. The top's
``patience``, raised to 6 before any run had used it, is back at its default.

M4.d. Part 5 gives 4 markers of M4.d (Metal4 area at least 0.144 um2) in the command's checked GDS,
one in each slice at (125.3, 1403.9) um of the slice, a 0.2 x 0.52 um Metal4 stub between a Via3
and a Via4: the checked GDS keeps a black-box slice's wires but not its via cells. The first record
of this release took them for a failure of the top and listed ``swc_top:drc:rule/M4.d`` in
``tb/pending`` with a 'tool:' reason, before any run had judged them. drc-fill8 showed that the
command counts no marker inside the black-box slices (``drc_violations`` 0, the markers still in
its part 5 report) and noted that nothing failed under the row, so the row is gone and
``tb/pending`` is empty (``f9a7ab9``). ``make metal-area-check`` stays in ``make signoff``: the
slice's own run leaves the extra rules out (over 10,000 cells) and the top's checks the slices as
black boxes, so it is the only check of Metal4 area inside the slices. On the merged GDS of both
levels, via cells included, it finds 0 of 12,335 slice and 0 of 72,824 top Metal4 shapes under
0.144 um2, and it finds the four stubs on the command's checked GDS (seen to fail on a layout with
one stub and on a missing file, ``make metal-area-selftest``, also in CI). A run of part 5 by hand
on the merged top GDS (run m4d-1, 37 minutes) gave 0 markers, M4.d included.

Every own check of signoff-full-11 passed (each exit status 0), with the same figures as in
signoff-full-10 and on the working build of top-trial-7, whose flow inputs are signoff-full-10's.
The ``scan_en`` share is from scan-en-1 and signoff-full-12, which agree:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Own check
     - Result
   * - Scan shift, every chain
     - 10 chains, slice 1,256 and 1,257 flops, top 872 and 872 flops with one lockup latch,
       0 mismatches
   * - Flat timing, ``func``: setup at slow / hold at fast
     - +0.833 / +0.071 ns
   * - Flat timing, ``shift``: setup at slow / hold at fast
     - +3.389 / +0.052 ns
   * - Flat timing, ``vclk`` skew over both levels, slow / fast
     - 0.327 / 0.154 ns (limit 0.40 ns at slow)
   * - Lockup latch report, worst step
     - hold +0.129 ns at fast, ``u_ahb_regs.ahb_hresp`` into ``scan_lockup_0``; setup at least
       +17.7 ns
   * - Clock tree of the top, ``vclk`` skew at the flops, slow
     - 0.285 ns (limit 0.30 ns)
   * - Hold padding report of the top
     - 159 cells in 142 chains, the largest hold slack of a padded path 0.196 ns (limit 0.20 ns)
   * - Static drop, VDD slice + top
     - 0.080% + 0.223% = 0.303%
   * - Static drop, VSS slice + top
     - 0.075% + 0.186% = 0.261%
   * - Floorplan and chain checks
     - slice 8 of 8, top 12 of 12 (response flops 59.2 and 49.6 um from their pins, limit 60 um)
   * - The top's share of the ``scan_en`` budget in ``shift``, slow
     - 7.490 ns at ``u_slice0``, 6.747, 3.998 and 2.820 ns at slices 1 to 3 (limit 7.75 ns)

Before and after
----------------

Release 1.2 is signoff-full-8 and its clean build, release 1.3 is signoff-full-10, whose figures
signoff-full-11 repeats with the new fillers. Power is on the
workload run, by ``make power-split-top``. The clock figures come from ``make clock-tree-slice
clock-tree-top`` and ``make flat-timing``, at the slow corner unless stated.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top ``vclk`` sinks
     - 1,640 flops, 11 gates, 2 SRAMs, 4 slice pins
     - the same
   * - Top ``vclk`` tree cells
     - 156 buffers, 214 inverters
     - 140 buffers, 226 inverters
   * - Top ``vclk`` levels from the pin to a register
     - 12 to 22, mean 21.4
     - 14 to 25, mean 24.4
   * - Top ``vclk`` insertion delay at the top's flops, min / mean / max, slow
     - 2.994 / 3.185 / 3.969 ns
     - 3.040 / 3.217 / 3.325 ns
   * - Top ``vclk`` skew at the top's flops, slow / fast
     - 0.976 / 0.590 ns
     - 0.285 / 0.114 ns
   * - Slices' clock pins, mean arrival, slow
     - 1.608 ns
     - 1.653 ns
   * - Slice tree cells and levels
     - 102 buffers, 465 inverters, 7 to 11 levels
     - the same
   * - Slice insertion delay, mean at the flops, slow / fast
     - 1.571 / 0.657 ns
     - 1.544 / 0.647 ns
   * - Slice skew at the flops, slow / fast
     - 0.152 / 0.059 ns
     - 0.148 / 0.064 ns
   * - ``vclk`` skew over both levels, slow / fast (flat)
     - 0.998 / 0.645 ns
     - 0.327 / 0.154 ns
   * - ``hclk`` tree, skew at the top's flops, mean insertion delay, slow
     - 9 buffers and 17 inverters, 0.018 ns, 0.591 ns
     - 28 buffers, 0.010 ns, 0.569 ns

.. list-table:: Hold cells at the top, by where their chain ends (``make hold-padding-top``, fast, the flow's mode, extracted wires)
   :header-rows: 1
   :widths: 46 27 27

   * - Class
     - Release 1.2
     - Release 1.3
   * - Join inputs, from the slices' ``rsp_data``
     - 849 cells
     - 1
   * - Refill unit and its staging SRAMs
     - 190
     - 138
   * - ``ms_rsp_data`` outputs
     - 147
     - 0
   * - Other
     - 26
     - 20
   * - All, inserted and resized
     - 1,212 in 800 chains (1,173 inserted, 39 resized)
     - 159 in 142 chains (76 inserted, 83 resized)
   * - Largest hold slack of a padded path
     - 0.822 ns; 719 chains over 0.20 ns
     - 0.196 ns; none over 0.20 ns

Release 1.2's class counts come from the report, which classes a chain by its worst path's end
and counts resized repair buffers too, so they differ a little from the hand count in the release
1.2 record (848, 162, 130 and 33 inserted cells).

.. list-table:: Top power on the workload run (``make power-split-top``)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - With the four slices
     - 102.71 mW
     - 102.28 mW
   * - The four slices
     - 75.01 mW
     - 75.08 mW
   * - Top's own logic
     - 27.71 mW
     - 27.20 mW
   * - SRAMs (2)
     - 7.69 mW
     - 7.68 mW
   * - Flops and the lockup latch
     - 9.06 mW
     - 9.05 mW
   * - Clock tree buffers and inverters
     - 2.79 mW
     - 2.94 mW
   * - Timing repair buffers
     - 2,758 cells, 5.44 mW
     - 2,789 cells, 5.60 mW
   * - Hold buffers (inserted)
     - 1,173 cells, 0.73 mW
     - 76 cells, 0.04 mW
   * - Delay cells (hold cells and resized repair buffers)
     - 864 cells, 0.62 mW
     - 122 cells, 0.14 mW
   * - Design repair buffers
     - 344 cells, 0.27 mW
     - 254 cells, 0.14 mW
   * - Port buffers
     - 669 cells, 0.60 mW
     - 668 cells, 0.68 mW

.. list-table:: Timing and drop
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice setup / hold, worst of both modes
     - +0.272 / +0.046 ns
     - +0.385 / +0.047 ns
   * - Top setup / hold, worst of both modes
     - +1.019 / +0.027 ns
     - +0.260 / +0.036 ns
   * - Flat ``func``: setup at slow / hold at fast
     - +1.043 / +0.030 ns
     - +0.833 / +0.071 ns
   * - Flat ``shift``: setup at slow / hold at fast
     - +3.287 / +0.098 ns (``scan_en`` held)
     - +3.389 / +0.052 ns (``scan_en`` timed)
   * - Top ``shift``: setup at slow / hold at fast
     - +3.650 / +0.095 ns (``scan_en`` held)
     - +3.162 / +0.036 ns
   * - ``ahb_hreadyout`` and ``ahb_hresp`` clock-to-output, slow
     - 1.151 and 1.147 ns
     - 1.154 and 1.110 ns
   * - Static drop, VDD and VSS over both levels
     - 0.300% and 0.281%
     - 0.303% and 0.261%
   * - Slice power
     - 18.75 mW
     - 18.77 mW

The top's setup slack falls from +1.019 to +0.260 ns. Its worst path is now the refill's drain bus
to slice 3, whose repeaters global route's repair left on ``inv_1`` and ``inv_2`` cells; in
release 1.2 that path kept +1.459 ns. Power recovery keeps the drivers of these long nets, so it
did not cause it, and the path was not traced further in this release. Every margin of the top is
kept, the two 8.0 ns output budgets included.

Worst paths at 129.9375 MHz
---------------------------

``make worst-paths`` reads the timing facts of each level's sign-off run and gives the worst setup
path of each class at 118.8 MHz, with the slack it would keep at 129.9375 MHz (1.75 times the
74.25 MHz pixel clock, a period of 7.6960 ns, 0.7215 ns shorter). It ran on signoff-full-10's
slice run and on record-top-13, whose top layout is signoff-full-10's. Only ``vclk`` moves: a path
within one ``vclk`` cycle, SRAM paths included, loses 0.7215 ns, a path under a fixed bound and
``hclk`` paths lose nothing, the top's ``vclk`` port paths lose it all because their outside
budgets are fixed in ns, and the slice's port paths keep their slack because its inside share is
fixed and the top's side loses it. The floor is the least slack that any other path into the same
end could keep. This is analysis only, at the slow corner in ``func``, and no timing run was made
at 7.6960 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 22 34 10 10 12

   * - Level
     - Class
     - Worst path at 118.8 MHz
     - 118.8 MHz
     - 129.9 MHz
     - Floor
   * - slice
     - port budget
     - ``wr_valid`` to a write-buffer gate enable
     - +0.385
     - +0.385
     - -0.336
   * - slice
     - SRAM read
     - ``u_sram_b1_h1`` ``A_DOUT[19]`` to ``bank_word[83]``
     - +1.051
     - +0.329
     - +0.329
   * - slice
     - SRAM address and write
     - ``entry_valid[7]`` to ``u_sram_b1_h0`` ``A_DIN[17]``
     - +0.876
     - +0.154
     - +0.154
   * - slice
     - register to register
     - ``entry_valid[7]`` to ``u_valid.valid_bits[503]``
     - +0.607
     - -0.114
     - -0.114
   * - top
     - port budget
     - ``ms_req_y[2]`` to ``u_distributor.req_row[14]``
     - +0.628
     - -0.093
     - -0.093
   * - top
     - SRAM read
     - staging macro 0 ``A_DOUT[62]`` to ``u_refill.wr_data[62]``
     - +0.896
     - +0.174
     - +0.174
   * - top
     - SRAM address and write
     - ``u_refill.drain_position[0]`` to staging macro 0 ``A_MEN``
     - +2.435
     - +1.713
     - +1.713
   * - top
     - slice to slice through the top
     - ``u_refill.wr_data[47]`` to ``u_slice3/wr_data[47]``
     - +0.260
     - -0.461
     - -0.461
   * - top
     - crossing
     - ``scan_lockup_0`` to ``u_rotator.ms_rsp_data[110]`` (8.0 ns bound)
     - +5.782
     - +5.782
     - +5.061
   * - top
     - reset
     - ``hrst_n`` to ``u_cdc.snapshot_slot_count[9]`` (recovery, ``hclk``)
     - +2.217
     - +2.217
     - +2.217
   * - top
     - register to register
     - ``u_distributor.req_slot`` to ``slot_count[31]``
     - +0.949
     - +0.227
     - +0.227

Three classes would fail at 129.9375 MHz, against none on release 1.2's runs:

* The refill's drain bus to slice 3 (-0.461 ns). It runs about 3 mm from the south-west drain
  registers, and release 1.3's repair left it on ``inv_1`` and ``inv_2`` repeaters driving 110 to
  320 fF each. The change it needs is repeaters sized for the wire, or a register stage half way
  along the bus, which adds a cycle to the drain and is an RTL change.
* The slice's write buffer into the valid array (-0.114 ns; release 1.2 +0.144 ns). Its change is
  the registered decode that the record of the sign-off at ``cf0ec06`` names, which sets the valid
  bit one edge later; the specification's refill-to-valid delay must then state it.
* The motion-search inputs into the distributor (-0.093 ns against the 3.4 ns outside). They need
  the input registers nearer the north pins, or their decode moved after the registers.

The slice's port floor (-0.336 ns) is hidden behind the fixed inside share: register paths into
the same write-buffer gate enables could miss by that much, so a timing run at 7.6960 ns must
confirm it before this class is counted on.

Runs of this release
--------------------

The trials ran in the working build on 4 threads, each from the top's placement (about 2 to 4
minutes), and were judged by ``signoff run --only slack,electrical,clocks,power,sdc,constrained,exceptions``
at both levels, ``make clock-tree-top``, ``make flat-timing`` and the hold padding report. Their
rows are in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Change and finding
     - Decided
   * - top-trial-1 (``1416346``)
     - Top tree with a 0.15 ns bound, power recovery at the top. Skew at the top's flops 0.164 ns,
       956 hold buffers, top's own power 27.52 mW, setup +0.399 ns, hold +0.040 ns, electrical
       passing.
     - The bound removes the late branch; the hold cells were read next.
   * - hold-probe-1 (no commit)
     - The flow's layer values against the extraction rules on the same layout. The join's hold
       cells read 0.10 ns, and the response outputs' 0.15 ns, better after extraction than at
       global route on the platform's values, and within 0.03 ns on the rules.
     - Estimates on the extraction rules.
   * - top-trial-2 (no commit)
     - Rules in every stage, hold repaired at global route only: 1,088 hold cells, the join's
       inputs still at +0.436 ns on average after extraction and +0.432 ns at global route.
     - The estimate was right; the repair padded past the margin.
   * - hold-probe-2 (no commit)
     - One hold repair at a 0.1 ns margin on the same global route: 815 cells, and
       ``u_join.join_data[1]``, which met the margin at +0.19 ns, padded to +0.36 ns. With only
       the ends that miss padded: 232 cells, ``join_data[1]`` left at +0.19 ns and
       ``join_data[143]`` padded from +0.08 to +0.13 ns.
     - Hold repair pads only misses (``ac18634``, ``1b9b381``).
   * - top-trial-3 (``1b9b381``)
     - 273 hold cells; 11 chains keep more than 0.20 ns, up to 0.296 ns, each one whole delay cell
       on a staging SRAM input.
     - A trim stage after routing.
   * - top-trial-4 (``4b70a10``)
     - The trim with a 0.1 ns margin left 10 chains over the bound; with 0.06 ns, rounds and
       removal, 2 response outputs at 0.213 ns, which the stage read at 0.145 ns against its
       older port reference.
     - The trim measures the reference's offset (``646e3c6``).
   * - top-trial-5 (no commit)
     - Rules in every stage, the clock tree included: the tree builder used buffers alone, the
       slice's insertion delay rose from 1.54 to 2.37 ns and the top's to 3.95 ns. Top's own power
       26.43 mW, but ``electrical`` failed: ``u_slice3/wr_data[39]`` 2.715 ns of slew against
       2.479 ns after power recovery, and ``scan_in[0]`` with no port buffer.
     - Rules from global route on; long nets keep their drivers; a scan input buffer
       (``c6b7d06``, ``e221920``).
   * - top-trial-6 (``e221920``)
     - Every partial check passing at both levels; 147 hold cells, the trim passing; top's own
       power 27.05 mW, setup +0.180 ns; skew 0.220 ns at the top's flops but 0.400 ns over both
       levels, the top's flops 0.2 ns after the slices' on average.
     - A tighter bound.
   * - top-trial-7 (``646e3c6``)
     - Bound 0.10 ns: skew 0.285 ns at the top's flops and 0.327 ns over both levels; 159 hold
       cells, every padded path at most 0.196 ns; top's own power 27.20 mW, setup +0.260 ns, hold
       +0.036 ns. The same layout as signoff-full-10.
     - Released.

The first attempt of ``make rebuild-release RELEASE=1.2`` (run rebuild-1.2-a) is described above.
Each self-test of the new and changed reports ran once on the trial builds and failed on each bad
input with its own finding: ``make clock-tree-selftest`` (a skew limit of 0.01 ns fails with
"vclk skew 0.148 ns at the flops, above 0.01 ns"), ``make flat-timing-selftest`` (a limit of
0.05 ns fails with "vclk skew 0.327 ns over both levels, above 0.05 ns"), ``make
hold-padding-selftest`` (ten cases) and ``make lockup-timing-selftest`` (three cases).

What was not run, and what stays open
-------------------------------------

* The top at ``--seed 2`` catches 22 of 30 mutants over all modules, below the bar of 26. Its
  eight survivors lie in write-buffer entries 7 to 11, which the top's traffic does not fill, and
  in two registers without a reset that no legal traffic shows (runs/mutants.rst). The default
  draws meet both bars.
* The slice's hold cells are not trimmed after routing: 55 of its 167 chains keep more than 0.20 ns of hold slack, up to 0.426 ns (``make
  hold-padding-slice`` on the trial build of top-trial-7, whose slice is signoff-full-10's). The 0.20 ns bound is a target
  of the top only.
* The top's share of the ``scan_en`` budget in ``shift`` (7.75 ns of wire to the slices' pins) is
  not checked by the sign-off command, because the slice's timing view has no setup arc on
  ``scan_en``. ``make scan-en-share`` (``scripts/scan_en_share.tcl``, in ``make signoff`` from
  ``f202467``) reads it on the routed top at slow: 7.490 ns at ``u_slice0``, 0.260 ns inside the
  share (run scan-en-1). Its self-test fails on a share of 1.0 ns, a missing SPEF and a ``scan_en``
  held by case analysis. It reads the wire's own delay, port to pin, while both levels refer their
  port delays to the mean clock arrival at their own flops, so its figure can be off by up to the
  skew over both levels (0.327 ns) either way. Flat timing in ``shift`` times the whole path
  (+3.389 ns). The flow's own mode keeps a setup exception from ``scan_en``, so its timing repair
  never shortens that wire; it was not rebuffered in this release.
* The sign-off command needs ``scan_en`` held at 0 for ``equiv`` and ``rtl``, which compare the
  routed netlists with scan-free references (the ``[[inserted]]`` entries). Every timing check
  needs nothing held: ``func`` holds ``scan_en`` at 0 by the project's choice, and ``constrained``
  passes because the inserted enable takes more than one value across the modes.
* The 27.75 ns outside that the slice gives ``scan_en`` in ``shift`` leaves 12.0 ns inside after
  the 0.25 ns uncertainty. An earlier text of the plan spoke of 10 ns inside, which does not follow
  from these figures; the constraints use 27.75 ns.
* ``make antenna-strict`` on signoff-full-10's top (run antenna-13, 21 minutes; its wires are
  signoff-full-11's): 0 markers in 31 rules, no gate over the limit of 200. The worst ratio is
  199.75, at the top (``rebuffer1746/A``, Metal4), and the worst inside every slice 199.23
  (``_16546_/B_N``, Metal4).
* Not run: the static drop with real bumps, glitch power and the kit's density rules.
