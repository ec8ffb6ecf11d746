# Screech-SWC

Release 1.1, commit `30170b2`. Screech-SWC is the search-window reference cache of a 1080p30
H.264 encoder's motion search, on IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256
columns of 8-bit luma in 16 single-port 256x64 SRAMs spread over four identical hardened slices
(`swc_slice`), and returns four consecutive rows of a 16-pixel segment (512 bits) per request,
eight `vclk` edges after acceptance. The top level (`swc_top`) issues each request to all four
slices, rotates their rows into order, stages refill data from the reference DMA in two more
SRAMs, and holds the AHB-Lite registers on `hclk`.

![Routed top level of release 1.1: four slices under the north band, staging SRAMs south-west, the empty PLL keep-out south](doc/images/swc_top_eco1.png)

The specification is `doc/plan.rst`, the ports, registers and collision rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the hand-off notes are
`doc/integration.rst`. Run records are in `runs/` (`runs/runs.csv` lists every run), and the
open items are in `signoff/pending`.

## Status

**Release 1.1 is commit `30170b2`.** It is release 1.0 with ECO 1, a change of the top's AHB
register unit made as an ECO on release 1.0's routed top database (the plan, section Release 1.1
(ECO 1)). A clean clone of `30170b2`, with an empty build folder, gave SIGNOFF PASS at all three
levels in `make signoff SIGNOFF_ARGS=--record` (run signoff-full-6, 127 minutes: `swc_slice` 29
passed, `swc_top` of release 1.0 30 passed, `swc_top_eco1` 31 passed), and the project's own
checks passed on both tops. `signoff run signoff/swc_top_eco1.toml --release` then gave SIGNOFF PASS with the release bars and nothing open (run release-2, 32 passed). `make model` passed its 21 protocol checks there, and
`make handoff handoff-check` read all 23 hand-off files of release 1.1 and timed both levels at every corner in both modes. The record is `runs/release_1_1.rst`; the figures below come from signoff-full-6
unless another run is named. `runs/signoff.csv` holds the recorded figures of all three levels.

What release 1.1 changes, and nothing else (no port, pin, clock, memory, slice or `vclk`
register):

- A word write to `RF_SLOT` while `CTRL.ENABLE` or `STATUS.FLUSH_BUSY` reads 1 leaves `RF_SLOT`
  unchanged and gets the two-cycle AHB-Lite ERROR response. `ahb_hreadyout` and `ahb_hresp`,
  constant in 1.0, now come from flops beside their west pins, with an 8.0 ns output budget.
- A flush written within five `hclk` cycles after an accepted `RF_SLOT` write is held until the
  fifth cycle; `FLUSH_BUSY` reads 1 from the write on.
- `ID` reads 0x5357_4302.

