Strict antenna check of the top
===============================

The sign-off command's antenna check reads each slice of ``swc_top`` through its abstract, so a top
wire into a slice pin is judged only by the antenna areas that the abstract states. The kit's
antenna deck, run on the merged GDS, also passes a gate whose diode only a higher metal joins,
since it counts a diode anywhere on the net. ``make antenna-strict`` runs a stricter copy of that
deck on the top's final GDS, slices included, and fails on any antenna ratio over 220 (the limit is
200).

The check
---------

``scripts/antenna_strict.sh`` writes two copies of
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc`` into ``build/antenna/``
at run time. Neither is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Copy
     - What it changes in the kit's deck
     - Use
   * - ``strict.drc``
     - The sed of ``signoff help closing``, section ihp-sg13g2. A diode counts on a layer only if
       the net up to that layer reaches it, and every gate is held to the limit without a diode.
     - The verdict
   * - ``survey.drc``
     - The strict copy, with the selection of rules Ant.b and Ant.d lowered to half of each limit
       (``ANTENNA_SURVEY=0.5``)
     - Reporting only, for the margin below the limit

The script fails if the sed does not change exactly the four expected lines, if klayout stops or
logs an error, or if a report is missing. ``scripts/antenna_strict_report.py`` then reads each
report. It fails on an unreadable report, on one that lacks any of the deck's 31 rules, on a
marker without a ratio, and on a ratio over 1.1 times its rule's limit (220 for the metal rules, 22
for the via rules). It keeps the worst ratio of each gate and names the gate's input and net from
the routed DEF: a standard cell's gate is traced through poly, contact and Metal1 to its pin label
in the cells' GDS, and a gate inside a slice is looked up in the slice's DEF and carried out to
the top net at the slice pin.

Run
---

The first run of the strict copy alone, on a copy of the GDS, was followed by the make target,
which ran both copies side by side. Both read ``build/swc_top/flow/results/6_final.gds``
(sha256 ``94b9bef04548ee92``, DEF ``d29e1461eeb95104``) with KLayout 0.30.8. ::

    make antenna-strict

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Threads
     - Time
     - Strict markers
   * - Strict copy alone
     - 4
     - 32 min 41 s
     - 0
   * - ``make antenna-strict``, both copies
     - 2 and 2
     - 38 min 39 s
     - 0

The deck is mostly single-threaded (77 minutes of CPU for the two copies), so the second copy
costs little time. After that run the reader was changed to trace gates to their pins and to group
the gates of one input, and it read the same two reports again. The figures below come from that
reading, which takes 15 s. The strict copy written by
the target is byte for byte the one of the first run.

Results
-------

The strict copy finds no gate over the limit, so the top passes::

    antenna-strict: /var/cache/swc/build/antenna/strict.lyrdb: 0 markers in 0 of 31 rules
    antenna-strict: PASS: no gate over 1.1 times the limit, 0 tolerated between the limit and that

The reporting-only copy lists 1,831 gates (835 cell inputs) at half of a limit or more. The worst
is 199.89, and none lies between 200 and 220. The worst via ratio is 10.4 against a limit of 20.

.. list-table::
   :header-rows: 1
   :widths: 10 16 34 40

   * - Ratio
     - Rule
     - Input
     - Net
   * - 199.89
     - Ant.b_Metal4
     - ``_05328_/B1`` (a22oi_1)
     - ``net2140``, inside the top
   * - 197.02
     - Ant.b_Metal3
     - ``hold5363/A`` (dlygate4sd3_1)
     - ``_00461_``, from ``u_slice3`` pin ``rsp_data[43]``
   * - 196.96
     - Ant.b_TopMetal1
     - ``input516/A`` (buf_1)
     - ``ahb_hwdata[2]``, a top port
   * - 196.61
     - Ant.b_TopMetal1
     - ``hold6276/A`` (buf_1)
     - ``u_join.stage_generation[2]``
   * - 196.36
     - Ant.b_TopMetal1
     - ``rebuffer4455/A`` (inv_4)
     - ``net4454``
   * - 195.85
     - Ant.b_Metal4
     - ``u_sram_b0_h1.u_macro/A_MEN`` in every slice
     - ``net6122``, inside the slice
   * - 195.43
     - Ant.b_Metal5
     - ``hold6008/A`` and 12 other hold cells
     - ``_00114_`` and others, from slice outputs

