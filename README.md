# Balkhash-TMU

Balkhash-TMU is the track-segment merger and looper finder of the TPC
reconstruction ASIC. It is one flat hard macro, `balkhash_tmu`, on IHP SG13G2 at
140 MHz. Segments arrive from the segment finder on a 128-bit AXI4-Stream, are
hashed by helix center and radius into a 256-bucket table of three ways held in
six single-port SRAM macros, and leave as merged tracks, looper links, single
records and end-of-event records on a second 128-bit stream. An AHB-Lite slave
on the 66 MHz fabric clock holds the cuts, hash shifts, z0 window and counters.
The design is described in `doc/specification.rst`.

![Placed block](runs/placed.png)

The block is **not signed off**. The layout has reached placement only.

## Targets and results

The following table sets each target of the specification against the latest
measurement. Figures marked as estimates rest on ideal clocks or on synthesis's
own wire model.

| Target | Limit | Result | Source |
|---|---|---|---|
| Latency, second input beat to output valid | one value, at most 24 cycles | 14 cycles in every run | bench, commit d00ba73, `signoff --only bench` |
| Sustained rate within an event | 2.0 cycles per segment | 2.000 | bench workload run, commit d00ba73 |
| End-of-event drain | at most 560 cycles (two per bucket), 832 (full) | 532 workload, 789 full table | bench, commit d00ba73 |
| Compute clock, slow corner with OCV | 7.142 ns | worst setup +0.32 ns at placement, ideal clocks (estimate) | runs/placement.rst, commit b154c22 |
| Hold, slow and fast corners | 0 ns | -0.71 ns into the macros, not yet repaired | runs/placement.rst |
| Outline | near 1.6:1 at 53% starting utilization | 1,863.84 x 1,164.24 um core, 53.03% | runs/placement.rst |
| Synthesized cells | at most 60,000 | 40,503 | runs/ways.rst |
| Static IR drop | 3% per rail | not yet run | |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | pass, two survivors being answered | sign-off coverage and mutants runs |

## What is closed and what is open

Closed: the specification, reference model and testbench (every run passes in
the sign-off bench check), coverage, the floorplan to placement with its CI
checks. Open: clock trees, routing, GDS, the full sign-off in both modes, the
per-stage slack table and the hand-off views. The open items stand in
`signoff/pending`.

## Use

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, Yosys, OpenROAD and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make model` | Regenerate the test cases from the reference model |
| `make sim TEST=workload` | Run one testbench run |
| `make place` | Synthesis to placement |
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow to placement and its checks |

The test command is `make ci`, which `.ci/run` calls.
