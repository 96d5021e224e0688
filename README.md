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

Release 1.2 is the signed-off block as chip integration receives it. Its base
is release 1.1's RTL and flow with 56 groups of spare cells placed and fixed
before the main placement (specification, section 11). On that base's routed
layout, one functional change was made in metal alone, through nine spare
cells: bit 65 of the end-of-event record marks an event that sent an overflow
record, and `IDENT` reads version 2. The RTL, model and test changes are a
patch in `eco/` that make applies to a copy. Both the base and the change sign
off, each with its own configuration. Their figures come from the release run
on commit e4d387f: `make signoff SIGNOFF_FLAGS=--release` on a clean
clone, which ended in SIGNOFF PASS for both and passed every one of the
project's own checks in the same run (`runs/release_1_2.rst`). Release 1.1's
figures come from its release run on commit 65e97a8 (`runs/release_1_1.rst`),
release 1.0's from commit f37211a (`runs/release.rst`). Chip integration starts
from `doc/integration.rst`, and the next metal change from the spare map
(`runs/spare_map.rst`).

![Routed block of release 1.2: placement (left) and routing density (right)](runs/routed.png)

## Targets and results

The following table sets each target of the specification and each goal
against its measurement in the release runs: release 1.1 on commit 65e97a8
(`runs/release_1_1.rst`) and release 1.2 on commit e4d387f
(`runs/release_1_2.rst`), whose figures are the change's sign-off
(`signoff/balkhash_tmu_eco.toml`) on the change's routed layout unless a row
says otherwise. The record check of each run found its figures within 2% of
`runs/signoff.csv` as committed at that release. Release 1.0's figures are in
`runs/release.rst`.

| Target | Limit | Release 1.1 (65e97a8) | Release 1.2 (e4d387f) | Source |
|---|---|---|---|---|
| Power on the workload, typical corner | 1.1: at most 36.6 mW; 1.2: at most 33.6 mW | 33.18 mW | 33.45 mW (base 33.45 mW) | power and goals checks |
| Latency, second input beat to output valid | one value, at most 24 cycles; 1.2: exactly 14 | 14 cycles | 14 cycles in every run of the patched bench | bench check, goals |
| Sustained rate within an event | 2.0 cycles per segment | 2.000 | 2.000 | bench workload run |
| End-of-event drain | 560 cycles (two per bucket), 832 (full table) | 532 and 789 | 532 in the workload, 789 with every way full | bench workload and overflow_flag runs |
| Bit 65 and `IDENT` version 2 | every way an event ends, compute reset between | .. | checked by `+test=overflow_flag` of the patched copy, which fails on release 1.1's RTL | bench check |
| Compute clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns; 1.2: setup at least +0.100 ns | +0.231 ns | +0.372 ns (base +0.372 ns) | slack and goals checks |
| Hold, all corners, both modes | 1.2: at least +0.017 ns | +0.053 ns | +0.077 ns (base +0.115 ns) | slack and goals checks |
| Metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, pins, outline held | .. | 0, 0, 0, 0; 28 nets rerouted; frozen check passed | frozen and goals checks |
| Scan shift, both domains | 40 ns | met, chains 836 to 837 on `clk`, 399 on `hclk` | met, the same chains; spare flops and the change's flop off the chains | slack check, `make scan-sim` |
| Port budgets | 2.9 ns streams, 6.8 ns AHB-Lite | met; from the clock pin `s_axis_tready` +0.100 ns | met from the registers' clock; from the clock pin `s_axis_tready` misses by 0.214 ns | sdc and slack checks, `scripts/port_budget.py` |
| Outline | die 1,886.40 x 1,186.92 um, fixed at RTL freeze | held, 52.45% at the floorplan | held, 52.92% at the floorplan with the spare cells (at most 53%) | goals check, `make check-floorplan` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held | held; the change touched Metal1 to Metal5 only | routing and frozen checks |
| Static IR drop | 3% per rail | 0.080% | 0.079% on VDD | ir check |
| Synthesized cells | 1.5 times the planned 40,000 | 38,981 | 38,914 (patched RTL synthesized again) | size check |
| Coverage | 90% of lines and branches | 100%, 98.9% | 100% of lines, 98.8% of branches (patched RTL) | coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (patched RTL) | mutants check |
| Equivalence | final netlist against synthesis and RTL | passed | against the patched RTL's new synthesis and the patched RTL | equiv and rtl checks |
| DRC, LVS | no marker | no DRC marker on the kit's main rules, LVS clean | no DRC marker on the kit's main rules, LVS clean | drc and lvs checks |
| DRC, the kit's extra rules | no marker | 862 rules, no marker | 862 rules, no marker, on the change's GDS (run of its own) | `runs/drc_full_deck.rst`, sections 4 and 5 |

