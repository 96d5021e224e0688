.. ===========================================================================
.. release_1_1.rst : release 1.1 sign-off run
.. ===========================================================================

==========================
Balkhash-TMU release 1.1
==========================

1 Run
=====

Release 1.1 was signed off on commit 65e97a8, after the power recovery of
"Power recovery, release 1.1". A clean clone of that commit, beside the
project's locked files so that the lock check compared them, with an empty
``build/`` folder linked under ``/var/cache``, ran the following on 8 cores
(0 to 7):

.. code-block:: text

   git clone <repository> rel11 && cd rel11
   ln -s /var/cache/balkhash_rel11 build
   taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release

The target rebuilt the flow from synthesis to the merged GDS from the
committed files (the routed database came out byte for byte as in the record
run on c06c341, sha256 d29385e4...), ran the sign-off command with
``--release`` on it, then the project's own checks and the hand-off. It took
about 13 minutes, with the whole-deck DRC of section 4 running beside it on
other cores, and exited 0. No open item stood: the locked ``tb/pending``
lets any item stand, and none failed. The verdict lines were as follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        16 of 16 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  placement    3 of 3 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  crossings    10 of 10 items passed, 85 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  macros       11 of 11 items passed, 133 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  corners      12 of 12 items passed, 150 s
   PASS  power        4 of 4 items passed, 276 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  constrained  19 of 19 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 307 s
   PASS  sdc          23 of 23 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 327 s
   PASS  ir           2 of 2 items passed, 384 s
   PASS  rtl          7 of 7 items passed, 387 s
   PASS  lvs          11 of 11 items passed, 593 s
   PASS  drc          3 of 3 items passed, 642 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals check held the power at 33.182 mW (at most 36.6), setup at
+0.23093 ns (at least +0.042) and hold at +0.05283 ns (at least +0.017),
beside the locked goals on latency, rate and outline. The command printed
these notes, each once:

.. code-block:: text

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   note: activity comes from a run without cell delays, so glitch power is left out
   note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   note: compared only with scan_en = 0, test_mode = 0
   note: density was not checked
   note: listed with a reason, and not verified: other/rst_n
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   note: not a full proof: 520 of 20238 compare points rest on 20000 random cycles (lane[0].u_lane.c2_dk2[0], lane[0].u_lane.c2_dk2[10], lane[0].u_lane.c2_dk2[11] and 517 more)
   note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   note: scan_en is taken as 0, so paths along the scan chains are not searched
   note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
   note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
   note: static, with ideal supplies: VDD at the 62 points of power.sources; VSS at the 62 points of power.sources
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   note: survivor 7 (all): rtl/tmu_recip.v:115: u_refit.u_recip_slope.y1_product[1] stuck at 0 in 'y1_product + 33'd16384', in the logic of u_refit.u_recip_slope.y1_sum (Yosys's $add, pin A, bit 1 of 33)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   note: timed by set_max_delay alone, with no port budget: rst_n
   note: unread inputs that are listed: 22

2 Own checks
============

The project's own checks ran after the command in the same target, and all
passed:

.. code-block:: text

   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 836 837 836 837 836 837 837 399
   scan-sim-fails: PASS, swapped netlist rejected by the trace (4 errors) and the shift (chains 6 7)
   xcheck: PASS, rtl: 1454 clk and 684 hclk cycles, 6 records; netlist: 1454 clk and 684 hclk cycles, 6 records
   xcheck-fails: PASS, RTL without the reset of u_ingest.held rejected: s_axis_tready to 3924, m_axis_tvalid to 666
   stage slack: wrote runs/stage_slack.rst, worst 0.217 ns over 7716 endpoints
   lef_antenna: 196 input pins with gate area, 173 output pins with diffusion area; of the figures the abstract held, 347 equal and 0 differ; 22 inputs reach no ga
   handoff: 12 views of the routed database d29385e48c59, 369 ports equal to the LEF pins, 369 with antenna figures, VDD and VSS on TopMetal1, TopMetal2 free, slow
   port budget: build/handoff/balkhash_tmu_slow.lib, clk period 7.142 ns, setup uncertainty 0.210 ns, limit 6.932 ns, budget 2.9 ns, transition 0.1 ns, load 10 fF
   port budget: clock tree insertion 1.501 to 1.807 ns
   port                       arc  from pin   slack  from regs   slack
   m_axis_tdata[0]          2.718     5.618   1.314      4.117   2.815
   s_axis_tdata[0]         -0.511     2.389   4.543      4.195   2.737
   s_axis_tvalid            1.477     4.377   2.555      6.184   0.748
   s_axis_tready            3.932     6.832   0.100      5.331   1.601
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock, and the named ports from the clock pin too
   stage-slack-fails: 3 passed, 0 failed
   handoff-fails: 10 rejected as expected, 0 not

