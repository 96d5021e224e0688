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

Release 1.0 is the signed-off block as chip integration receives it. Its
figures come from the release run on commit f37211a: `make signoff
SIGNOFF_FLAGS=--release` on a clean clone, which ended in SIGNOFF PASS and
passed every one of the project's own checks in the same run
(`runs/release.rst`). A repeat on a clean clone of commit 7cdab2d, after
which only records changed, gave the same figures and SIGNOFF PASS, and CI
passed on it. Chip integration starts from `doc/integration.rst`.

![Routed block: placement (left) and routing density (right)](runs/routed.png)

## Targets and results

The following table sets each target of the specification against its
measurement in the release run on commit f37211a (`runs/release.rst`). The
figures equal those of the earlier runs in `runs/signoff.rst`, and the record
check found them within 2% of `runs/signoff.csv`. The row for the kit's extra
DRC rules comes from its own run (`runs/drc_full_deck.rst`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Latency, second input beat to output valid | one value, at most 24 cycles | 14 cycles for every merged track, looper link and overflow record in every run | bench check |
| Sustained rate within an event | 2.0 cycles per segment | 2.000 | bench workload run |
| End-of-event drain | 560 cycles (two per bucket), 832 (full table) | 532 in the workload, 789 with every way full | bench workload and overflow runs |
| Compute clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | worst setup +0.042 ns | slack check |
| Hold, slow and fast corners, both modes | 0 ns | worst hold +0.017 ns | slack check |
| Fabric clock | 15.15 ns | met | slack check |
| Scan shift, both domains | 40 ns | met, eight chains of 836 to 837 flops on `clk` and 399 on `hclk` shifted end to end | slack check, `make scan-sim` |
| Port budgets | 2.9 ns streams, 6.8 ns AHB-Lite | held in the SDC and met; every stream port also fits from the slow view, tightest `s_axis_tvalid` at +0.102 ns | sdc and slack checks, `scripts/port_budget.py` |
| Outline | die 1,886.40 x 1,186.92 um, fixed at RTL freeze | die 1,886.40 x 1,186.92 um, core 1,866.24 x 1,164.24 um (1.603:1) at 53.12% | goals check, `make check-floorplan` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held | routing check, `make check-floorplan` |
| Static IR drop | 3% per rail | 0.093% on VDD, 0.090% on VSS, at 40.73 mW | ir check |
| Synthesized cells | 1.5 times the planned 40,000 | 40,661 (six macros, `WAYS` = 3) | size check, `runs/ways.rst` |
| Coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | mutants check |
| DRC, LVS | no marker | no DRC marker on the kit's main rules, LVS clean | drc and lvs checks |
| DRC, the kit's extra rules | no marker | 862 rules, no marker (run of its own on the same routed layout) | `make drc-full-deck`, `runs/drc_full_deck.rst` |

The worst setup slack of each pipeline stage, with every cloned register
beside its original and its placed fanout, is in `runs/stage_slack.rst`,
timed on sign-off's maximum-RC extraction of the release run's database.

## Hand-off

`make handoff`, which `make signoff` calls, builds every view into
`build/handoff/` from the routed database and sign-off's extractions: the
merged GDS, the LEF abstract with antenna figures on every signal pin and
TopMetal2 free, Liberty at the slow, typical and fast corners from the
maximum-RC, nominal and minimum-RC extractions, the routed netlist with the
scan chains stitched, the three SPEF files, standalone SDC for modes `func` and
`shift`, and the stage slack table. It fails on a missing, empty or stale view
and on a view built from another extraction than its own. Views are built, not
committed.

## What is closed and what is open

Closed: the block is signed off at release 1.0. The installed `signoff` command
gave SIGNOFF PASS with `--release` on the routed database of a clean clone of
commit f37211a, in both modes at all three corners, with nothing in
`signoff/pending`, and the project's own checks passed in the same run:
floorplan and pin order, scan shift through all eight chains, the four-state
reset check on RTL and netlist, the per-stage slack table and the hand-off
views with their checks. The RTL is frozen, and the outline is fixed at
1,866.24 x 1,164.24 um of core (die 1,886.40 x 1,186.92 um), which the locked
goals hold.

Open: nothing against the specification or the sign-off command. The
items below are limits of what was checked, not failures.

Known limits of what was checked:

- The margins are thin, at +0.042 ns of setup and +0.017 ns of hold.
- At the release the drc check runs the kit's main rules only, as the command
  does above 10,000 cells; the extra rules ran once in a run of their own
  (`runs/drc_full_deck.rst`): 862 rules, no marker. The density rules were
  not run.
- The SRAM macros are black boxes in DRC and LVS.
- 495 of 20,238 compare points of the RTL against the netlist rest on 20,000
  random cycles, not on a proof.
- One mutant survives: a stuck low bit of the Newton-step product that is
  always 0, because every seed is a multiple of 64. No test can observe it.
- Counted from the clock pin, without the clock insertion that the chip's tree
  must balance, `s_axis_tready` misses its 2.9 ns budget by 0.098 ns in the slow
  view (`doc/integration.rst`, section 6).
- The table's ordering has no formal model check; the sequential reference
  model and the hazard tests of the bench cover it.
- The hand-off views were built and checked, not read back by a chip flow.
- The block is flat, so no timing across levels is needed.

## Use

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose
steps, scripts and versions are in `tools/` (see `tools/README.rst`); Verilator, Yosys, OpenROAD and KLayout;
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks, the flow to placement, the floorplan check, the flow's guards, equivalence and early sign-off |
| `make model` | Regenerate the test cases from the reference model |
| `make sim TEST=workload` | Build and run one testbench run |
| `make place`, `make eco`, `make gds` | The flow to placement, to the routed ECO database, to the merged GDS |
| `make signoff` | The flow to GDS, the whole sign-off and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make stage-slack`, `make handoff` | The per-stage slack table; the hand-off views under `build/handoff/`, after a sign-off run |
| `make handoff-fails` | The hand-off and port budget checks on ten spoilt copies of the views, each to be rejected |
| `make drc-full-deck` | The drc check alone with the kit's extra rules, in `build/signoff/full_deck` (about 51 minutes) |

The runs of the flow are listed in `runs/runs.csv`, with a record of each run
that decided something in `runs/`. The list of open sign-off items is
`tb/pending`, which is locked with the testbench; sign-off allows only one
such list, so `signoff/pending` is gone.
