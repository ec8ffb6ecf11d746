=========================
Screech-SWC design review
=========================

The plan was reviewed against the requirements alone by working concrete cases
through it. Findings R1 to R10 came from the first plan and R11 to R14 from the
review of its fixes. S1 and S2 came from a second reading of the fixed plan,
C1 to C8 from the closure of both levels, and H1 to H4 from the hand-off
views and notes of release 1.0. E1 to E5 came from the review of ECO 1
(release 1.1) against the requirements, the released interface, the budgets
and the ECO procedure. P1 to P4 came from the review of release 1.2 (power
recovery) against the requirements, the rest of the plan, the budgets and the
power targets, in which both power tables were recomputed. The review of
release 1.3 (closure quality) has a table of its own below, whose rows C1 to C4
are not the closure findings C1 to C8 of the first table.
The fixes are part of the specification. Testbench runs are named by their
``+test`` argument, and those named in rows R1 to H4 pass in the sign-off bench
run at ``WB_ENTRIES`` = 12. Rows E1 to E5 name the runs of the ECO level
``swc_top_eco1`` that cover them, and their results go into the release 1.1
record. That level stands in release 1.1's commit ``30170b2`` and is rebuilt
from it (``make rebuild-release RELEASE=1.1``). The results of rows P1 to P4
go into the release 1.2 record. Coverage marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A column staged in one single-port macro could drain only after its last
       beat. The last row of a slot reached the slices about 515 cycles after
       its first beat, each macroblock began with about 30 cycles in which two
       slots were unreadable, and a read of the new slot held all later
       responses.
     - high
     - Staging by beat parity in two macros. The drain follows the fill and a
       column is written about 256 cycles after its first beat.
     - ``+test=workload``, each column started at a macroblock start, the new
       slot read from the next macroblock with no held read, refill-to-valid
       limit checked
   * - R2
     - With independent slices, a request at ``y = 126`` on a slot still
       draining held slices 2 and 3 while slices 0 and 1 answered four requests
       into two-entry join FIFOs. The response has no ready, so results were
       lost or rows of different requests were joined.
     - high
     - Slices in lockstep with no join FIFO. A read of an invalid word carries
       a cleared flag, and the top drops it with all younger results and
       reissues them from an 8-entry replay buffer.
     - ``+test=hold`` with only some slices holding. The message model
       (``protocol``, ``protocol-keep-younger``) and the slice pipeline model
       (``pipeline``, ``pipeline-new-generation-tag``) in ``make model``.
   * - R3
     - Forced writes stalled each slice at its own time, and four request
       credits against a four-cycle credit loop let the stalls add up. A
       constant row gave 421 response cycles per macroblock, and 388 with the
       credit taken one cycle later.
     - high
     - Write slots granted by the top to all slices at once, in a cycle with no
       read issued. No request credits.
     - ``+test=workload`` with a constant and a sweeping row, at least 469
       response cycles in every macroblock. The models' progress checks
       (``protocol``, ``pipeline-stream``) in ``make model``.
   * - R4
     - Nine registers lay between the accepting edge and the pins, and the
       requester sampled the response at the ninth edge against a limit of 8.
     - medium
     - Latency counted to the requester's sampling edge. The rotator feeds the
       response register, loaded at E7 and sampled at edge 8.
     - ``+test=latency``, 8 edges
   * - R5
     - The slice's reset pipeline register was scanned with its bypass upstream
       in the top. The first 0 shifted into it reset the slice, and the chains
       unloaded zeros.
     - high
     - ``test_mode`` bypasses each reset synchronizer and reset pipeline
       register at its output, in the top and in each slice.
     - scan shift simulation through every chain of both levels with 0
       mismatches (``make scan-shift-slice scan-shift-top``), recovery in the
       ``shift`` mode met in sign-off of both routed levels (signoff-4 of each).
       The sign-off crossings check does not search the ``shift`` mode, which only
       shifts scan chains, so the scan shift simulation stands in for it.
   * - R6
     - With ``hrst_n`` through a two-stage synchronizer, a write in the first
       cycle after release ended with OKAY while the registers were still in
       reset, and was lost.
     - medium
     - ``hrst_n`` is released synchronously by the fabric and used directly,
       with recovery and removal timed.
     - ``+test=reset``, a write and a read back in the first cycle after
       ``hrst_n`` rises
   * - R7
     - A flush with 56 beats still staged let them set valid bits after the
       clear. Restarting the beat count at 0 while the DMA was at beat 100
       shifted all later columns by 100 beats.
     - medium
     - A flush takes effect between columns with the staging and write buffers
       empty. The DMA restarts at beat 0 after a flush or a ``vclk`` reset.
     - ``+test=flush`` with a column in flight, ``+test=reset`` with a
       ``vrst_n`` pulse in mid-column, each followed by reads of the slot
   * - R8
     - With one row parity per logic band, each parity select joined macros 685
       um apart, and about 278 wires had to pass two macros in an 80 um channel
       of about 230 usable tracks.
     - medium
     - One bank per band, with each parity select beside its two macros. About
       150 wires cross.
     - slice global route with 0 overflow and 0 router violations, the
       congestion report in the slice routing record (route-16)
   * - R9
     - Choosing ``WB_ENTRIES`` for cell count alone could take it to 4, below
       the value at which the throughput is stated.
     - medium
     - The range 4 to 12 stays a sizing choice, and the throughput is measured
       at the released value and at 8.
     - ``+test=workload`` at the released ``WB_ENTRIES`` of 12 and at 8
       (``make throughput-wb8``), 469 response cycles at each
   * - R10
     - The rotator's longest path spans five lane pitches, about 4.5 mm, not
       2.7 mm.
     - low
     - Budget corrected. About 4.6 ns derated still fits one cycle.
     - top route, join-to-response paths through the rotator at +2.38 ns at
       the slow corner (top routing record, route-8)
   * - R11
     - With slots asked for only at the threshold, a constant row at ``y =
       124`` left the pair for rows 124 to 127 below it until the next column
       arrived, about 26 cycles into the next macroblock, which gave 443
       response cycles. A flush or a DMA pause with such entries waiting never
       completed.
     - high
     - A slice also asks for a slot when an entry has waited ``WB_AGE_LIMIT``
       cycles.
     - ``+test=row124``, ``+test=flush`` with a DMA pause and entries waiting.
       The models' ``protocol-r11-no-age`` and
       ``pipeline-r11-no-age`` fail without the age rule, in ``make model``.
   * - R12
     - A held read whose word sat in a write buffer was replayed with its
       younger reads on the same macros in each cycle, and slots came only
       ahead of new requests. The word was never written, and requests and
       refill stopped together.
     - high
     - A held read on a buffered word raises a slot request, and slots go ahead
       of replays.
     - ``+test=hold`` with a buffered word under a constant row, and
       ``+test=heldunaligned`` with the word's macro kept busy by unaligned
       reads. The slice testbench's ``+test=held``. The models'
       ``protocol-r12-slot-after-replay`` and ``pipeline-r12-slot-after-replay``
       fail with slots behind replays, in ``make model``.
   * - R13
     - A replay issued in the cycle after an unaligned request met that
       request's second access on the same bank, and returned the wrong word
       with its flag set.
     - high
     - The spacing rule holds for new and replayed issues alike.
     - ``+test=unaligned``. The slice pipeline model's
       ``pipeline-r13-replay-after-unaligned`` finds two reads on one macro, in
       ``make model``.
   * - R14
     - The plan said that only a held read costs latency, but each younger read
       in flight is dropped and replayed with it, by a whole round each time.
     - medium
     - The specification states which reads a hold delays and by how much.
     - ``+test=hold`` checks the delay of each younger read
   * - S1
     - A flush waits for a column boundary and does not complete when the DMA
       stops in mid-column.
     - medium
     - With ``ENABLE`` = 0 a flush does not wait for the boundary and discards
       the partial column. Clearing ``ENABLE`` also releases a flush that is
       already waiting.
     - ``+test=flush`` with the DMA stopped in mid-column
   * - S2
     - If ``FLUSH_BUSY`` came back from ``vclk`` through the synchronizers, a
       ``STATUS`` read right after the ``CTRL.FLUSH`` write could read 0, and
       software would take the flush as done before it had started.
     - medium
     - ``FLUSH_BUSY`` is set in ``hclk`` by the write and cleared only by the
       acknowledgement.
     - ``+test=regs``, a ``STATUS`` read in the transfer after the write
   * - C1
     - The die outline was no limit of the sign-off, so a netlist that grew
       after the RTL freeze would have grown both dies without a failing
       check.
     - medium
     - The outline frozen with the RTL is a goal of each level
       (``die_area_um2``, at most 1,245,000 um² for the slice and 8,410,000
       um² for the top), derived in the specification, section Frozen
       outline.
     - ``goals`` of both levels in the clean sign-off at ``cf0ec06``
       (1,231,125 and 8,326,198 um²)
   * - C2
     - At a release only a design's own bench counts for mutants. The slice's
       own bench was the top's testbench, which caught 22 of 30 and 16 of 20
       slice mutants, below the bars of 26 and 14.
     - high
     - The slice testbench is the slice's design bench, with a ``workload``
       run for power and a ``reset`` run with ``test_mode`` at 1. The top's
       testbench runs as an extra bench.
     - Slice ``mutants`` by the design bench alone: 30 of 30 and 19 of 20 at
       the default draw, 29 of 30 and 20 of 20 at ``--seed 2``
   * - C3
     - The top's testbench alone catches 21 of 30 top mutants at ``--seed 2``.
       Most survivors sit in write-buffer entries 9 and 10 of the slices,
       which the top's slot grants never let fill.
     - low
     - None yet. The default draw, which a release uses, gives 27 of 30.
     - Mutants record, top at ``--seed 2``
   * - C4
     - The slice testbench held ``scan_out`` at 0, which is true only of the
       RTL, so every gate-level run of the slice failed on the stitched
       netlist, and power and static drop with it.
     - high
     - The check was removed from the testbench.
     - Slice ``gatesim``, ``power`` and ``ir`` in the slice's sign-off at
       ``e70bd36``
   * - C5
     - The sign-off reads a slice only through its abstract, and the kit's
       antenna deck counts a diode that only a higher metal joins, so a long
       top wire into a slice pin could pass both.
     - medium
     - The slice abstract states the antenna areas of its pins, so the
       router repairs the top's nets against them. ``make antenna-strict``
       runs the stricter deck on the merged top GDS.
     - Strict antenna record: 0 markers, worst ratio 199.89, worst
       slice-edge net 197.02
   * - C6
     - The planned cell counts were kept as an open miss, although
       ``WB_ENTRIES`` stands at the top of its range and no logic may be
       added to reach an estimate.
     - low
     - The specification, section Sizing and throughput, gives the built
       counts (12,149 per slice, 4,649 at top) and the top's units.
     - ``size`` of both levels, ``make unit-cells``
   * - C7
     - The worst paths by class show where a 10% faster clock (0.77 ns less)
       fails first: the slice's write-buffer to valid-bit path (+0.564 ns)
       and, at the top, the functional-mode budget of ``scan_in`` into a
       scanned crossing register (+0.715 ns). SRAM reads keep +0.37 ns.
     - low
     - None needed at 118.8 MHz. The worst paths and the first change of
       each class are in the record of the sign-off at ``cf0ec06``.
     - ``make worst-paths`` on the sign-off at ``cf0ec06``
   * - C8
     - A write slot that stayed planned through a ``vrst_n`` pulse would be
       granted after the release and counted in ``SLOT_COUNT``, which the
       specification clears with ``vrst_n``. The top's bench had no reset
       among write slots followed by a read of the counters.
     - low
     - The reset run sweeps ``vrst_n`` over 24 offsets into reads with
       refill and checks that both counters read 0 afterwards. It fails on
       a copy of the RTL whose ``plan_slot`` holds in reset.
     - ``+test=reset`` of the top at ``887073a``; mutants record, section
       The release draw at the top
   * - H1
     - The top's abstract obstructed every routing layer over the whole die,
       the keep-out included, so a PLL placed in the keep-out overlapped the
       block in an integrator's router.
     - medium
     - The views session cuts the keep-out out of each layer's obstruction,
       and the read check recomputes the keep-out from the LEF size as the
       specification states it and fails on any obstruction inside it (seen
       failing on the earlier abstract).
     - ``make handoff-check`` in the release record
   * - H2
     - The macro mapping table gave the slice's worst slack over all paths, from
       an older run, as a lower bound of the SRAM read path.
     - low
     - ``make macro-paths`` times each macro's read path and its address,
       data and control paths at the slow corner with the sign-off
       parasitics, beside the plan's budgets, into a generated table.
     - SRAM path slack table, regenerated in the release record
   * - H3
     - The integration notes said that the top's LEF and Liberty had no
       target, and no hand-off folder held the views of both levels.
     - medium
     - ``make handoff`` writes GDS, LEF, Liberty at three corners (a session
       each), netlist, SPEF at slow and fast, the SDC of both modes and a
       manifest; ``make handoff-check`` reads each view back.
     - ``make handoff handoff-check`` in the release record
   * - H4
     - The north-edge pin order, a hand-off item of the requirements, stood
       only in the floorplan check.
     - low
     - ``make north-pins`` writes the table of every north-edge pin from the
       top's final DEF, and ``make north-pins-check`` compares it with that
       DEF.
     - ``make north-pins-check`` in the release record
   * - E1
     - ``RF_SLOT`` = 5 is accepted with ``ENABLE`` at 0, a flush follows, and
       ``hrst_n`` falls alone before beat 0 of the next column. ``RF_SLOT``
       clears to 0 asynchronously while its per-bit synchronizer is sampled,
       so the first slot can read 4 or 1 for one ``vclk`` cycle, and a beat 0
       taken then puts the column into a live slot that is neither 5 nor 0.
     - medium
     - The case stays with software beside the ``vrst_n`` rule, and the
       interface document states it in section Cases left to software. With
       ``RF_SLOT`` not 0, beat 0 taken within four ``vclk`` cycles of
       ``hrst_n`` falling after a flush or a ``vclk`` reset goes into an
       undefined slot.
     - the top's ``+test=reset``, and the case of ``hrst_n`` alone in
       ``+test=eco`` of the ECO bench (``designs/swc_top_eco1.json``),
       between a flush and beat 0 at offsets inside and outside the stated
       window
   * - E2
     - The resynthesized patch maps its new flops (ERROR state, hold counter)
       to plain flops, and the ECO round places and routes them outside any
       chain. The chains keep 869 and 869 flops and the scan shift still
       passes, so release 1.1 would hand off registers that no pattern
       reaches, ``ahb_hreadyout`` among them.
     - medium
     - The ECO round swaps every new flop to a scan flop and stitches it into
       the ``hclk`` part of top chain 0.
     - scan shift simulation and chain check on the ECO's final netlist and
       layout, with the new length of chain 0, in ``make signoff`` at the ECO
       level
   * - E3
     - ``ahb_hreadyout`` returns to every slave as ``HREADY`` through the
       fabric's multiplexor in the same cycle. Under the budgets of 5.0 ns
       out and 5.0 ns in on the 10 ns ``hclk``, the block could drive it
       4.7 ns after the clock and still sign off, which leaves the
       multiplexor no time.
     - medium
     - Both response outputs come straight from flops beside their pins, with
       the ERROR decided at the address-phase edge. The ECO level's locked
       limits give them 8.0 ns outside, 1.7 ns inside after the uncertainty.
     - slack and port budgets in the sign-off of ``swc_top_eco1``. The
       integration notes, section Port budgets, state the two outputs'
       clock-to-output delay.
   * - E4
     - The review expected the lock check to fail for a configuration named
       ``swc_top_eco1`` without a locked limits file of that name. A trial
       showed the check passing in that case, so this is not a fault.
     - none
     - The level gets a locked limits file anyway, for E3.
       ``signoff/swc_top_eco1.limits.toml`` holds the top's limits with the
       two tighter output budgets ahead of the ``ahb_`` one.
     - ``lock`` of ``swc_top_eco1``
   * - E5
     - The freeze of the placement and clock tree fails on the new ``hclk``
       flops, which are new sinks, and on the two tie cells that lose their
       loads when the response outputs get flops.
     - low
     - These cells and the gates that the patch replaces in the changed
       cones, and no others, are named under the freeze's exceptions, each
       group with its reason.
     - ``frozen`` of ``swc_top_eco1``, with its figures in the release 1.1
       record (``runs/release_1_1.rst``)
   * - P1
     - An enable of a valid-array gate stuck at 1 clocks its 32 bits at every
       edge, and each bit reloads its own value, so every port behaves as in
       release 1.1 and the locked bench passes. The bench sees only the ports
       and the equivalence check compares a netlist with its own RTL, so no
       check showed that a gated register holds what release 1.1's register
       would hold, or caught an enable that misses a case. The sign-off
       command drops a mutant that it proves changes no output, which answers
       the stuck enable, but a proof that does not finish leaves a survivor.
     - high
     - A proof matched by register name that, for every gated register,
       release 1.1's next state equals the present value whenever the enable
       is low. It is seen to fail on an enable that leaves out the clear. An
       enable mutant whose proof does not finish is named in the mutants
       record beside that proof.
     - ``make proof-p1`` (33 of 33 gates) and ``make proof-p1-selftest``,
       whose enable without the clear fails at ``flush_clear`` = 1, both in
       CI. The mutants record of both levels.
   * - P2
     - The plan kept every target of releases 1.0 and 1.1. That took in the
       ECO level's freeze and its goals on moved cells and rerouted nets,
       which a respin fails by construction. The 8.0 ns output budgets of
       ``ahb_hreadyout`` and ``ahb_hresp`` stood only in the ECO level's
       limits, which leave the working tree, so the respun top could drive
       both as late as the 5.0 ns ``ahb_`` budget allows.
     - high
     - The respin keeps the requirements' targets and the two 8.0 ns budgets,
       which now stand in the top's locked limits ahead of the ``ahb_``
       budget. ECO 1's constraints are part of the sources. The freeze and
       the ECO goals do not apply. The top's placement puts the two response
       flops beside their west pins.
     - slack and port budgets in the sign-off of ``swc_top``. The check
       response flops of ``make check-floorplan-top``, each flop within
       60 um of its pin.
   * - P3
     - The top's figures disagreed. The split added up to release 1.0's top
       with four slices, 127.93 mW, not release 1.1's 127.96 mW, and the rule
       of four times the slice's gain plus about 1 mW did not give the goal
       of 111.0 mW.
     - low
     - The split is given for release 1.0's top, with ECO 1's 0.03 mW beside
       it, and the goal is derived once. It needs 16.96 mW less than
       127.96 mW, 16.23 mW from four slices at their goal and 0.73 mW from
       the top's own logic.
     - ``goals`` of ``swc_top`` (``power_mw``)
   * - P4
     - The first draft of the release 1.2 plan put the keep-out at 456 um
       from x 1,597 to 2,053 um, which leaves strips of 0.08 to 0.24 um of
       the true square (a fifth of 2,281.20 um) outside it, and the north
       band at 435 um where the 1,407 um slices leave 398 um.
     - low
     - The plan derives both from the die. The built floorplan already
       computed the keep-out from the die height, rounded outward to the site
       grid, and its check holds the keep-out empty.
     - ``make check-floorplan-top``, checks keep-out free and keep-out
       blocked

