Release 1.0
===========

Release 1.0 is commit ``8eff78a``. A clean clone of it, with its build folder linked to the
folder that the clean sign-off of ``cf0ec06`` (signoff-full-3) had built from empty, ran in
this order:

#. ``make signoff SIGNOFF_ARGS=--record`` (run signoff-full-4, 73 minutes, 4 threads),
#. ``make release`` (run release-1, 71 minutes, 4 threads), after it,
#. ``make handoff handoff-check`` (4 minutes) and ``make model`` (15 minutes), beside the
   sign-off,
#. ``make antenna-strict`` (40 minutes), ``make macro-paths``, ``make north-pins-check`` and
   ``make pictures``, beside the sign-off.

A stage of the flow is redone when the content of its inputs changes. No RTL, constraint,
synthesis or layout input has changed since ``cf0ec06``, so make found every stage's recorded
inputs unchanged and rebuilt no layout: the layouts signed off here are those that signoff-full-3
built from RTL in an empty folder. The slice's timing views were written again by ``make
slice-views`` as part of ``make signoff``.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS swc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels and the project's own checks ran; read the verdicts above

``make release``, each level in its own folder (``build/release/LEVEL``)::

    SIGNOFF PASS swc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swc_top: 31 passed; not applicable: frozen, rebuilt, faults
    release: swc_slice exit status 0
    release: swc_top exit status 0

Both reports state ``release: true`` and nothing left unrun. At a release the ``record`` check
compared the figures with ``runs/signoff.csv`` and passed at both levels (19 and 20 figures), the
mutant bars counted each design's own bench alone (slice 30 of 30 and 19 of 20, top 27 of 30 and
18 of 20), and the top's ``levels`` check read the slice's release run. DRC left out the kit's
extra rules, as a release of over 10,000 cells does. Excerpt of the top's release run::

    PASS  slack        48 of 48 items passed, 749 s
    PASS  gatesim      24 of 24 items passed, 1909 s
    PASS  ir           2 of 2 items passed, 2011 s
    PASS  lvs          11 of 11 items passed, 2477 s
    PASS  mutants      2 of 2 items passed, 2596 s
    PASS  drc          3 of 3 items passed, 3483 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

The figures that ``--record`` wrote to ``runs/signoff.csv`` equal those committed from the runs
at ``e70bd36``, so the file is unchanged.

Own checks of signoff-full-4, all passed:

* Flat timing of both levels, slices by their netlists and SPEF: setup +0.948 ns (slow,
  ``func``), hold +0.057 ns (fast, ``func``); worst paths across a slice edge +2.090 ns setup
  and +0.301 ns hold. ``vclk`` insertion delay 3.455 to 3.897 ns over 11,692 registers at slow
  (skew 0.441 ns) and 1.478 to 1.689 ns at fast (0.211 ns).
* Static drop split (``make check-ir``), limits 2% slice, 1% top, 3% together: ``VDD`` 0.090%,
  0.189% and 0.279%; ``VSS`` 0.066%, 0.164% and 0.229%.
* Scan shift: both slice chains (1,256 and 1,257 flops) and the top's ten chains (869, 869 and
  the slices' eight) on the final netlists, 0 mismatches and 0 unknown bits.
* Floorplan checks: 7 of 7 at the slice, 11 of 11 at the top, the keep-out empty and blocked
  among them.

Figures
-------

