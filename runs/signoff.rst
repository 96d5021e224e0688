.. ===========================================================================
.. signoff.rst : whole sign-off of the routed block
.. ===========================================================================

==================================
Whole sign-off of the routed block
==================================

1 Run
=====

A clean clone of commit 37490ec ran ``make signoff SIGNOFF_FLAGS=--record``.
The flow was rebuilt from the committed files to the merged GDS (synthesis to
GDS in about two minutes on 8 threads), and the sign-off command then judged
the routed database in modes ``func`` and ``shift`` at the slow, typical and
fast corners. The whole target took about 21 minutes, and the command ended in SIGNOFF
PASS. The verdict
lines were as follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        16 of 16 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 11 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  crossings    10 of 10 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  corners      12 of 12 items passed, 121 s
   PASS  macros       11 of 11 items passed, 131 s
   PASS  gatesim      24 of 24 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  constrained  19 of 19 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 213 s
   PASS  sdc          23 of 23 items passed, 214 s
   PASS  power        4 of 4 items passed, 244 s
   PASS  ir           2 of 2 items passed, 363 s
   PASS  routing      6 of 6 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 392 s
   PASS  lvs          11 of 11 items passed, 617 s
   PASS  drc          3 of 3 items passed, 645 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS balkhash_tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran after it in the same target and passed:

.. code-block:: text

   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 836 837 836 837 836 837 837 399
   scan-sim-fails: PASS, swapped netlist rejected by the trace (4 errors) and the shift (chains 6 7)
   xcheck: PASS, rtl: 1454 clk and 684 hclk cycles, 6 records; netlist: 1454 clk and 684 hclk cycles, 6 records
   xcheck-fails: PASS, RTL without the reset of u_ingest.held rejected: s_axis_tready to 3924, m_axis_tvalid to 666
   stage slack: wrote runs/stage_slack.rst, worst 0.041 ns over 7700 endpoints
   handoff: 9 views, 369 ports equal to the LEF pins, VDD and VSS on TopMetal1

2 Figures
=========

The main figures of the run are given in the following table. They are
recorded in ``runs/signoff.csv``, against which later runs are compared.

==============================  ======================================================
Figure                          Value
==============================  ======================================================
Worst setup slack               +0.042 ns (F4 into the merged z0 sum, slow corner)
Worst hold slack                +0.017 ns
Port register skew, slow        0.106 ns on ``clk``, 0.008 ns on ``hclk`` (limit 0.5)
Clock pin slew, typical         57 ps (limit 150)
Synthesized cells               40,661
Placed cell area                823,026 um2 on a core of 2,172,751 um2
Power on the workload           40.73 mW at the typical corner
Static IR drop                  0.093% on VDD, 0.090% on VSS (limit 3%)
Coverage                        100% of lines, 98.9% of branches
Mutants                         29 of 30, 20 of 20 in control logic
Latency, rate, drain            14 cycles, 2.0 cycles per segment, 532 cycles
==============================  ======================================================

3 Not checked
=============

The run prints what it leaves out, and these items are not covered by it:

* the kit's extra DRC rules, which the command allows to be left out above
  10,000 cells, and the density rules
* the inside of the six SRAM macros, which DRC and LVS take as black boxes
* 495 of 20,238 compare points of the RTL check, which rest on 20,000 random
  cycles and not on a proof (the squares of the lanes, among others)
* the crossings check's structure only: Gray coding, pulse widths and data
  stability are left to the testbench
* static IR drop with ideal supplies at the 62 TopMetal1 feed points, and no
  current density

4 Repeat
========

A second clean clone, of commit 5e2a37f, ran ``make signoff`` without
``--record``. Between the two commits only documents, the stage-slack text
and the hand-off target changed, so the flow rebuilt the same database. The
command ended in SIGNOFF PASS with 30 checks passed, the record check among
them (21 of 21 figures within 2% of ``runs/signoff.csv``), and every own check
and the hand-off with sign-off's extractions passed.

5 Closure run at the corrected limits
=====================================

The locked limits changed: the planned size is now 40,000 cells (the size
check allows 60,000), and the outline fixed at RTL freeze is held by three
goals on the die's width, height and area. The hand-off now builds its timing
views from sign-off's extractions and puts antenna figures on every pin of the
abstract. A clean clone of commit d0b057a ran ``make signoff`` without
``--record`` in about 12 minutes on 8 cores. The flow rebuilt the same routed
database, byte for byte (sha256 54e6a61f...), and the command ended in SIGNOFF
PASS. The clone stood outside the project's usual place, so the lock check
found no locked files to compare and printed N/A; ``signoff run
signoff/balkhash_tmu.toml --only lock`` in the working tree of the same
content passed 2 of 2, and the release run ("Balkhash-TMU release 1.0", section 1) compared the
lock as part of the whole run. The verdict lines were as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [reason paraphrased: no locked files beside the clone, so nothing was compared]
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        16 of 16 items passed, 8 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  crossings    10 of 10 items passed, 77 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  macros       11 of 11 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  slack        42 of 42 items passed, 137 s
   PASS  corners      12 of 12 items passed, 143 s
   PASS  power        4 of 4 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 257 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  sdc          23 of 23 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  routing      6 of 6 items passed, 311 s
   PASS  rtl          7 of 7 items passed, 337 s
   PASS  ir           2 of 2 items passed, 346 s
   PASS  lvs          11 of 11 items passed, 525 s
   PASS  drc          3 of 3 items passed, 526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks ran after it in the same target and passed:

.. code-block:: text

   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 836 837 836 837 836 837 837 399
   scan-sim-fails: PASS, swapped netlist rejected by the trace (4 errors) and the shift (chains 6 7)
   xcheck: PASS, rtl: 1454 clk and 684 hclk cycles, 6 records; netlist: 1454 clk and 684 hclk cycles, 6 records
   xcheck-fails: PASS, RTL without the reset of u_ingest.held rejected: s_axis_tready to 3924, m_axis_tvalid to 666
   stage slack: wrote runs/stage_slack.rst, worst 0.041 ns over 7700 endpoints
   stage-slack-fails: 3 passed, 0 failed (no SPEF, a one-net SPEF, a stage with no register)
   handoff: 12 views of the routed database 54e6a61fc4ca, 369 ports equal to the LEF pins, 369 with antenna figures, VDD and VSS on TopMetal1, TopMetal2 free, slow, typical and fast views from maximum, nominal and minimum RC, 6255 scan flops
   note: 1 stream ports exceed the budget counted from the clock pin, worst s_axis_tready by 0.098 ns: s_axis_tready
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock, and the named ports from the clock pin too
   handoff-fails: 10 rejected as expected, 0 not

The figures equal those of sections 1 and 2: the record check found all 21
within 2% of ``runs/signoff.csv``. The margins stay at +0.042 ns of setup and
+0.017 ns of hold, as before.
