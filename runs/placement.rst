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
placement with ``make place``, in about 30 s on 8 threads. ``make ci`` runs
the flow, the floorplan check, its bad case, the guards of the flow,
equivalence and sign-off's early run, in under a minute in all. ``runs/placed.png`` is drawn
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
Utilization after repair        55.1% (legalizer's figure)
==============================  =================================

3 Timing
========

Timing at placement is at the slow corner with ideal clocks, scan flops,
clock gates, 5% derates and 0.21 ns of uncertainty. Five changes led from the
first run to the present one. The figures of each run are given in the
following table.

====  ==========================================================  =============  ==========  =========================================
Run   Change                                                      Setup (ns)     TNS (ns)    Notes
====  ==========================================================  =============  ==========  =========================================
1     First run                                                   -1.095         -22.8       Test inputs cross clocks at 7.0 ns
2     Arrival of a test input from the other clock cut            +0.320         0           Latches and delay cells barred
3     Delay cells freed for later hold repair                     -0.461         -1.82       ``scan_en`` tree over 16 levels deep
4     Test inputs timed over 40 ns in the flow mode               -0.917         -13.8       5,025 rebuffer cells
5     No cell changes in global placement, setup repair after     +0.483         0           Equivalence took 6 minutes
      legal placement
6     Setup repair keeps logic and pin order                      +0.397         0           Equivalence in 12 s
====  ==========================================================  =============  ==========  =========================================

The first run missed by far, and the cause was in the constraints. ``scan_en``
and ``test_mode`` had input delays against both clocks, and the arrival counted
from ``hclk`` reached compute registers through the crossing bound of 7.0 ns:

.. code-block:: text

   Startpoint: test_mode (input port clocked by hclk)
   Endpoint: way[0].u_way.read_pending$_DFFE_PP0P_
             7.83   data arrival time
            -1.10   slack (VIOLATED)

Run 3 changed only the list of barred cells, yet setup moved by 0.8 ns and
the floorplan check failed on the ``scan_en`` tree: the repair inside the
timing-driven placer had built it as a chain of rebuffers and inverters more
than 16 levels deep. Run 4 relaxed the test inputs, and the placer then strung
5,025 rebuffer cells, most on side paths of the refit. A trial that kept the
placer off ``scan_en`` alone (``set_dont_touch``) read -1.764 ns and is not
kept. From run 5 on, the placer weighs nets by timing but changes no cell,
and repair runs on the legal placement. Run 6 keeps the logic as built during
setup repair, which costs 0.09 ns and shortens the equivalence proof from
about 6 minutes to 12 s.

The placer's own estimate, before any repair, read -1.56 ns at the end of the
incremental placement. After repair and legal placement the worst setup slack
is +0.397 ns, so the goal of -0.36 ns is met at detailed placement but not by
the unrepaired global placement. The worst paths are given in the following
table.

=====================================  ==========================================  ===========
Start                                  End                                         Slack (ns)
=====================================  ==========================================  ===========
``s_axis_tvalid`` (input, 2.9 ns)      ``u_counters.gen_counter[0].count[31]``     +0.397
``u_refit`` F3 weights                 ``u_refit.f4_wa_curv[14]``                  +0.41
``u_refit`` F3 weights                 ``u_refit.f4_wa_curv[4]``                   +0.42
=====================================  ==========================================  ===========

The hold misses are the macro inputs, ``A_DIN`` of the 256x64 macros first
(required 1.00 ns at slow, arrival 0.29 ns): -0.723 ns at slow and -0.300 ns
at fast. No hold repair has run yet, because it follows the clock tree.

Global placement saw the top 1% of routing demand at 1.10 of capacity, and
the top 5% at 0.84 horizontal and 0.90 vertical. Repair added 2,587 buffers
and 1,621 tie cells and resized 324 cells before setup repair. Utilization
after repair is 55.1%.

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