The review found sound the address mapping and its wrap cases, one operation
per macro and cycle, the die and keep-out arithmetic, the pin counts and
pitches, the north-band tracks against the rotator's wires, the port budgets,
the SRAM read budget, SRAM input hold at the fast corner, the clock trunk
through the gap above the keep-out, the fanout limit and the split of the
static drop. In the fixes it found sound the replay depth of 8, the 8-edge
latency count, the slices falling into step at a threshold of two pairs, the
two-column staging, the reset bypass at each output and the direct use of
``hrst_n``. In ECO 1 it found sound back-to-back transfers around an ERROR, an
address phase held back by another slave, byte and halfword writes, a ``CTRL``
write of ``ENABLE`` = 0 directly followed by an ``RF_SLOT`` write, the
five-cycle hold against the synchronizer's depth, a reset of either clock
during the ERROR or the hold, and the new output paths inside the block. In
release 1.2 it found sound a write and a clear of one group at the same edge,
a flush, a slot invalidation, a refill write while a read looks up the same
group, each reset alone and in mid-traffic, scan shift and capture with the
new gates and the change between them, hold on the gate enables (the gate's
early clock helps hold), the fallback of a superset enable from registered
state, and the slice's power goal against the expected gains (about 19.5 to
20 mW).

Release 1.3 (closure quality)
=============================

