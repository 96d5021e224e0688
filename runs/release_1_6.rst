.. ===========================================================================
.. release_1_6.rst : release 1.6 record, area recovery
.. ===========================================================================

=============================
Balkhash-TMU release 1.6
=============================

1 Release
=========

Release 1.6 recovers standard-cell area on both levels, in the same outlines,
pins, clocks, latency and function as release 1.5, so that each starts at or
below 53.00% utilization and the three-way block draws at most 35.6 mW.
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit fadb18d
beside the locked files built both levels to GDS and gave SIGNOFF PASS on
each: 30 checks passed with the lock compared and the record within 2% of
``runs/signoff.csv`` (21 of 21), and every own check passed in the same run.
A second clean clone of fadb18d, run at the same time on other cores,
repeated it with the same routed databases, the same verdicts and every own
check passed. CI (``.ci/run`` with an empty ``HOME`` on a clean clone of
fadb18d) passed 22 of 22 in 1,846 s. Both levels start below 53.00% and
draw less than their power targets.

The main figures of both levels are given in the following table, with
release 1.5's release run (commit bc4d446) in brackets.

=====================  ==================================  ==================================
Figure                 ``balkhash_tmu``                    ``balkhash_tmu_4way``
=====================  ==================================  ==================================
Routed database        sha256 47cb73227ae21814...          sha256 9acc2e165efa19fe...
Period, setup slack    6.667 ns, +0.027 ns (+0.099)        6.667 ns, +0.159 ns (+0.103)
Hold slack             +0.056 ns (+0.055)                  +0.040 ns (+0.047)
Power, workload        34.83 mW (36.50), target 35.6       42.04 mW (43.53), target 43.53
Utilization, start     52.14% (54.27%), ceiling 53.00%     51.30% (53.58%), ceiling 53.00%
Latency, rate          14, 2.0                             14, 2.0
Drain                  533 on the workload, 529 to 790     533 on the workload, 529 to 1,046
Synthesized cells      39,755 (40,312)                     44,411 (45,224)
Registers              5,814 (6,556)                       6,416 (7,376)
Mean insertion, slow   1.500 ns (1.534), plan 1.56         1.546 ns (1.521), plan 1.65
Static IR drop         0.090% (0.099%)                     0.120% (0.107%)
Workload energy        1,746 nJ                            2,108 nJ
Coverage               100% lines, 99.1% branches          100% lines, 99.1% branches
Mutants                27 of 30, 20 of 20                  27 of 30, 20 of 20
=====================  ==================================  ==================================

2 Area and power
================

The area report (``make area-report``, ``runs/area/``) of release 1.5 put
half of the synthesized standard-cell area in flops, and most of the lanes'
and the refit's flops in copies of the new segment and of the stored fields
carried from C0 to F5. The plan of section 7 of this record
removes them, as sections 4.6 and 5.2 of the Balkhash-TMU block
specification now describe: the lanes read the in-flight carrier's C0 registers, the tag
compare and ``dz`` move to C0, the lanes and the select stage carry the
differences in place of the stored fields, the refit recovers the stored
fields from the differences at F0, and F3 forces the weights 32768 and 0 for
records other than merges, so that F5 needs no copies of the new fields. The
cut clones stay. An independent review of the plan, with concrete cases
worked through it before the RTL, gave rows R74 to R83 of the design review.

The following table compares the two releases' routed databases. The
release 1.5 figures come from the area report of its release build and from
``make power-groups`` on its release run's typical extraction; those of
release 1.6 from the same targets on the release run's databases (``runs/area/*_release_1_6.txt``), which are
byte-identical to the trial layouts of ``runs/area_recovery.rst``.

===============================  ==============  ==============  ==============  ==============
Figure                           3 ways, 1.5     3 ways, 1.6     4 ways, 1.5     4 ways, 1.6
===============================  ==============  ==============  ==============  ==============
Flops, synthesized               6,556           5,814           7,376           6,416
Area, synthesized (um2)          1,072,759       1,037,124       1,296,466       1,250,146
Starting utilization             54.27%          52.14%          53.58%          51.30%
Scan flops, routed (um2)         417,125         369,749         469,186         408,164
Clock tree cells, routed (um2)   25,498          22,776          28,887          26,253
Hold cells, routed (um2)         15,078          15,885          17,716          18,159
Repair buffers, routed (um2)     36,840          32,843          41,180          40,409
Clock gates                      73              70              83              79
Power, sign-off (mW)             36.50           34.83           43.53           42.04
Registers, power groups (mW)     11.61           10.53           13.57           11.92
Clock buffers, groups (mW)       5.93            5.71            7.02            7.08
Repair buffers, groups (mW)      1.78            1.42            1.73            1.90
Logic, groups (mW)               2.60            2.56            2.74            2.68
===============================  ==============  ==============  ==============  ==============

