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

Release 1.1 is the signed-off block as chip integration receives it. It
recovers power from release 1.0 at the same outline, floorplan, pins, power
grid, latency and rate. Its figures come from the release run on commit
65e97a8: `make signoff SIGNOFF_FLAGS=--release` on a clean clone, which ended
in SIGNOFF PASS with the lock compared and passed every one of the project's
own checks in the same run (`runs/release_1_1.rst`). Release 1.0's figures
come from its release run on commit f37211a (`runs/release.rst`). Chip
integration starts from `doc/integration.rst`.

![Routed block of release 1.1: placement (left) and routing density (right)](runs/routed.png)

## Targets and results

The following table sets each target of the specification and each goal of
release 1.1 against its measurement in the two release runs: release 1.0 on
commit f37211a (`runs/release.rst`) and release 1.1 on commit 65e97a8
(`runs/release_1_1.rst`). The record check of each run found its figures
within 2% of `runs/signoff.csv` as committed at that release. The rows for the
kit's extra DRC rules come from runs of their own (`runs/drc_full_deck.rst`).

| Target | Limit | Release 1.0 (f37211a) | Release 1.1 (65e97a8) | Source |
|---|---|---|---|---|
| Power on the workload, typical corner | release 1.1: at most 36.6 mW | 40.73 mW | 33.18 mW | power and goals checks |
| Latency, second input beat to output valid | one value, at most 24 cycles | 14 cycles | 14 cycles, for every merged track, looper link and overflow record in every run | bench check |
| Sustained rate within an event | 2.0 cycles per segment | 2.000 | 2.000 | bench workload run |
| End-of-event drain | 560 cycles (two per bucket), 832 (full table) | 532 and 789 | 532 in the workload, 789 with every way full | bench workload and overflow runs |
| Compute clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns; release 1.1: setup at least +0.042 ns | worst setup +0.042 ns | worst setup +0.231 ns | slack and goals checks |
| Hold, slow and fast corners, both modes | 0 ns; release 1.1: at least +0.017 ns | worst hold +0.017 ns | worst hold +0.053 ns | slack and goals checks |
| Fabric clock | 15.15 ns | met | met | slack check |
| Scan shift, both domains | 40 ns | met | met, eight chains of 836 to 837 flops on `clk` and 399 on `hclk` shifted end to end | slack check, `make scan-sim` |
| Port budgets | 2.9 ns streams, 6.8 ns AHB-Lite | met; from the slow view's clock pin `s_axis_tready` missed by 0.098 ns | met; from the slow view every stream port fits, from the clock pin too (tightest `s_axis_tready` at +0.100 ns) | sdc and slack checks, `scripts/port_budget.py` |
| Clock `clk`, slow corner | none | mean insertion 1.776 ns, skew 0.419 ns | mean insertion 1.640 ns, skew 0.283 ns | clocks and slack checks |
| Outline | die 1,886.40 x 1,186.92 um, fixed at RTL freeze | held, 53.12% at the floorplan | held, 52.45% at the floorplan | goals check, `make check-floorplan` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held | held | routing check, `make check-floorplan` |
| Static IR drop | 3% per rail | 0.093% on VDD, 0.090% on VSS | 0.080% on VDD, 0.080% on VSS | ir check |
| Synthesized cells | 1.5 times the planned 40,000 | 40,661 | 38,981 (six macros, `WAYS` = 3) | size check |
| Placed cells, cell area | none | 50,623, 823,026 um2 | 46,927, 791,886 um2 | placement check |
| Coverage | 90% of lines and branches | 100%, 98.9% | 100% of lines, 98.9% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | mutants check |
| DRC, LVS | no marker | clean | no DRC marker on the kit's main rules, LVS clean | drc and lvs checks |
| DRC, the kit's extra rules | no marker | 862 rules, no marker | 862 rules, no marker (run of its own on the release run's routed DEF) | `make drc-full-deck`, `runs/drc_full_deck.rst` |

The worst setup slack of each pipeline stage, with every cloned register
beside its original and its placed fanout, is in `runs/stage_slack.rst`,
timed on sign-off's maximum-RC extraction of release 1.1's database.

## Power recovery of release 1.1

