# Balkhash-TMU

Balkhash-TMU is the track-segment merger and looper finder of the TPC
reconstruction ASIC: one flat hard macro, `balkhash_tmu`, on IHP SG13G2 at
150 MHz. Segments arrive from the segment finder on a 128-bit AXI4-Stream. Each
is hashed by helix center and radius into one bucket of a 256-bucket table of
three ways, held in six single-port SRAM macros, and tested against every way
at once. The best passing pair is merged by inverse-variance weighting or
reported as a looper link, an unmatched segment is stored, and the table is
drained at the end of each event. Records leave on a second 128-bit stream with
a fixed latency of 14 cycles. An AHB-Lite slave on the 66 MHz fabric clock holds
the cuts, hash shifts, z0 window and counters, and, from release 1.5, the
control and results of the block's own memory test. The design is specified in
`doc/specification.rst`, its ports and registers in `doc/interface.rst`.

## Release 1.6: area recovery

Release 1.6 takes both levels back under 53.00% starting utilization in the
same outlines, and the three-way block under 35.6 mW, with the pins, clocks,
latency, rate, function and register map of release 1.5. The lanes read the
in-flight carrier's registers instead of their own copies of the new
segment, the tag compare and the z0 difference move to C0, the lanes and the
select stage carry the differences in place of the stored fields, the refit
recovers the stored fields from them at F0, and F3 forces fixed weights for
records other than merges, so that F5 needs no copies of the new fields.
That removes 742 flops at three ways and 960 at four. The plan is section 15
of `doc/specification.rst`, its independent review is rows R74 to R83 of
`doc/design_review.rst`, the area report and the trial layouts are in
`runs/area_recovery.rst`, and the record of the release is
`runs/release_1_6.rst`.

Both levels are signed off at release 1.6. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit fadb18d beside the locked
files gave SIGNOFF PASS on both levels (30 checks each, the record 21 of 21),
with every own check passing in the same run, and a second clean clone of
fadb18d repeated it with the same routed databases (sha256
47cb73227ae21814... and 9acc2e165efa19fe...). CI passed on fadb18d, 22 of 22
in 1,846 s with an empty `HOME`. The following table gives the targets of
both levels against that release run, with release 1.5's figures in
brackets.

| Target | Limit or goal | `balkhash_tmu` | `balkhash_tmu_4way` | Source |
|---|---|---|---|---|
| Utilization at the start | at most 53.00% (specification section 15) | 52.14% (54.27% in 1.5) | 51.30% (53.58%) | `make check-floorplan` |
| Power on the workload, typical | at most 35.6 and 43.53 mW | 34.83 mW (36.50) | 42.04 mW (43.53) | power check |
| Compute clock, slow corner, 5% OCV | 6.667 ns, setup at least 0 | +0.027 ns (+0.099) | +0.159 ns (+0.103) | slack and goals checks |
| Hold, all corners, both modes | at least +0.017 ns | +0.056 ns (+0.055) | +0.040 ns (+0.047) | slack and goals checks |
| Latency, rate | exactly 14, 2.0 | 14, 2.0 | 14, 2.0 | bench check |
| Drain | 560 and 832 (three-way), 560 and 1,088 (four-way) cycles | 529 to 790, 533 on the workload | 529 to 1,046, 533 on the workload | bench check |
| Memory test, start to done | at most 8,192 cycles | 6,661 cycles; 29 simulations with planted faults pass | 6,661 cycles; 29 simulations with planted faults pass | `make memory-test-sim`, `make memory-test-gates` |
| Stream ports from the registers and the clock pin | 2.9 ns | met from both; tightest `s_axis_tvalid` +0.538 ns from the registers, `m_axis_tdata[25]` +1.120 ns from the pin | met from both; tightest `s_axis_tvalid` +0.605 ns from the registers, `m_axis_tdata[11]` +0.838 ns from the pin | `scripts/port_budget.py` |
| Mean insertion, slow | plan at most 1.56 and 1.65 ns | 1.500 ns (1.534) | 1.546 ns (1.521) | clocks check figure |
| Static IR drop, workload | 3% per rail | 0.090% (0.099%) | 0.120% (0.107%) | ir check |
| Synthesized cells | 1.5 times the planned 40,000 and 46,000 | 39,755 (40,312) | 44,411 (45,224) | size check |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 99.1%; 27 of 30, 20 of 20 | 100%, 99.1%; 27 of 30, 20 of 20 | coverage, mutants |
| Recovered datapath | equal to release 1.5's | proved, 4,676 pairs; two spoilt copies rejected | proved, 5,255 pairs; two spoilt copies rejected | `make recovery-proof` |
| DRC, LVS | no marker | main rules none, LVS clean; whole deck with the extra rules, 862 rules, none (4,790 s) | main rules none, LVS clean; whole deck with the extra rules, 862 rules, none (5,977 s) | drc and lvs checks, `runs/drc_full_deck.rst` |

