Release 1.2
===========

Release 1.2 is commit ``5e379c8``: release 1.1 respun for lower power, with clock gates on the
slice's valid array and order bits, power recovery in the slice's flow and a setup exception from
``scan_en`` in the flow's own timing mode (the plan, section Release 1.2 (power recovery)). A
clean clone of ``5e379c8``, with its build folder linked to an empty folder, ran in this order on
4 threads:

#. ``make signoff SIGNOFF_ARGS=--record`` (run signoff-full-8, 40 minutes). It synthesized both
   levels, built them to GDS, signed off ``swc_slice`` and ``swc_top`` in turn and ran the
   project's own checks.
#. ``make release`` (run release-3, 30 minutes), the release bars of both levels,
   each in a folder of its own.
#. ``make handoff handoff-check``, the views of release 1.2 and their read-back.

Beside these, in the same clone: ``make model`` (21 protocol checks, passed), ``make
power-split-slice power-split-top``, ``make clock-tree-slice clock-tree-top``, ``make
macro-paths``, ``make north-pins-check``, ``make pictures`` and ``make antenna-strict``. CI
(``.ci/run``, which runs ``make ci``) passed on a clean clone of ``5e379c8`` with an empty HOME in
13 minutes. The commits after ``5e379c8`` change documents and run records only.

The same three steps ran again on a clean clone of ``a49717b``, a later commit with documents
and run records only, to show that the final tree signs off as well: ``make signoff`` (run
signoff-full-9, 44 minutes, without ``--record``, so that its ``record`` checks compared 19 and
20 figures with those of signoff-full-8 and passed), ``make release`` (run release-4, 47 minutes)
and ``make handoff handoff-check``. Both levels gave SIGNOFF PASS in both runs (30 and 31 passed
in each), every own check passed, every sign-off figure equalled signoff-full-8's, and the
hand-off read back 23 of 23 with a clean manifest and the same clock-to-output. CI passed on that
clone too, in 14 minutes.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS swc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and the project's own checks ran; read the verdicts above

Both power goals passed in ``goals``: the slice takes 18.75 mW against at most 21.0 mW, and the
top with its four slices 102.71 mW against at most 111.0 mW. Every own check passed:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Own check
     - Result
   * - Scan shift, every chain
     - 10 chains, slice 1,256 and 1,257 flops, top 872 and 872 flops with one lockup latch,
       0 mismatches
   * - Flat timing, slow ``func`` setup / hold
     - +1.043 / +0.085 ns
   * - Flat timing, fast ``func`` setup / hold
     - +1.452 / +0.030 ns
   * - Flat timing, ``shift``, slow setup / fast hold
     - +3.287 / +0.098 ns
   * - Static drop, VDD slice + top
     - 0.080% + 0.221% = 0.300%
   * - Static drop, VSS slice + top
     - 0.076% + 0.205% = 0.281%
   * - Floorplan and chain checks
     - slice 7 of 7 (utilization 52.1%), top 12 of 12 (response flops 54.5 and 47.2 um from
       their pins)

