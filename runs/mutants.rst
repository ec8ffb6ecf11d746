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

The second draw at the top, after the new tests
-----------------------------------------------

The top's bench was run on the second draw again, on the release 1.0 RTL, with
the bench as it stood and then with the new checks below::

    signoff run signoff/swc_top.toml -j 4 --only lock,design,bench,coverage,mutants --seed 2 --out DIR

The draw has 14 survivors. Three of them, all in control logic, can be reached
by legal traffic at the top's ports, and the bench now catches them. Each new
check was first seen to fail on a copy of the RTL with the mutant applied by
hand and to pass on the RTL, with ``tools/sim/run_bench.sh --verilator --design
FILE`` and a copy of ``designs/swc_top.json`` that names the copy.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Survivor
     - Place
     - Change
     - Caught by
   * - 92
     - ``rtl/swc_refill_staging.sv:241``
     - ``fill_position[7:0] == 8'hff`` stuck at 1 in ``next_boundary``
     - ``flush``
   * - 99
     - ``rtl/swc_top.sv:367``
     - bit 22 of ``slot_count + 1'b1`` inverted
     - ``row124`` (and ``workload``)
   * - 100
     - ``rtl/swc_write_buffer.sv:208``
     - bit 0 of the constant in ``age[i] + 1'b1`` inverted, entry 0 of slice 1
     - ``buffer``

Survivor 92 drops ``rf_ready`` after every beat taken while a flush waits, so
the column in flight goes on at half rate. The specification lowers
``rf_ready`` for a flush only from the next column boundary (section Flush),
and the staging has room, because it holds that column alone. The ``flush``
run now checks that the column it flushes at beat 128 takes its beats 128 to
255 at consecutive edges::

    beats 128 to 255 of the column in flight took 249 cycles with a flush waiting, expected 127

Survivor 99 sets bit 22 of ``SLOT_COUNT`` after every odd slot and clears it
after every even one. It is not a matter of the counter reaching bit 22. The
throughput runs (``workload`` and ``row124``) read the counters about every 58
cycles. They now check that ``SLOT_COUNT`` never falls and grows by no more
than the slots that fit between two reads, one per 7 edges with each copy up to
36 cycles old, and that ``REPLAY_COUNT`` does not move, because no read is held
in these runs::

    SLOT_COUNT went from 0x00000006 to 0x00400009 in 59 cycles, at most 14 slots fit
    SLOT_COUNT fell from 0x0040000d to 0x00000010

The ``REPLAY_COUNT`` check was seen to fail on a copy whose ``REPLAY_COUNT``
also counts write slots, which is not a drawn mutant.

Survivor 100 stops the age of entry 0 in slice 1, so a lone entry there never
asks for its slot. The ``buffer`` run checked lone entries only in slices 0 and
3, and wherever slices 1 and 2 waited with entries, another slice waited too
and asked for the slot that served both. A new case of the ``buffer`` run lets
the left word of one local row wait alone in slice 1 or 2. The stream of
unaligned reads starts in bank 0 and reads that row in slices 1 to 3 (or 2 and
3), while the slices before read the other row parity and write their words at
once. The beats stop after the slice under test, so its empty buffer takes the
word as entry 0 and no other entry waits in any slice. The word must read at
the fixed latency 64 cycles after the slice's last beat, which only the age
rule allows. Both row parities and both slices are run::

    local row 8 of slot 2, the lone first entry of slice 1, after the age limit: latency 16, expected 8

The other eleven survivors cannot be reached through the top's ports.

Nine are in write-buffer entries 7 to 11, which the top never loads.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - Survivor
     - Slice
     - Place
     - Change
   * - 2
     - 1
     - ``rtl/swc_write_buffer.sv:208``
     - the change of survivor 100, in entry 10
   * - 13
     - 2
     - ``rtl/swc_clock_gate.sv:10``
     - clock gate of entry 9 never enabled
   * - 18
     - 2
     - ``rtl/swc_write_buffer.sv:55``
     - bit 9 of entry 10's word inverted
   * - 21
     - 1
     - ``rtl/swc_write_buffer.sv:133``
     - entry 7 selected together with an older entry 4 of its macro
   * - 22
     - 2
     - ``rtl/swc_write_buffer.sv:132``
     - ``older[1][11]`` ignored in the selection of entry 11
   * - 24
     - 3
     - ``rtl/swc_write_buffer.sv:122``
     - entry 9 always a candidate for macro ``M(1,0)``
   * - 25
     - 2
     - ``rtl/swc_write_buffer.sv:107``
     - age order of entries 9 and 11 inverted
   * - 91
     - 2
     - ``rtl/swc_write_buffer.sv:218``
     - bit 3 of entry 7's age stuck at 1
   * - 93
     - 3
     - ``rtl/swc_write_buffer.sv:208``
     - age-limit compare of entry 7 inverted

