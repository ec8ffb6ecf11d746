# Screech-SWC

Screech-SWC is the search-window reference cache of a 1080p30 H.264 encoder's motion search, on
IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256 columns of 8-bit luma in 16
single-port 256x64 SRAMs spread over four identical hardened slices (`swc_slice`), and returns
four consecutive rows of a 16-pixel segment (512 bits) per request, eight `vclk` edges after
acceptance. The top level (`swc_top`) issues each request to all four slices, rotates their rows
into order, stages refill data from the reference DMA in two more SRAMs, and holds the AHB-Lite
registers on `hclk`.

![Routed top level: four slices under the north band, staging SRAMs south-west, the empty PLL keep-out south](doc/images/swc_top.png)

The specification is `doc/plan.rst`, the ports, registers and collision rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the hand-off notes are
`doc/integration.rst`. Run records are in `runs/` (`runs/runs.csv` lists every run), and the
open items are in `signoff/pending`.

## Status

**Both levels pass their sign-off at `e70bd36`, and release 1.0 is not made.** The slice and then the top were signed off in a clean clone of `e70bd36`: SIGNOFF PASS swc_slice (29 passed) and SIGNOFF PASS swc_top (30 passed, levels and the outline goals included); the own checks were not rerun after them.

Before that, the last whole sign-off
of both levels that passed is that of a clean clone of `61dbcd0` (runs/clean_signoff.rst):
SIGNOFF PASS for `swc_slice` and `swc_top` in both modes at three corners, with the project's own
checks. Since then no RTL, constraint or layout script has changed, but the slice's design bench
has (the slice testbench replaced the top's testbench), and the outline goals joined both limits
files.

A clean `make signoff` of `cf0ec06` then failed (runs/signoff_3.rst). The slice failed its
gate-level runs, and with them power and static drop, on a testbench check that `scan_out` stays
low, which holds only for the RTL. The top failed only its `levels` check, which needs a passing
slice. Everything else passed at both levels, the outline goals, DRC, LVS, timing and the mutant
bars by the slice's own bench among them. The check was removed in `e70bd36`, and the slice's
sign-off was run again at that commit (verdict below). The top's whole sign-off was then run again at that commit and passed. No
`signoff run --release` was made at either level. The figures below come from the `61dbcd0` run
unless another is named; the `cf0ec06` run gave the same slack, DRC and LVS figures.

The slice's sign-off at `e70bd36` (a clean clone, the same build) gave **SIGNOFF PASS
swc_slice** (29 passed): setup +0.209 ns, hold +0.036 ns, power and drop from its own
workload run (25.1 mW, static drop 0.090%), mutants 30 of 30 and 19 of 20 by its own bench. Its
figures are recorded in `runs/signoff.csv`.

The RTL is frozen at commit `53625d0` (`WB_ENTRIES` = 12). From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. No RTL has changed since.

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12, and 469 at 8 | bench `workload` in both sign-off runs at `61dbcd0`; `make throughput-wb8` at the RTL freeze (runs/rtl_freeze.rst) |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same runs |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.209 ns, top +0.715 ns (slices as views), flat +0.948 ns | `make signoff` at `61dbcd0` (runs/clean_signoff.rst) |
| Hold at slow and fast, both modes | slack at least 0 | slice +0.036 ns, top +0.096 ns, flat +0.057 ns | same |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check | same |
| Static IR drop per rail | 2% slice, 1% top, 3% together | VDD 0.077% slice, 0.189% top, 0.267% together (ideal supplies at the pins) | same, `make check-ir` |
| DRC and LVS | no marker, every pin on its net | pass at both levels | same |
| Clock trees | none stated | `vclk` skew over every register of both levels 0.441 ns at slow, 0.211 ns at fast | `make flat-timing` in the same run |
| Slice cells (estimate) | about 13,000 | 12,149 synthesized (10,910 logic cells) at `WB_ENTRIES` 12; the planned size is corrected to this figure | slice sign-off runs at `61dbcd0` and `cf0ec06` |
| Top cells (estimate) | about 11,000 | 4,649 synthesized; units in the plan, section Sizing and throughput | top sign-off runs, `make unit-cells`; no logic is added to reach it |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` |
| Frozen outline (goals) | slice at most 1,245,000 um², top at most 8,410,000 um² | 1,231,125 um² and 8,326,198 um² | `goals` in the sign-off at `cf0ec06` (runs/signoff_3.rst) |
| Slice utilization at start of placement | 52% | 51.9% to 52.0% (die 875 x 1,407 um follows the netlist) | `make check-floorplan-slice` |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` |
| PLL keep-out empty | no cells, wires or grid | empty; placement and routing blockage on every layer | same |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice, top 869 + 869 with one lockup latch; a pattern shifts through all ten | `make scan-shift-slice scan-shift-top` on the final netlists |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top 27 of 30 and 18 of 20; slice by its own bench alone 30 of 30 and 19 of 20, and 29 of 30 and 20 of 20 at `--seed 2` | sign-off at `cf0ec06`; `--only mutants` runs (runs/mutants.rst) |
| Antennas across the slice edges | ratio at most 220 in the strict deck | 0 markers, worst 199.89, worst slice-edge net 197.02 | `make antenna-strict` (runs/antenna_strict.rst) |
| SRAM path slacks (hand-off table) | none stated | worst read +1.141 ns, worst address and write +0.959 ns | `make macro-paths` (doc/macro_paths.rst) |

## What is open

- No `signoff run --release` has been made at either level, and the own checks (static-drop
  split, floorplan checks) were not rerun after the passing runs at `e70bd36`, so release 1.0 is
  not made. The next
  step is `make signoff SIGNOFF_ARGS=--record` and then `make release` on a clean clone.
- The top's own bench alone catches 21 of 30 top mutants at `--seed 2`, below the bar of 26
  (the default draw, which a release uses, gives 27). Most survivors are in write-buffer entries
  that the top's slot grants never let fill (runs/mutants.rst).
- The top's abstract (hand-off LEF) obstructs every layer over the whole die, keep-out included,
  so a PLL placed in the keep-out overlaps it. The abstract should leave the keep-out open.
- The static drop is computed with ideal supplies at every top-layer pin, so it understates the
  drop that a real bump map gives.
- The kit's extra DRC rules are left out above 10,000 cells, as the sign-off command does at a
  release, and density was not checked.

## Tools you need

- `signoff`, the sign-off command, which is the project's sign-off. Only its SIGNOFF PASS
  signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also gives their versions and the step each one runs.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout, the Murphi
  checker from the Debian package `rumur` for `make model`, and the IHP SG13G2 kit in
  `$PDK_ROOT`.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the bench, its coverage and its mutants at both levels through `signoff run --only
lock,design,bench,coverage,mutants`, places the slice, proves the placed netlist equal to the
RTL, runs `signoff run --early` at both levels, and holds the placed slice and the flow settings
to the floorplan and scan targets. It took 19 minutes on this machine at `61dbcd0`.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off command whole at each
level, and then the project's own checks (scan shift, flat timing with the clock trees over both
levels, the split of the static drop and the floorplan checks). It fails at the end if either
level's verdict is FAIL. After a change that moves the recorded figures, run it with
`SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty for each corner,
netlist, SPEF at slow and fast, SDC of each mode and a manifest) in `build/handoff/`, and
`make handoff-check` reads them back. `make release` runs the release bars after `make signoff`. `make model` checks the protocol models. `make help` lists the other
targets. Builds go to `build/`, which may be a link to a cache folder.
