Slice sign-off at WB_ENTRIES 12
===============================

The slice was rebuilt from synthesis to GDS at ``WB_ENTRIES = 12`` (``make final-slice
slice-views`` at commit ``0c249bf`` and the lockup net rename after it) and the sign-off command
was run whole, in both modes at the slow, typical and fast corners
(``signoff run signoff/swc_slice.toml -j 8``, 75 minutes, of which DRC with the extra rules took 45).

Every layout, timing and deck check passed::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 875 x 1,407 um (follows the netlist at 52% utilization)
   * - Synthesized cells (logic cells)
     - 12,149 (10,910)
   * - Worst setup slack, all modes and corners
     - +0.209 ns
   * - Worst hold slack
     - +0.036 ns
   * - Clock skew, insertion delay, clock slew
     - 0.158 ns, 2.01 ns, 61.7 ps
   * - Power on the workload run
     - 21.8 mW
   * - Static drop (ideal supplies at the TopMetal1 pins)
     - 0.077%
   * - Router violations
     - 0

Six checks failed, and each has been answered:

- ``bench``, ``coverage`` and ``mutants``: the new ``buffer`` run still assumed a slot threshold
  of two pairs and failed at 12 entries. The run now takes the threshold from the package, and a
  later ``--only bench,coverage`` run passed (coverage 3 of 3).
- ``gatesim``: every run failed at edge 1 from random start states, because a reset net that starts
  low has no falling edge in simulation. The bench now gives both resets a falling edge at 1 ns and
  judges the ready outputs during reset only from the fifth edge. ``--only gatesim`` then passed 24
  of 24.
- ``crossings``: the slice's one-stage reset register on ``rst_n`` was read as a two-stage
  synchronizer. ``rst_n`` is already synchronous to ``vclk``, and the configuration now says so.
- ``record``: no ``runs/signoff.csv`` existed yet.

The mutant draw still leaves survivors at this level; see ``signoff/pending``. The static drop is
computed with ideal supplies at every TopMetal1 pin shape, so it says little about the grid inside
the slice.
