# Screech-SWC

Release 1.0, commit `8eff78a`. Screech-SWC is the search-window reference cache of a 1080p30 H.264 encoder's motion search, on
IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256 columns of 8-bit luma in 16
single-port 256x64 SRAMs spread over four identical hardened slices (`swc_slice`), and returns
four consecutive rows of a 16-pixel segment (512 bits) per request, eight `vclk` edges after
acceptance. The top level (`swc_top`) issues each request to all four slices, rotates their rows
into order, stages refill data from the reference DMA in two more SRAMs, and holds the AHB-Lite
registers on `hclk`.

![Routed top level of release 1.0: four slices under the north band, staging SRAMs south-west, the empty PLL keep-out south](doc/images/swc_top.png)

The specification is `doc/plan.rst`, the ports, registers and collision rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the hand-off notes are
`doc/integration.rst`. Run records are in `runs/` (`runs/runs.csv` lists every run), and the
open items are in `signoff/pending`.

## Status

**Release 1.0 is commit `8eff78a`.** A clean clone of it gave SIGNOFF PASS at both levels in
`make signoff` (run signoff-full-4: `swc_slice` 29 passed, `swc_top` 30 passed, and the
project's own checks passed), and `make release` gave SIGNOFF PASS at both levels with the release bars (run release-1). `make
handoff handoff-check` read all 21 hand-off files and `make model` passed its 21 protocol
checks. The record is `runs/release_1_0.rst`; the figures below come from it unless another run
is named. `runs/signoff.csv` holds the recorded figures of both levels.

After the release, commit `887073a` added one case to the top's reset run (a `vrst_n` sweep
among write slots, then a read of `SLOT_COUNT`). Only the bench changed, and a clean clone of
`887073a` gave SIGNOFF PASS at both levels in `make signoff` again, with the own checks and
unchanged figures (run signoff-full-5). No release run, hand-off or model run was repeated there;
the layouts and views are those of release 1.0.

The picture above is the routed top of that build, drawn by `make pictures`.

The RTL is frozen at commit `53625d0` (`WB_ENTRIES` = 12). From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. No RTL has changed since.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12 (and 469 at 8) | bench `workload`, signoff-full-4 (`goals` of the top); `make throughput-wb8` at the RTL freeze (runs/rtl_freeze.rst) |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, signoff-full-4 (`goals` of the top) |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.209 ns, top +0.715 ns (slices as views), flat +0.948 ns | signoff-full-4, `make flat-timing` in it |
| Hold at slow and fast, both modes | slack at least 0 | slice +0.036 ns, top +0.096 ns, flat +0.057 ns | same |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check | signoff-full-4 |
| Static IR drop per rail | 2% slice, 1% top, 3% together | VDD 0.090% slice, 0.189% top, 0.279% together; VSS 0.229% together (ideal supplies at the pins) | signoff-full-4, `make check-ir` |
| Power | none stated | slice 25.06 mW, top 127.9 mW with the four slices, on the workload runs | signoff-full-4 |
| DRC and LVS | no marker, every pin on its net | 0 markers and LVS pass at both levels | signoff-full-4 and release-1 |
| Clock trees | none stated | `vclk` skew over every register of both levels 0.441 ns at slow, 0.211 ns at fast | `make flat-timing` in signoff-full-4 |
| Slice cells (estimate) | about 13,000 | 12,149 synthesized (10,910 logic cells) at `WB_ENTRIES` 12; the planned size is corrected to this figure | `size`, signoff-full-4 |
| Top cells (estimate) | about 11,000 | 4,649 synthesized; units in the plan, section Sizing and throughput; no logic is added to reach the estimate | `size`, signoff-full-4; `make unit-cells` |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` in signoff-full-4 |
| Frozen outline (goals) | slice at most 1,245,000 um², top at most 8,410,000 um² | 1,231,125 um² and 8,326,198 um² | `goals`, signoff-full-4 |
| Slice utilization at start of placement | 52% | 51.9% (die 875 x 1,407 um follows the netlist) | `make check-floorplan-slice` in signoff-full-4 |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` in signoff-full-4 |
| PLL keep-out empty | no cells, wires or grid | empty; placement and routing blockage on every layer; open in the top's abstract | same; `make handoff-check` |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice, top 869 + 869 with one lockup latch; a pattern shifts through all ten with 0 mismatches | `make scan-shift-slice scan-shift-top` in signoff-full-4 |
| Mutants, own bench | 26 of 30 over all modules, 14 of 20 in control | slice 30 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | signoff-full-4 and release-1; slice at `--seed 2`: 29 of 30, 20 of 20 (runs/mutants.rst) |
| Antennas across the slice edges | ratio at most 220 in the strict deck | 0 markers, worst 199.89, worst slice-edge net 197.02 | `make antenna-strict` on the release build (runs/release_1_0.rst) |
| SRAM path slacks (hand-off table) | none stated | worst read +1.141 ns, worst address and write +0.959 ns | `make macro-paths` on signoff-full-4 (doc/macro_paths.rst) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 20 views and a manifest, 21 of 21 read back | `make handoff handoff-check` at `8eff78a` |

## What is closed and what is open

Closed at release 1.0: both levels' sign-off and release bars, the own checks, the frozen outline
goals, the hand-off views, the north-edge pin table (`doc/north_pins.rst`), the SRAM path table
(`doc/macro_paths.rst`) and the integration notes (`doc/integration.rst`). `signoff/pending` is
empty.

Open, and known limits:

- The top's own bench alone catches 21 of 30 top mutants at `--seed 2` (run at `e70bd36`, not
  repeated since), below the bar of 26; the default draw, which a release uses, gives 27. Most
  survivors are in write-buffer entries that the top's slot grants never let fill. The five
  survivors of the release draw are named in runs/mutants.rst as unreachable or equivalent, by
  reasoning and enumeration, not by proof.
- The static drop is computed with ideal supplies at every top-layer pin, so it understates the
  drop that a real bump map gives.
- The kit's extra DRC rules are left out above 10,000 cells, as the sign-off command does at a
  release, and density was not checked.
- The hand-off read check does not time the typical corner, nor the fast `func` and slow
  `shift` cases.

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
to the floorplan and scan targets. CI (`.ci/run`, empty `HOME`) passed on clean clones of `8eff78a` and `887073a` in 20 minutes each.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off command whole at each
level, and then the project's own checks (scan shift, flat timing with the clock trees over both
levels, the split of the static drop and the floorplan checks). It fails at the end if either
level's verdict is FAIL. After a change that moves the recorded figures, run it with
`SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty for each corner,
netlist, SPEF at slow and fast, SDC of each mode and a manifest) in `build/handoff/`, and
`make handoff-check` reads them back. `make release` runs the release bars after `make signoff`. `make model` checks the protocol models. `make help` lists the other
targets. Builds go to `build/`, which may be a link to a cache folder.