The worst setup slack of each pipeline stage, with every cloned register
beside its original and its placed fanout, is in `runs/stage_slack.rst`,
timed on sign-off's maximum-RC extraction of the change's database.

## Spare cells and the metal-only change of release 1.2

The spare groups sit on a diamond lattice that keeps every standard-cell site
within 175 um of a group, measured round the macro block (specification,
section 11.2). Each holds two NAND2, two NOR2, two inverters, an AOI21, an
OAI21, a MUX2, an XOR2, a buffer, a delay cell, a diode and a flop with
asynchronous reset, all with inputs tied to the group's tie cells. After the
clock tree, each spare flop joins the nearest leaf with a free slot of its
nearest register's clock, so that no tree buffer is added for it; 12 flops
with no leaf within 120 um were removed. Clocking the spare flops as tree
sinks had cost 1.18 mW (review row R19). The change's layout stage
(`flow/spare_eco.tcl`) checks the base cells that it names, picks the nearest
free spare of each type by query, frees its ties, connects it, and reroutes
only the nets whose pins changed. The review of the plan, its findings and
their fixes are rows R19 to R32 of `doc/design_review.rst`; the attempts and
their figures are in `runs/release_1_2.rst`.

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

## Rebuilding releases 1.1 and 1.0

Release 1.1 was signed off on commit 65e97a8; its records end at commit
01c4b01. Release 1.0 was signed off on commit f37211a; its records end at
commit ac9e65a. From a clean clone beside the locked files, with an empty
`build/` folder:

    git checkout 01c4b01        # or ac9e65a for release 1.0
    make signoff SIGNOFF_FLAGS=--release

rebuilds that release's routed database and figures. Release 1.1 was rebuilt
so from a clean clone of 01c4b01 after release 1.2's changes, against the
current locked files: SIGNOFF PASS, 30 passed with the record check, the same
database (sha256 d29385e4...) and figures as its release run, and every own
check passed (`runs/release_1_2.rst`, section 5). Release 1.0 was rebuilt so
after release 1.1 was cut: SIGNOFF PASS, the same
database (sha256 54e6a61f...) and figures (`runs/release_1_1.rst`, section 6).

## Hand-off

`make handoff`, which `make signoff` calls, builds every view into
`build/handoff/` from the change's routed database and the change's sign-off
extractions: the merged GDS, the LEF abstract with antenna figures on every
signal pin and TopMetal2 free, Liberty at the slow, typical and fast corners
from the maximum-RC, nominal and minimum-RC extractions, the routed netlist
with the scan chains stitched, the three SPEF files, standalone SDC for modes
`func` and `shift`, and the stage slack table. It fails on a missing, empty or
stale view, on a view built from another extraction than its own, and on a
register off the scan chains that is not a spare flop. Views are built, not
committed.

## What is closed and what is open

Closed: the block is signed off at release 1.2. The installed `signoff`
command gave SIGNOFF PASS with `--release` on both configurations of a clean
clone of commit e4d387f, in both modes at all three corners, with the
lock compared: the base with its spare cells (`signoff/balkhash_tmu.toml`,
release 1.1's goals) and the metal-only change on it
(`signoff/balkhash_tmu_eco.toml`, with the frozen base and the goals of
release 1.2). The project's own checks passed in the same run: floorplan and
pin order with the starting utilization at or below 53% plus half a point,
scan shift through all eight chains on the base and on the change, the
four-state reset check on RTL and netlist of both, the per-stage slack table
and the hand-off views with their checks. The outline is fixed at 1,866.24 x
1,164.24 um of core (die 1,886.40 x 1,186.92 um), which the locked goals hold.
Release 1.1's RTL in `rtl/` is unchanged; release 1.2's RTL is that RTL with
`eco/overflow_flag.patch` applied.

Open: nothing against the specification, the goals or the sign-off command.
The locked open-items list `tb/pending` lets any item stand, and none is
open. One item of the change's task is met in another form than it was asked:
sign-off's `[frozen] layers` holds the layers that it names (its help: what
`[frozen]` names is unchanged), so the change's configuration names the layers
above Metal5 (TopVia1, TopMetal1, TopVia2, TopMetal2), and Metal1 to Metal5
with Via1 to Via4 are the layers that may change. Named the other way, the
first run of the change failed on its own new routes.

