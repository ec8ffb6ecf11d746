Mutants at both levels
======================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the
benches must catch 26 and 14 of them. Before this work the top's benches caught 25 and 18 and the
slice's 22 and 16, so both levels missed the bar over all modules. The runs below used
``signoff run --only design,bench,coverage,mutants`` with the default draw.

Top
---

Two survivors of the top's draw were answered with checks taken from the specification:

* ``REPLAY_COUNT`` bit 31 inverted. The ``regs`` run now holds a lone read back twice and checks
  that ``REPLAY_COUNT`` grows by the rounds that its delay shows (3, then 7)::

      REPLAY_COUNT went from 0x000000b4 to 0x800000b7, expected 3 reissues of a lone read

* The first stage of the ``ENABLE`` synchronizer never reset, which lets the first request in
  one edge early. Every ``vrst_n`` release with ``ENABLE`` steady must now take the first
  request and beat at edge 7, as the specification states in section Resets::

      first request taken at edge 6 after vrst_n release, expected 7

The new ``heldunaligned`` cases (a held read whose word waits while unaligned reads keep its macro
busy, also run at the end of ``hold``) answer the protocol models' counterexample and catch a
one-cycle held-read request in a copy of the RTL, but no drawn mutant.

Three survivors remain, none reachable by legal traffic through the top: ``written[7]`` stuck at
1 in slice 1 (entry 7 is never loaded, and the extra credit only shifts a counter that wraps
unseen), bit 3 of the entry-5 age compare (equivalent, since the age stops at 32), and
``over_threshold`` stuck at 0 (the age rule always fires first at the rates the top sends).

Slice
-----

The slice's survivors sat in the write buffer's entries 5 to 12, its ordering, age counting and
age-limit request, which the top's traffic never reaches, because it grants slots before a buffer
holds more than about six entries. A slice testbench of its own (``swc_slice_tb``, an extra bench
of the slice's sign-off) drives one slice as a legal top that may hold a slot back, and fills all
twelve entries. It caught eleven mutants first, all ten listed survivors but ``ok_e2``.

``ok_e2`` never reset remains. It reloads from the cleared input registers at the first edge in
reset, so no port shows it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Top, all modules
     - 25 of 30
     - 27 of 30
   * - Top, control logic
     - 18 of 20
     - 18 of 20
   * - Slice, all modules
     - 22 of 30
     - 30 of 30
   * - Slice, control logic
     - 16 of 20
     - 19 of 20
   * - Slice line and branch coverage
     - passed
     - 203 of 203 lines, 61 of 61 branches
   * - Bench wall time in the simulator, all runs
     - about 5 s (top)
     - about 8 s (top), 0.3 s (slice)

At a release only a design's own bench counts. By ``swc_tb`` alone the slice still catches 22 of
30 (73.3%) and 16 of 20, below the bar, so the slice's release needs the slice testbench as its
own bench or more top-level runs. With ``--seed 2`` the slice testbench alone caught 27 of 30 and
20 of 20 before its last change, and that draw was not run again after it.