The power groups come from OpenROAD's timer on sign-off's typical
extraction and workload activity, and total 36.32, 34.60, 43.38 and
41.89 mW, a little under sign-off's own figures. The registers account for
most of the saving. Each lane's C0 clock gate, which clocked only the
removed copies of the new segment, went with them (3 at three ways, 4 at
four), as the plan of section 7 plans. Every remaining register
group keeps its gate.
The derivative's clock buffers and repair buffers grew slightly with its
new placement.

3 Timing
========

Setup stays positive on both levels. The stage slack tables of the release
databases are ``runs/stage_slack.rst`` and ``runs/stage_slack_4way.rst``.
The stages that the change touched gained slack at three ways (C0 from
0.272 to 0.381 ns, C1 from 0.255 to 0.482 ns, C2 from 0.130 to 0.347 ns, F4
from 0.119 to 0.220 ns). The worst path is now the macro read into the
capture registers (CAP), +0.025 ns from ``A_DOUT[63]`` of way 1's 256x64
macro, 0.071 ns less than in release 1.5. Its RTL is unchanged, so the loss
comes from the new placement. It was not worked on in this release, because
the margin is positive at every corner and a layout change would have
needed another layout and sign-off cycle. At four ways every stage keeps at
least +0.154 ns.

4 Verification
==============

``make recovery-proof`` proves the changed in-flight carrier, lanes, select
stage and refit equal to release 1.5's at three and four ways, every output
in every cycle with scan enable low, from states in which the paired
registers agree (induction over six cycles, clock gates modelled as enables):
4,676 and 5,255 pairs proven. ``make recovery-proof-fails`` rejects a
refit that adds the difference instead of subtracting it and a lane that
forms ``dz`` the wrong way round, at both numbers of ways. Release 1.5's
units come from ``formal/recovery/release_1_5/``, written by
``scripts/recovery_snapshot.sh`` from commit 3d30f25, so that the proof runs
in a clone without that history; where the history is present it is
compared first.

The arithmetic case of the testbench now ends with pairs one step inside and
one step outside each cut in every lane: both channels, both signs, bit 4 of
the difference at 0 and at 1, under a small and a large cut (96 pairs at
three ways, 128 at four). Sign-off's mutant draw on the changed RTL had left
lane 1's ``c1_ds[4]`` inverted in its square surviving at three ways; the
new pairs catch it, and a copy of the RTL with that bit inverted in lane 1
fails the arithmetic run at both levels while every other run passes. The
other cases are byte-identical to release 1.5's. The bench keeps its twelve
runs, the most that sign-off's design check allows.

Three survivors remain at each level. Bit 1 of the slope reciprocal's
``y1_product`` stuck at 0 changes nothing: ``y0`` is built as 16384 plus the
seed entry shifted left by six, so ``y1_product = y0 * e`` always has bits 0
to 5 at 0. This rests on reading the RTL; sign-off's own equivalence proof of
the mutant did not decide within its time, and no separate proof was run.
The launch gate on the inverted clock and the stuck ``A_BIST_WEN`` are
release 1.5's survivors.

5 Checks, repeats and decks
===========================

The own checks of the release run on fadb18d, on both levels unless named,
all passed:

- floorplan check: 29 of 29 at three ways (52.14%, at most 53.00%) and 31
  of 31 at four (51.30%);
- macro clock pins and their bad copy, scan shift through all eight chains
  (772 to 778 and 426 flops at three ways) and its spoilt netlist, the reset
  X check on RTL and netlist and its spoilt RTL, a fault-free memory test on
  each routed netlist (6,661 cycles at most with ready low);
- memory test power and drop within 3%, and the run failing on a limit of
  0.0001%;
- stage slack tables and their spoilt inputs, hand-off views with their
  checks and twelve spoilt copies, the port budgets from the registers and
  from the clock pin (130 inputs, 131 outputs on each level);
- the ready and select proofs with their spoilt copies, the memory test
  simulations (29 runs) and their three spoilt copies, and the recovery
  proof (4,676 and 5,255 pairs, 131 s and 217 s) with its two spoilt copies
  at each number of ways.

The following lines are from the release run's log.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 29 passed, 0 failed
   SIGNOFF PASS balkhash_tmu_4way: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 31 passed, 0 failed
   recovery proof (3 ways): PASS, every output equals release 1.5's in every cycle with scan enable low (4676 are proven and 0 are unproven, -seq 6, 131 s)
   recovery proof fails (4 ways): PASS, both spoilt copies rejected

Before the release run, the figures were recorded by whole sign-off runs
with ``--record`` on both levels (SIGNOFF PASS 29 each, commit 86d477e
with databases copied from a clean build of 37b73d8), and committed in
fadb18d. The stage slack tables were written by the release run and name
fadb18d. The spare maps and pictures were made from the release run's
databases. Both clean clones and the earlier build gave the same databases
(sha256 47cb73227ae21814... and 9acc2e165efa19fe...).