Known limits of what was checked:

- The change's flop (`overflow_seen`, a spare flop) and the spare flops are
  off the scan chains, so the change's flop has no scan test.
- Few spare flops sit on `hclk` (the spare map), because the registers nearest
  most groups are on `clk`; a change in the fabric domain that needs a
  register may have to reach far. 12 spare flops were removed where no
  register lies within 120 um.
- A spare flop on a gated leaf runs only while that gate is open, and one on
  a free-running leaf is clocked about 0.8 ns ahead of the gated registers at
  the slow corner. The change's flop is such a spare; its path into
  `m_axis_tdata[65]` holds +0.077 ns of hold, the change's worst.
- From the clock pin, `s_axis_tready` misses its 2.9 ns budget by 0.214 ns in
  the slow view (release 1.1: +0.100 ns); from the registers' clock, as
  sign-off counts it, every stream port fits (`doc/integration.rst`).
- At the release the drc check runs the kit's main rules only, as the command
  does above 10,000 cells. The extra rules ran in a run of their own on the
  change's GDS of the release run: 862 rules, no marker
  (`runs/drc_full_deck.rst`, section 5). Density rules were not run.
- The SRAM macros are black boxes in DRC and LVS.
- 508 of 20,241 compare points of the RTL against the change's netlist rest on
  20,000 random cycles, not on a proof.
- One mutant survives: a stuck low bit of the Newton-step product that is
  always 0, because every seed is a multiple of 64. No test can observe it.
- The power figure rests on one workload and leaves out glitch power.
- The in-flight hazard logic of the table is checked by simulation only: the
  bench compares every output record with the sequential reference model's,
  and its hazard run (`+test=hazard`) sends segments into the same bucket one
  to four slots apart.
- The hand-off views were built and checked, not read back by a chip flow.

## Use

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose
steps, scripts and versions are in `tools/` (see `tools/README.rst`); Verilator, Yosys, OpenROAD and KLayout;
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks, the change's lock, design and bench checks on the patched copy, the flow to placement, the floorplan check, the flow's guards, equivalence and early sign-off |
| `make model` | Regenerate the test cases from the reference model |
| `make sim TEST=workload` | Build and run one testbench run |
| `make place`, `make eco`, `make spare-eco`, `make gds` | The flow to placement, to the routed base, to the change on it, to both merged GDS files |
| `make eco-copy`, `make eco-synth` | The patched copy beside the project (`ECO_ROOT`, default the project's folder with `.eco` appended), and its synthesis |
| `make signoff` | The flow to GDS, both sign-offs (the base here, the change in the patched copy) and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `make spare-map` | The map of free spare cells, `runs/spare_map.rst` |
| `make stage-slack`, `make handoff` | The per-stage slack table; the hand-off views under `build/handoff/`, after a sign-off run |
| `make handoff-fails` | The hand-off and port budget checks on ten spoilt copies of the views, each to be rejected |
| `make power-groups` | Power of the routed layout by group, with the workload's clock-gating figures, from a sign-off run (`POWER_RUN`, default the last full run); `make power-groups-fails` sees it stop on a run folder without activity |
| `make drc-full-deck` | The drc check alone with the kit's extra rules on the base, in `build/signoff/full_deck` (about 58 minutes) |

The runs of the flow are listed in `runs/runs.csv`, with a record of each run
that decided something in `runs/`. The list of open sign-off items is
`tb/pending`, which is locked with the testbench; sign-off allows only one
such list, so the project keeps no `signoff/pending`.
