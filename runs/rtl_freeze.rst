RTL freeze
==========

The RTL is frozen at commit ``53625d0``, which sets ``WB_ENTRIES`` to 12. From that commit on,
a change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its
commit message.

At the freeze, the sign-off bench runs of both levels passed, with 469 response cycles per
macroblock and a read latency of 8 edges, and ``make throughput-wb8`` gave 469 at the planned
depth of 8. Both levels had been routed at that depth, and were routed again at 12 for the
whole sign-off runs (runs/slice_signoff_full.rst, runs/top_signoff_full.rst).

The changes after the freeze touched the bench, the constraints, the flow scripts and the
sign-off configuration, never ``rtl/``. Each one answered a failing check of those runs, and
its commit message names it.