The plan's section on release 1.3 was reviewed against the requirements, the
rest of the plan and the released design's constraints, flow scripts and run
records, for faults at mode changes and limits and against the budgets. The
results of these rows go into the release 1.3 record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Without its case analysis, ``scan_en`` in ``shift`` falls under the
       slice's port split, 37.75 ns outside and 2.0 ns inside. It must reach
       2,513 scan-enable pins, 45 gate enables and SRAM enables up to 1.3 mm
       from its pin within that, where an earlier slice route missed the path
       to one SRAM enable by 0.575 ns after repair. The flow no longer times
       setup from ``scan_en``, and power recovery sized its tree down as logic
       with slack to spare, as it had done to the ``rst_n`` tree, which then
       missed its bound by 1.49 ns.
     - high
     - In ``shift`` the slice gives ``scan_en`` 27.75 ns outside, in its
       constraints and in a port entry ahead of ``*`` in its sign-off
       configuration. The top keeps the tester's 20 ns outside. Power
       recovery keeps the ``scan_en`` tree at both levels as it keeps the
       reset trees.
     - ``slack`` in ``shift`` at both levels; ``make flat-timing`` in
       ``shift``; the top's 7.75 ns share by ``make scan-en-share`` and
       ``make scan-en-share-selftest``
   * - C2
     - Between ``vclk`` and ``hclk`` the ``shift`` mode kept only the 38 ns
       bound and no hold check. Once capture paths are timed, a capture that
       pulses both clocks lets an ``hclk`` flop change about 1.15 ns after its
       clock while a ``vclk`` synchronizer samples at 3.0 to 3.4 ns, and no
       check reports it. ``scan_en`` timed on ``vclk`` alone makes its paths
       to the 104 ``hclk`` scan-enable pins crossings with their hold cut. The
       chain's step between the clocks through its lockup latch is cut as
       well.
     - medium
     - ``scan_en`` gets an input delay on ``hclk`` too. The specification
       states that each capture pulses one clock, so no path between the
       clocks is captured in test, and the crossings keep the bound and cut
       hold that the sign-off command asks of them. The chains' steps between
       the clocks are read with the clocks in phase by a report of the
       project's own that fails on a negative slack.
     - ``slack`` in ``shift``; ``make lockup-timing`` and
       ``make lockup-timing-selftest``; the scan shift simulation
   * - C3
     - Leaving out the eleven late flops, release 1.2's other 1,629 top flops
       still span 0.406 ns, and releases 1.0 and 1.1 signed off at 0.407 ns,
       because the top's tree was built with no skew bound. Mending the late
       branch alone cannot meet a 0.40 ns target, and the first draft applied
       0.40 ns both at the top's flops and over both levels.
     - medium
     - The top's tree is built with a skew bound, as each slice's is. The
       targets are 0.30 ns at the top's flops and 0.40 ns over both levels,
       both at the slow corner.
     - ``make clock-tree-top`` (limit 0.30 ns) and ``make flat-timing``
       (limit 0.40 ns), each with its self-test case
   * - C4
     - The flow's mode gives ``ms_req_*`` and ``rf_*`` a minimum input delay of
       -0.15 ns for flat timing, so hold repair pads those paths to the margin
       in that mode, and they read 0.15 ns better in sign-off's ``func`` mode.
       A bound of 0.20 ns on the hold slack of padded paths, read in ``func``,
       fails by construction there, and trimming them gives back the
       allowance that flat timing needs.
     - medium
     - The bound is read in the flow's own mode, with extracted parasitics at
       the fast corner.
     - ``make hold-padding-top`` and ``make hold-padding-selftest``

