Physical sign-off of the routed slice
=====================================

Each routed slice was judged by the sign-off command's slack, electrical, clocks, placement,
macros, grid, routing and antenna groups, on its final DEF and GDS. The netlist differs slightly
between the first three runs, because the RTL was being revised meanwhile.

Reset bypass in scan shift
--------------------------

signoff-1, on routed-1, passed every group but slack::

    FAIL  slack        38 of 39 items passed, 125 s
            fail recovery/shift/slow_1p08V_125C: -0.41153 ns (at least 0), rst_n to
            u_write_buffer.gen_entry[4].word[0]$_DFF_PN0_/RESET_B; 62 of 2176 endpoints miss, by 6.68 ns in all

In scan shift ``test_mode`` is 1, and ``rst_n`` reaches every reset pin through the bypass of
the slice's reset register, bounded to 4.0 ns. The flow's own constraints hold ``test_mode`` at
0, so the flow never timed that path, and the reset tree was a chain of 15 small buffers
arriving at 4.08 ns. The step after the clock tree now sets ``test_mode`` to 1, cuts the bound to
3.6 ns for the routes still to come, repairs setup, and reads the constraints again, so that
the stage's SDC is written unchanged. In routed-2 and routed-3 the two constraints were set back
by hand instead, which would miss a later change of the bound in the SDC. Sizing alone met the
cut bound, with 0.53 ns to spare at the placement's estimate (0.38 ns in routed-4).

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Shift recovery, slow (ns)
     - Clock skew (ns)
     - Groups passed
   * - signoff-1
     - routed-1
     - met
     - +0.036
     - -0.412
     - not read
     - 7 of 8
   * - signoff-2
     - routed-2, reset bypass repaired
     - +0.286
     - +0.027
     - +0.791
     - 0.114
     - 8 of 8
   * - signoff-3
     - routed-3, 20 um east gap, lower reserves
     - +0.345
     - +0.026
     - +0.946
     - 0.174
     - 8 of 8
   * - signoff-4
     - routed-4, constraints read again after the reset repair
     - +0.324
     - +0.023
     - +0.939
     - 0.179
     - 8 of 8

signoff-4 is the layout that ``make route-slice final-slice`` builds now. Its figures at each
corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup WNS, functional (ns)
     - +0.324
     - +0.962
     - +1.326
   * - Hold WNS, functional (ns)
     - +0.156
     - +0.074
     - +0.023
   * - Hold WNS, shift (ns)
     - +0.299
     - +0.158
     - +0.065
   * - Mean clock arrival at the registers (ns)
     - 1.409
     - 0.870
     - 0.569

TNS is 0 at every corner and mode. The tree has 387 buffers on 9 levels, a register clock slew of
53.3 ps at the typical corner, and 0.090 ns of skew among the 795 port registers. The die is
875 x 1320 um, the standard cells take 242,700 um2 and the four SRAMs 372,722 um2, which is 54.2%
of the core. Hold repair added 365 buffers (300 after the tree, 65 at the global route). The router left 0 violations, and the global route 0 overflow.

The closest hold margin, 0.023 ns at the fast corner, is at an SRAM data input
(``u_sram_b0_h0.u_macro/A_DIN[44]``). The flow repairs hold with 0.1 ns in hand, its final
report reads 0.041 ns after routing, and sign-off 0.023 ns.

Not checked here
----------------

These runs left out every other group of the sign-off command, DRC and LVS among them. The
slice's views for the top were written from routed-4 but not read back by the top. The views are
timed on the flow's nominal extraction, while sign-off uses larger parasitics at the slow corner
and smaller at the fast one.