``make release`` passed the release bars of both levels with nothing open or unrun (both reports
state ``release: true``)::

    PASS  mutants      2 of 2 items passed, 322 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS swc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1459 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` checks compared 19 and 20 figures with those that signoff-full-8 recorded. The
mutant bars counted each level's own bench alone: the slice 29 of 30 and 19 of 20, the top 28 of
30 and 19 of 20 (runs/mutants.rst, section Release 1.2).

``make antenna-strict`` ran the kit's antenna deck in its stricter form on the merged top GDS in
16 minutes. It found 0 markers in 31 rules and no gate over the limit of 200. The worst ratio is
199.65, on a gate inside every slice (``_16536_``, Metal4), and the worst at the top 199.29, at a
staging SRAM's data pin.

Baseline
--------

The baseline is release 1.1 built from RTL, commit ``36632bf``, in which ECO 1's changes stand in
the sources and the two levels are built by the same flow as release 1.1's. A whole ``make
signoff`` of it (run signoff-base-12) gave SIGNOFF FAIL at ``swc_slice`` on ``goals`` alone
(25.06 mW against the new goal of 21.0 mW) and at ``swc_top`` on ``goals`` (128.10 mW) and
``levels``, with the own checks passing. The logs of that run were on a machine that is no longer
there, so the baseline was built again from ``36632bf`` for the figures below (run baseline-2:
``make final-slice slice-views final-top``, then ``signoff run --only power`` and ``--only
slack`` at both levels, ``make power-split-slice power-split-top`` and ``make clock-tree-slice
clock-tree-top``). Its power and slack figures equal those of signoff-base-12. The power split of
the baseline's top was read from the split's table: its check of the sum against the report
failed, as it must, because a top run with ``--only power`` counts the slices at 0 mW and the
split adds their own runs.

Before and after
----------------

Release 1.1 is the baseline above, release 1.2 is signoff-full-8. Power is on the workload run at
the typical corner, by ``make power-split-slice power-split-top``. Slack is the worst of both
modes.

.. list-table:: Slice
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power
     - 25.06 mW
     - 18.75 mW
   * - SRAMs (4)
     - 10.59 mW
     - 10.59 mW
   * - Flops (2,513)
     - 9.54 mW
     - 4.73 mW
   * - of which the valid bits (1,024)
     - 4.61 mW
     - 0.12 mW
   * - of which the order bits (66)
     - 0.33 mW
     - 0.10 mW
   * - Clock tree buffers and inverters
     - 3.09 mW (515 buffers)
     - 1.56 mW (102 buffers, 465 inverters)
   * - Clock gates
     - 0.02 mW (12)
     - 0.09 mW (45)
   * - Other gates, hold cells included
     - 1.81 mW
     - 1.78 mW
   * - Flops behind a clock gate
     - 888 of 2,513
     - 1,978 of 2,513
   * - Tree sinks clocked at every edge (flops and SRAMs)
     - 1,629
     - 539
   * - Insertion delay, mean at the flops, slow / fast
     - 2.115 / 0.871 ns
     - 1.571 / 0.657 ns
   * - Skew at the flops, slow / fast
     - 0.156 / 0.068 ns
     - 0.152 / 0.059 ns
   * - Setup slack, slow / fast
     - +0.209 / +1.259 ns
     - +0.272 / +1.313 ns
   * - Hold slack, slow / fast
     - +0.171 / +0.036 ns
     - +0.247 / +0.046 ns
   * - Synthesized cells
     - 12,149
     - 12,292
   * - Hold buffers
     - 244
     - 243
   * - Utilization at the start of placement
     - 51.9% (signoff-full-6)
     - 52.1%

.. list-table:: Top
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power with the four slices
     - 128.10 mW (127.96 mW in release 1.1's sign-off)
     - 102.71 mW
   * - The four slices
     - 100.23 mW
     - 75.01 mW
   * - Top's own logic
     - 27.87 mW
     - 27.71 mW
   * - SRAMs (2)
     - 7.68 mW
     - 7.69 mW
   * - Flops and the lockup latch (1,745)
     - 8.95 mW
     - 9.06 mW
   * - Clock tree buffers and inverters
     - 3.14 mW
     - 2.79 mW
   * - Timing repair buffers
     - 2,827 cells, 5.38 mW
     - 2,758 cells, 5.44 mW
   * - Hold buffers
     - 1,003 cells, 0.62 mW
     - 1,173 cells, 0.73 mW
   * - ``vclk`` tree
     - 372 buffers
     - 156 buffers, 214 inverters
   * - ``hclk`` tree
     - 24 buffers
     - 9 buffers, 17 inverters
   * - Flops behind a clock gate
     - 1,226 of 1,640 ``vclk``, 78 of 104 ``hclk``
     - the same
   * - ``vclk`` insertion delay, mean at the top's flops, slow
     - 3.828 ns
     - 3.185 ns
   * - ``vclk`` skew at the top's flops, slow
     - 0.385 ns
     - 0.976 ns
   * - Setup slack, slow / fast
     - +0.299 / +1.449 ns
     - +1.019 / +1.480 ns
   * - Hold slack, slow / fast
     - +0.326 / +0.099 ns
     - +0.142 / +0.027 ns
   * - Synthesized cells
     - 4,676
     - 4,676
   * - Static drop, VDD and VSS, top (slice + top)
     - 0.189% and 0.164% (0.279% and 0.229%), release 1.1's sign-off
     - 0.221% and 0.205% (0.300% and 0.281%)
   * - ``ahb_hreadyout`` and ``ahb_hresp`` clock-to-output, slow
     - 1.704 and 1.418 ns (release 1.1 record)
     - 1.151 and 1.147 ns

The slice's gain is where the plan put it: the valid bits fall by 4.49 mW, and the tree, which
drove 1,629 sinks at every edge and now 539, by 1.53 mW. The tree builder now uses inverters as
well as buffers. From power-probe-2 (19.11 mW, gates alone) to power-probe-3 (18.91 mW) the
slice gained 0.20 mW from the power recovery and the flow's ``scan_en`` exception together,
which were not measured apart on the workload. On the flow's default activity the recovery alone
took the slice from 24.4 to 24.3 mW (commit ``8ea2f13``).

The top's own logic fell by 0.16 mW only. Its tree got shorter, because it is balanced to the
slices' new pin latency, and its clock power fell by 0.35 mW. Its hold buffers rose from 1,003 to
1,173 and their power by 0.11 mW, and the timing repair kept its cells. The skew at the top's
flops rose because eleven flops that sample the slices' buffer flags (``u_refill.free_seen``,
``u_refill.empty_seen``, ``u_distributor.req_slot``) are clocked 3.93 to 3.97 ns after the pin,
against at most 3.4 ns for the other 1,629. The final netlist shows why: their branch passes
20 levels like the others, but through ``sg13g2_buf_1`` and ``sg13g2_buf_2`` at levels 4 to 6
(``clkbuf_4_1_0_vclk_spine``, ``clkbuf_5_2_0_vclk_spine``, ``clkbuf_6_2_0_vclk_spine``), where
the branch of ``u_refill.wr_data`` has ``buf_16``, ``buf_2`` and ``buf_8``. The tree builder sized
that branch so. Sign-off's clock and slack checks pass with it, and it was left as it is. The static drop at the top rose with the earlier, denser switching
of the top's tree, and stays well within its 1% share.

Hand-off
--------

``make handoff`` wrote 22 views of release 1.2 and the manifest, and ``make handoff-check`` read
all 23 files and timed each level at the slow, typical and fast corners in both modes, in 54 s.
The first hand-off ran after ``make macro-paths``, ``make pictures`` and the ``--record`` run had
rewritten four committed files in the clone, so its manifest said ``dirty (4 paths changed)``.
Those files were restored to ``5e379c8`` and both targets were run again. The views came out
the same, the manifest says ``clean``, and the read-back gave the same figures::

    handoff-check: release 1.2, 23 passed, 0 failed, 12 timing sessions, 56 s

.. list-table:: Clock-to-output of the response outputs in ``func``, from the ``hclk`` pin, with the hand-off SPEF
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``ahb_hreadyout`` max (slack)
     - ``ahb_hreadyout`` min (hold slack)
     - ``ahb_hresp`` max (slack)
     - ``ahb_hresp`` min (hold slack)
   * - slow
     - 1.151 (+1.157)
     - 1.039 (+0.439)
     - 1.147 (+1.161)
     - 1.035 (+0.435)
   * - typ
     - 0.715 (+1.363)
     - 0.643 (+0.251)
     - 0.713 (+1.365)
     - 0.638 (+0.246)
   * - fast
     - 0.467 (+1.480)
     - 0.421 (+0.147)
     - 0.463 (+1.484)
     - 0.417 (+0.144)

The two outputs are 0.55 and 0.27 ns faster at the slow corner than in release 1.1 (1.704 and
1.418 ns, from the ECO round's layout). Part of it is the ``hclk`` tree, whose mean insertion
delay at the flops is 0.13 ns shorter than in the baseline; the rest was not traced. The setup
slack is against the 8.0 ns budget, which counts from the mean ``hclk`` arrival at the top's
registers.

Hold cells at the top
---------------------

The final netlists of both tops were read by a short script outside the repository, which
follows each chain of hold buffers (instances ``hold*``) from its head to the cells it drives.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Hold buffers, by where their chain ends
     - Release 1.1 (baseline-2)
     - Release 1.2
   * - Join inputs (``u_join``), from the slices' ``rsp_data``
     - 843
     - 848
   * - Refill unit and its staging SRAMs (``u_refill``)
     - 137
     - 162
   * - ``ms_rsp_data`` outputs: rotator to output buffer, output buffer to pin
     - 0
     - 44 and 86
   * - Other (input buffers, repair buffers, distributor)
     - 23
     - 33
   * - All, in chains
     - 1,003 in 596
     - 1,173 in 769

The join's share is that of release 1.1, whose cause the plan gives (section Flow changes). The
130 cells on the ``ms_rsp_data`` outputs are new. Those outputs are timed against the mean
``vclk`` arrival at the top's registers with a minimum output delay of 0, and the top's tree now
starts 0.64 ns earlier; why the rotator's flops now reach their pins too early at the fast corner
was not traced, so no fix was made.

Other runs of this release
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it decided
   * - power-probe-1
     - Valid array gates alone on the placed and routed slice: 19.09 mW, valid bits 0.12 mW.
   * - power-probe-2
     - Order bit gate added: 19.11 mW with a rebuilt tree of 1.80 mW.
   * - power-probe-3
     - Power recovery with the port cells kept and a repair of slew and load after it: 18.91
       mW, setup +0.236 ns, hold +0.033 ns, electrical pass.
   * - top recovery trials
     - Three tops with power recovery (commits ``95e4ff6`` and ``b009808``), each with one driver
       over its 300 fF limit on a long channel net: 304.9 fF without a margin, 303.8 fF with a
       10% capacitance margin and 312.1 fF with 15%. Recovery at the top was dropped.
   * - power-probe-5
     - Slice with a 15% capacitance margin: 18.91 mW, setup +0.236 ns, hold +0.033 ns,
       electrical pass.
   * - join-trial
     - The join's clock gate three levels nearer the root: 1,784 hold cells at the top against
       about 1,000, taken back.
   * - signoff-full-7
     - A first clean ``make signoff`` of release 1.2 at ``df70c20``, which differs from
       ``5e379c8`` only in the self-tests' make recipes. SIGNOFF PASS at both levels with the
       same figures as signoff-full-8. Its release and hand-off runs were cut off when the
       machine was stopped, and its logs are gone.
   * - mutants-s2-slice-12, mutants-s2-top-12
     - ``--seed 2`` at both levels on ``5e379c8`` (runs/mutants.rst, section Release 1.2).

The probe figures come from the flow's own power report and the sign-off command's ``--only``
runs on working builds. Their logs were on the stopped machine.

What was not run
----------------

* The kit's extra DRC rules and density, at either level, as the sign-off command leaves them out
  above 10,000 cells.
* A static drop with real bumps or pads: every top-layer pin shape is an ideal source.
* Glitch power: the activity comes from a simulation without cell delays.
* Power recovery at the top (tried, section Other runs), and a fix of the top's hold cells.
* ``make rebuild-release`` of releases 1.0 and 1.1 was not run for this release.
* The late top flops named above were not mended; their branch was only read.
