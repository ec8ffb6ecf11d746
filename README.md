# Screech-SWC

Screech-SWC is the search-window reference cache of a 1080p30 H.264 encoder's motion search, on
IHP SG13G2 at 118.8 MHz. It holds a window of 128 rows by 256 columns of 8-bit luma in 16
single-port 256x64 SRAMs spread over four identical hardened slices (`swc_slice`), and returns
four consecutive rows of a 16-pixel segment (512 bits) per request, eight `vclk` edges after
acceptance. The top level (`swc_top`) issues each request to all four slices, rotates their rows
into order, stages refill data from the reference DMA in two more SRAMs, and holds the AHB-Lite
registers on `hclk`.

![Placed top level: four slices under the north band, staging SRAMs south-west, PLL keep-out south](doc/images/swc_top.png)

The specification is in `doc/plan.rst`, the ports, registers and collision rules in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the hand-off notes in
`doc/integration.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Both levels are placed at full size at 118.8 MHz, and the
testbench passes on the RTL. Routing, GDS and the full sign-off runs are open.

| Target | Required | Measured | Run and commit |
|---|---|---|---|
| Throughput, response cycles per 485-cycle macroblock | at least 448 | 469 (`WB_ENTRIES` = 8) | bench `workload`, sign-off bench run at `d25952d` |
| Read latency without refill contention | at most 8 `vclk` edges | 8 | bench `latency`, same run |
| Slice placed worst setup slack, slow corner | no worse than -0.42 ns | +0.26 ns | `place-2` at `3358dfb` (runs/first_placement.rst) |
| Top placed worst setup slack, slow corner | no worse than -0.42 ns | +1.35 ns | `place-2` at `3358dfb` |
| Slice cells (estimate) | about 13,000 | 10,171 at synthesis | `synth-1` at `bedad50` (runs/first_synthesis.rst) |
| Top cells (estimate) | about 11,000 | 4,657 at synthesis | `synth-1` at `bedad50` |
| Die outline | 1.6:1 rectangle | 3649.92 x 2281.20 um, 1.6000:1 | `make check-floorplan-top` at `195cb74` |
| Slice utilization at start of placement | 52% | 51.9% | `make check-floorplan-slice` at `195cb74` |
| Channels between slices | at most 30 um | 29.8 um | same |
| PLL keep-out empty | no cells, wires or grid | empty, blocked on every layer | same |
| SRAMs | no 512x64, at most 4 per slice | 4 x 256x64 per slice, 2 at top | same |
| Timing at every corner and mode, IR drop, DRC, LVS | SIGNOFF PASS at both levels | not yet run | open |

## What is open

- Clock trees, routing, GDS and the full `signoff` run at both levels (the second milestone).
- Both levels are below their cell estimates and no logic is added to reach them.
- Coverage and mutants are not yet judged in full; see `signoff/pending`.
- Flat timing across the hierarchy is not yet run.

## Tools you need

- `signoff`, the sign-off command, which is the project's sign-off. Only its SIGNOFF PASS
  signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also gives their versions and the step each one runs.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and KLayout, and the IHP
  SG13G2 kit in `$PDK_ROOT`.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the bench and its mutants at both levels through `signoff run --only
lock,design,bench,mutants`, places the slice, proves the placed netlist equal to the RTL,
runs `signoff run --early` at both levels, and holds the placed slice and the flow settings to the
floorplan and scan targets. `make help` lists the other targets. Builds go to `build/`, which
may be a link to a cache folder.
