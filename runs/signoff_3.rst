Clean sign-off with the slice testbench as design bench
=======================================================

A clean clone of commit ``cf0ec06``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` (85 minutes, 4 threads). It was the first whole run with
the slice testbench as the slice's design bench and with the outline goals in both limits files.
Neither level passed::

    SIGNOFF FAIL swc_slice (not signed off): 26 passed; failed: gatesim, power, ir
    SIGNOFF FAIL swc_top (not signed off): 29 passed; failed: levels

Cause and fix
-------------

Every gate-level run of the slice failed at the same edge::

    fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
        ERROR edge 158, 1330.0 ns: scan_out 10, tied low

The slice testbench held ``scan_out`` at 0 in every cycle. The interface document ties it low only
in the RTL, and in the stitched netlist it is the last register of each chain, so the check is
wrong on any netlist. The power and static-drop checks failed with it, because they take their
activity from the workload run on the final netlist. The top failed only its ``levels`` check,
which needs a passing slice run of the same GDS. The check was removed from the testbench
(commit ``e70bd36``). No RTL or layout changed.

What passed in that run
-----------------------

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
   * - Die area against the frozen outline (goal)
     - 1,231,125 um², at most 1,245,000
     - 8,326,198 um², at most 8,410,000
   * - Mutants, all modules and control logic
     - 30 of 30 and 19 of 20, by the design bench alone
     - 27 of 30 and 18 of 20
   * - Line and branch coverage
     - 100% and 100% by the design bench alone
     - 100% and 100%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass (slices and SRAMs as black boxes)
   * - Throughput and latency
     - 469 response cycles per macroblock (slice workload)
     - 469 and 8 edges

Of the project's own checks, the scan shift passed at both levels and flat timing passed
(setup +0.948 ns at slow, hold +0.057 ns at fast, the same as at ``61dbcd0``). The split of the
static drop failed for want of the slice's drop figure, and the floorplan checks did not run,
since make stopped at that failure. The top's power figure of this run (27.7 mW) leaves out the
slices, whose power check failed, and is not used.

After the fix
-------------

The slice's sign-off was run again in the same clone at ``e70bd36``
(``signoff run signoff/swc_slice.toml -j 4 --record``, 15 minutes) and passed::

    SIGNOFF PASS swc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It gave the same slack (+0.209 ns setup, +0.036 ns hold), 25.1 mW from the slice testbench's
workload run (21.8 mW came from the top's workload through one slice) and a static drop of 0.090%
(0.077% before, from that activity), with mutants at 30 of 30 and 19 of 20. The slice's figures
were recorded. No ``signoff run --release`` was made at either level.
