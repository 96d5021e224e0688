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
