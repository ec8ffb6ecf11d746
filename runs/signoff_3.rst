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

Worst paths by class
--------------------

``make worst-paths`` reads the timing facts of a sign-off run and gives the worst setup and hold
path of each class in each mode at the slow and fast corners. The slice's table comes from its
passing run at ``e70bd36``; the top's from the run at ``61dbcd0``, since the top's reports of
``cf0ec06`` were emptied by a later run. Both layouts are the same as those of ``cf0ec06``, whose
worst slacks agree. Setup is given at the slow corner and hold at the fast corner, in the ``func``
mode. The ``shift`` mode at 40 ns is limited only by the same port and reset paths (slice port
+0.209 ns, top reset recovery +2.513 ns). A clock 10% faster leaves each setup path 0.77 ns less.

.. list-table:: ``swc_slice``
   :header-rows: 1
   :widths: 16 27 21 36

   * - Class
     - Worst setup (slow) and hold (fast), ns
     - Limited by
     - At 10% faster, first change
   * - Port budget
     - +0.209 ``wr_valid`` to ``u_write_buffer.first_older[58]``; hold +0.047 ``wr_data[33]``
       to ``gen_entry[4].word[33]``
     - the 2.0 ns inside the slice, and the fanout of ``wr_valid`` to twelve entries, their
       clock gates and the age order
     - unchanged while the budget stays 2.0 ns, and the top's side loses the 0.77 ns; register
       ``wr_valid`` once more inside the slice if the budget shrinks
   * - SRAM read
     - +1.141 ``u_sram_b0_h1`` ``A_DOUT[14]`` to ``bank_word[14]``
     - the macro's clock to output, 5.46 ns derated
     - +0.37 ns left; nothing
   * - SRAM address and write
     - +0.959 ``gen_entry[6].row[0]`` to ``u_sram_b1_h0`` ``A_DIN[34]``; hold +0.036 into
       ``u_sram_b0_h0`` ``A_DIN[56]``
     - the 12-to-1 entry select and the wires to bank 1; SRAM input hold at fast
     - +0.19 ns left; register the selected write word one cycle earlier
   * - Reset
     - recovery +3.540 ``rst_n`` to ``u_reset_sync.chain``; removal +0.372
     - the reset register's fanout
     - nothing
   * - Register to register
     - +0.564 ``gen_entry[6].group[0]`` to ``u_valid.valid_bits[246]``; hold +0.096
     - the decode of a written word into 1,024 valid bits
     - fails first (-0.21 ns); set the valid bit from a registered decode one edge later,
       which the specification's refill-to-valid delay must then state
   * - Slice to slice, crossing
     - none in the slice, which has one clock and no slice inside it
     -
     -

.. list-table:: ``swc_top`` (slices as timing views)
   :header-rows: 1
   :widths: 16 27 21 36

   * - Class
     - Worst setup (slow) and hold (fast), ns
     - Limited by
     - At 10% faster, first change
   * - Port budget
     - +0.715 ``scan_in[0]`` to ``u_cdc.flush_request_level`` (scan data input, timed in
       ``func``), then +0.791 ``rf_valid`` to ``u_refill.slot[3]``; hold +0.146
       ``ahb_hwdata[0]`` to ``u_ahb_regs.ctrl_enable``
     - the east scan pin's distance to the first flop of chain 0 in the south-west, and the
       refill valid's decode into the slot counter
     - ``scan_in`` fails (-0.05 ns): start chain 0 on a flop beside its pin; ``rf_valid`` keeps
       +0.02 ns, register it before the slot counter
   * - SRAM read
     - +1.222 staging macro 0 ``A_DOUT[60]`` to ``u_refill.wr_data[60]``
     - the macro's clock to output
     - +0.45 ns left; nothing
   * - SRAM address and write
     - +2.235 ``u_refill.drain_position[1]`` to staging macro 1 ``A_MEN``; hold +0.356
     - the drain's address logic
     - nothing
   * - Slice to slice through the top
     - +1.487 ``u_refill.wr_data[46]`` to ``u_slice3/wr_data[46]``; hold +0.368
       ``u_slice0/rsp_data[35]`` to ``u_join.join_data[35]``
     - the drain bus from the south-west corner to the east slice, about 3.5 mm
     - +0.72 ns left; then a register stage on the bus for slices 2 and 3
   * - Crossing
     - +5.904 through the scan lockup latch of chain 0 (``hclk`` to ``vclk``); the
       synchronized crossings are not timed as paths
     - the half cycle of the lockup latch
     - nothing
   * - Reset
     - recovery +2.174 ``hrst_n`` to ``u_cdc.snapshot_slot_count[11]``; removal +0.096
       ``hrst_n`` to ``u_cdc.snapshot_replay_count[24]``
     - ``hrst_n`` used directly by the AHB side, as the plan states
     - +1.4 ns left; nothing, since removal does not change with the clock
   * - Register to register
     - +1.586 ``u_join.join_rotate[0]`` to ``u_rotator.ms_rsp_data[93]``; hold +0.115
     - the rotator's crossing wires, up to five lane pitches
     - +0.82 ns left; nothing

Hand-off views and models
-------------------------

A clean clone of ``51c5452``, with its build folder linked to the one of the runs above, ran
``make handoff handoff-check`` (4 minutes) and ``make model`` (12 minutes). Both passed::

    handoff-check: 21 passed, 0 failed
    murphi: all 21 checks passed

The read check took the slice's slow functional slack as +0.208 ns and the top's as +0.715 ns,
as the sign-off did. ``make macro-paths`` on the slice's passing run at ``e70bd36`` wrote
``doc/macro_paths.rst`` unchanged. The strict antenna check was not repeated on this build. Its
record read a top GDS built from the same flow inputs, and the GDS of this build differs from it
in bytes (sha256 ``5b885acb2aef5bf5`` against ``94b9bef04548ee92``), which was not traced further.

The top at ``e70bd36``
----------------------

The top's whole sign-off was run again in the same clone after the slice had passed
(``signoff run signoff/swc_top.toml -j 4 --record``, 60 minutes)::

    SIGNOFF PASS swc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its ``levels`` check passed on the slice's run, its goals passed (throughput 469, latency 8, die
area 8,326,198 um²), and its figures were recorded. The project's own checks were not run again
after these two runs.
