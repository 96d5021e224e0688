.. ===========================================================================
.. ways.rst : cell counts of the WAYS trial synthesis
.. ===========================================================================

=============================
WAYS trial synthesis
=============================

1 Run
=====

The RTL was synthesized at ``WAYS`` = 2, 3 and 4 with ``make way-counts``, at
the slow corner with the register policy of the flow. The figures are
synthesis's own, from ``cells.rpt`` and the note at the end of each run, and
rest on its estimate of the layout.

2 Results
=========

The counts are given in the following table. Cells include buffers, ties and
the macros. The standard-cell area is the total less the macros, before scan.

======  =======  =========  ========  ========  =============  ==================  ==================
WAYS    Cells    Registers  Buffers   Macros    Area (um2)     Cells only (um2)    Slack estimate
======  =======  =========  ========  ========  =============  ==================  ==================
2       35,421   5,461      930       4         837,710        552,372             met, 0.09 ns
3       40,503   6,255      895       6         1,059,823      631,816             met, 0.10 ns
4       45,827   7,049      1,009     8         1,286,876      716,200             missed, 0.46 ns
======  =======  =========  ========  ========  =============  ==================  ==================

3 Choice
========

The first estimate of the size was about 30,000 cells with six macros. Only
``WAYS`` = 3 has six macros, and it stays at 3. Its 40,503 cells were 35% over
that estimate, and the specification (section 9.1) has since corrected the
planned size to 40,000 cells from this synthesis; the size check allows 1.5
times that, 60,000. With every flop counted as its scan twin
the standard cells take 722,788 um2, against the 590,000 um2 of the estimate,
so the core is larger than the 1,760 x 1,100 um first expected (see the
layout flow document, section 3). ``WAYS`` = 2 is nearer 30,000 cells, but
with four macros.

4 Four-way trial at 6.667 ns
============================

The derivative was synthesized at 6.667 ns with the flow's synthesis script,
``WAYS`` = 4 and the define of the derivative, on the RTL of release 1.3 and
then on the RTL with the parallel best-pair choice (commit 9cfb0bd). The
figures are synthesis's own estimate of the layout, as in section 2.

===============================  =======  =========  ===============  ==========================================
RTL                              Cells    Registers  Slack estimate   Latest path
===============================  =======  =========  ===============  ==========================================
Release 1.3, serial choice       44,933   7,158      missed, 0.26 ns  ``lane[1].u_lane.c2_dk2`` to ``f0_looper``
Parallel choice (9cfb0bd)        44,151   7,158      met, 0.07 ns     ``u_refit.f4_wa_curv`` to ``f5_k_a``
===============================  =======  =========  ===============  ==========================================

The same synthesis of the three-way block at 6.667 ns met with 0.14 ns on both
RTL versions, and its netlist is the same file, byte for byte, before and after
the change. The derivative's floorplan measured 808,676 um2 of standard cells
with scan flops on the parallel choice's netlist.