The entries and the mutated bits of each were read from the mutated netlist
that the sign-off command writes. A write buffer loads its lowest free entry,
so entry k is loaded only while k entries wait. Survivor 21 acts only when
entry 7 has been loaded after entry 4, because the age bit of that pair is
reset to 0 and set only by a load of entry 7. Survivor 24 needs entry 9 loaded
with a word for ``M(1,0)``, because the entry's row and group registers keep
their reset value, which names ``M(0,0)``.

A slice reads one row parity in each cycle, because the spacing gap keeps the
second access of an unaligned read apart from the next read, so an entry of
the other parity is written at once. Entries of the parity being read arrive
at most two in every 16 beats. The age rule asks for a slot 32 cycles after the
oldest of them arrived, the slot reaches the slice within the holdoff and the
round trip, and it writes the oldest entry of each macro. That leaves room for
about six waiting entries and one more in the cycle in which the reads change
parity, never eight. A probe bound into every write buffer (outside the
repository) saw at most six entries in any slice over all 12 runs of the bench,
and no entry above entry 5 was ever loaded. Only a bench that can hold a slot
back, such as the slice testbench, reaches entries 7 to 11.

Survivor 0, ``read_x`` of slice 2 never reset (``rtl/swc_slice_input.sv:22``),
is of the kind of ``ok_e2``. The register loads ``req_x`` at every edge, and
the top's issue register holds ``req_x`` at 0 in reset, so the first ``vclk``
edge inside a reset clears it as the reset would. Every legal ``vrst_n`` pulse
spans four edges.

Survivor 6, ``holding_replay_count`` never reset (``rtl/swc_cdc.sv:150``),
differs from the RTL only between the fall of ``vrst_n`` and the next ``vclk``
edge. Throughout a ``vclk`` reset the handshake registers are held at 0, so the
holding register's clock gate is open, and it loads the event counter, which is
0 in reset. A capture in ``hclk`` within that part of a cycle copies the count
from just before the reset instead of 0. Both are values of the counter less
than 32 cycles old, which the specification allows, and while VRESET reads 1
the counters have no meaning. A reset of ``hclk`` alone clears the ``hclk``
copy and leaves the holding register alone in both designs, so reading
``REPLAY_COUNT`` in the first cycles after ``hrst_n`` cannot show the mutant.
A copy of the RTL with the mutant applied by hand passes all 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, top's bench alone
     - Before the new checks
     - After
   * - ``--seed 2``, all modules
     - 21 of 30 (70%)
     - 21 of 30 (70%)
   * - ``--seed 2``, control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%)
   * - Default draw, all modules
     - 27 of 30
     - 27 of 30 (90%)
   * - Default draw, control logic
     - 18 of 20
     - 18 of 20 (90%)

At ``--seed 2`` the top still misses the bar of 26 over all modules, and all
nine survivors over all modules are among the eleven above. The default draw,
which a release judges, was run the same way without ``--seed``. Its figures
before are those of the release record, and its five survivors are still those
named under Top and under The release draw at the top.

The bench passes with the new checks (``signoff run signoff/swc_top.toml -j 4
--only lock,design,bench``). Its longest run, ``valid``, takes under 6 s in the
simulator, well within the 40 s that each run is given. ``runs/runs.csv`` holds
timing and layout figures only, so these figures are kept here.

ECO 1 at the top
----------------