From the sign-off reports of signoff-full-4 (``build/signoff/LEVEL/report.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``swc_slice``
     - ``swc_top``
   * - Worst setup slack, both modes, three corners
     - +0.209 ns (slow, ``func``)
     - +0.715 ns (slow, ``func``), slices as views
   * - Worst hold slack
     - +0.036 ns (fast, ``func``)
     - +0.096 ns (fast)
   * - Throughput and latency (bench ``workload`` and ``latency``)
     - 469 response cycles per 485-cycle macroblock
     - 469, latency 8 ``vclk`` edges
   * - Power on the workload run
     - 25.06 mW
     - 127.9 mW, each slice counted at 25.06 mW
   * - Static drop, worst rail
     - 0.090%
     - 0.189%
   * - Synthesized cells
     - 12,149 (10,910 logic)
     - 4,649
   * - Die area (goal)
     - 1,231,125 um² (at most 1,245,000)
     - 8,326,198 um² (at most 8,410,000)
   * - Mutants, all modules and control logic, own bench
     - 30 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass (slices and SRAMs as black boxes)

Against the clean sign-off of ``61dbcd0`` (signoff-full-2):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff-full-2, ``61dbcd0``
     - release 1.0, ``8eff78a``
     - Why it moved
   * - Setup, hold: slice
     - +0.209, +0.036 ns
     - +0.209, +0.036 ns
     - same layout
   * - Setup, hold: top
     - +0.715, +0.096 ns
     - +0.715, +0.096 ns
     - same layout
   * - Flat setup, hold
     - +0.948, +0.057 ns
     - +0.948, +0.057 ns
     - same layout
   * - Power: slice, top
     - 21.8 mW, 114.7 mW
     - 25.06 mW, 127.9 mW
     - the slice's activity now comes from the slice testbench's ``workload`` run, a
       full-rate refill with a read in every free cycle, in place of one slice inside the
       top's run
   * - Static drop ``VDD``: slice, together
     - 0.077%, 0.267%
     - 0.090%, 0.279%
     - the slice's higher workload power
   * - Slice mutants by its own bench
     - 22 of 30, 16 of 20 (the top's testbench)
     - 30 of 30, 19 of 20 (the slice testbench)
     - the slice testbench became the slice's design bench
   * - Die area goals
     - not a limit
     - pass at both levels
     - the frozen outline joined both limits files
   * - Top abstract
     - obstructs the keep-out
     - keep-out open
     - the views session cuts it out (``8eff78a``)

Hand-off views and models
-------------------------

``make handoff`` wrote the 20 views and ``manifest.csv`` into ``build/handoff``, each row naming
commit ``8eff78a``, a clean tree and a current build. ``make handoff-check`` read them::

    handoff-check: 21 passed, 0 failed

What was read: the LEF abstracts and the Liberty views at slow, typical and fast into OpenROAD's
database and timer (pins of LEF and Liberty equal); each netlist with its SPEF and the SDC of
each mode in the timer, ``func`` at slow and ``shift`` at fast (slice setup +0.208 ns, hold
+0.047 ns in ``shift``; top +0.715 ns and +0.097 ns, within 1 ps of the sign-off); each GDS in
KLayout, its top cell and box equal to the LEF size. The top's abstract passed the new keep-out
read: x 1,596.48 to 2,053.44 um, y 0 to 456.48 um clear of obstructions, all seven routing layers
obstructed around it. The same read failed on the abstract of the earlier build (Metal1 from
(0, 0) to (3,649.92, 2,281.20) overlaps the keep-out), which shows that the check can fail. Not
read: the typical corner in the timer, the fast ``func`` and slow ``shift`` cases, and the
Liberty views against a flat timing of their own netlists.

``make model``: all 21 protocol checks gave their expected result (15 minutes).

``make macro-paths`` on the slice's sign-off of signoff-full-4 wrote ``doc/macro_paths.rst``
unchanged: worst read path +1.141 ns at ``u_sram_b0_h1``, worst input path +0.959 ns into the
data pins of ``u_sram_b1_h0``. ``make north-pins-check``: the committed table matches the top's
final DEF (530 north-edge pins). ``make pictures`` drew both layouts of this build and left the
committed pictures unchanged.

Strict antenna deck on this build
---------------------------------

The earlier strict antenna record read the top GDS of another build with the same flow inputs,
whose bytes differ from this one (sha256 ``94b9bef04548ee92`` there, ``5b885acb2aef5bf5``
here). ``make antenna-strict`` on this build's GDS gave the same result: 0 markers, worst ratio
199.89 (``_05328_/B1``, Metal4), worst net from a slice pin 197.02 (``hold5363/A``, net
``_00461_`` from ``u_slice3`` ``rsp_data[43]``), the same 20 worst gates and ratios as that
record.

After the release: the top's reset run at ``887073a``
-----------------------------------------------------

The top's release draw had two survivors in control logic that no earlier record named
(mutants record, section The release draw at the top). Reading them showed a reachable defect
of the same register that the bench did not test: a write slot held through ``vrst_n`` would be
counted in ``SLOT_COUNT`` after the release. Commit ``887073a`` adds to the top's reset run a
sweep of ``vrst_n`` over 24 offsets into reads with refill, each followed by a read of both
counters. It fails on a copy of the RTL whose ``plan_slot`` holds in reset and passes on the
RTL. The drawn mutant itself, which takes the reset off and so clears the register at the first
edge inside a reset, stays a survivor and is named as unreachable.

Only the bench changed, so a clean clone of ``887073a``, with the same build folder, ran:

* ``signoff run signoff/swc_top.toml --only lock,design,bench,coverage,mutants`` (10 minutes):
  bench 16 of 16, coverage 100% and 100%, mutants 27 of 30 and 18 of 20 with the same five
  survivors.
* ``make signoff SIGNOFF_ARGS=--record`` (run signoff-full-5, 71 minutes)::

      SIGNOFF PASS swc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      signoff: both levels and the project's own checks ran; read the verdicts above

  with the same slack, power, drop, mutant and coverage figures as signoff-full-4 and the own
  checks passed again (flat timing +0.948 and +0.057 ns, drop ``VDD`` 0.279% together, scan
  shift 0 mismatches, floorplan 7 of 7 and 11 of 11). ``runs/signoff.csv`` came out unchanged.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of ``887073a`` in 20 minutes.
``signoff run --release``, ``make handoff`` and ``make model`` were not repeated at
``887073a``. The layouts, views and constraints are those of ``8eff78a``; only the top's bench,
which the slice also runs as an extra bench, differs.

Not run
-------

* The kit's extra DRC rules (left out above 10,000 cells, as the sign-off command does at a
  release) and density, at both levels.
* A static drop with a real bump map or the chip grid: every top-layer pin is an ideal source.
* The top's own bench at ``--seed 2``, which caught 21 of 30 at ``e70bd36`` (below the bar of
  26; a release judges the default draw). It was not run again after ``887073a``.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of ``8eff78a`` in 20 minutes,
beside the release run.
