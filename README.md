# Screech-SWC

Release 1.3, commit `f202467`. Screech-SWC is the search-window reference cache of a 1080p30
H.264 encoder's motion search, on IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256
columns of 8-bit luma in 16 single-port 256x64 SRAMs spread over four identical hardened slices
(`swc_slice`), and returns four consecutive rows of a 16-pixel segment (512 bits) per request,
eight `vclk` edges after acceptance. The top level (`swc_top`) issues each request to all four
slices, rotates their rows into order, stages refill data from the reference DMA in two more
SRAMs, and holds the AHB-Lite registers on `hclk`.

![Routed top level of release 1.3: four slices under the north band, staging SRAMs south-west, the empty PLL keep-out south](doc/images/swc_top.png)

The specification is `doc/plan.rst`, the ports, registers and collision rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the hand-off notes are
`doc/integration.rst`. Run records are in `runs/` (`runs/runs.csv` lists every run), and the
open items are in `tb/pending`, the open-item list that the sign-off command reads.

## Status

**Release 1.3 is commit `f202467`.** It is release 1.2 with the same RTL, closed more cleanly at
the top and timed in test as well as in function (the plan, section Release 1.3 (closure
quality)). No port, pin, pin order, register, clock, memory, outline or function changes, and `ID`
still reads 0x5357_4302. A clean clone of `f202467`, with an empty build folder, ran `make signoff
SIGNOFF_ARGS=--record` in 50 minutes (run signoff-full-12): **SIGNOFF PASS at `swc_slice` (29
passed) and at `swc_top` (30 passed)**, both power goals met, the recorded figures unchanged, and
every own check passing. The top's DRC ran the kit's extra rules too, since the top has fewer than
10,000 cells. A clean clone of `f9a7ab9`, which differs from the release only in the new own check
`make scan-en-share`, ran the same in 46 minutes with the same verdicts and figures (run
signoff-full-11), and on its build `make release` passed the release bars of both levels (run
release-6: SIGNOFF PASS, 30 passed at the slice and 31 at the top) and `make handoff
handoff-check` read back all 23 hand-off files of release 1.3 with a clean manifest (run
handoff-14). The commits after `f202467` change documents and `make rebuild-release` only. `make rebuild-release RELEASE=1.2` rebuilt release 1.2 from `5e379c8` and gave SIGNOFF PASS
at both levels with release 1.2's figures (run rebuild-1.2), and `make rebuild-release
RELEASE=1.3` did the same for release 1.3 from `f202467` (run rebuild-1.3); both then stopped at the
hand-off, whose manifest needs a git tree, until `c983f18` made the rebuild a git clone, after
which the hand-off of each rebuilt release read back 23 of 23 files (runs rebuild-1.2-h and
rebuild-1.3-h). `make model` at `9b4abee` passed its 21 protocol checks. CI (`.ci/run` with an
empty HOME on a clean clone) passed at `f202467` in 15 minutes, at `fbba2e5` in 14 and at `1193d59` in 14. The record is `runs/release_1_3.rst`, and the figures below come from signoff-full-12
or signoff-full-11, which agree, unless another run is named; signoff-full-10, the first clean run
of this release, gave the same figures but timed out in the top's DRC before the filler change.

What release 1.3 changes from 1.2:

- The top's clock tree is built with a skew bound of 0.10 ns. The `vclk` skew at the top's flops
  falls from 0.976 to 0.285 ns and over both levels from 0.998 to 0.327 ns at the slow corner.
- From global route on, the router's estimates follow the extraction rules, hold repair pads only
  the ends that miss its margin, the top repairs hold at global route only, and a stage after
  detailed routing trims the hold cells on the extracted wires. The top's hold cells fall from
  1,212 (1,173 inserted and 39 resized) to 159, and no padded path keeps more than 0.196 ns.
- Power recovery runs at the top too, and at both levels it keeps the port cells, the trees of the
  resets and of `scan_en`, and the drivers of long nets. The top's own power falls from 27.71 to
  27.20 mW on the workload run.
- The `shift` mode times `scan_en` and the capture paths at 25 MHz at both levels; `scan_en` is
  timed on `vclk` and on `hclk`, and `make lockup-timing` reads the chains' steps between the
  clocks with both clocks in phase. Each capture pulses one clock (Screech-SWC ports and
  registers, section Test mode).
- The benches gain a restart run at the slice and a wider invalidation run at the top, for
  mutants that survived release 1.2.
- The top is filled with the widest filler cells first, so that the kit's extra DRC rules, which
  the sign-off command runs at the top since it has fewer than 10,000 cells, finish in 35 minutes
  instead of timing out after 180. Nothing else of the layout changes.
- `make scan-en-share` reads the top's share of the `scan_en` budget in `shift`, which the
  sign-off command cannot read.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12 | bench `workload` and `goals` of `swc_top`, signoff-full-11 |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same |
| Slice power on the workload run (`power_mw`) | at most 21.0 mW | 18.77 mW (1.2: 18.75) | `goals` of `swc_slice`, signoff-full-11 |
| Top power with four slices (`power_mw`) | at most 111.0 mW | 102.28 mW (1.2: 102.71), the top's own 27.20 mW (1.2: 27.71) | `goals` of `swc_top`, signoff-full-11; `make power-split-top` |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.385 ns; top +0.260 ns (slices as views); flat +0.833 ns | signoff-full-11; `make flat-timing` in signoff-full-11 |
| Hold at slow and fast, both modes | slack at least 0 | slice +0.047 ns; top +0.036 ns; flat +0.052 ns | same |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check | signoff-full-11 |
| `scan_en` and capture at 25 MHz (`shift`), both corners | slack at least 0 | slice +0.385 / +0.047 ns, top +3.162 / +0.036 ns, flat +3.389 / +0.052 ns (setup at slow / hold at fast) | signoff-full-11; `make flat-timing` in signoff-full-11 |
| Chains' steps between the clocks, clocks in phase | slack at least 0 | worst hold +0.129 ns (into the lockup latch) | `make lockup-timing` in signoff-full-11 |
| The top's share of the `scan_en` budget in `shift`, slow | at most 7.75 ns, port to slice pin | 7.490 ns at `u_slice0` | `make scan-en-share` in signoff-full-12 |
| `vclk` skew at the top's flops, slow | at most 0.30 ns | 0.285 ns (1.2: 0.976) | `make clock-tree-top` in signoff-full-11 |
| `vclk` skew over both levels, slow | at most 0.40 ns | 0.327 ns (1.2: 0.998) | `make flat-timing` in signoff-full-11 |
| Hold slack of a padded path, fast, flow's mode, extracted | at most 0.20 ns | 0.196 ns at most, over 142 chains (1.2: 0.822 ns) | `make hold-padding-top` in signoff-full-11 |
| Hold cells at the top | fewer than release 1.2's | 159, of which 76 inserted (1.2: 1,173 inserted and 39 resized) | same |
| `ahb_hreadyout`, `ahb_hresp` | 8.0 ns outside, 1.7 ns inside | 1.154 and 1.110 ns from the `hclk` pin at slow; slack +1.135 and +1.179 ns | `make handoff-check` in handoff-14; `slack` of `swc_top` |
| Static IR drop per rail | 2% slice, 1% top, 3% together | VDD 0.080% slice, 0.223% top, 0.303% together; VSS 0.075%, 0.186%, 0.261% (ideal supplies at the pins) | signoff-full-11, `make check-ir` |
| DRC and LVS | no marker, every pin on its net | slice 0 markers and LVS pass; top 0 markers with the kit's extra rules, LVS pass | signoff-full-11 |
| Slice cells (estimate) | about 13,000 | 12,292 synthesized at `WB_ENTRIES` 12; the planned size is corrected to this figure | `size`, signoff-full-11 |
| Top cells (estimate) | about 11,000 | 4,676 synthesized; units in the plan, section Sizing and throughput; no logic is added to reach the estimate | `size`, signoff-full-11 |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` in signoff-full-11 |
| Slice utilization at start of placement | 52% | 52.1% (die 875 x 1,407 um, frozen) | `make check-floorplan-slice` in signoff-full-11 |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` in signoff-full-11 |
| PLL keep-out empty | no cells, wires or grid | empty; placement and routing blockage on every layer; open in the top's abstract | same; `make handoff-check` |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice; top 872 + 872, one lockup latch; a pattern shifts through all ten with 0 mismatches | `make scan-shift-slice scan-shift-top` in signoff-full-11 |
| Mutants, own bench | 26 of 30 over all modules, 14 of 20 in control | slice 29 of 30 and 19 of 20; top 28 of 30 and 19 of 20; at `--seed 2` slice 29 and 20, top 22 and 18 | signoff-full-11; runs/mutants.rst |
| Clock gating | full | slice 1,978 of 2,513 flops behind 45 gates; top 1,226 of 1,640 `vclk` flops and 78 of 104 `hclk` flops behind 12 gates | `make clock-tree-slice clock-tree-top` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 22 views and a manifest, 23 of 23 read back, each level timed at every corner in both modes | `make handoff handoff-check` in handoff-14 |

## What is closed and what is open

Closed at release 1.3: the sign-off of both levels with their power goals (SIGNOFF PASS in
signoff-full-11 and signoff-full-12), the release bars of both levels (release-6), the project's own checks in signoff-full-12
(scan shift, flat timing with its skew limit, the lockup latch report, the clock tree report with
its skew limit, the hold padding report, the static drop split, the floorplan checks and the
Metal4 area check), the `scan_en` share check, the strict antenna check, the hand-off views of
release 1.3, the proof of the gated registers, and the rebuilds of releases 1.2 and 1.3 from
their commits.
`tb/pending` is empty.

Open, and known limits:

- At `--seed 2` the top's own bench catches 22 of 30 top mutants, below the bar of 26; the default
  draw, which a release uses, meets it. Its eight survivors over all modules lie in write-buffer
  entries 7 to 11, which traffic at the top's ports does not fill, and in two registers without
  reset that no legal traffic shows (runs/mutants.rst, section Release 1.3).
- The slice's hold cells are not trimmed after routing. 55 of its 167 chains keep more than
  0.20 ns of hold slack, up to 0.426 ns (`make hold-padding-slice`); the limit is a target of the
  top only.
- The top's `scan_en` wire reaches slice 0 7.490 ns after the port, 0.260 ns inside its 7.75 ns
  share, and the flow's repair does not shorten it, since the flow's own mode keeps a setup
  exception from `scan_en`. `make scan-en-share` reads the wire's delay alone, so its figure can
  be off by up to the skew over both levels; flat timing in `shift` times the whole path
  (+3.389 ns).
- The Metal4 area inside the slices is checked only by `make metal-area-check`: the slice's own
  sign-off leaves the kit's extra rules out at over 10,000 cells, and the top's checks the slices
  as black boxes.
- The static drop is computed with ideal supplies at every top-layer pin, so it understates the
  drop that a real bump map gives. Glitch power and the kit's density rules were not run.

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
`swc_slice` and `swc_top`, and then the project's own checks: scan shift, flat timing with the
clock trees over both levels (failing above 0.40 ns of `vclk` skew at slow), the lockup latch
report, the split of the static drop, the floorplan and chain checks, the top's clock tree report
(failing above 0.30 ns at its flops), the top's hold padding report (failing above 0.20 ns), the
Metal4 area check of the merged GDS of both levels, and the top's share of the `scan_en` budget in
`shift` (failing above 7.75 ns). It fails at the end if a level's verdict is FAIL or an own check fails. After a change that moves
the recorded figures, run it with `SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`.
`make release` runs the release bars of both levels after `make signoff`. `make handoff` collects
the hand-off views of release 1.3 (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of
each mode and a manifest) in `build/handoff/`, and `make handoff-check` reads them back and times
every corner in both modes. `make power-split-slice power-split-top` split a sign-off run's power
by unit, class and register group, and `make clock-tree-slice clock-tree-top` count each
clock's sinks, gates, buffers, inverters and levels and give its insertion delay and skew at the
slow and fast corners. `make hold-padding-top` (and `-slice`) reads every path through a hold
cell at the fast corner in the flow's mode, `make lockup-timing` reads the chains' steps between
the clocks, and `make worst-paths` gives the worst setup path of each class with the slack it
would keep at 129.9375 MHz. `make antenna-strict` runs the kit's antenna deck in a stricter form
on the merged GDS, `make macro-paths` writes the SRAM path table and `make north-pins-check`
holds the north pin table to the final DEF. `make model` checks the protocol models.
`make rebuild-release RELEASE=1.0` (or `1.1`, `1.2`, `1.3`) checks that release's commit out as a
git clone in `build/release-1.0/source` and runs its own `make signoff handoff handoff-check`
there (`RELEASE_TARGETS` chooses others); release 1.0 is commit `8eff78a`, release 1.1 is
`30170b2`, release 1.2 is `5e379c8`, whose recorded figures are taken from `81d8ec4`, and release
1.3 is `f202467`. The self-tests of these reports (`make clock-tree-selftest`,
`flat-timing-selftest`, `hold-padding-selftest`, `lockup-timing-selftest`,
`scan-en-share-selftest`) need a routed build; `make worst-paths-selftest` and
`make metal-area-selftest` run in CI. `make help` lists the other targets. Builds go to
`build/`, which may be a link to a cache folder.
