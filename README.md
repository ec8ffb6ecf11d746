# Screech-SWC

Release 1.2, commit `5e379c8`. Screech-SWC is the search-window reference cache of a 1080p30
H.264 encoder's motion search, on IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256
columns of 8-bit luma in 16 single-port 256x64 SRAMs spread over four identical hardened slices
(`swc_slice`), and returns four consecutive rows of a 16-pixel segment (512 bits) per request,
eight `vclk` edges after acceptance. The top level (`swc_top`) issues each request to all four
slices, rotates their rows into order, stages refill data from the reference DMA in two more
SRAMs, and holds the AHB-Lite registers on `hclk`.

![Routed top level of release 1.2: four slices under the north band, staging SRAMs south-west, the empty PLL keep-out south](doc/images/swc_top.png)

The specification is `doc/plan.rst`, the ports, registers and collision rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the hand-off notes are
`doc/integration.rst`. Run records are in `runs/` (`runs/runs.csv` lists every run), and the
open items are in `tb/pending`, the open-item list that the sign-off command reads.

## Status

**Release 1.2 is commit `5e379c8`.** It is release 1.1 respun for lower power, with the function
of release 1.1 unchanged at every port and register (the plan, section Release 1.2 (power
recovery)). A clean clone of `5e379c8`, with an empty build folder, gave SIGNOFF PASS at both
levels in `make signoff SIGNOFF_ARGS=--record` (run signoff-full-8, 40 minutes: `swc_slice` 29
passed, `swc_top` 30 passed, the power goals met), and the project's own checks passed. `make
release` then passed the release bars of both levels with nothing open (run release-3, 30 minutes:
`swc_slice` 30 passed, `swc_top` 31 passed). `make handoff handoff-check` read all 23 hand-off
files of release 1.2 and timed both levels at every corner in both modes, and `make model` passed
its 21 protocol checks. The record is `runs/release_1_2.rst`; the figures below come from
signoff-full-8 unless another run is named. `runs/signoff.csv` holds the recorded figures of both
levels. The commits after `5e379c8` change only documents and run records, none of them an input
of a build stage. The same sign-off, release and hand-off steps on a clean clone of `a49717b`, one
of those later commits, gave the same verdicts and figures (runs signoff-full-9 and release-4),
and CI passed on it in 14 minutes.

What release 1.2 changes from 1.1, and nothing else (no port, pin, pin order, register, clock,
memory or outline; `ID` still reads 0x5357_4302):

- The slice's 1,024 valid bits are clocked through 32 clock gates, one per column group of 32
  bits, each opened by the exact decode of a write or a clear of its group, and the write
  buffer's 66 order bits through one gate opened by a refill write. `make proof-p1` proves, gate
  by gate, that release 1.1's next state equals the present value whenever a gate is closed.
- The flow's own timing mode no longer checks setup from `scan_en`, which sign-off holds
  constant in each mode; the slice's cells are sized down after global route where setup slack
  is to spare (power recovery); the top's response flops are placed beside their west pins by
  the placement scripts.
- Release 1.1 is now built from RTL: ECO 1's changes stand in `rtl/`, `tb/` and
  `constraints/`, and the two levels are `swc_slice` and `swc_top`.

Slice power falls from 25.06 to 18.75 mW and the top's, with its four slices, from 127.96 to
102.71 mW on the workload run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12 | bench `workload` and `goals` of `swc_top`, signoff-full-8 |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same |
| Slice power on the workload run (`power_mw`, release 1.2) | at most 21.0 mW | 18.75 mW (1.1: 25.06) | `goals` of `swc_slice`, signoff-full-8 |
| Top power with four slices (`power_mw`, release 1.2) | at most 111.0 mW | 102.71 mW (1.1: 127.96) | `goals` of `swc_top`, signoff-full-8 |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.272 ns; top +1.019 ns (slices as views); flat +1.043 ns | signoff-full-8, `make flat-timing` in it |
| Hold at slow and fast, both modes | slack at least 0 | slice +0.046 ns; top +0.027 ns; flat +0.030 ns | same |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check | signoff-full-8 |
| `ahb_hreadyout`, `ahb_hresp` | 8.0 ns outside, 1.7 ns inside | `ahb_hreadyout` 1.151 ns and `ahb_hresp` 1.147 ns from the `hclk` pin at slow; slack +1.157 and +1.161 ns against the budget, which counts from the mean `hclk` arrival | `slack` of `swc_top` in signoff-full-8; `make handoff-check` |
| Static IR drop per rail | 2% slice, 1% top, 3% together | VDD 0.080% slice, 0.221% top, 0.300% together; VSS 0.076%, 0.205%, 0.281% (ideal supplies at the pins) | signoff-full-8, `make check-ir` |
| DRC and LVS | no marker, every pin on its net | 0 markers and LVS pass at both levels | signoff-full-8 and release-3 |
| Slice cells (estimate) | about 13,000 | 12,292 synthesized at `WB_ENTRIES` 12 (1.1: 12,149); the planned size is corrected to this figure | `size`, signoff-full-8 |
| Top cells (estimate) | about 11,000 | 4,676 synthesized (1.1: 4,676); units in the plan, section Sizing and throughput; no logic is added to reach the estimate | `size`, signoff-full-8 |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` in signoff-full-8 |
| Slice utilization at start of placement | 52% | 52.1% (die 875 x 1,407 um, frozen) | `make check-floorplan-slice` in signoff-full-8 |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` in signoff-full-8 |
| PLL keep-out empty | no cells, wires or grid | empty; placement and routing blockage on every layer; open in the top's abstract | same; `make handoff-check` |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice; top 872 + 872, one lockup latch; a pattern shifts through all ten with 0 mismatches | `make scan-shift-slice scan-shift-top` in signoff-full-8 |
| Mutants, own bench | 26 of 30 over all modules, 14 of 20 in control | slice 29 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | signoff-full-8; `--seed 2` in runs/mutants.rst |
| Clock gating | full | slice 1,978 of 2,513 flops behind 45 gates (1.1: 888 behind 12), the other 535 mostly the read data registers, which load in every cycle of the workload; top 1,226 of 1,640 `vclk` flops and 78 of 104 `hclk` flops behind 12 gates | `make clock-tree-slice clock-tree-top` on signoff-full-8 |
| SRAM path slacks (hand-off table) | none stated | worst read +0.949 ns, worst address, data and control +0.932 ns | `make macro-paths` on signoff-full-8 (`doc/macro_paths.rst`) |
| Antennas across the slice edges | ratio at most 220 in the strict deck | 0 markers, worst 199.65 (inside every slice), worst at the top 199.29 | `make antenna-strict` on signoff-full-8 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 22 views and a manifest, 23 of 23 read back, each level timed at every corner in both modes | `make handoff handoff-check` at `5e379c8` |

## What is closed and what is open

Closed at release 1.2: the sign-off of both levels with the power goals, the project's own
checks, the release bars of both levels, the proof of the gated registers, the hand-off views of release 1.2, the
north-edge pin table (`doc/north_pins.rst`, checked against the final DEF by `make north-pins-check`), the SRAM path table (`doc/macro_paths.rst`) and the integration notes (`doc/integration.rst`).
`tb/pending` is empty.

Open, and known limits:

- The top's hold cells: the top takes 1,173 hold buffers, against 1,003 in release 1.1 built
  from RTL (run baseline-2). In both, about 845 of them end at the join's inputs, which the tree
  clocks with the slices' response flops; a trial that clocked the join earlier moved them to
  the rotator's inputs (1,784 cells), so it was taken back (the plan, section Flow changes).
  Release 1.2 adds 130 cells on the `ms_rsp_data` outputs, whose cause was not traced (release
  1.2 record, section Hold cells at the top).
- Power recovery runs at the slice only. At the top three runs each left one driver over its
  capacitance limit on a long channel net, and the top's repair buffers are as release 1.1's
  flow left them; the top meets its goal through its slices.
- At `--seed 2` the top's own bench catches 22 of 30 top mutants, below the bar of 26; the
  default draw, which a release uses, meets it. Two survivors are weaknesses of the locked
  benches: at the top, invalidations that no longer clear slice 2's valid groups, and at the
  slice, valid bits without their reset. Every survivor is named in runs/mutants.rst.
- Eleven top flops that sample the slices' buffer flags are clocked up to 0.78 ns after the
  top's mean insertion delay, which raises the `vclk` skew over both levels to 0.998 ns at the
  slow corner. Their branch of the tree passes through `buf_1` and `buf_2` cells at levels 4 to
  6, which the tree builder chose. Sign-off passes with it, and it was left as it is.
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
by unit, class and register group, and `make clock-tree-slice clock-tree-top` count each
clock's sinks, gates, buffers and inverters and give its insertion delay and skew at the slow and
fast corners. `make antenna-strict` runs the kit's antenna deck in a stricter form on the merged
GDS, `make macro-paths` writes the SRAM path table and `make north-pins-check` holds the north
pin table to the final DEF. `make model` checks the protocol models.
`make rebuild-release RELEASE=1.0` (or `1.1`) unpacks that release's commit into
`build/release-1.0` and runs its own `make signoff handoff handoff-check` there; release 1.0 is
commit `8eff78a` and release 1.1 is `30170b2`. `make help` lists the other targets. Builds go to
`build/`, which may be a link to a cache folder.