In release 1.3 the review found sound power recovery at the top against the
8.0 ns output budgets (port cells kept, 0.3 ns setup margin), the reset bypass
in ``shift`` (the ``vrst_n`` bound and the ``test_mode`` case analysis are
unchanged), ``scan_en`` to the top's own ``vclk`` scan-enable pins and gates,
capture paths within one clock, the port budgets of ``shift`` against the
constraints, the sign-off rule that an inserted enable takes more than one
value across the modes, the hold-cell and power arithmetic, and the tests for
the two survivors against the requirements.

Release 1.4 (mends at the top)
==============================

The three mends of the top's crossing unit were reviewed against the
specification, the constraints and the sign-off configuration's crossing
reasons. Concrete cases were worked edge by edge and in small simulations with
transport delays on the crossing wires and first stages that settle either
way: resets of either side at each cycle of the handshakes, both resets,
back-to-back register writes and power-up from a random state.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The settled flag after ``vrst_n`` held back the holding registers'
       load but not the handshake. At the first edge after the reset the
       loaded flag rose without a load, and the first request carried the
       holding registers from before the reset: ``SLOT_COUNT`` 111 after a
       300-cycle reset, and from a random power-up state ``SLOT_COUNT``
       1197346695 and ``STAGED`` 864.
     - high
     - The handshake starts only once the settled flag is set, so every
       request follows a load.
     - ``+test=reset``: reads from the first cycle after power-up and through
       ``vrst_n`` alone under traffic
   * - M2
     - After ``vrst_n`` alone the ``hclk`` copy kept the values from before
       the reset, and reads after VRESET had fallen returned them until the
       first new snapshot. Release 1.3 does the same.
     - medium
     - The copy reads 0 while VRESET reads 1 and is cleared then, so it reads
       0 until the next snapshot.
     - ``+test=reset``, ``vrst_n`` alone for 300, 30 and 4 cycles
   * - M3
     - The plan gave the ``RF_SLOT`` margin as 10 - 8.0 = 2.0 ns, but the
       crossing bound leaves clock latency out, so the ``hclk`` uncertainty
       and the skews of both trees come off it.
     - low
     - The plan and the constraints' comment give about 1.4 ns.
     - ``make crossing-sim`` (0 to 8.0 ns between the paths)
   * - M4
     - The ``RF_SLOT`` crossing reason left out ``hrst_n`` alone, which
       changes ``ENABLE`` and ``RF_SLOT`` at once.
     - low
     - The reason names the case, which the specification leaves to software.
     - the crossing reasons of the top's sign-off configuration
   * - M5
     - The four-cycle window for ``hrst_n`` alone holds only if ``RF_SLOT``
       reaches its synchronizer within 8.0 ns of ``hrst_n`` at the pin
       (8 + 3 x 8.4175 = 33.25 ns against 33.67 ns). No constraint bounds the
       path from ``hrst_n`` through the registers' reset to their outputs.
     - low
     - None. The window stands as stated, and the premise is listed as open.
     - not covered

The review found sound the arming after ``hrst_n`` (a request that is
rising or falling at the first sampled edge resolves either way safely, and
the worst snapshot age measured was 21.8 ``vclk`` cycles), the holding
registers' stability whenever ``hclk`` can capture, a runt pulse of the clock
gate's latch when ``vrst_n`` falls, the same-edge sampling of ``ENABLE`` and
``RF_SLOT`` (0 mixed slots in 4,000 random cases, against 1,367 for release
1.3), the five-cycle flush hold, the rule that ``RF_SLOT`` is written five
``hclk`` cycles before ``vrst_n`` rises, and scan with the new registers.