`make power-groups` splits sign-off's power of a routed layout into groups
(macros, clock buffers with their nets, clock gates, register clock pins and
data, hold cells, repair buffers, logic) on the workload's activity, and gives
every clock gate's enabled share and the registers that no gate covers. On
release 1.0 it found the clock pins of the registers, the tree and the gates
drawing 47% of the block, 1,280 registers on free clocks drawing 6.5 mW
while loading in few cycles, and clock leaves of 3.1 registers where the
fanout limit allows 8. Release 1.1 puts sixteen clock gates in the RTL on the
groups that the report named (specification, section 7.3; review row R18)
and lets a clock leaf span 200 um instead of 60. The measurement, the causes
examined, the attempt and the table of figures before and after are in
`runs/power.rst`.

## Rebuilding release 1.0

Release 1.0 was signed off on commit f37211a; its records end at commit
ac9e65a, tagged `v1.0` where the tag was carried. From a clean clone beside
the locked files, with an empty `build/` folder:

    git checkout ac9e65a
    make signoff SIGNOFF_FLAGS=--release

rebuilds its routed database (sha256 54e6a61f...) and its figures. A clean
clone of ac9e65a ran exactly this after release 1.1 was cut, against the
current locked files: SIGNOFF PASS, 30 passed, with the lock compared
(`tb/pending`, which the lock added later, counts as empty where it is
missing), the same database and the same figures line as release 1.0's
release run, and every own check passed (`runs/release_1_1.rst`, section 6).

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

Closed: the block is signed off at release 1.1. The installed `signoff`
command gave SIGNOFF PASS with `--release` on the routed database of a clean
clone of commit 65e97a8, in both modes at all three corners, with the lock
compared and the goals of release 1.1 met (power at most 36.6 mW, setup and
hold no worse than release 1.0's), and the project's own checks passed in the
same run: floorplan and pin order, scan shift through all eight chains, the
four-state reset check on RTL and netlist, the per-stage slack table and the
hand-off views with their checks. The outline is fixed at 1,866.24 x 1,164.24
um of core (die 1,886.40 x 1,186.92 um), which the locked goals hold. The RTL
is frozen; release 1.1 changed it only where the power report named register
groups clocked without need.

Open: nothing against the specification, the goals or the sign-off command.
The locked open-items list `tb/pending` lets any item stand, and none is
open. The items below are limits of what was checked, not failures.

Known limits of what was checked:

- The hold margin is small, at +0.053 ns; setup has +0.231 ns.
- At the release the drc check runs the kit's main rules only, as the command
  does above 10,000 cells; the extra rules run in a run of their own
  (`runs/drc_full_deck.rst`). The density rules were not run.
- The SRAM macros are black boxes in DRC and LVS.
- 520 of 20,238 compare points of the RTL against the netlist rest on 20,000
  random cycles, not on a proof.
- One mutant survives: a stuck low bit of the Newton-step product that is
  always 0, because every seed is a multiple of 64. No test can observe it.
- The power figure rests on one workload and leaves out glitch power; the
  groups of `make power-groups` read 1% below sign-off's total.
- The in-flight hazard logic of the table is checked by simulation only: the
  bench compares every output record with the sequential reference model's,
  and its hazard run (`+test=hazard`) sends segments into the same bucket one
  to four slots apart, so that reads meet writes still in flight.
- The floorplan check's starting-utilization row holds the release 1.1
  netlist's 52.45% within half a point. It held 53% before and failed on
  52.45% in the record run, since the clock gates removed 14,577 um2 of enable
  multiplexers; its reference was moved to the measured figure
  (`runs/power.rst`, section 4).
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
| `make power-groups` | Power of the routed layout by group, with the workload's clock-gating figures, from a sign-off run (`POWER_RUN`, default the last full run); `make power-groups-fails` sees it stop on a run folder without activity |
| `make drc-full-deck` | The drc check alone with the kit's extra rules, in `build/signoff/full_deck` (about 51 minutes) |

The runs of the flow are listed in `runs/runs.csv`, with a record of each run
that decided something in `runs/`. The list of open sign-off items is
`tb/pending`, which is locked with the testbench; sign-off allows only one
such list, so the project keeps no `signoff/pending`.
