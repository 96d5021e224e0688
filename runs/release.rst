.. ===========================================================================
.. release.rst : release 1.0 sign-off run
.. ===========================================================================

==========================
Balkhash-TMU release 1.0
==========================

1 Run
=====

Release 1.0 was signed off on commit f37211a, after the closure run of
"Whole sign-off of the routed block", section 5. A clean clone of that commit, beside the
project's locked files so that the lock check compared them, with an empty
``build/`` folder linked under ``/var/cache``, ran the following on 8 cores
(0 to 7):

.. code-block:: text

   git clone <repository> release && cd release
   ln -s /var/cache/balkhash_release build
   taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release

The target rebuilt the flow from synthesis to the merged GDS from the
committed files (the routed database came out byte for byte as in the closure
run, sha256 54e6a61f...), ran the sign-off command with ``--release`` on it,
then the project's own checks and the hand-off. It took about 11 minutes and
exited 0. ``signoff/pending`` was empty. The verdict lines were as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  crossings    10 of 10 items passed, 86 s
   PASS  macros       11 of 11 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  corners      12 of 12 items passed, 144 s
   PASS  power        4 of 4 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 276 s
   PASS  sdc          23 of 23 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 291 s
   PASS  routing      6 of 6 items passed, 330 s
   PASS  rtl          7 of 7 items passed, 351 s
   PASS  ir           2 of 2 items passed, 366 s
   PASS  lvs          11 of 11 items passed, 530 s
   PASS  drc          3 of 3 items passed, 549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command printed these notes, each once:

.. code-block:: text

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   note: activity comes from a run without cell delays, so glitch power is left out
   note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   note: compared only with scan_en = 0, test_mode = 0
   note: density was not checked
   note: listed with a reason, and not verified: other/rst_n
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   note: not a full proof: 495 of 20238 compare points rest on 20000 random cycles (lane[0].u_lane.c2_dk2[0], lane[0].u_lane.c2_dk2[10], lane[0].u_lane.c2_dk2[11] and 492 more)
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
   stage slack: wrote runs/stage_slack.rst, worst 0.041 ns over 7700 endpoints
   lef_antenna: 196 input pins with gate area, 173 output pins with diffusion area; of the figures the abstract held, 347 equal and 0 differ; 22 inputs reach no ga
   handoff: 12 views of the routed database 54e6a61fc4ca, 369 ports equal to the LEF pins, 369 with antenna figures, VDD and VSS on TopMetal1, TopMetal2 free, slow, typical and fast views from maximum, nominal and minimum RC, 6255 scan flops
   port budget: build/handoff/balkhash_tmu_slow.lib, clk period 7.142 ns, setup uncertainty 0.210 ns, limit 6.932 ns, budget 2.9 ns, transition 0.1 ns, load 10 fF
   port budget: clock tree insertion 1.604 to 2.085 ns
   port                       arc  from pin   slack  from regs   slack
   m_axis_tdata[0]          2.879     5.779   1.153      4.175   2.757
   s_axis_tdata[0]         -0.871     2.029   4.903      4.114   2.818
   s_axis_tvalid            1.845     4.745   2.187      6.830   0.102
   s_axis_tready            4.130     7.030  -0.098      5.425   1.507
   note: 1 stream ports exceed the budget counted from the clock pin, worst s_axis_tready by 0.098 ns: s_axis_tready
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock, and the named ports from the clock pin too
   stage-slack-fails: 3 passed, 0 failed
   handoff-fails: 10 rejected as expected, 0 not

They are the floorplan and pin-order check, the scan shift through all eight
chains on the routed netlist and its rejection of a swapped netlist, the
four-state reset check on RTL and netlist and its rejection of a missing
reset, the per-stage slack table on sign-off's maximum-RC extraction
("Balkhash-TMU setup slack by stage", regenerated by this run and naming commit
f37211a) and its three bad inputs, and the hand-off views with their check,
the stream port budgets from the slow view and ten spoilt copies rejected.

3 Main figures against the previous run
=======================================

The previous whole run is the closure run on commit d0b057a
("Whole sign-off of the routed block", section 5), and before it the run on 37490ec. The
figures of the release run, from its figures line, are set against it in the
following table, from each run's report. The record check found all 21 recorded figures within 2%
of ``runs/signoff.csv``.

==============================  ====================  ====================
Figure                          Closure run, d0b057a  Release run, f37211a
==============================  ====================  ====================
Worst setup slack, slow         +0.042 ns             +0.042 ns
Worst hold slack                +0.017 ns             +0.017 ns
Latency                         14 cycles             14 cycles
Cycles per segment              2.0                   2.0
Drain in the workload           532 cycles            532 cycles
Configuration transfer          5 hclk                5 hclk
Snapshot transfer               10 hclk               10 hclk
Synthesized cells               40,661                40,661
Die area                        2,239,006 um2         2,239,006 um2
Placed cell area                823,026 um2           823,026 um2
Wire length                     2,971,406 um          2,971,406 um
Power, workload                 40.729 mW             40.729 mW
Timed endpoints                 34,559                34,559
Worst stage in the slack table  F4, +0.041 ns         F4, +0.041 ns
==============================  ====================  ====================

4 Left unchecked
================

* The kit's extra DRC rules are not part of a release of over 10,000 cells.
  They ran once on the same routed layout with ``make drc-full-deck``: 862
  rules, no marker ("DRC with the kit's extra rules", section 2).
* The density rules were not run.
* The inside of the six SRAM macros, black boxes in DRC and LVS.
* 495 of 20,238 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
* The crossings check looks at structure only; Gray coding, pulse widths and
  data stability are left to the bench. The reset bypass in mode ``shift`` is
  listed with a reason and not verified by the command.
* Static IR drop with ideal supplies at the 62 feed points; glitch power is
  left out of the power figure.
* One mutant survives (a bit that is always 0, see the README).
* The hand-off views were built and checked, and not read back by a chip
  flow. Counted from the clock pin, without the clock insertion, the slow view
  puts ``s_axis_tready`` 0.098 ns over its 2.9 ns budget; counted as sign-off
  counts, from the registers' clock, every stream port fits.

5 Repeat on the final commit and CI
===================================

After the records above, only documents changed: the README, the
integration notes and these records. A clean clone of the resulting commit
7cdab2d ran ``taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release`` again in
the same way. The flow rebuilt the same routed database (sha256
54e6a61f...), the command ended in ``SIGNOFF PASS balkhash_tmu: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` with the lock compared
(``PASS  lock 2 of 2``), its figures line equalled the release run's, and
every own check passed as in section 2 (``make exit 0``).

``.ci/run`` ran on a clean clone of 7cdab2d with an empty ``HOME`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment,
on cores 12 to 14. It ended with ``7 passed, 0 failed`` and exit 0.
