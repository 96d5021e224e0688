.. ===========================================================================
.. placement.rst : first placement of the full design
.. ===========================================================================

=============================
First placement
=============================

1 Run
=====

The full RTL at ``WAYS`` = 3 ran through synthesis, floorplan, scan swap,
pins, power grid, global placement, scan stitching, repair and detailed
placement with ``make place``, in about 25 s on 8 threads. ``make ci`` then
ran the floorplan check, its bad case, the guards of the flow, equivalence and
sign-off's early run, in under a minute in all. ``runs/placed.png`` is drawn
from the placed DEF by ``scripts/picture.py`` (``make picture``): macros in
orange, scan flops in blue, other cells in grey.

2 Outline
=========

The outline was derived from the measured netlist as follows.

==============================  =================================
Quantity                        Value
==============================  =================================
Standard cells with scan        722,788 um2
Macros                          428,007 um2
Core                            1,863.84 x 1,164.24 um (1.601:1)
Utilization at the floorplan    53.03%
Utilization after repair        55.2% (legalizer's figure)
==============================  =================================

3 Timing
========

Timing at placement is at the slow corner with ideal clocks, scan flops,
clock gates, 5% derates and 0.21 ns of uncertainty. The first run missed by
far, and the cause was in the constraints, not in the layout. ``scan_en`` and
``test_mode`` had input delays against both clocks, and the arrival counted
from ``hclk`` reached compute registers through the crossing bound of 7.0 ns:

.. code-block:: text

   Startpoint: test_mode (input port clocked by hclk)
   Endpoint: way[0].u_way.read_pending$_DFFE_PP0P_
             7.83   data arrival time
            -1.10   slack (VIOLATED)

The budget against one clock now holds for that clock's registers only, and
the arrival from the other clock is cut. The figures before and after are
given in the following table.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Worst setup, slow (ns)      -1.095      +0.320
Total negative, slow (ns)   -22.8       0.000
Worst hold, fast (ns)       -0.297      -0.296
Worst hold, slow (ns)       -0.714      -0.714
==========================  ==========  ==========

The placer's own timing read -0.107 ns at the end of the first global
placement and +0.085 ns after the incremental pass that follows stitching.
At detailed placement the worst setup path runs from ``lane[1].u_lane.c2_dk2[11]`` to
``u_select.f0_looper`` (arrival 6.28 ns, required 6.60 ns), followed by the
z0 sums of the refit (``u_refit.f5_z0_a``, 0.34 ns). The placement goal of
-0.36 ns is met. The hold misses are the macro inputs, ``A_DIN`` of the
256x64 macros first (required 1.00 ns at slow, arrival 0.29 ns). No hold
repair has run yet, because it follows the clock tree.

Global placement saw the top 1% of routing demand at 1.09 of capacity, and
the top 5% at 0.85. Repair added 379 buffers and 948 tie cells, and resized
55 cells.

4 Checks
========

The results of ``make ci`` are given in the following table.

==============================  ===========================================================
Check                           Result
==============================  ===========================================================
Floorplan check                 29 passed, 0 failed
Floorplan check, flipped macro  Rejected on ``orientation_1``, as it must be
Guards of the flow              4 of 4 bad cases stopped the flow
Equivalence to the RTL          Proved, with ``scan_en`` at 0 and six macros at their pins
Early sign-off                  FAIL: ``constrained`` 18 of 19, ``sdc`` 23 of 23,
                                ``exceptions`` 3 of 3, ``lock`` 2 of 2
==============================  ===========================================================

The early run fails on ``crossings/shift``. In mode ``shift``, ``scan_en``
must have an input delay of 25% of the 40 ns period, 10 ns, against its clock,
and every crossing between ``clk`` and ``hclk`` is bounded at 7.0 ns. The
arrival of ``scan_en`` counted from one clock therefore cannot meet the bound
at registers of the other clock (slack -6.9 ns at placement when the bound
applies), and the constraints cut it instead, which sign-off counts as an
unbounded crossing. This needs a decision in the specification, for example
a crossing entry for ``scan_en`` in shift or a scan enable budget within the
bound.

5 Not checked
=============

The static IR drop of the grid was not analysed. Hold was not repaired, and
the clock tree, routing, fill and GDS stages do not exist yet. Timing rests on
placement estimates with ideal clocks.
