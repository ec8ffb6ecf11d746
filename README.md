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

The design is **not signed off**. Both levels are built from RTL to GDS by `make signoff` (a
clean clone of `66b0fd2` rebuilt both levels and their hand-off views with `make final-top handoff`), and
the sign-off command has been run whole at both levels in both modes at the slow, typical and
fast corners. Every timing, layout, DRC and LVS check passes at the slice. At the top every
timing, layout and LVS check passes and DRC does not. What keeps the verdict open is listed
below and in `signoff/pending`.

The RTL is frozen at commit `53625d0` (`WB_ENTRIES` = 12). From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The later RTL-facing
changes are bench, constraint and configuration fixes, not RTL.

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12, and 469 at 8 | bench `workload` in the top's sign-off run; `make throughput-wb8`; both at `53625d0` and later |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same runs |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.209 ns, top +0.512 ns (slices as views), flat +0.948 ns | runs/slice_signoff_full.rst; runs/top_signoff_full.rst at `c965b70`; `make flat-timing` |
| Hold at fast, both modes | slack at least 0 | slice +0.036 ns, top +0.053 ns; flat -0.011 ns on `ms_req_x` port paths | same; flat miss in `signoff/pending` |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check | top sign-off run |
| Static IR drop per rail | 2% slice, 1% top, 3% together | slice 0.077%; top passed its 1% | slice and top sign-off runs (ideal supplies at the pins) |
| DRC and LVS | no marker, every pin on its net | slice DRC and LVS pass; top LVS passes, top DRC has 279 markers (NW.b1 over a staging SRAM, TM2.bR) | slice and top sign-off runs |
| Slice cells (estimate) | about 13,000 | 12,149 synthesized (10,910 logic cells) at `WB_ENTRIES` 12 | slice sign-off run |
| Top cells (estimate) | about 11,000 | about 4,700 synthesized | runs/first_synthesis.rst; no logic is added to reach it |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` |
| Slice utilization at start of placement | 52% | 51.9% to 52.0% (die 875 x 1,407 um follows the netlist) | `make check-floorplan-slice` |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` |
| PLL keep-out empty | no cells, wires or grid | empty; placement and routing blockage on every layer | same |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice, top 869 + 869 with one lockup latch; a pattern shifts through all ten | `make scan-shift-slice scan-shift-top` on the final netlists |
| Mutants | 85% over all modules, 70% in control | top 25 of 30 and 18 of 20; slice 22 of 30 and 16 of 20 | open, `signoff/pending` |

## What is open

- The top's DRC has 260 NW.b1 markers over the upper staging SRAM and 19 TM2.bR markers
  beside the south-west strap pairs, not yet traced to their cause (runs/top_signoff_full.rst).
- The benches miss the 85% mutant bar over all modules at both levels. Most survivors sit in
  write-buffer entries that legal traffic never fills at `WB_ENTRIES` 12, as `signoff/pending`
  lists.
- Flat timing across the hierarchy misses hold at the fast corner by 11 ps on three `ms_req_x`
  and `ms_req_y` port paths. The top timed alone passes. Flat timing takes the port reference from
  the mean clock arrival over every `vclk` register, slices included.
- The top level is far below its cell estimate, and the slice somewhat below at the top of the
  `WB_ENTRIES` range. No logic is added to reach either.
- The protocol models found that a one-cycle held-read slot request can be lost behind a stream
  of unaligned reads. The slice keeps that request until a slot arrives, but no bench run streams
  unaligned reads on one row while a held read waits for a buffered word.
- The static drop is computed with ideal supplies at every top-layer pin, so it understates the
  drop that a real bump map gives.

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
to the floorplan and scan targets. It took 19 minutes on this machine.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off command whole at each
level, and then the project's own checks (scan shift, flat timing, the split of the static drop
and the floorplan checks). `make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty for each corner,
netlist, SPEF and SDC) in `build/handoff/`. `make model` checks the protocol models. `make help` lists the other
targets. Builds go to `build/`, which may be a link to a cache folder.