The ECO level ``swc_top_eco1`` draws its mutants from the patched RTL and judges them by the
patched bench, which adds the run ``eco`` and drops ``regs``, whose register-map sequence ``eco``
repeats. Both draws were run on the working build before the clean sign-off of release 1.1
(``signoff run signoff/swc_top_eco1.toml -j 4 --only lock,design,bench,coverage,mutants``, and
``--only lock,design,mutants --seed 2``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Release 1.0 top (after the new checks)
     - ECO 1 top
   * - Default draw, all modules
     - 27 of 30
     - 28 of 30, 1 set aside and redrawn
   * - Default draw, control logic
     - 18 of 20
     - 19 of 20
   * - ``--seed 2``, all modules
     - 21 of 30
     - 21 of 30
   * - ``--seed 2``, control logic
     - 18 of 20
     - 18 of 20, 1 set aside and redrawn

The default draw of the ECO meets both bars. Its three survivors are all in the slices' write
buffers, which the patch does not touch:

* ``age[33]`` (entry 5, bit 3) stuck at 0 in the age-limit compare of slice 0. An age counts
  from 0 and holds at the limit of 32, whose bit 3 is 0, and every value with bit 3 set lies below
  16 or between 24 and 31, where the compare with 32 fails either way. The request fires at the
  same step, so no port can show the mutant. This is reasoning over the count, not a proof.
* ``over_threshold`` of slice 1 stuck at 0. Slot requests of the four slices are granted to all
  slices at once, and the slices take the same refill rows in turn, so slices 0, 2 and 3 reach the
  threshold within a few cycles of slice 1 and ask for the slot that slice 1 would. The top's
  traffic shows no difference; whether a pattern exists in which slice 1 alone is over the
  threshold long enough to matter was not settled.
* in control logic, bit 2 of the age step inverted in slice 3, the survivor 95 of release 1.0's
  draw, which reaches the limit at the same step (section The release draw at the top).

At ``--seed 2`` the ECO's survivors are those of release 1.0 after the new checks: ``read_x`` of
slice 2 and ``holding_replay_count`` never reset, and write-buffer entries 9 and 10 with their
age and ordering logic, each named with its reason in the section above. The ECO's own logic
produced no survivor in either draw, and the figure stays below the bar of 26 over all modules.

Release 1.2
-----------

Release 1.2 adds clock gates to the slice's valid array and order bits, and its bench is release
1.1's, unchanged. The default draw comes from the sign-off run signoff-full-8 at ``5e379c8``, and
``--seed 2`` from ``signoff run signoff/LEVEL.toml -j 4 --only lock,design,mutants --seed 2``
on the same commit (runs mutants-s2-slice-12 and mutants-s2-top-12). Release 1.1's figures are
those of the sections above, with the slice's own bench and the ECO level as release 1.1's top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw, own bench
     - Release 1.1
     - Release 1.2
   * - Slice, default draw, all modules
     - 30 of 30
     - 29 of 30
   * - Slice, default draw, control logic
     - 19 of 20
     - 19 of 20
   * - Slice, ``--seed 2``, all modules
     - 29 of 30
     - 28 of 30
   * - Slice, ``--seed 2``, control logic
     - 20 of 20
     - 19 of 20
   * - Top, default draw, all modules
     - 28 of 30
     - 28 of 30
   * - Top, default draw, control logic
     - 19 of 20
     - 19 of 20
   * - Top, ``--seed 2``, all modules
     - 21 of 30
     - 22 of 30
   * - Top, ``--seed 2``, control logic
     - 18 of 20
     - 17 of 20

The default draws meet both bars at both levels. At ``--seed 2`` the top misses the bar of 26 over
all modules, as release 1.1's did. The drawn mutants differ from release 1.1's, because the
valid array's RTL changed, so the rows compare bars, not the same mutants.

Survivors at the slice:

* Default draw, all modules: ``swc_clock_gate``'s clock inverted at the gate of valid group 13
  (``rtl/swc_clock_gate.sv:10``). The group's 32 bits then load at the falling ``vclk`` edge, half
  a cycle before the rising edge at which they would load, with the same data, since their inputs
  come from registers of the rising edge. No run of the bench shows a difference. The gate's
  enable is proved by ``make proof-p1``, which does not cover the clock pin.
* Default draw, control logic: ``ok_e2`` never reset (``rtl/swc_slice.sv:190``), as in release
  1.1.
* ``--seed 2``, all modules: ``word_second`` never reset (``rtl/swc_slice.sv:228``), as in
  release 1.1.
* ``--seed 2``, all modules: ``valid_bits`` never reset (``rtl/swc_valid_array.sv:76``). The bits
  then keep their values through a ``vclk`` reset, until beat 0 of the slot's next column clears
  its groups. No run reads a slot after a reset in mid-traffic before that slot is refilled, so
  no run shows the mutant. A run that does would catch it. The reset of the valid bits is the
  same in release 1.1, so this is a weakness of the bench, not of the clock gates, and it stays
  listed while the bench is locked.
* ``--seed 2``, control logic: ``inv_valid`` stuck at 1 in the clear decode
  (``rtl/swc_valid_array.sv:27``), which clears a group whenever ``inv_slot`` names it. The
  top's bench, an extra bench of the slice's sign-off, catches it (run ``regs``), and the slice's
  own bench does not, so it counts as a survivor of the own bench. It changes the next state of
  the bits as well as the gate's enable, so it is not a mutant of the enable alone.

The slice's control draw had one mutant set aside in each draw, the write decode of a group
enable stuck at 1 (``rtl/swc_valid_array.sv:61``), which the sign-off command proved
equivalent, since an open gate reloads the bits' own value. The top's ``--seed 2`` control draw
had one set aside by the command's rule on idle pins. No mutant of either level ended with an
undecided proof, so no enable survivor stands beside the P1 proof, which proves all 33 gates of
the design against release 1.1 (``make proof-p1``). The two survivors in the clear decode,
above and below, change the bits' next state as well as the enable, which the P1 proof does not
judge, since it compares the design with release 1.1 and not with a mutant.

The top's default draw leaves the three survivors of release 1.1's ECO level, named in section
ECO 1 at the top: ``age[33]`` (entry 5, bit 3) stuck at 0 in slice 0, ``over_threshold`` of
slice 1 stuck at 0, and in control logic bit 2 of the age step inverted in slice 3.

Survivors at the top with ``--seed 2``, all reached by no legal traffic through the top's ports,
by the reasoning of the sections above and not by proof:

* ``read_x`` of slice 2 and ``holding_replay_count`` never reset, survivors 0 and 6 of release
  1.1's draw (section The release draw at the top).
* Write-buffer entries that the top never loads: bit 9 of entry 10's word inverted in slice 2,
  ``entry_valid[9]`` stuck at 1 in the candidate of slice 3, ``older[23]`` (entries 1 and 11)
  stuck at 0 and ``older[141]`` (entries 11 and 9) inverted in slice 2, and in control logic bit
  3 of entry 7's age step stuck at 1 in slice 2.
* The age step of slice 1 with bit 0 of its constant inverted, the select of slice 1 with a
  constant 0 inverted to 1, and in control logic the age-limit compare of slice 3 inverted. The
  sign-off command names no entry for these three, and the mutated netlist was not read to find
  it, so whether they act only on entries 7 to 11 was not settled.
* In control logic, the slot compare of the invalidation clear stuck at 0 in slice 2
  (``rtl/swc_valid_array.sv:27``). It stops invalidations from clearing slice 2's groups, so a
  read of a word after its slot's invalidation and before its rewrite returns stale data instead
  of waiting. The slice's own bench catches the same change (run ``mix``), and the top's bench at
  this draw does not, so it is a weakness of the top's bench. It changes the bits' next state as
  well as the gate's enable.

Release 1.3
-----------

Release 1.3 keeps the RTL of release 1.2, so every draw holds the same mutants as in the section
above. The benches gained two tests, each written from the specification and from Screech-SWC ports and
registers, for
survivors that legal traffic can reach. All four draws were run on the benches as committed at
``bbc4fad``::

    signoff run signoff/swc_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out DIR
    signoff run signoff/swc_slice.toml -j 4 --only lock,design,bench,coverage,mutants --seed 2 --out DIR
    signoff run signoff/swc_top.toml -j 4 --only lock,design,bench,coverage,mutants --out DIR
    signoff run signoff/swc_top.toml -j 4 --only lock,design,bench,coverage,mutants --seed 2 --out DIR

The run ids are mutants-d-slice-13, mutants-s2-slice-13, mutants-d-top-13 and mutants-s2-top-13.

New tests
~~~~~~~~~

The slice testbench has a ninth run, ``restart``. A ``vclk`` reset clears every valid bit (the
specification, section Resets), so a word that has not been written since the reset must not be found valid. The
run fills the whole window, keeps reads, unaligned reads and rewrites going until entries wait and
reads are in flight, and resets the slice there. It then writes one word of each pair and reads
every other word beside a written one, so that the result flag depends on that word's own valid
bit alone, and every such read must come back with ``rsp_ok`` at 0. After the missing words are
written, the whole window is read back. This is done twice, once for the left and once for the
right words, so all 1,024 valid bits are checked after a reset. In this run the bench also drives
a random ``inv_slot`` in every cycle without ``inv_valid``, which a top may do, since the port
means nothing then.

The top testbench can list no more runs, so the ``invalidate`` run was extended. After its 24
columns it refills all 16 slots once more. In each column, the words of local rows 1 to 8 are read
one at a time while their beat is still to come: one slice and one group each, so all four slices
and both groups of the slot are covered. Each read is placed beside words that are already
delivered, as the ``valid`` run does, and the DMA waits 64 cycles before it sends the beat, which
is long enough for every other word of the read to be written. Every such read must wait for its
beat, and it must not return while the DMA waits.

Each new check was seen to fail on a copy of the RTL in the build folder with the mutant applied
by hand, and to pass on the RTL, both in the simulator and in Verilator. The top's copy was run
with ``tools/sim/run_bench.sh --design FILE invalidate`` (and ``--verilator``), where ``FILE`` is
a copy of ``designs/swc_top.json`` that names the copy. ``tools/sim/run_bench.sh`` builds
``swc_tb`` only, so the slice's copy was built by hand from the files of
``designs/swc_slice.json`` with the copy in place of ``rtl/swc_valid_array.sv``, and run with
``+test=restart +seed=1``. The mutated bits were read from the netlist that the sign-off command
writes.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Mutant by hand
     - First failing lines
   * - Slice, ``restart``
     - ``valid_bits[16][5]`` never reset, survivor 21 of the slice's ``--seed 2`` draw
     - ``rsp_ok 1, expected 0``, then ``restart: 1 reads of words not written since the reset
       found them valid``
   * - Slice, ``restart``
     - ``inv_valid`` stuck at 1 in the clear of group 5, mutant 96 of the slice's ``--seed 2``
       draw
     - ``slot_req 1 with no rule asking (5 entries)``, then ``rsp_ok 0, expected 1``
   * - Top, ``invalidate``
     - slot compare of the clear stuck at 0 for slot 7 in slice 2 (group 14, and group 15 in a
       second copy), survivor 94 of the top's ``--seed 2`` draw
     - ``data of request y 19 x 104 accepted at edge 25609, latency 16: lane 3 seen
       b6e6ca857bf88b24 ... [1 VERSION_PENDING must 25240 ...]``, then ``slice 2 returned group
       14 of local row 5 before its beat, slot 7``

The same mutants were also drawn by the sign-off runs below and caught by these runs there. The
``reset`` run of the slice testbench passes on the first copy. A read shows the stale bit only
when every other word that it covers was written after the reset, which the new run arranges for
every word.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Release 1.2
     - Release 1.3
   * - Slice, default draw, all modules
     - 29 of 30
     - 29 of 30
   * - Slice, default draw, control logic
     - 19 of 20
     - 19 of 20
   * - Slice, ``--seed 2``, all modules
     - 28 of 30
     - 29 of 30
   * - Slice, ``--seed 2``, control logic
     - 19 of 20 by the slice's own bench, 20 of 20 with the top's bench
     - 20 of 20, by the slice's own bench alone
   * - Top, default draw, all modules
     - 28 of 30
     - 28 of 30
   * - Top, default draw, control logic
     - 19 of 20
     - 19 of 20
   * - Top, ``--seed 2``, all modules
     - 22 of 30
     - 22 of 30
   * - Top, ``--seed 2``, control logic
     - 17 of 20
     - 18 of 20

Both levels meet both bars at the default draw, which a release judges. The slice meets both bars
at ``--seed 2`` as well. The top misses the bar of 26 over all modules at ``--seed 2``, and each of
its eight survivors there lies beyond what legal traffic at the top's ports can reach, as below.
Every bench run passes, and coverage stays at 100% of lines and branches at both levels.

Survivors
~~~~~~~~~

Slice, default draw:

* Survivor 3, the clock of valid group 13's gate inverted (``rtl/swc_clock_gate.sv:10``). The
  group's bits then load at the falling ``vclk`` edge, half a cycle early, with the same data. A
  write cannot show it, because a word is never written in the cycle in which a read looks it up
  (the read holds both macros of its row parity). A clear can: a read issued in the same cycle as
  an invalidation of slot 6 finds the cleared bits instead of the old ones. The specification
  leaves that case open (such a read may find the old or the new valid bits, section Verification
  figures), and Screech-SWC ports and registers lets a request accepted before ``a+4`` return the
  old data or wait (section Where requests meet), so no check may demand either outcome.
* Survivor 110, ``ok_e2`` never reset (``rtl/swc_slice.sv:190``), as in releases 1.1 and 1.2.

Slice, ``--seed 2``:

* Survivor 3, ``word_second`` never reset (``rtl/swc_slice.sv:228``), as before.

``ok_e2`` and ``word_second`` are loaded at every edge from registers that the reset holds at 0
(``read_valid``, and ``bank_word`` with ``bank_e3``), so the first ``vclk`` edge inside a reset
loads them with their reset values, while the registers after them (``ok_e3``, ``rsp_ok`` and
``rsp_data``) are held in reset at that edge. No output differs unless a reset ends before the next
edge. Every reset of a slice spans edges: ``vrst_n`` is low for at least four ``vclk`` cycles
(the specification, section Resets), each stage of the reset path asserts asynchronously and releases on an
edge, and in test mode the slice's reset comes straight from ``vrst_n``. Copies of the RTL with
each of the two mutants applied by hand pass all nine runs of the slice testbench, the new
``restart`` run included, whose resets fall with reads in flight.

Top, default draw (the three survivors of release 1.2):

* Survivor 17, bit 3 of entry 5's age stuck at 0 in the limit compare of slice 0. The age counts
  from 0 and stops at 32, so a value with bit 3 set lies in 8 to 15 or 24 to 31, and the compare
  with 32 fails either way. The request fires at the same step.
* Survivor 21, ``over_threshold`` of slice 1 stuck at 0. At the top a slice gets the left and
  right word of one local row at two consecutive beats in every eight, and consecutive rows
  alternate their parity. Entries wait only for the macros of the row parity being read, because
  a read uses the macros of one parity, so they collect at one pair in 16 cycles. Six such entries
  take 34 cycles to arrive, and the age rule asks for a slot at 32. Entries of the other parity are
  written as soon as a cycle leaves their macros free. The threshold therefore never asks first at the top,
  and only the slice testbench, which can hold a slot back, reaches it. This is reasoning over the
  arrival rate, not a proof.
* Survivor 100, bit 2 of the age step inverted in slice 3, which still reaches 32 at the 32nd
  step (section The release draw at the top).

Top, ``--seed 2``:

* Survivor 1, ``read_x`` of slice 2 never reset, and survivor 7, ``holding_replay_count`` never
  reset, as in section The release draw at the top.
* Eight survivors in the write buffers, six over all modules and two in control logic, each of
  them in an entry that the top never loads. The entries were read from the mutated netlist that
  the sign-off command writes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 32 48

   * - Survivor
     - Slice
     - Place
     - Change
   * - 2
     - 1
     - ``rtl/swc_write_buffer.sv:218``
     - bit 0 of the constant in entry 10's age step inverted, so its age stays at 0
   * - 19
     - 2
     - ``rtl/swc_write_buffer.sv:55``
     - bit 9 of entry 10's word inverted
   * - 22
     - 1
     - ``rtl/swc_write_buffer.sv:143``
     - entry 7 selected together with an older entry 4 of its macro
   * - 23
     - 2
     - ``rtl/swc_write_buffer.sv:142``
     - ``older[1][11]`` ignored in the selection of entry 11
   * - 25
     - 3
     - ``rtl/swc_write_buffer.sv:132``
     - entry 9 always a candidate for its macro
   * - 26
     - 2
     - ``rtl/swc_write_buffer.sv:117``
     - age order of entries 11 and 9 inverted
   * - 91
     - 2
     - ``rtl/swc_write_buffer.sv:228``
     - bit 3 of entry 7's age stuck at 1 (control logic)
   * - 93
     - 3
     - ``rtl/swc_write_buffer.sv:218``
     - entry 7's limit compare inverted, so its age stays at 0 (control logic)

A write buffer loads its lowest free entry, so entry 7 is loaded only while seven entries wait.
By the arrival rate above, entries of the parity being read collect at one pair in 16 cycles, the
age rule asks for a slot 32 cycles after the oldest of them arrived, and the top grants it within
the holdoff of six cycles and one spacing gap, because a slot goes ahead of replays and new
requests. Each slot writes the oldest entry of each macro, which is a pair. No read pattern keeps
all four macros busy, and a DMA that pauses only slows the arrival. That leaves at most six
entries of one parity waiting, with a pair of the other parity counted for a cycle where the reads
change parity. A probe bound into every write buffer (outside the repository) saw at most six
entries in any slice over the 14 runs of the top's testbench, the new ``invalidate`` sweep
included, and no entry above entry 5 was loaded. The top's testbench therefore cannot reach these
mutants, and the ``--seed 2`` draw stays below the bar at the top. The slice testbench reaches
these entries, but it drives a slice and cannot stand as an extra bench of the top.

Bench run times
~~~~~~~~~~~~~~~

As the sign-off command runs them in Verilator, the nine runs of the slice testbench take 0.27 s
together and the twelve runs of the top's testbench 7.0 s (``rtl_simulation_s`` of
mutants-d-slice-13 and mutants-d-top-13). The ``invalidate`` run grew from 0.55 s to 0.88 s.
In the simulator all nine slice runs pass in under 1 s each, and the twelve top runs in 22.7 s
together (``tools/sim/run_bench.sh``).

