.. ===========================================================================
.. layout_signoff.rst : layout and deck sign-off of the routed block
.. ===========================================================================

============================================
Layout and deck sign-off of the routed block
============================================

1 Runs
======

The routed database of commit 2383197 (``make eco gds``, flow unchanged since
6e6e5e3) was judged by the layout groups and the decks of sign-off. Both runs
read ``build/flow/13_shift.def`` (SHA-256 ``2717d8f0...``) and the merged
``build/flow/final.gds`` (``f26e68e0...``). The timing groups had passed on
the same DEF in their run of 2026-12-22 (``build/so/timing``), with a worst
setup slack of +0.042 ns and a worst hold slack of +0.017 ns. Each run had its
own output folder and its own cores, as given in the following table.

======================================================  =====================  =====  ===========  =======
Groups                                                  Output                 Cores  Wall time    Verdict
======================================================  =====================  =====  ===========  =======
placement, macros, grid, routing, antenna, power, ir    ``build/so/layout``    0-2    7 min 35 s   pass
drc, lvs                                                ``build/so/decks``     3-7    11 min 38 s  pass
======================================================  =====================  =====  ===========  =======

Every group passed at its first run, so no flow script was changed and the
database was not rebuilt. The figures below are those of the first runs.

2 Layout groups
===============

The items and figures of each layout group are given in the following table.

==========  =====  ==================================================================
Group       Items  Result
==========  =====  ==================================================================
placement   3/3    50,623 cells placed and legal, utilization 57.6%
macros      11/11  Six macros inside the core, on the grid, apart, supplies reached
grid        7/7    VDD and VSS fed, no supply pin or shape cut off
routing     6/6    No open or short on 51,106 nets, no router violation, no net above
                   Metal5, 2.97 m of signal wire and 404,438 vias
antenna     1/1    No net breaks a rule of the technology LEF
power       4/4    40.73 mW on the workload at the typical corner, 100% of pins annotated
ir          2/2    0.093% on VDD and 0.090% on VSS, against 3%
==========  =====  ==================================================================

The report names the worst points of the static drop as follows.

.. code-block:: text

   drop/VDD pass 0.093167 % (at most 3), 1.12 mV at clkbuf_0_clk (13.397, 483.387)
   drop/VSS pass 0.09025 % (at most 3), 1.08 mV at clkbuf_0__00320_ (1282.92, 404.083)
   note: static, with ideal supplies: VDD at the 62 points of power.sources; VSS at the 62 points of power.sources

The drop is small because every point of a row rail but its west end lies
within 30 um of a TopMetal1 strap of its net, and each strap is fed at both
ends. The workload draws 33.9 mA at 1.2 V. Spread evenly over the 31 VDD
straps, that is 1.1 mA on each 6 um strap of 1,164 um at 0.021 ohm a square,
which loses about 0.56 mV at its middle (an estimate). The worst VDD point
lies west of the first VDD strap (x 60.08 um), where the rails run 50 um from
the core edge and feed the root buffer of the ``clk`` tree. The drop is about
32 times below the limit, so the grid has room for a later, denser netlist.

3 Decks
=======

The kit's extra rules were left out (``[decks] extra_rules = false``). The
block has about 41,000 cells on 2.24 mm2, above the 10,000 cells from which
sign-off allows this, and the extra rules run on one core for well over an
hour at this size. The main rules ran in 8 min 25 s. The deck results are
given in the following table.

=====  =====  ====================================================================
Check  Items  Result
=====  =====  ====================================================================
drc    3/3    590 KLayout rules with no marker, GDS equal to the database
lvs    11/11  296,657 instances, 51,108 nets and 371 ports compared, no open,
              short, port or device fault, both macros clean at their edges
=====  =====  ====================================================================

4 Routed picture
================

``runs/routed.png`` is drawn from the routed DEF by
``scripts/picture_routed.py`` (``make picture-routed``). The left panel shows
the placement (macros in orange, scan flops in blue, other cells in grey,
fill left out). The right panel shows the routed length of Metal2 to Metal5
in bins of 10 um, over the length that all tracks of those layers could hold
in the bin, in five bands of 20% from blue to red. Macros are outlined there.
The script's total of 2.97 m of signal wire equals the routing group's
figure. The bins fall into the five bands as given in the following table.

==========  ======
Band        Bins
==========  ======
0 to 20%    9,451
20 to 40%   7,357
40 to 60%   735
60 to 80%   7
80 to 100%  0
==========  ======

The densest bin (70%) lies at x 1,550 um, y 530 um, just north of the east end
of the way 2 256x32 macro.

5 Not checked
=============

The kit's extra DRC rules and its density rules were not run, and the macros
are black boxes to both decks. The activity for power and drop comes from a
run without cell delays, so glitch power is left out. The timing groups
were not run again, because the database did not change. Current density on
the grid is not judged by sign-off and was not checked here. The function
and logic groups were run separately and are not part of this record.
