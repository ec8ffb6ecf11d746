Sign-off from a clean checkout
==============================

A clean clone of commit ``61dbcd0``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``. It synthesized and built both levels to GDS, signed off the
slice and then the top, and ran the project's own checks. It took 78 minutes with 4 threads, most
of them in the top's sign-off, whose DRC ended 51 minutes into it. Both levels pass::

    SIGNOFF PASS swc_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run recorded its figures (``--record``), since the top's had moved with the changes of the top
DRC record. The slice's were written unchanged. A later ``make signoff`` without ``--record``
compares its figures with these.

An earlier clean run at ``68e32ca`` stopped at the slice, whose record check failed on
four figures that no recording run had written (timed endpoints, exceptions, excepted endpoints
and max delays). They were recorded, and ``make signoff`` now runs the top and the own checks
after a failed slice run and fails at the end.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``swc_slice``
     - ``swc_top``
   * - Worst setup slack, both modes, three corners
     - +0.209 ns
     - +0.715 ns (slices as views)
   * - Worst hold slack
     - +0.036 ns
     - +0.096 ns
   * - Static drop, worst rail
     - 0.077%
     - 0.189%
   * - Power on the workload run
     - 21.8 mW
     - 114.7 mW, slices included
   * - Synthesized cells
     - 12,149
     - 4,649
   * - Mutants caught, all modules and control logic
     - 30 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass (slices and SRAMs as black boxes)

The DRC notes name what the decks did not read: the SRAMs are the kit's black boxes, the kit's
extra rules are left out above 10,000 cells (``decks.extra_rules`` is false), and density was not
checked.

Own checks
----------

The own checks of the same run all passed:

* Flat timing: setup +0.948 ns (slow, functional), hold +0.057 ns (fast), and the worst paths
  across a slice edge +2.090 ns and +0.301 ns. ``vclk`` skew over every register of both levels
  0.441 ns at slow and 0.211 ns at fast.
* Static drop split: VDD 0.077% in the slice and 0.189% in the top, 0.267% together. VSS 0.221%.
* Floorplan checks: 7 of 7 at the slice and 11 of 11 at the top.
* Scan shift: the slice's two chains, and the top's ten chains (its own two of 869 flops and
  the slices' eight of 1,256 and 1,257) on the final netlists, passed with no mismatch. In this run the slice's shift read the placed netlist, because make expanded
  the netlist's name before the final one existed. That was fixed in ``dd1be35``, and the shift of
  the final slice netlist in the same build then passed, with 0 mismatches in 1,256 and 1,257 bits.

Not run here: ``make handoff`` and ``make model``, which ``make signoff`` does not include.