![Routed three-way block of release 1.6: placement (left) and routing density (right)](runs/routed.png)

![Routed four-way derivative of release 1.6: placement (left) and routing density (right)](runs/routed_4way.png)

Release 1.5 is rebuilt from commit bc4d446 with `make signoff
SIGNOFF_FLAGS=--release` on a clean clone beside the locked files, with an
empty `build/` folder. The locked files have not changed since, so its lock
check should pass, and its record check compares its own `runs/signoff.csv`;
that rebuild was not run again for release 1.6. The tables of release 1.5
below are those of its release run, and its pictures are in bc4d446.

## Release 1.5: the memory test

Release 1.5 adds a memory built-in self-test to both levels (`IDENT`
version 3): one engine on `clk` runs March C- on a checkerboard and a solid
background and three mask elements through every macro's own test port, all
macros at once, between events only, and reports for each macro pass or
fail, the first failing address and its element, with a diagnostic setting
that makes a fault-free block fail at one chosen address. Nothing is added on
the macros' functional inputs, and the pins, pin order, outlines, latency,
rate and clocks are those of releases 1.3 and 1.4. The plan is section 14 of
`doc/specification.rst`, the registers and every meeting with events, updates,
snapshots and resets are in `doc/interface.rst` (sections 7 and 10), review
rows R59 to R73 hold the independent review of the plan, and section 12 of
`doc/integration.rst` tells the chip how to run a test. The record of the
release, with the closure runs, the memory test's power and drop and what is
open, is `runs/release_1_5.rst`.

The following table gives the targets of both levels against the release
run on commit bc4d446 (`make signoff SIGNOFF_FLAGS=--release` on a clean
clone beside the locked files; `runs/release_1_5.rst`), whose databases
equal those of the first release run on 1f44d85, with release 1.3's
and 1.4's figures in brackets.

| Target | Limit or goal | `balkhash_tmu` | `balkhash_tmu_4way` | Source |
|---|---|---|---|---|
| Compute clock, slow corner, 5% OCV | 6.667 ns, setup at least 0 | +0.099 ns (+0.148) | +0.103 ns (+0.230) | slack and goals checks |
| Hold, all corners, both modes | at least +0.017 ns | +0.055 ns (+0.031) | +0.047 ns (+0.065) | slack and goals checks |
| Power on the workload, typical | at most 36.6 and 44.6 mW | 36.50 mW (35.66) | 43.53 mW (43.51) | power and goals checks |
| Latency, rate | exactly 14, 2.0 | 14, 2.0 | 14, 2.0 | bench check |
| Drain | 560 and 832 (three-way), 560 and 1,088 (four-way) cycles | within both bounds in every run; 533 on the workload | within both bounds in every run; 533 on the workload | bench check |
| Memory test, start to done | at most 8,192 cycles | 6,661 | 6,661 | `make memory-test-sim` |
| Memory test, faults found | every planted fault with its macro, address and element | 19 fault runs, both macro types, ways 1 to 3 (both levels counted) | | `make memory-test-sim` |
| Memory test power, static drop | 3% of each rail | 45.75 mW in a test; 0.046% (flow analysis), about 0.12% at sign-off's feed points | 59.05 mW in a test; 0.034%, about 0.12% | `make memory-test-power` (estimate, flow's own grid analysis) |
| Utilization at the start | at most 54.35% and 53.60% (specification 14.9) | 54.27% | 53.58% | `make check-floorplan` |
| Mean insertion, slow | plan at most 1.56 and 1.65 ns | 1.534 ns (1.536) | 1.521 ns (1.626) | clocks check figure |
| Static IR drop, workload | 3% per rail | 0.099% (0.096%) | 0.107% (0.116%) | ir check |
| Synthesized cells | 1.5 times the planned 40,000 and 46,000 | 40,312 | 45,224 | size check |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 99.1%; 27 of 30, 20 of 20 | 100%, 99.1%; 27 of 30, 20 of 20 | coverage, mutants |
| Stream ports from the registers and the clock pin | 2.9 ns | met from both | met from both | `scripts/port_budget.py` |
| DRC, LVS | no marker | main rules none, LVS clean; extra rules not finished | main rules none, LVS clean; extra rules not finished | drc and lvs checks |


