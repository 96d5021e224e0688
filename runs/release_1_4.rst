.. ===========================================================================
.. release_1_4.rst : release 1.4 record, the four-way derivative
.. ===========================================================================

=============================
Balkhash-TMU release 1.4
=============================

1 Release
=========

Release 1.4 adds ``balkhash_tmu_4way``, the four-way derivative (Balkhash-TMU
block specification, section 12), beside ``balkhash_tmu``, which keeps release
1.3's routed database. ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 1439063 beside the locked files built both levels to GDS and
gave SIGNOFF PASS on each, 30 checks passed with the record (21 of 21), and
every own check passed in the same run: both floorplan checks, scan shift and
its spoilt case, the reset X check and its spoilt case, both stage slack
tables, both hand-off view sets with their checks and spoilt copies, the port
budgets from the registers and from the clock pin, the ready proof and the
select proof with their spoilt copies.

=====================  ============================  ============================
Figure                 ``balkhash_tmu``              ``balkhash_tmu_4way``
=====================  ============================  ============================
Routed database        sha256 3a4717cc55db4fd9...    sha256 4a38aa00747050c3...
Period, setup slack    6.667 ns, +0.148 ns           6.667 ns, +0.230 ns
Hold slack             +0.031 ns                     +0.065 ns
Power, workload        35.66 mW                      43.51 mW (goal 44.6)
Latency, rate          14, 2.0                       14, 2.0
Drain, measured        533 and 790 cycles            533 and 1,046 cycles
Synthesized cells      39,499                        44,143 (limit 69,000)
Mean insertion         1.536 ns                      1.626 ns (plan 1.60)
Utilization, start     53.48%                        52.66% (check at 53.0%)
Static IR drop         0.096%                        0.116%
Hold cells             1,192                         1,361
Clock buffers          1,756                         2,151
Spare groups, flops    56, 46 on the chains          68, 57 on the chains
Worst stage slack      +0.148 ns                     +0.231 ns
=====================  ============================  ============================

The three-way block's database equals release 1.3's, so its figures are those
of the release 1.3 record. The derivative's database equals the one built in
the working tree from commit 6bee0b8's flow (second pass below), so two builds
gave the same database; no separate repeat on a second clone was run.

2 Runs of the derivative
========================

The flow's first pass (80 um channels, the platform's extraction) ended at
+0.120 ns in the flow and -0.256 ns at sign-off, 14 ends failing: the drain
address to way 2's macro inputs, way 2's read data to way 1's address gate,
and the refit to ``out_k``. Sign-off's slow SPEF read in the flow reproduced
-0.26 ns. The platform's RC script leaves the cut layers at 0.002 ohm where
the technology LEF gives 20 ohm, and the flow did not scale the capacitance
by sign-off's 1.12, so weak drivers on the long address nets read 0.5 ns
faster. The routed stages of the derivative now extract with the LEF's cut
resistances and time each corner on its scaled SPEF. The repair then mended
the address paths, and the refit's F5 to ``out_k`` was left at -0.095 ns:
a third of the refit's registers lay in the 80 um macro channels, launched up
to 0.35 ns after their capture. A region holding the refit's registers in the
northeast pushed the lanes into the channels instead (-0.007 ns at placement)
and was dropped. With 50 um channels, which a way's own registers and padding
fill, the band above the stack is 120 um taller, the flow ended at +0.192 ns
and sign-off at +0.230 ns, every check passing.

======  ========  ==========  ==========  ==========  ===========================================
Pass    Commit    Flow setup  Sign-off    Hold        Result
======  ========  ==========  ==========  ==========  ===========================================
1       397fb26   +0.120      -0.256      +0.023      slack failed on 14 ends, 43.96 mW
1b      6bee0b8   -0.095      not run     +0.096      refit in the channels
region  6bee0b8   -0.007      not run     ..          placement only, rejected
2       6bee0b8   +0.192      +0.230      +0.065      SIGNOFF PASS with --record, 43.51 mW
======  ========  ==========  ==========  ==========  ===========================================

The kit's whole DRC deck, extra rules included, ran once on the derivative's
GDS of the second pass (the same database as the release): the drc check
passed in 5,654 s. Density rules were not run.

3 Testbench against release 1.3
===============================

The bench is the one file ``tb/tb_balkhash_tmu.sv``; ``tb/pending`` is
unchanged. Its four hunks against release 1.3 are:

* defines ``TB_DUT``, ``TB_CASES``, ``TB_DRAIN_LIMIT`` and
  ``TB_DRAIN_LIMIT_FULL``, with the defaults ``balkhash_tmu``,
  ``"tests/cases/"``, 560 and 832;
* the drain limits taken from those defines;
* the DUT instantiated as ``TB_DUT``;
* the stimulus and expected files read from ``TB_CASES``.

Without defines the bench preprocesses to release 1.3's, line for line, and
the three-way cases are byte-identical. The derivative's design description
sets ``balkhash_tmu_4way``, ``tests/cases/4way/``, 560 and 1,088. A full-bound
of 1,045 made the four-way bench fail on the 1,046-cycle drain.

4 Left open
===========

* Mean insertion 1.626 ns against the plan's 1.60 ns, a miss of 0.026 ns
  (review row R58).
* The tightest stream port from the clock pin is ``m_axis_tlast``, +0.280 ns.
* The bench checks the drain against two bounds only; three segments in every
  bucket would pass with up to 300 cycles lost (R55).
* The outline is a goal of the derivative's own configuration, not of its
  locked limits (R51). The north pins are spread over the longer edge, so
  their places differ from the three-way block's (R50).
* A second clean-clone repeat of the release run, and CI on the release
  commit, were not run before this record; the derivative's database was
  built twice with the same result.
* Not run: density rules, the inside of the SRAMs, glitch power, read-back of
  the views by a chip flow, the ready proof in mode ``shift``. 516 of 23,383
  compare points of the derivative rest on random cycles. One mutant
  survives on both levels, as before.