They are the floorplan and pin-order check, the scan shift through all eight
chains on the routed netlist and its rejection of a swapped netlist, the
four-state reset check on RTL and netlist and its rejection of a missing
reset, the per-stage slack table on sign-off's maximum-RC extraction
(regenerated in the clone and equal to the committed table but for its
header, which names the clone's commit) and its three bad inputs, and the
hand-off views with their check, the stream port budgets from the slow view
and ten spoilt copies rejected.

3 Main figures against release 1.0
==================================

The figures of the release run, from its figures line and report, are set
against release 1.0's release run in the following table. The record check
found all 21 recorded figures within 2% of ``runs/signoff.csv``, which the
record run on c06c341 had written.

==============================  ====================  ====================
Figure                          Release 1.0, f37211a  Release 1.1, 65e97a8
==============================  ====================  ====================
Power, workload                 40.729 mW             33.182 mW
Worst setup slack, slow         +0.042 ns             +0.231 ns
Worst hold slack                +0.017 ns             +0.053 ns
Clock skew, ``clk``, slow       0.419 ns              0.283 ns
IR drop, VDD                    0.093%                0.080%
Latency                         14 cycles             14 cycles
Cycles per segment              2.0                   2.0
Drain in the workload           532 cycles            532 cycles
Configuration transfer          5 hclk                5 hclk
Snapshot transfer               10 hclk               10 hclk
Synthesized cells               40,661                38,981
Placed cells                    50,623                46,927
Die area                        2,239,006 um2         2,239,006 um2
Placed cell area                823,026 um2           791,886 um2
Wire length                     2,971,406 um          2,594,989 um
Timed endpoints                 34,559                34,607
Worst stage in the slack table  F4, +0.041 ns         CAP, +0.217 ns
==============================  ====================  ====================

4 Left unchecked
================

* The kit's extra DRC rules are not part of a release of over 10,000 cells.
  They ran on release 1.1's routed layout with ``make drc-full-deck`` in a
  run of their own beside the release run: 862 rules, no marker ("DRC with
  the kit's extra rules", section 4).
* The density rules were not run.
* The inside of the six SRAM macros, black boxes in DRC and LVS.
* 520 of 20,238 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
* The crossings check looks at structure only; Gray coding, pulse widths and
  data stability are left to the bench. The reset bypass in mode ``shift`` is
  listed with a reason and not verified by the command.
* Static IR drop with ideal supplies at the 62 feed points; glitch power is
  left out of the power figure, which rests on one workload.
* One mutant survives (a bit that is always 0, see the README).
* The hand-off views were built and checked, and not read back by a chip
  flow.

5 Repeat on a later commit and CI
=================================

After the records above, only documents and records changed. A clean clone
of commit 5713f7f ran ``taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release``
again in the same way. The flow rebuilt the same routed database (sha256
d29385e4...), the command ended in ``SIGNOFF PASS balkhash_tmu: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` with the lock compared
(``PASS  lock 3 of 3``), its figures line equalled the release run's, and
every own check passed as in section 2 (``make`` exit 0).

``.ci/run`` ran on a clean clone of commit 210392d with an empty ``HOME`` and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the
environment, on cores 12 to 14. It ended with ``7 passed, 0 failed`` and
exit 0, in 4 minutes 13 seconds. After the records of section 6 and of the whole-deck DRC, it
ran again in the same way on a clean clone of commit 6fb3eb5, on cores 8 to
14: ``7 passed, 0 failed``, exit 0, in 2 minutes 56 seconds. Only this record
changed after that commit.

6 Release 1.0 rebuilt from its commit
=====================================

To show that release 1.0 still rebuilds from its own commit, a clean clone of
commit ac9e65a, the last commit of release 1.0, beside the current locked
files and with an empty ``build/`` folder, ran ``taskset -c 0-7 make signoff
SIGNOFF_FLAGS=--release``. The flow rebuilt release 1.0's routed database
(sha256 54e6a61f...), the command ended in ``SIGNOFF PASS balkhash_tmu: 30
passed; not applicable: frozen, rebuilt, levels, faults`` with ``PASS  lock
3 of 3``, ``PASS  goals 10 of 10`` and ``PASS  record 21 of 21``, its figures
line equalled that of release 1.0's release run (power 40.729 mW, setup
+0.041996 ns, hold +0.017426 ns, 40,661 synthesized cells), and every own
check passed (``make`` exit 0).
