Top sign-off with the routed slices
===================================

The top was rebuilt on the routed slice views at ``WB_ENTRIES = 12`` (``make final-top`` after
the trunk net rename, commit ``9b0510c``) and the sign-off command was run whole at commit
``c965b70`` (``signoff run signoff/swc_top.toml -j 10 --record``, 56 minutes, of which DRC with
the kit's main rules took 44).

Timing passes in both modes at every corner, with the slices timed by their own views::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 5 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, all modes and corners
     - +0.512 ns
   * - Worst hold slack
     - +0.053 ns
   * - Synthesized cells of the top alone
     - 4,649
   * - Cell area
     - 194,030 um2
   * - Power on the workload run, slices included
     - 114.7 mW
   * - Throughput and latency from the bench
     - 469 response cycles per macroblock, 8 edges

The shift-mode setup miss of the earlier routing runs (-17.1 ns from ``scan_in[0]`` into an
``hclk`` flop) is gone, because the crossing bound in shift is now the shift period less 2 ns.
The trunk buffer and its net had shared the name ``vclk_trunk_0``, and a lockup latch and its net
``scan_lockup_0``, which stopped the netlist reader; both now have names of their own.

Three checks failed:

- ``rtl``: the design file called ``hrst_n`` a synchronous reset. It is released on an ``hclk``
  edge by the fabric but clears the registers asynchronously, and the design file now says so. An
  ``--only rtl`` run after commit ``3068368`` passed 6 of 6.
- ``levels``: the slice's whole run was not a pass (its mutants are open).
- ``drc``: 260 NW.b1 markers, narrow p-well strips between n-wells at x 1,302 to 1,481 um and
  y 363 to 436 um. They lie over the upper staging SRAM (y 317.5 to 436.3 um), where the top has no
  rows, just below row 113, whose filler cells stand 2.2 um above the macro's top edge. The slice
  keeps a 10 um halo around its macros and passes DRC with the same macro. 19 TM2.bR markers show
  TopMetal2 shapes 4.14 um apart against 5.0 um over the south-west region. Neither has been traced
  to its cause yet.

Flat timing of the same layouts (``make flat-timing``) passes at the slow corner in both modes
(setup +0.948 ns functional) and misses hold at the fast corner by 11 ps on ``ms_req_x`` and
``ms_req_y`` into the replay entries, where the top alone passes. The scan shift simulation
passes on the final netlists of both levels, through all ten chains.
