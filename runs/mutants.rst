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

The slice testbench as the slice's bench
----------------------------------------

The slice testbench is now the bench of ``designs/swc_slice.json``, and the top's testbench
``swc_tb`` runs as an extra bench of the slice's sign-off. A release of the slice is therefore
judged by ``swc_slice_tb`` alone. Two runs were added to it. ``workload`` drives one slice as the
top does under a full-rate refill, with an aligned read in every cycle that has no slot and a
column of 64 entries in each 485-cycle macroblock, and its activity gives the slice's power.
``reset`` with ``+test_mode=1`` repeats the reset run with ``test_mode`` held at 1 and offers an
entry together with each release of ``rst_n``, which must be taken at the next edge because the
reset then comes straight from the pin.

The figures of the design bench alone come from a copy of ``signoff/swc_slice.toml`` without the
extra bench, as a release reads it, and the last row from the configuration as committed::

    signoff run signoff/swc_slice.toml --only mutants --out DIR
    signoff run signoff/swc_slice.toml --only mutants --seed 2 --out DIR
    signoff run signoff/swc_slice.toml --only lock,design,bench,coverage,mutants --out DIR

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice mutants
     - Before the two runs
     - After
   * - Design bench, default draw, all modules
     - 30 of 30
     - 30 of 30
   * - Design bench, default draw, control logic
     - 19 of 20
     - 19 of 20
   * - Design bench, ``--seed 2``, all modules
     - 28 of 30
     - 29 of 30
   * - Design bench, ``--seed 2``, control logic
     - 20 of 20
     - 20 of 20
   * - Both benches, default draw
     - not run
     - 30 of 30 and 19 of 20, with 203 of 203 lines and 61 of 61 branches covered by the design
       bench alone

At ``--seed 2`` the test-mode run catches ``u_reset_sync.rst_n_in`` stuck at 0 at pin A1 of the
bypass mux (``rtl/swc_reset_sync.sv:25``), which holds the slice in reset whenever ``test_mode``
is 1. One mutant of that draw was proved equivalent and drawn again.

Two survivors remain, and no legal traffic at the slice's ports reaches either of them:

* ``ok_e2`` never reset (default draw, ``rtl/swc_slice.sv:189``).
* ``word_second`` never reset (``--seed 2``, ``rtl/swc_slice.sv:227``).

Both are loaded at every edge from registers that are held in reset (``read_valid`` for
``ok_e2``, ``bank_word`` and ``bank_e3`` for ``word_second``), so the first ``vclk`` edge inside a
reset clears them as a reset would. Every legal reset spans such an edge. In functional mode the
slice's reset register holds the logic in reset until the first edge after ``rst_n`` rises, and
in test mode ``rst_n`` must still be low for at least four ``vclk`` cycles. Only a reset pulse
that falls between two edges, or one given with the clock stopped, would show them, and the
specification allows neither.

The top's own bench was also run on the second draw
(``signoff run signoff/swc_top.toml --only mutants --seed 2``). It caught 21 of 30 and 15 of 20,
which is below the bar of 26 over all modules. Most of its survivors are in the slices' write
buffers (entries 9 and 10, the age counters and the ordering), which the top's traffic never
fills. The others are ``read_x`` of slice 2 and ``holding_replay_count`` never reset,
``fill_position == 8'hff`` stuck at 1 in the refill staging and bit 22 of ``SLOT_COUNT``. The
top's testbench was left unchanged.

The release draw at the top
---------------------------

The top's release run at ``8eff78a`` (release-1, ``signoff run signoff/swc_top.toml --release``)
judged the top by its own bench alone and caught 27 of 30 and 18 of 20, the default draw above.
Its survivors over all modules are the three named under Top. The two survivors in control logic
had not been named before:

* Survivor 106, ``u_distributor.plan_slot`` never reset (``rtl/swc_request_distributor.sv:130``).
  The mutant takes the reset off the register, which then loads ``next_slot`` at every edge,
  in reset too. ``next_slot`` needs a slot request seen (``slot_req_seen``), and that register
  is held at 0 by the reset, so the first ``vclk`` edge inside a reset clears ``plan_slot`` as
  the reset would. Every legal ``vrst_n`` pulse spans at least four ``vclk`` cycles, so no
  traffic at the top's ports shows it; only a reset pulse between two edges, or one with the
  clock stopped, would.

  A related defect is reachable: a ``plan_slot`` that held its value through a reset would
  grant one slot after the release, and ``SLOT_COUNT`` would read 1 where the specification
  gives 0. The reset run of the top's bench now sweeps ``vrst_n`` over 24 offsets into reads
  with refill and reads the counters after each (``887073a``). On a copy of the RTL whose
  ``plan_slot`` holds in reset it fails at offsets 5, 12 and 17 (``counters 0 and 1 after
  vrst_n``), and it passes on the RTL. It does not catch the drawn mutant, which the
  reasoning above shows to be unreachable: ``signoff run signoff/swc_top.toml --only
  lock,design,bench,coverage,mutants`` at ``887073a`` still gives 27 of 30 and 18 of 20 with
  the same five survivors.
* Survivor 95, bit 2 of ``age[i] + 1'b1`` inverted in the write buffer of slice 3
  (``rtl/swc_write_buffer.sv:208``). An entry's age starts at 0 when it is loaded and is only
  compared with the limit of 32. From 0 the mutated step visits 0, 5, 2, 7, 12, 9, 14, 11, 8,
  ... and reaches 32 at the 32nd step, as the true count does, with no 32 before it, and then
  holds. The age-limit request therefore fires at the same edge, and no port of either level
  can show the mutant. This was found by enumerating the 32 steps, not by a formal proof.