## Earlier releases

Release 1.3 is the signed-off block as chip integration receives it: release
1.2's function at 150 MHz, in the same outline, with the same macros, pins,
latency and rate. Release 1.2's change (bit 65 of the end-of-event record,
`IDENT` version 2) is part of the RTL, and 56 groups of spare cells, their
flops on the scan chains, stay free for the next metal change. Its figures
come from the release run on commit 195d811: `make signoff
SIGNOFF_FLAGS=--release` on a clean clone, which ended in SIGNOFF PASS and
passed every one of the project's own checks in the same run
(`runs/release_1_3.rst`). The hand-off views are those of the last release
run, on commit e3eee45, which keeps the abstract's antenna figures of each
layer (review row R46), adds the proof of `s_axis_tready` to the own checks,
and rebuilt the same routed database with the same figures, SIGNOFF PASS and
every own check. Release 1.2's figures come from its release run on
commit e4d387f (`runs/release_1_2.rst`), release 1.1's from 65e97a8
(`runs/release_1_1.rst`), release 1.0's from f37211a (`runs/release.rst`).
Chip integration starts from `doc/integration.rst`, and the next metal change
from the spare map (`runs/spare_map.rst`).

Release 1.4 adds `balkhash_tmu_4way`, a four-way derivative for sector groups
of higher occupancy: the same RTL built with the define `BALKHASH_TMU_4WAY`,
eight SRAM macros, four comparator lanes and 1,024 segments, with release
1.3's function, ports, pin order, register map (`IDENT` 0x544D0204), latency,
rate and clocks (specification section 13, review rows R47 to R58). One flow
builds both levels (`LEVEL=balkhash_tmu_4way` selects the derivative), and
`make signoff` signs off both. The release run on commit 1439063 gave SIGNOFF
PASS on both levels with `--release` and every own check
(`runs/release_1_4.rst`); the three-way block's routed database is release
1.3's (sha256 3a4717cc55db4fd9...), so its figures below stand. The
derivative's integration notes are section 11 of `doc/integration.rst`.

| Target, derivative | Limit or goal | Release 1.4 (1439063) | Source |
|---|---|---|---|
| Compute clock, slow corner, 5% OCV | 6.667 ns, setup at least 0 | +0.230 ns | slack and goals checks |
| Hold, all corners, both modes | at least +0.017 ns | +0.065 ns | slack and goals checks |
| Power on its workload, typical | at most 44.6 mW (estimate) | 43.51 mW | power and goals checks |
| Latency, rate | exactly 14, 2.0 | 14 in every run, 2.0 | bench check |
| Drain | 560 (two per bucket), 1,088 (full table) | 533 and 1,046 | bench |
| Stream ports, from registers and from the clock pin | 2.9 ns | met, tightest from the pin `m_axis_tlast` +0.280 ns | `scripts/port_budget.py` |
| Mean insertion, slow | plan 1.60 ns | 1.626 ns, missed by 0.026 ns | clocks check figure |
| Outline | near 1.6:1, at most 53.0% at the start | die 2,078.40 x 1,307.88 um, 1.601:1, 52.66% | goals, `make check-floorplan LEVEL=balkhash_tmu_4way` |
| Cells | 1.5 times the planned 46,000 | 44,143 | size check |
| IR drop | 3% per rail | 0.116% | ir check |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines, 98.9% branches; 29 of 30, 20 of 20 | coverage, mutants |
| DRC, LVS | no marker | none; whole deck with extra rules passed (5,654 s) | drc, lvs checks, `runs/release_1_4.rst` |
| Parallel best-pair choice | equal to the serial scan | proved (`make select-proof`), spoilt copy rejected | own check |