Release 1.0 is still built and signed off by the same `make signoff`: its RTL stands locked in
`rtl/`, its bench, constraints and flow are unchanged, and the levels `swc_slice` and `swc_top`
rebuild it. ECO 1 is `eco/` (patches of the RTL, the bench and the constraints, which make
applies to a copy under `build/swc_top_eco1/src`, and the round's scripts), `make eco-final`
builds the ECO's top, and `signoff/swc_top_eco1.toml` is its sign-off level. `make handoff`
collects release 1.1, and `make handoff HANDOFF_RELEASE=1.0` release 1.0.

The picture above is the routed top of release 1.1, drawn by `make pictures`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12 (and 469 at 8) | bench `workload`, `goals` of the top and the ECO level; `make throughput-wb8` at the RTL freeze (runs/rtl_freeze.rst) |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.209 ns; top +0.715 ns in 1.0 and 1.1 (slices as views); flat +0.948 ns in 1.0, +0.822 ns in 1.1 | signoff-full-6, `make flat-timing flat-timing-eco1` in it |
| Hold at slow and fast, both modes | slack at least 0 | slice +0.036 ns; top +0.096 ns in 1.0, +0.115 ns in 1.1; flat +0.057 ns in both | same |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check of both releases | signoff-full-6 |
| `ahb_hreadyout`, `ahb_hresp` (1.1) | 8.0 ns outside, 1.7 ns inside | `ahb_hreadyout` 1.704 ns and `ahb_hresp` 1.418 ns from the `hclk` pin at slow; slack +0.842 and +1.128 ns against the budget, which counts from the mean `hclk` arrival | `slack` of `swc_top_eco1` in signoff-full-6; `make handoff-check` |
| Static IR drop per rail | 2% slice, 1% top, 3% together | VDD 0.090% slice, 0.189% top, 0.279% together in both releases; VSS 0.229% together (ideal supplies at the pins) | signoff-full-6, `make check-ir` |
| Power | none stated | slice 25.06 mW; top 127.93 mW in 1.0, 127.96 mW in 1.1, with the four slices, on the workload runs | signoff-full-6 |
| DRC and LVS | no marker, every pin on its net | 0 markers and LVS pass at all three levels | signoff-full-6 and release-2 |
| ECO 1 round (plan, section ECO 1 sizing) | at most 80 cells added, 30 removed, 0 resized, 0 moved, 170 nets rerouted | 74 added, 23 removed, 0 resized, 0 moved, 157 nets rerouted; ports, pins, outline, placement and clock tree frozen but for the 29 named cells | `frozen` and `goals` of `swc_top_eco1` in signoff-full-6 |
| Slice cells (estimate) | about 13,000 | 12,149 synthesized (10,910 logic cells) at `WB_ENTRIES` 12; the planned size is corrected to this figure | `size`, signoff-full-6 |
| Top cells (estimate) | about 11,000 | 4,649 synthesized in 1.0, 4,676 in 1.1; units in the plan, section Sizing and throughput; no logic is added to reach the estimate | `size`, signoff-full-6; `make unit-cells` |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top check-floorplan-eco1` in signoff-full-6 |
| Frozen outline (goals) | slice at most 1,245,000 um², top at most 8,410,000 um² | 1,231,125 um² and 8,326,198 um² | `goals`, signoff-full-6 |
| Slice utilization at start of placement | 52% | 51.9% (die 875 x 1,407 um follows the netlist) | `make check-floorplan-slice` in signoff-full-6 |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` in signoff-full-6 |
| PLL keep-out empty | no cells, wires or grid | empty in both releases; placement and routing blockage on every layer; open in the top's abstract | same; `make handoff-check` |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice; top 869 + 869 in 1.0, 875 + 869 in 1.1, one lockup latch; a pattern shifts through all ten with 0 mismatches in both | `make scan-shift-slice scan-shift-top scan-shift-eco1` in signoff-full-6 |
| Mutants, own bench | 26 of 30 over all modules, 14 of 20 in control | slice 30 of 30 and 19 of 20; top 27 of 30 and 18 of 20; ECO top 28 of 30 and 19 of 20 | signoff-full-6; `--seed 2`: slice 29 of 30, top and ECO top 21 of 30 (runs/mutants.rst) |
| Antennas across the slice edges | ratio at most 220 in the strict deck | 0 markers, worst 199.89, worst slice-edge net 197.02 in 1.0; 0 markers, worst 199.89 in 1.1 | `make antenna-strict` (runs/release_1_0.rst, runs/release_1_1.rst) |
| SRAM path slacks (hand-off table) | none stated | worst read +1.141 ns, worst address and write +0.959 ns | `make macro-paths` on signoff-full-4 (doc/macro_paths.rst); the ECO does not touch these paths |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 22 views and a manifest, 23 of 23 read back, each level timed at every corner in both modes | `make handoff handoff-check` at `30170b2` |

## What is closed and what is open

Closed at release 1.1: the sign-off of all three levels and the own checks on both tops, the ECO
level's release bars, the ECO's frozen table and targets, the hand-off views of release 1.1, the
north-edge pin table (`doc/north_pins.rst`), the SRAM path table (`doc/macro_paths.rst`) and the
integration notes (`doc/integration.rst`). `signoff/pending` is empty.

Open, and known limits:

- The top's own bench catches 21 of 30 top mutants at `--seed 2`, in release 1.0 and in the ECO
  level alike, below the bar of 26; the default draw, which a release uses, gives 27 and 28.
  Every survivor of that draw is named in runs/mutants.rst as out of reach from the top's ports,
  by reasoning and enumeration, not by proof. Most are in write-buffer entries 7 to 11, which the
  top's slot grants never let fill.
- The static drop is computed with ideal supplies at every top-layer pin, so it understates the
  drop that a real bump map gives.
- The kit's extra DRC rules are left out above 10,000 cells, as the sign-off command does at a
  release, and density was not checked.
- `make release` runs the release bars of release 1.0's two levels only; the ECO level's release
  run is called directly (runs/release_1_1.rst).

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

It runs the lock check, the bench, its coverage and its mutants of both levels through
`signoff run --only lock,design,bench,coverage,mutants`, the proof that every gated register
holds what release 1.1's would (`make proof-p1`) and its self-test, places the slice, proves the
placed netlist equal to the RTL, runs `signoff run --early` at both levels, and holds the placed
slice and the flow settings to the floorplan and scan targets.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off command whole at
`swc_slice` and `swc_top`, and then the project's own checks (scan shift, flat timing with the
clock trees over both levels, the split of the static drop and the floorplan and chain checks).
It fails at the end if a level's verdict is FAIL or an own check fails. After a change that moves
the recorded figures, run it with `SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`.
`make release` runs the release bars of both levels after `make signoff`. `make handoff` collects
the hand-off views of release 1.2 (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of
each mode and a manifest) in `build/handoff/`, and `make handoff-check` reads them back and times
every corner in both modes. `make power-split-slice power-split-top` split a sign-off run's power
by unit, class and register group. `make model` checks the protocol models.
`make rebuild-release RELEASE=1.0` (or `1.1`) unpacks that release's commit into
`build/release-1.0` and runs its own `make signoff handoff handoff-check` there; release 1.0 is
commit `8eff78a` and release 1.1 is `30170b2`. `make help` lists the other targets. Builds go to
`build/`, which may be a link to a cache folder.
