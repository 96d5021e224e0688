.. ===========================================================================
.. release_1_7.rst : release 1.7 record, macro read margin and hand-off set
.. ===========================================================================

=============================
Balkhash-TMU release 1.7
=============================

1 Release
=========

Release 1.7 keeps the function, pins, pin order, outlines, clocks, latency,
rate, register map and ``IDENT`` of release 1.6. It restores the three-way
block's setup margin by placing the read data flops at their macro pins and
clocking each macro ahead of them, removes the unread bit 16 of the refit's
differences from the RTL, proves the reciprocal's low product bits and the
select stage with its clock gates, runs CI in parallel lanes, and describes
the design as built in the Balkhash-TMU block specification.

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ae545a1
beside the locked files built both levels to GDS and gave SIGNOFF PASS on
each: 30 checks passed with the lock compared and the record within 2% of
``runs/signoff.csv`` (21 of 21), and every own check passed in the same run.
A second clean clone of ae545a1, run at the same time on other cores,
repeated it with the same routed databases, the same verdicts and every own
check passed. CI (``.ci/run`` with an empty ``HOME`` on a clean clone of
ae545a1, on eight cores) passed 25 of 25 checks in 464 s.

A first pair of release runs on ae545a1 filled the disk with the build
folders of earlier releases: both passed the three-way level and then failed
the derivative and the RTL checks on "No space left on device". The old build
folders were removed and both runs were started again from empty clones. The
figures below come from the second pair.

The main figures of both levels are given in the following table, with
release 1.6's release run (commit fadb18d) in brackets.

=====================  ==================================  ==================================
Figure                 ``balkhash_tmu``                    ``balkhash_tmu_4way``
=====================  ==================================  ==================================
Routed database        sha256 c892a2f4808b301c...          sha256 a61a3737b321918a...
Period, setup slack    6.667 ns, +0.114 ns (+0.027)        6.667 ns, +0.167 ns (+0.159)
Worst setup path       refit F4 to F5 (macro read)         memory test input of way 3's
                                                           256x32 macro (macro read)
Macro read (CAP)       +0.815 ns (+0.025)                  +0.738 ns
Hold slack             +0.056 ns (+0.056)                  +0.068 ns (+0.040)
Power, workload        34.14 mW (34.83), target 35.6       41.78 mW (42.04), target 43.53
Clock network power    5.19 mW (5.99)                      6.84 mW (7.41)
Workload energy        1,711 nJ (1,746)                    2,094 nJ (2,108)
Utilization, start     52.21% (52.14%), ceiling 53.00%     51.29% (51.30%), ceiling 53.00%
Latency, rate          14, 2.0                             14, 2.0
Drain                  533 on the workload, 529 to 790     533 on the workload, 529 to 1,046
Synthesized cells      39,701 (39,755)                     44,363 (44,411)
Registers              5,814 (5,814)                       6,416 (6,416)
Routed cell area       800,873 um2 (776,694)               894,924 um2 (871,841)
Hold cells, routed     3,254, 35,807 um2 (1,157, 15,885)   3,756, 42,394 um2 (1,334, 18,159)
Mean insertion, slow   1.454 ns (1.500), plan 1.56         1.468 ns (1.546), plan 1.65
Insertion span, slow   0.418 to 1.867 ns                   0.713 to 1.725 ns
Static IR drop         0.100% (0.090%)                     0.121% (0.120%)
Tightest stream ports  ``s_axis_tvalid`` at +0.570 ns      ``s_axis_tvalid`` at +0.459 ns,
                       from the registers, and             ``m_axis_tvalid`` at +1.144 ns
                       ``m_axis_tvalid`` at +1.121 ns
                       from the pin
Memory test            6,661 cycles at most, ready low     6,661 cycles
Coverage               100% lines, 99.1% branches          100% lines, 99.1% branches
Mutants                27 of 30, 20 of 20                  27 of 30, 20 of 20
Spare groups           56, 49 flops clocked (46)           68
=====================  ==================================  ==================================

The "(macro read)" in the second row names the path that bound release 1.6.
The area report of each level is in ``runs/area/`` (``make area-report`` on
the release databases).

2 Layout
========

The read path of release 1.6, its causes and the runs that led to the fix are
recorded in "Balkhash-TMU macro read margin, release 1.7". In short, the tree
builder had clocked four of the six macros 0.14 to 0.26 ns after their
earliest capture flop, and the placer had drawn capture flops up to 0.42 mm
from their pins. The flow now fixes each read data flop in the free site
nearest its ``A_DOUT`` pin before global placement, takes the macros off the
tree while it is built and hangs each on a buffer of its own from the ``clk``
net that puts it 0.25 ns ahead of its earliest capture flop, routes clock
nets that span more than 700 um at double width and spacing, and aims the last
hold repair at 0.17 ns.