## Targets and results

The following table sets each target of the specification and each goal
against its measurement in the release runs of release 1.2 (commit e4d387f,
the metal-only change's sign-off) and release 1.3 (commit 195d811,
`signoff/balkhash_tmu.toml`). The record check of each run found its figures
within 2% of `runs/signoff.csv` as committed at that release.

| Target | Limit | Release 1.2 (e4d387f) | Release 1.3 (195d811) | Source |
|---|---|---|---|---|
| Compute clock, slow corner, 5% OCV, 0.21 ns uncertainty | 1.3: 6.667 ns, setup at least 0 | 7.142 ns, +0.372 ns | 6.667 ns, +0.148 ns | slack and goals checks |
| Hold, all corners, both modes | at least +0.017 ns | +0.077 ns | +0.031 ns | slack and goals checks |
| Power on the workload, typical corner | 1.3: at most 36.6 mW | 33.45 mW at 140 MHz | 35.66 mW at 150 MHz | power and goals checks |
| Latency, second input beat to output valid | exactly 14 cycles | 14 | 14 in every bench run | bench check, goals |
| Sustained rate within an event | 2.0 cycles per segment | 2.000 | 2.000 | bench workload run |
| End-of-event drain | 560 cycles (two per bucket), 832 (full table) | 532 and 789 | 533 and 790 (one cycle more, specification section 5.4) | bench workload and overflow_flag runs |
| Stream ports from the registers' clock | 2.9 ns | met | met, tightest `s_axis_tvalid` +0.482 ns | sdc and slack checks, `scripts/port_budget.py` |
| Stream ports from the clock pin | 2.9 ns, a miss fails | `s_axis_tready` -0.214 ns (noted only) | met, `s_axis_tready` +1.525 ns, tightest `m_axis_tdata[2]` +1.008 ns | `scripts/port_budget.py`, which fails on a miss |
| Clock tree, mean insertion at the slow corner | plan: at most 1.50 ns | 1.602 ns | 1.536 ns, missed by 0.036 ns | clocks check figure |
| Clock power per cycle | plan: not above release 1.2 | 41.6 pJ | 38.9 pJ (5.84 mW) | power check |
| Hold cells | plan: towards release 1.1's 2,100 | 3,017 | 1,192 | routed database |
| Scan shift, both domains | 40 ns, every flop scanned | met; spare flops off the chains | met; 6,410 flops in 8 chains, 46 spare flops on them | slack check, `make scan-sim` |
| Crossings and `rst_n` | bound by `set_max_delay`, at most 7.0 ns | 7.0 ns | 6.0 ns | sdc and crossings checks |
| Outline | die 1,886.40 x 1,186.92 um, fixed at RTL freeze | held | held | goals check |
| Utilization at the floorplan | at most 53%, the check's band 53.5% | 52.92% | 53.48%, 0.48 points over 53% | `make check-floorplan` |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held | held | routing check |
| Static IR drop | 3% per rail | 0.079% | 0.096% on VDD | ir check |
| Synthesized cells | 1.5 times the planned 40,000 | 38,914 | 39,499 | size check |
| Coverage | 90% of lines and branches | 100%, 98.8% | 100%, 98.8% | coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | mutants check |
| Equivalence | routed netlist against synthesis and RTL | passed | passed | equiv and rtl checks |
| DRC, LVS | no marker | none on the main rules, LVS clean | none on the main rules, LVS clean | drc and lvs checks |
| DRC, the kit's extra rules | no marker | 862 rules, no marker | 862 rules, no marker (3,732 s) | `runs/drc_full_deck.rst` |