Of the 837 top nets at a slice pin, the survey lists 550 gates. The worst is ``hold5363/A``. Its
diode ``ANTENNA_18`` lies about 104 um away and joins the gate's 104 um Metal3 wire only through
Metal4, which is the case that the kit's deck does not see. The strict copy counts that Metal3 with
no diode and gets 197.02. The thirteen nets at 195.43 are all slice outputs (``rsp_data``) into
hold cells, and share one pattern: the gate's side of the net ends in a Metal5 wire that a short
TopMetal1 jumper separates from the diode's side. That so many ratios stop just under 200 suggests
that the router's antenna repair placed those diodes and jumpers against that limit.

The global routing log of the top states that the slice abstract gives antenna areas for every
slice pin, so ``flow/swc_top/antennas.tcl`` added no diode::

    Slice pins with antenna areas in the abstract: 952; diodes added for the others: 0

The 318 diodes of the top all come from the router's repair. No flow change is needed.

Bad input
---------

``make antenna-strict-selftest`` draws small cases with ``tests/cases/antenna/generate.py`` and
runs the same script on them in 20 s. The bad layout holds a gate in a cell of its own, like a
slice input, with a 300 um Metal2 top wire and a diode joined only through Metal3. The kit's deck,
run on it unchanged, marks only the gate at 210.72 that has no diode at all, and passes the gate at
300.72. The strict copy fails it::

    antenna-strict:      300.72     200  Ant.b_Metal2     antenna_cases  (101.00, 0.50)         u_block/u_input/A (case_gate) net data_in, top net block_wire
    antenna-strict:      210.72     200  Ant.b_Metal2     antenna_cases  (21.00, 0.50)          u_tolerated/A (case_gate) net tolerated_wire
    antenna-strict: FAIL: 1 gates over 1.1 times the limit, 0 markers without a ratio, 1 tolerated

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Input
     - Result
   * - ``good``
     - Diode on Metal1, ratios of 210 and 150 without one
     - Exit 0, 210.72 tolerated
   * - ``good_listing``
     - The same run
     - 150.72 listed by the survey, traced to pin A and not to the nearer pin B
   * - ``late_diode``
     - The bad layout
     - Exit 1, 300.72 on ``block_wire``
   * - ``changed_kit``
     - A copy of the kit's deck in which the sed finds no match
     - Exit 1
   * - ``wrong_top``
     - A top cell that the GDS lacks
     - Exit 1, klayout stopped
   * - ``cut_report``
     - A report cut after 3,000 bytes
     - Exit 1, unreadable
   * - ``unfinished_report``
     - A report without rule Ant.i
     - Exit 1, deck did not finish

Writing the target showed one more failure that a check must catch. Given a relative report path,
the deck resolves it from the layout's folder, cannot write the report, and still exits with status
0. The script passes absolute paths, fails on any ``ERROR`` line of klayout, and fails when a
report is missing.

What was not checked
--------------------

No gate lay between 200 and 220, so the tolerance was seen only on the test case. The margin of
1.1 times the limit is also applied to the via rules (22 against 20). The rules Ant.a, Ant.c and
Ant.g to Ant.i give no ratio, so any marker of theirs fails the check. The deck takes any
contacted diffusion over 0.16 um² as a diode, as the kit's deck does, so a driver's drain counts as
well as an antenna cell.

A gate in an SRAM or another macro without a cell layout is named by the nearest input pin of its
LEF, marked "(nearest)". A rotated cell is not named, and at most 5,000 gates are looked up. Each
gate polygon is a marker of its own, so the n and p gates of one input appear twice in the report.
The listing groups them by the traced input. The target takes over half an hour, so it stays out
of CI. The self-test is quick enough for CI, but it is not part of it.
