# Screech-SWC

Release 1.4, commit `0332197`. Screech-SWC is the search-window reference cache of a 1080p30
H.264 encoder's motion search, on IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256
columns of 8-bit luma in 16 single-port 256x64 SRAMs spread over four identical hardened slices
(`swc_slice`), and returns four consecutive rows of a 16-pixel segment (512 bits) per request,
eight `vclk` edges after acceptance. The top level (`swc_top`) issues each request to all four
slices, rotates their rows into order, stages refill data from the reference DMA in two more
SRAMs, and holds the AHB-Lite registers on `hclk`.

![Routed top level of release 1.4: four slices under the north band, staging SRAMs south-west, the empty PLL keep-out south](doc/images/swc_top.png)

The specification is `doc/plan.rst`, the ports, registers and collision rules are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the hand-off notes are
`doc/integration.rst`. Run records are in `runs/` (`runs/runs.csv` lists every run), and the
open items are in `tb/pending`, the open-item list that the sign-off command reads.

## Status

**Release 1.4 is commit `0332197`.** It mends four faults of release 1.3 in the top's crossing
and register units (the plan, section Release 1.4 (mends at the top)): a `STATUS` snapshot from
before `hrst_n`, snapshot holding registers cleared by `vrst_n` while `hclk` could sample them,
`RF_SLOT` bits reaching `vclk` out of step with `CTRL.ENABLE`, and the `hclk` copy of the snapshot
kept through a `vclk` reset. The slice is release 1.3's. The top was laid out again from its RTL.
A clean clone of `0332197`, with an empty build folder, ran `make signoff
SIGNOFF_ARGS=--record` in 65 minutes (run signoff-full-15): **SIGNOFF PASS at `swc_slice` (29
passed) and at `swc_top` (30 passed)**, both power goals met, and every own check passing. The commits after `0332197`
change documents, run records and `make rebuild-release` only. CI (`.ci/run` with an empty HOME on
a clean clone) passed at `51d6aad` in 14 minutes, at `f78af96` in 16 and at `f07cbc6`, after the release records, in 16 (967 s). The record is
`runs/release_1_4.rst`, and the figures below come from signoff-full-15 unless another run is
named.

What release 1.4 changes from 1.3:

- After `hrst_n` alone, a snapshot request raised before the reset is acknowledged without a
  capture, so `STATUS` SLOT and STAGED and the counters read 0 until a new snapshot arrives.
- The snapshot holding registers have no reset, and after `vrst_n` the `vclk` side starts its
  handshake only once the acknowledgement's synchronizer has settled, so nothing but their load
  changes them while `hclk` may capture them (`make crossing-sources` reads this in the netlist).
- The `hclk` copy of the snapshot reads 0 while `STATUS.VRESET` reads 1 and until the next
  snapshot after it.
- `RF_SLOT` passes one more `vclk` register after its synchronizer, so a beat 0 takes `RF_SLOT`
  from the same edge as the `ENABLE` sample that allowed it, and the margin against a difference
  of the two crossing paths is one `hclk` period less their 8.0 ns bound at any `vclk` period. The
  window of section Cases left to software in the interface document widens from three to four
  `vclk` cycles.
- `make signoff` also runs the four-state reset simulation (`make xcheck`), the workload at
  `WB_ENTRIES` = 8 (`make throughput-wb8`), `make crossing-sources` and the crossing delay sweep
  (`make crossing-sim`).
- The top's flow keeps logic out of the channel between slices 0 and 1, removes buffers left
  without loads, clocks each slice's pin one buffer later, and repairs slew, setup and hold once
  more on the extracted wires after detailed routing (the plan, section Release 1.4).
- The interface document and the specification state when `RF_SLOT` is taken, how the readies
  return when `ENABLE` is set, `ms_rsp_data` under `vrst_n`, a bound of 64 cycles for the age
  rule, the clock frequencies that the resets and crossings hold for, and what needs which clock.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 at `WB_ENTRIES` 12, 469 at 8 | bench `workload` and `goals` of `swc_top`, `make throughput-wb8`, signoff-full-15 |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same |