Not run
~~~~~~~

No full sign-off, gate-level simulation or release run was made for these bench changes, and the
top's own release draw was not run again. The six top survivors in write-buffer entries are named
by reasoning and a probe, not by a proof. ``runs/runs.csv`` holds timing and layout figures only,
so no row was added for these runs.


Release 1.4
-----------

Release 1.4 changes the top's crossing and register units (``swc_cdc``, ``swc_ahb_regs``) and
the top bench, whose reset run now ends with the snapshot checks. The default draw of the top was
run on ``68a2dc6``, whose RTL and bench are the release's (``signoff run signoff/swc_top.toml -j 4
--only lock,design,bench,coverage,mutants``, run ci-top-2): 28 of 30 caught over all modules and 19
of 20 in control, as in release 1.3, with 3 and 2 others proved equivalent. Eleven of the drawn
mutants lie in the two changed units, and the bench catches each of them. The three survivors are
in the slices' write buffers (``age`` and ``over_threshold``), whose RTL is unchanged. The
slice's draws are those of release 1.3, since its RTL and bench did not change.

The top's ``--seed 2`` draw (run mutants-s2-top-14, on ``f78af96``) catches 23 of 30 over all
modules, below the bar of 26 as in release 1.3 (22), and 17 of 20 in control, above the bar of 14.
Nine of its ten survivors lie in the slices' input register and write buffers, whose RTL is
release 1.3's. The tenth is new: ``u_cdc.snapshot_idle`` stuck at 1 in ``load_holding``, which
lets the holding registers load whenever the loaded flag is clear, also during and just after
``vrst_n`` and while the acknowledgement is still seen. No request is up in those cycles, so a
load then can only meet an ``hclk`` capture that is still pending when ``vrst_n`` falls, which is
the case of the mended fault: the capture then takes the cleared values, which the specification
allows, or, with real delays, a mix. Two-state simulation cannot show the mix, and the sign-off
command's mutant run has no timing, so no bench can catch this mutant. It stands as a survivor with
this argument; it is not a proof.