The worst setup slack of each pipeline stage, with every cloned register
beside its original and its placed fanout, is in `runs/stage_slack.rst`,
timed on sign-off's maximum-RC extraction of the released database.

## Release 1.3, the 150 MHz grade

The plan is section 12 of `doc/specification.rst`, and its review's findings
with their fixes are rows R33 to R45 of `doc/design_review.rst` (R46, on the abstract's antenna figures, came after the release run). At 6.667 ns
every path lost 0.475 ns. The output stage, whose worst path ran from a way's
read data at the macro rows across the block to the north edge, now takes a
drained record from a register in the flush unit one cycle ahead of the output
register, so merged tracks, looper links and overflow records keep 14 cycles
and a drain takes one cycle more. `s_axis_tready` is driven by a flop of its
own, fixed under its pin, and an equal flop takes the beats. The clock tree
runs on Metal4 and Metal5 with a skew bound of 0.10 ns. Hold repair pads only
the ends that miss its margin and leaves the drivers of long nets at their
size. The spare flops are scan flops on the chains of their clock. The runs
that decided each step, failed ones included, are in `runs/release_1_3.rst`
and `runs/runs.csv`.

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

## Rebuilding releases 1.4 and 1.3

Release 1.4 was signed off on commit 1439063, with records to 907fd17, and
release 1.3 on commit 195d811, with records to 5edc63c. From a clean clone
beside the locked files, with an empty `build/` folder:

    git checkout 907fd17        # or 5edc63c for release 1.3
    make signoff SIGNOFF_FLAGS=--release

The lock now holds the derivative's outline as goals in
`signoff/balkhash_tmu_4way.limits.toml`, which release 1.4's copy lacks. At
907fd17 beside today's lock the lock check therefore fails on both levels
(`1 of 4 locked files are missing or changed:
signoff/balkhash_tmu_4way.limits.toml`; run with `--only lock` on a clean
clone), so neither level signs off as committed. The goals that the lock
adds are the ones that release 1.4 held in the derivative's own
configuration (die 2,078.40 x 1,307.88 um, area 2,718,280 to 2,718,310 um2),
and its database met them; copying today's locked file over release 1.4's is
expected to give release 1.4's figures, but that rebuild was not run.
At 5edc63c the lock check fails on two files: the derivative's limits,
which release 1.3 did not have, and `tb/tb_balkhash_tmu.sv`, whose locked
copy is release 1.4's bench with its defines (defaults equal to release
1.3's). Release 1.3's database is also release 1.4's three-way database.

## Rebuilding releases 1.2, 1.1 and 1.0

Release 1.2 was signed off on commit e4d387f; its records end at commit
4de4722, which still holds its patch (`eco/`), the metal-only change stage
(`flow/spare_eco.tcl`) and the change's sign-off configuration
(`signoff/balkhash_tmu_eco.toml`), and builds the patched copy beside the
clone. Release 1.1 was signed off on commit 65e97a8, with records to 01c4b01,
and release 1.0 on commit f37211a, with records to ac9e65a. From a clean clone
beside the locked files, with an empty `build/` folder:

    git checkout 4de4722        # or 01c4b01 for release 1.1, ac9e65a for 1.0
    make signoff SIGNOFF_FLAGS=--release

rebuilds that release's routed databases and figures; for release 1.2 it signs
off the base here and the change in the patched copy. Release 1.2 was rebuilt so from 4de4722 after release 1.3, with the same base and change databases (sha256 178647e2... and f9a6f351...), SIGNOFF PASS on both and every own check passing (section 6 of the release 1.3 record); release 1.1 was rebuilt from 01c4b01 after release 1.2 with the same database (sha256 d29385e4...) and figures, and release 1.0 from ac9e65a after release 1.1 (sha256 54e6a61f...).

## Hand-off

`make handoff`, which `make signoff` calls, builds every view into
`build/handoff/` from the routed database and the sign-off extractions: the
merged GDS, the LEF abstract with antenna figures on every signal pin (by
layer where the abstract gives them) and
TopMetal2 free, Liberty at the slow, typical and fast corners from the
maximum-RC, nominal and minimum-RC extractions, each written in a session of
its own corner, the routed netlist with the scan chains stitched, the three
SPEF files, standalone SDC for modes `func` and `shift`, and the stage slack
table. It fails on a missing, empty or stale view, on a view built from
another extraction than its own, on a flop off the scan chains, and on a
stream port that misses its 2.9 ns budget counted from the registers' clock
or from the clock pin. Views are built, not committed.

## What is closed and what is open

Release 1.6, both levels. Closed: the release run and its repeat on commit
fadb18d (SIGNOFF PASS 30 on each level, every own check, the same databases),
CI on fadb18d, both levels under 53.00% starting utilization (52.14% and
51.30%) and under their power targets (34.83 mW against 35.6, 42.04 mW
against 43.53), the recovery proof against release 1.5 at three and four
ways with its spoilt copies, the whole DRC deck with the extra rules on both
GDS files (no marker, 4,790 s and 5,977 s), and the lane-1 mutant that survived
sign-off's draw, now caught by the arithmetic case.

Release 1.6, open:

- Both decks ran beside other runs (the record and release runs), not alone
  as planned, to leave time for the release runs after them.
- The three-way block's setup margin is +0.027 ns, on the macro read into
  the capture registers (CAP), which the new placement made 0.071 ns tighter
  than in release 1.5; no layout change was tried for it.
- Three mutants survive on each level: bit 1 of the slope reciprocal's
  `y1_product` stuck at 0, which cannot change an output because that bit is
  always 0 (shown by reading the RTL, not by a proof run), and release 1.5's
  two test-logic survivors.
- `make select-proof` treats every register as loading in every cycle, so
  it holds for the gated registers only where both copies' gate enables
  agree, which it does not check.
- Bit 16 of `f0_dk`, `f0_ds` and `f0_dz` stays in the RTL, read by nothing
  (review row R75); synthesis removes it.
- Not run, as before: density rules, the inside of the SRAMs, glitch power,
  read-back of the views by a chip flow, the ready proof in mode `shift`.

The rest of this section is older and holds for what release 1.6 did not
change.

Release 1.5, both levels. Closed: `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of commit 1f44d85 gave SIGNOFF PASS on both levels, 30
checks each with the lock compared and the record 21 of 21, and a second
clean clone repeated it with the same routed databases (sha256
302eead1d3d316ce... and 80fc19b71a26e38c...). In the same run the scan shift
and reset X checks with their spoilt cases, the macro clock pin check and its
bad copy, the memory test on each routed netlist, its power and drop with
their failing run, the stage slack tables, the hand-off views with their
checks, spoilt copies and port budgets, the ready and select proofs with
their spoilt copies and the memory test simulations with their spoilt copies
passed, and the three-way block's floorplan check passed. The derivative's floorplan check failed there on its utilization row
(53.58% against 53.55%), because the ceiling of specification section 14.9
had left out the test logic's tie cells; with the ceilings corrected (commit
bc4d446: 54.35% and 53.60%) a release run on a clean clone of bc4d446 passed
on both levels with every own check, on the same databases, and CI passed on
bc4d446 (20 of 20, 900 s, empty `HOME`).

Release 1.5, open:

- The kit's whole DRC deck with the extra rules was started on both release
  GDS files and had not finished when the records were written; only the
  main rules are checked on release 1.5.
- The derivative's utilization ceiling was corrected after the first release
  run on 1f44d85 missed it (53.58% against 53.55%); the growth over release
  1.4, 0.92 point, is within the one point allowed.
- The three-way block draws 36.50 mW against 36.6 mW, a margin of 0.10 mW.
- Two mutants in the test logic survive sign-off's draw (one that no stimulus
  can tell apart, and a stuck test write enable that only the memory test
  simulation's operation log rejects), beside release 1.3's survivor.
- The memory test's power and drop come from the flow's own analysis; the
  drop at sign-off's feed points is an estimate.
- The remaining items of `runs/release_1_5.rst`, section 6.

The rest of this section is older and holds for what release 1.5 did not
change.

Closed: the block is signed off at release 1.3. The installed `signoff`
command gave SIGNOFF PASS with `--release` on a clean clone of commit 195d811,
in both modes at all three corners, with the lock compared and the record
within 2% of `runs/signoff.csv`. The project's own checks passed in the same
run: floorplan and pin order with the starting utilization within 53% plus
half a point, scan shift through all eight chains with the spare flops on
them, the four-state reset check on RTL and netlist, the per-stage slack
table, and the hand-off views with their checks, the port budgets from the
registers and from the clock pin among them. A repeat on a clean clone of
d8185e9 and the release runs on 8bf1cba and e3eee45 (the last with the proof
of `s_axis_tready` among the own checks) each gave the same
routed database (sha256 3a4717cc55db4fd9...), the same figures, SIGNOFF PASS
and every own check; the GDS files of the repeat, of the deck's clone and
of the run on 8bf1cba, compared record by record, differ only in their time
stamps (the run on e3eee45's GDS was not compared). The kit's whole DRC deck found no marker on
that GDS. CI passed on b5fe5ca, 7 of 7 in 208 s (on 195d811 the early
sign-off on the placed database failed, section 5 of the release record),
on 6aefd77, after the records, 7 of 7 in 164 s, and on e3eee45, 9 of 9
in 219 s, the proof and its spoilt copies included. The outline is fixed at 1,866.24 x 1,164.24 um
of core (die 1,886.40 x 1,186.92 um), which the locked goals hold.

Release 1.4, open for the derivative: mean insertion 1.626 ns against the
plan's 1.60 ns; the drain checked against two bounds only (R55); the outline
held by the derivative's own goals, not by its locked limits (R51); the north
pin places differ from the three-way block's (R50); no second clean-clone
repeat and no CI run on the release commit before its record (the
derivative's database was built twice with the same result). The rest of this
section is release 1.3's and holds for the three-way block.

Open: nothing against the sign-off command or the locked limits. The locked
open-items list `tb/pending` lets any item stand, and none is open. Against
the plan of the grade:

- The clock tree's mean insertion at the slow corner is 1.536 ns, 0.036 ns
  over the plan's 1.50 ns (release 1.2: 1.602 ns). Two more trees on the
  release netlist (Metal3 to Metal5, and no inverters) each missed hold.
  The slow view's latest register, at 2.168 ns, is a write data register of
  way 2 behind its gate.
- The utilization at the floorplan is 53.48%, 0.48 points over the 53% at
  which the outline was sized and within the floorplan check's band of 53.5%,
  because of the drained-record register, the ready flops and the spare flops
  as scan flops (review row R39).
- Hold cells fell from 3,017 to 1,192, not to release 1.1's 2,100 or below by
  design but by padding only what misses; hold at sign-off is +0.031 ns,
  against +0.077 ns in release 1.2.

Known limits of what was checked:

- Counted with the slow view's latest register (2.168 ns) rather than the
  mean arrival that sign-off uses, `s_axis_tvalid` would miss its input
  budget by 0.150 ns. `scripts/port_budget.py` judges the mean and prints
  that bound as a note.
- Few spare flops sit on `hclk` (one, in the spare map), because the
  registers nearest most groups are on `clk`. Ten spare flops were removed
  where no leaf lies within 120 um or every leaf tried broke the slew aim.
- A spare flop on a gated leaf runs only while that gate is open, and one on
  a free-running leaf is clocked ahead of the gated registers.
- At the release the drc check runs the kit's main rules only, as the command
  does above 10,000 cells. The extra rules ran in a run of their own:
  862 rules on release 1.3's GDS, no marker. Density rules were not run.
- The SRAM macros are black boxes in DRC and LVS.
- 516 of 20,565 compare points of the RTL against the routed netlist rest on
  20,000 random cycles, not on a proof.
- One mutant survives: a stuck low bit of the Newton-step product that is
  always 0, because every seed is a multiple of 64. No test can observe it.
- The power figure rests on one workload and leaves out glitch power.
- That `s_axis_tready` keeps the old gate's value in every cycle is proved
  on the RTL (`make ready-proof`, an unbounded proof of the sequencer and the
  input stage together with every other input free, in mode `func`), and
  the routed netlist is tied to that RTL by the equiv and rtl checks. The
  proof is seen to fail on two spoilt copies (`make ready-proof-fails`). It
  does not cover mode `shift`, where the port has no function.
- The hand-off views were built and checked, not read back by a chip flow.

## Use

Required tools: the installed `signoff` command, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools, whose
steps, scripts and versions are in `tools/` (see `tools/README.rst`); Verilator, Yosys, SymbiYosys, OpenROAD and KLayout;
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Work |
|---|---|
| `make ci` | The test command, run by `.ci/run`, on both levels: sign-off's lock, design, bench, coverage and mutant checks, the three proofs with their spoilt copies, the memory test simulations with their spoilt copies, the flow to placement, the floorplan check, the flow's guards, equivalence and early sign-off after the spare clock stage |
| `make model` | Regenerate the test cases from the reference model |
| `make sim TEST=workload` | Build and run one testbench run |
| `make place`, `make eco`, `make gds` | The flow to placement, to the routed block, to the merged GDS |
| `make signoff` | The flow to GDS, sign-off and the project's own checks; `SIGNOFF_FLAGS=--release` for the release bars |
| `LEVEL=balkhash_tmu_4way` | On any flow, check or view target, the four-way derivative in place of the three-way block (build folders `build/flow_4way`, `build/4way`) |
| `make select-proof`, `make select-proof-fails` | The proof that the derivative's parallel best-pair choice equals the serial scan (Yosys), and a spoilt tie rule rejected |
| `make recovery-proof`, `make recovery-proof-fails` | The proof that release 1.6's in-flight carrier, lanes, select stage and refit equal release 1.5's at three and four ways (Yosys, from the snapshot in `formal/recovery/release_1_5/`), and two spoilt copies rejected at each |
| `make area-report`, `make area-report-fails` | Area of the synthesized netlist, the placed and the routed layout by unit and cell class, with every register's width and stage; and spoilt inputs that must stop it |
| `make ready-proof`, `make ready-proof-fails` | The proof that `s_axis_tready` equals release 1.2's gate in every cycle of mode `func` (Yosys and SymbiYosys), and the same proof failing on two spoilt copies of the RTL |
| `make spare-map` | The map of free spare cells, `runs/spare_map.rst` |
| `make stage-slack`, `make handoff` | The per-stage slack table; the hand-off views under `build/handoff/`, after a sign-off run |
| `make handoff-fails` | The hand-off and port budget checks on twelve spoilt copies of the views, each to be rejected |
| `make power-groups` | Power of the routed layout by group, with the workload's clock-gating figures, from a sign-off run (`POWER_RUN`, default the last full run); `make power-groups-fails` sees it stop on a run folder without activity |
| `make memory-test-sim`, `make memory-test-sim-fails` | The memory test's own testbench on the RTL of both levels, 29 runs against an independent reference with faults planted in the macro models; and three spoilt copies of the RTL, each to be rejected |
| `make memory-test-gates` | One fault-free memory test on the level's routed netlist |
| `make memory-test-power`, `make memory-test-power-fails` | Power and static drop of a memory test and of the workload on the routed layout, held to 3% of each rail, from a sign-off run; and the same run failing on a tighter limit |
| `make check-macro-clocks`, `make check-macro-clocks-fails` | Both clock pins of every macro on one net in the routed layout, and a copy with one test clock pin off its net rejected |
| `make drc-full-deck` | The drc check alone with the kit's extra rules, in `build/signoff/full_deck` (about an hour) |

The runs of the flow are listed in `runs/runs.csv`, with a record of each run
that decided something in `runs/`. The list of open sign-off items is
`tb/pending`, which is locked with the testbench; sign-off allows only one
such list, so the project keeps no `signoff/pending`.