The kit's whole DRC deck with the extra rules ran on both GDS files
(``runs/drc_full_deck.rst``, section 7). Both passed with no marker, 862 rules each, in 4,790 s at three ways and
5,977 s at four.

6 Open items
============

- Both decks ran beside other runs, not alone as planned (``runs/drc_full_deck.rst``,
  section 7).
- The three-way block's setup margin is +0.027 ns, on the macro read path
  into the capture registers, which the new placement shortened.
- Bit 16 of ``f0_dk``, ``f0_ds`` and ``f0_dz`` is read by nothing and stays
  in the RTL (R75); synthesis removes it.
- ``make select-proof`` treats every register as loading in every cycle, so
  its result carries over to the gated registers only where both copies'
  gate enables agree; the script does not check that. The recovery proof
  models the gates as enables.
- The ``y1_product[1]`` survivor is shown unobservable by reasoning only.
- The two test-logic survivors of release 1.5 stand.
- Not run, as before: density rules, the inside of the SRAMs, glitch power,
  read-back of the views by a chip flow, the ready proof in mode ``shift``.

7 Plan
======

This section is the plan of the area recovery as the Balkhash-TMU block
specification gave it before the layout (its section 15). The design that it
settled is in the specification's sections 4.6, 5.2 and 9.1, and its proof in
section 8.2. With release 1.2's change, the speed grade and the memory test,
``balkhash_tmu`` had grown to 54.27% starting utilization and
``balkhash_tmu_4way`` to 53.58%, and the three-way block drew 36.50 mW on the
workload against its 36.6 mW goal (release run of release 1.5, commit
bc4d446). The targets of the release are given in the following table. Every
other limit and goal of release 1.5 stayed.

=========================================  ====================  ====================
Target                                     ``balkhash_tmu``      ``balkhash_tmu_4way``
=========================================  ====================  ====================
Starting utilization                       at most 53.00%        at most 53.00%
Power on the workload, typical             at most 35.6 mW       at most 43.53 mW
=========================================  ====================  ====================

Each comparator lane held its own copy of the new segment's fields at C0 and
C1, and carried the stored segment's fields through C1 and C2, although the
in-flight carrier already held the first and the differences and sums
computed at C0 determine the second. The select stage and the refit carried
the stored fields on, and the refit held the new fields beside its products
at F5. The changes in the following table removed these registers. The table
counts the register bits of the RTL of release 1.6 (review row R74).

=======  ==================================================================  =======  =======
Stage    Change                                                              3 ways   4 ways
=======  ==================================================================  =======  =======
C0       The lanes read the in-flight carrier's C0 registers of the new      252      336
         segment (tag, k, s, z0, vk, vs) in place of copies of their own
C1       The tag compare and the z0 difference move to C0. Each lane holds   294      392
         ``tag_equal`` and ``dz`` in place of the new and stored tag and
         z0, and no longer holds the stored k, s, vk and vs
C2       Each lane holds ``dk`` and ``ds`` in place of the stored k, s,      102      136
         z0, vk and vs
F0       The select stage registers the best pair's ``dk``, ``ds`` and       17       17
         ``dz`` in place of its stored k, s, z0, vk and vs
F5       The new k, s, z0, vk and vs are no longer held beside the products  68       68
Total    Flops                                                               733      949
Total    Area as scan flops, um2                                             46,546   60,262
Total    Points of the core                                                  2.14     2.28
=======  ==================================================================  =======  =======

Bit 16 of ``f0_dk``, ``f0_ds`` and ``f0_dz``, and ``c2_dk[16]`` and
``c2_ds[16]`` that fed only them, were read by nothing, and synthesis left
them out, so the synthesized netlist lost 742 flops at three ways and 960 at
four (review row R75). Release 1.7 removes those bits from the RTL. The
recovery added five subtractors (68 bits) and the choice of the fixed
weights, and removed the 68-bit choice between merged and new fields at F5,
the per-lane C0 clock gates and the tie cells of the removed flops.

The plan's view of the timing, before the layout, was as follows (figures
from release 1.5's sign-off, estimates for release 1.6).

The C0 paths gain the tag compare and the z0 difference, both in parallel with
the ``dk`` and ``ds`` differences that already set the stage (0.272 ns and
0.284 ns of slack at sign-off in release 1.5), and the new segment's
registers of the in-flight carrier now drive every lane over the wire that
led to the lane copies, with 10 to 17 loads a bit. The C2 path selects 34
new bits by the best pair (``dk`` and ``ds``), and the registered ``dz``
hangs 17 loads on the z0 test's path to the decision, whose slack was
0.130 ns at three ways. The F0 stage gains five
subtractions in parallel with the leading-zero count, which had 0.69 ns of
slack. F3 gains the choice of fixed weights beside the choice of the weights
for a zero variance sum, and F5 loses the choice between the merged and the
new fields.

The slack that the layouts reached is in section 3.