Every macro read path now keeps at least +0.73 ns. The 0.17 ns hold aim
doubled the hold cells (about 20,000 um2 more on each level) and the
starting utilization, which is taken before them, moved by less than 0.1
point. Power fell on both levels, mostly in the clock network. The stage
slack tables of the release databases are ``runs/stage_slack.rst`` and
``runs/stage_slack_4way.rst``: at three ways every stage keeps at least
+0.112 ns (F4), at four at least +0.236 ns (F4), with +0.172 ns on paths in no stage (the memory test input).

3 RTL
=====

Bit 16 of ``f0_dk``, ``f0_ds`` and ``f0_dz``, and of ``c2_dk`` and ``c2_ds``,
which fed only those bits, is removed (review row R75). The refit recovers the
stored fields as 16-bit differences. The synthesized netlist changed: 39,755
to 39,701 cells at three ways and 44,411 to 44,363 at four, with the same
5,814 and 6,416 flops, since synthesis had already dropped the unread flops;
the gates of the 16-bit subtraction came out in another mix. ``make
recovery-proof`` proves the changed units equal to release 1.5's at three and
four ways (4,676 and 5,255 pairs, as in release 1.6).

4 Verification
==============

The new and changed proofs are recorded in "Proofs on the RTL, release 1.7"
and listed in section 8.2 of the Balkhash-TMU block specification:

- ``make recip-proof`` proves bits 0 to 5 of the slope reciprocal's
  ``y1_product`` 0, so release 1.6's survivor ``y1_product[1]`` stuck at 0 is
  shown unable to change the product;
- ``make launch-gate-proof`` proves the memory test's launch gate on the
  inverted clock harmless under the specification's clock periods and reset
  lengths in mode ``func``, and shows it differing with free clocks, so it
  stays a survivor of sign-off's draw, which takes the clocks as free;
- ``make select-proof`` now models each clock gate as the load enable of its
  registers, and its bad cases include a gate enable changed.

Sign-off's mutant draw left the same three survivors as in release 1.6 on
each level: ``y1_product[1]`` stuck at 0, the launch gate on the inverted
clock, and a stuck ``A_BIST_WEN``.

5 Checks, repeats and decks
===========================

The own checks of the release run, on both levels unless named, all passed:
the floorplan check (29 of 29 at three ways, 31 of 31 at four), the macro
clock pins and their bad copy, scan shift and its spoilt netlist, the reset X
check, the memory test on each routed netlist, memory test power and its
failing limit, stage slack tables and their spoilt inputs, hand-off views with
their checks and spoilt copies, the port budgets, and the RTL checks: ready,
select, recovery, reciprocal and launch gate proofs with their spoilt copies,
and the memory test simulations. The following lines are from the release
run's log.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 29 passed, 0 failed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu_4way: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 31 passed, 0 failed
   select proof: PASS, the parallel choice equals the serial scan at four ways, gated registers holding (332 are proven and 0 are unproven, 3 s)
   recovery proof (3 ways): PASS, every output equals release 1.5's in every cycle with scan enable low (4676 are proven and 0 are unproven, -seq 6, 186 s)
   recovery proof fails (4 ways): PASS, both spoilt copies rejected
   recip proof: PASS, y1_product[5:0] is 0 once f2_y0 holds a loaded y0, and from a start of zeros in every cycle
   launch gate proof: PASS, the launch gate on ~hclk changes no output of tmu_cdc_mbist in mode func under the specification's clocks and resets

The whole release run took 88 minutes on seven cores, beside the repeat on
six others and the two DRC decks on two more.

The figures were recorded first by whole sign-off runs with ``--record`` on
both levels (SIGNOFF PASS 29 each) on databases built from commit e90bbd9's
scripts, byte-identical to the release run's, and committed in 0964f11.

The kit's whole DRC deck with the extra rules was started on both GDS files
(byte-identical layouts to the release run's by KLayout's layout compare) and
had not ended when this record was written; its front, wells and back parts
hold no marker on either level, and the extra rules' part was still running
("DRC with the kit's extra rules", section 8). Sign-off's own DRC, without
the extra rules, passed in the release run.

6 Open items
============

- The last hold repair aims at 0.17 ns to cover a difference between the
  flow's and sign-off's extraction of long clock nets, which was not
  reconciled; it added about 2,000 hold cells on each level.
- The macro clock lead is planned on the flow's estimate; sign-off's leads
  came out between 0.17 and 0.85 ns against the planned 0.25 ns.
- Three mutants survive sign-off's draw on each level (section 4).
- The kit's whole DRC deck with the extra rules had not ended on either
  level's GDS when the release was recorded (section 5).
- Not run, as before: density rules, the inside of the SRAMs, glitch power,
  read-back of the views by a chip flow, the ready proof and the launch gate
  proof in mode ``shift``.
