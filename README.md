# Balkhash-TMU

Balkhash-TMU is the track-segment merger and looper finder of the TPC
reconstruction ASIC: one flat hard macro, `balkhash_tmu`, on IHP SG13G2 at
140 MHz. Segments arrive from the segment finder on a 128-bit AXI4-Stream. Each
is hashed by helix center and radius into one bucket of a 256-bucket table of
three ways, held in six single-port SRAM macros, and tested against every way
at once. The best passing pair is merged by inverse-variance weighting or
reported as a looper link, an unmatched segment is stored, and the table is
drained at the end of each event. Records leave on a second 128-bit stream with
a fixed latency of 14 cycles. An AHB-Lite slave on the 66 MHz fabric clock holds
the cuts, hash shifts, z0 window and counters. The design is specified in
`doc/specification.rst`, its ports and registers in `doc/interface.rst`.

![Routed block: placement (left) and routing density (right)](runs/routed.png)

## Targets and results

The following table sets each target of the specification against its
measurement. Every figure below comes from the whole sign-off run on commit 37490ec, made from a clean clone with
`make signoff` and recorded in `runs/signoff.rst` and `runs/signoff.csv`. A
repeat from a clean clone of commit 5e2a37f passed again, with the record
check.

| Target | Limit | Result | Source |
|---|---|---|---|
| Latency, second input beat to output valid | one value, at most 24 cycles | 14 cycles for every merged track, looper link and overflow record in every run | bench check |
| Sustained rate within an event | 2.0 cycles per segment | 2.000 | bench workload run |
| End-of-event drain | 560 cycles (two per bucket), 832 (full table) | 532 in the workload, 789 with every way full | bench workload and overflow runs |
| Compute clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | worst setup +0.042 ns | slack check |
| Hold, slow and fast corners, both modes | 0 ns | worst hold +0.017 ns | slack check |
| Fabric clock | 15.15 ns | met | slack check |
| Scan shift, both domains | 40 ns | met, eight chains shifted end to end | slack check, `make scan-sim` |
| Port budgets | 2.9 ns streams, 6.8 ns AHB-Lite | held in the SDC, met | sdc and slack checks |
| Outline | near 1.6:1 at 53% starting utilization | core 1,866.24 x 1,164.24 um (1.603:1), 53.12% | floorplan stage, `make check-floorplan` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held | routing check, `make check-floorplan` |
| Static IR drop | 3% per rail | 0.093% on VDD, 0.090% on VSS, at 40.73 mW | ir check |
| Synthesized cells | at most 60,000 | 40,661 (six macros, `WAYS` = 3) | size check, `runs/ways.rst` |
| Coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | mutants check |
| DRC, LVS | no marker | no DRC marker on the kit's main rules, LVS clean | drc and lvs checks |

The worst setup slack of each pipeline stage, with every cloned register
beside its original and its placed fanout, is in `runs/stage_slack.rst`,
timed on the sign-off extraction.

## What is closed and what is open

The block is signed off: the installed `signoff` command gave SIGNOFF PASS on
the routed database of commit 37490ec in both modes at all three corners, and
the project's own checks (floorplan and pin order, scan shift through all
eight chains, the four-state reset check on RTL and netlist, the per-stage
slack table and the hand-off views) passed in the same `make signoff` run.
The RTL is frozen, and the outline is fixed at 1,866.24 x 1,164.24 um of core
(die 1,886.40 x 1,186.92 um). Nothing stands in `signoff/pending` against a
check of the command. Its one row notes that the locked `cells` limit of
60,000 is read by the command as the planned size, which allows 90,000 cells,
where the specification plans about 30,000; the netlist's 40,661 cells meet
either reading. The margins are thin, at +0.042 ns of setup and
+0.017 ns of hold.

Known limits of what was checked:

- DRC runs the kit's main rules. The extra rules are left out, as the sign-off
  command allows for blocks over 10,000 cells, and density rules were not run.
- One mutant survives: a stuck low bit of the Newton-step product that is
  always 0, because every seed is a multiple of 64. No test can observe it.
- The block is flat, so no timing across levels is needed.

## Use

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools listed with
their versions in `tools/README.rst`; Verilator, Yosys, OpenROAD and KLayout;
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks, the flow to placement, the floorplan check, the flow's guards, equivalence and early sign-off |
| `make model` | Regenerate the test cases from the reference model |
| `make sim TEST=workload` | Build and run one testbench run |
| `make place`, `make eco`, `make gds` | The flow to placement, to the routed ECO database, to the merged GDS |
| `make signoff` | The flow to GDS, the whole sign-off and the project's own checks |
| `make stage-slack`, `make handoff` | The per-stage slack table; GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |

The runs of the flow are listed in `runs/runs.csv`, with a record of each run
that decided something in `runs/`. Open sign-off items stand in
`signoff/pending`.