| Slice power on the workload run (`power_mw`) | at most 21.0 mW | 18.77 mW (1.3: 18.77) | `goals` of `swc_slice`, signoff-full-15 |
| Top power with four slices (`power_mw`) | at most 111.0 mW | 102.64 mW (1.3: 102.28) | `goals` of `swc_top`, signoff-full-15 |
| `vclk` 118.8 MHz, setup at slow with 5% OCV, both modes | slack at least 0 | slice +0.385 ns; top +0.332 ns (slices as views); flat +0.546 ns | signoff-full-15; `make flat-timing` in signoff-full-15 |
| Hold at slow and fast, both modes | slack at least 0 | slice +0.047 ns; top +0.015 ns; flat +0.042 ns | same |
| `hclk` 100 MHz | slack at least 0 | passed in the top's slack check | signoff-full-15 |
| `scan_en` and capture at 25 MHz (`shift`), both corners | slack at least 0 | slice +0.385 / +0.047 ns, top +6.106 / +0.015 ns (recovery of the reset bypass +0.515 ns), flat +1.060 / +0.042 ns (setup at slow / hold at fast) | signoff-full-15; `make flat-timing` in signoff-full-15 |
| Chains' steps between the clocks, clocks in phase | slack at least 0 | worst hold +0.134 ns (into the lockup latch) | `make lockup-timing` in signoff-full-15 |
| The top's share of the `scan_en` budget in `shift`, slow | at most 7.75 ns, port to slice pin | 3.780 ns at `u_slice0` (1.3: 7.490) | `make scan-en-share` in signoff-full-15 |
| `vclk` skew at the top's flops, slow | at most 0.30 ns | 0.178 ns (1.3: 0.285) | `make clock-tree-top` in signoff-full-15 |
| `vclk` skew over both levels, slow | at most 0.40 ns | 0.323 ns (1.3: 0.327) | `make flat-timing` in signoff-full-15 |
| Hold slack of a padded path, fast, flow's mode, extracted | at most 0.20 ns | 0.183 ns at most, over 164 chains (1.3: 0.196 ns) | `make hold-padding-top` in signoff-full-15 |
| Hold cells at the top | fewer than release 1.2's | 184, of which 96 inserted (1.2: 1,173 inserted and 39 resized; 1.3: 159) | same |
| `ahb_hreadyout`, `ahb_hresp` | 8.0 ns outside, 1.7 ns inside | 1.183 and 1.152 ns from the `hclk` pin at slow; slack +1.114 and +1.145 ns (1.3: 1.154 and 1.110 ns) | `make handoff-check` in handoff-15 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 22 views and a manifest, 23 of 23 read back, each level timed at every corner in both modes | `make handoff handoff-check` in handoff-15 |
| Static IR drop per rail | 2% slice, 1% top, 3% together | VDD 0.080% slice, 0.265% top, 0.345% together; VSS 0.075%, 0.196%, 0.271% (ideal supplies at the pins) | signoff-full-15, `make check-ir` |
| DRC and LVS | no marker, every pin on its net | slice 0 markers and LVS pass; top 0 markers with the kit's extra rules, LVS pass | signoff-full-15 |
| Slice cells (estimate) | about 13,000 | 12,292 synthesized at `WB_ENTRIES` 12; the planned size is corrected to this figure | `size`, signoff-full-15 |
| Top cells (estimate) | about 11,000 | 4,923 synthesized; units in the plan, section Sizing and throughput; no logic is added to reach the estimate | `size`, signoff-full-15 |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` in signoff-full-15 |
| Slice utilization at start of placement | 52% | 52.1% (die 875 x 1,407 um, frozen) | `make check-floorplan-slice` in signoff-full-15 |
| Channels between slices | at most 30 um | 29.8 um | `make check-floorplan-top` in signoff-full-15 |
| PLL keep-out empty | no cells, wires or grid | empty; placement and routing blockage on every layer | same |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Scan | two chains per slice and two at top | 2 x 1,256/1,257 flops per slice; top 876 + 876, one lockup latch; a pattern shifts through all ten with 0 mismatches | `make scan-shift-slice scan-shift-top` in signoff-full-15 |
| Mutants, own bench | 26 of 30 over all modules, 14 of 20 in control | slice 29 of 30 and 19 of 20; top 28 of 30 and 19 of 20; at `--seed 2` top 23 of 30 (below the bar) and 17 of 20 | signoff-full-15; mutants-s2-top-14; runs/mutants.rst |
| Four-state reset simulation | no unknown control output | none in 1,209 `vclk` and 1,018 `hclk` edges | `make xcheck` in signoff-full-15 |
| `ENABLE` and `RF_SLOT` crossing, paths 0 to 8.0 ns apart | old or new `RF_SLOT`, never a mix | 0 of 2,836 split cases in a mixed slot (release 1.3: 2,836) | `make crossing-sim` in signoff-full-15 |
| Clock gating | full | slice 1,978 of 2,513 flops behind 45 gates; top 1,226 of 1,645 `vclk` flops and 78 of 107 `hclk` flops behind 12 gates | `make clock-tree-slice clock-tree-top` |

## What is closed and what is open

Closed at release 1.4: the four faults of the top's crossing and register units, each with a test
that fails on release 1.3 and passes on release 1.4; the six gaps of the documents; the sign-off
of both levels with their power goals (SIGNOFF PASS in signoff-full-15); the project's own checks
in signoff-full-15 (scan shift, flat timing with its skew limit, the lockup latch report, the clock
tree report with its skew limit, the hold padding report, the static drop split, the floorplan
checks, the Metal4 area check, the `scan_en` share check, the four-state reset simulation, the
workload at `WB_ENTRIES` = 8, the crossing source report and the crossing delay sweep); the
hand-off views of release 1.4 (handoff-15).
`tb/pending` is empty.

Open, and known limits:

- The four-cycle window for `hrst_n` alone with `RF_SLOT` not 0 holds only if `RF_SLOT` reaches
  its synchronizer within 8.0 ns of `hrst_n` at the pin; no constraint bounds that reset path
  (`doc/design_review.rst`, row M5).
- `make crossing-sim` models the crossing paths as transport delays, with no metastability, and
  starts columns after a `vclk` reset only, not after a flush.
- At `--seed 2` the top's own bench catches 23 of 30 top mutants, below the bar of 26 (release
  1.3: 22); the default draw, which a release uses, meets it. Nine survivors lie in the slices'
  write buffers and input register, and one in the crossing unit's holding load enable, which only
  shows with real delays (runs/mutants.rst, section Release 1.4).
- The slice's hold cells are not trimmed after routing; the 0.20 ns bound on padded paths is a
  target of the top only.
- The Metal4 area inside the slices is checked only by `make metal-area-check`: the slice's own
  sign-off leaves the kit's extra rules out at over 10,000 cells, and the top's checks the slices
  as black boxes.
- The static drop is computed with ideal supplies at every top-layer pin, so it understates the
  drop that a real bump map gives. Glitch power and the kit's density rules were not run.
- The release bars (`make release`) and the strict antenna check were not run on release 1.4.
  The hand-off views were written and read back on signoff-full-15's build (run handoff-15, 23 of
  23 files), whose manifest names `0332197` with one changed path, `runs/signoff.csv`, which the
  `--record` run rewrote.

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
placed netlist equal to the RTL, runs `signoff run --early` at both levels, holds the placed
slice and the flow settings to the floorplan and scan targets, and runs the four-state reset
simulation (`make xcheck`), the crossing delay sweep (`make crossing-sim`) and the crossing source
report on the synthesized top (`make crossing-sources-synth`), each with its self-test.

`make signoff` rebuilds both levels from RTL to GDS, runs the sign-off command whole at
`swc_slice` and `swc_top`, and then the project's own checks: scan shift, flat timing with the
clock trees over both levels (failing above 0.40 ns of `vclk` skew at slow), the lockup latch
report, the split of the static drop, the floorplan and chain checks, the top's clock tree report
(failing above 0.30 ns at its flops), the top's hold padding report (failing above 0.20 ns), the
Metal4 area check of the merged GDS of both levels, the top's share of the `scan_en` budget in
`shift` (failing above 7.75 ns), the four-state reset simulation, the workload at `WB_ENTRIES` = 8,
the crossing source report on the final netlist and the crossing delay sweep. It fails at the end if a level's verdict is FAIL or an own check fails. After a change that moves
the recorded figures, run it with `SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`.
`make release` runs the release bars of both levels after `make signoff`. `make handoff` collects
the hand-off views of release 1.4 (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of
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
`make rebuild-release RELEASE=1.0` (or `1.1`, `1.2`, `1.3`, `1.4`) checks that release's commit out as a
git clone in `build/release-1.0/source` and runs its own `make signoff handoff handoff-check`
there (`RELEASE_TARGETS` chooses others); release 1.0 is commit `8eff78a`, release 1.1 is
`30170b2`, release 1.2 is `5e379c8`, whose recorded figures are taken from `81d8ec4`, release
1.3 is `f202467`, and release 1.4 is `0332197`. The self-tests of these reports (`make clock-tree-selftest`,
`flat-timing-selftest`, `hold-padding-selftest`, `lockup-timing-selftest`,
`scan-en-share-selftest`) need a routed build; `make worst-paths-selftest` and
`make metal-area-selftest` run in CI. `make help` lists the other targets. Builds go to
`build/`, which may be a link to a cache folder.
