.. ===========================================================================
.. routing.rst : clock tree, routing and first timing sign-off
.. ===========================================================================

=============================================
Clock tree, routing and first timing sign-off
=============================================

1 Runs
======

The placed block was taken through the clock tree, global routing, antenna
repair, detailed routing, fill and two ECO stages with ``make eco gds``. The
whole flow from the floorplan to the merged GDS ran in 101 s on 8 threads in
the last run. The stages are given in the following table, with the wall time of
their main steps in the last run.

=====  ================  ===========================  ==========================================  ==========
No.    Stage             Script                       Work                                        Main step
=====  ================  ===========================  ==========================================  ==========
9      Clock tree        ``flow/clock_tree.tcl``      Trees of ``clk`` and ``hclk``, SDC read     4 s
                                                      again, setup and hold repair
10     Global route      ``flow/global_route.tcl``    Routes, hold repair on them, antennas       15 s
11     Detailed route    ``flow/detail_route.tcl``    Detailed routes, plain fill, checks         17 s
12     ECO               ``flow/eco.tcl``             Repair on extracted wires, rerouted         4 s
13     Shift ECO         ``flow/eco_shift.tcl``       Hold repair in mode ``shift``, rerouted     1 s
..     GDS               ``scripts/merge_gds.py``     DEF streamed with the kit's cell and SRAM   10 s
                                                      layouts
=====  ================  ===========================  ==========================================  ==========

Every run is listed in ``runs/runs.csv``. The runs that decided something
are described below.

2 Clock tree
============

A first tree with ``-distance_between_buffers 160`` (the tree builder allows
no less than 40 rows) gave ``clk`` 2,607 buffers, 23 to 31 levels and a
latency of 2.65 to 2.82 ns. Distances of 200 and 400 um gave 2,171 and 1,333
buffers at about 2.5 ns. Without a distance the tree had 1,175 buffers,
8 to 11 levels and 1.61 to 1.77 ns, so no distance is given. Leaf clusters
are held to 8 sinks and the skew to 0.15 ns.

Sign-off then found four clock pins at up to 181 ps at the typical corner
(limit 150 ps). One leaf buffer drove flops on both sides of the way 2 macros
(y 374 to 570 um), and its net was routed round them. Clusters are now at most
60 um across, with a sink slew aim of 0.18 ns at the slow corner. That tree has
2,496 buffers on ``clk`` at 1.59 to 1.74 ns, 87 on ``hclk`` at 0.62 to
0.63 ns, and the largest sink slew is 86 ps at the slow corner.

The macro clock pins come out balanced with their capture registers. The
read path of way 0, from the 256x64 macro to ``read_data_64[26]``, had
1.75 ns at ``A_CLK`` against 1.72 ns at the capture flop, with 0.31 ns of
setup slack at placement estimates. The hold padding at ``A_DIN`` and
``A_ADDR`` is built from delay cells in the channels, two on most pins, as the
following excerpt of the first clock-tree run shows.

.. code-block:: text

   way[1].u_way.macro_data_64[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.37  2.04
   hold44548/X (sg13g2_dlygate4sd2_1)                            0.32  2.35
   hold44549/X (sg13g2_dlygate4sd3_1)                            0.57  2.92
   way[1].u_way.u_sram_64.u_macro/A_DIN[21]                            2.92
   library hold time 0.96, slack 0.22 (MET)

``scan_en`` is driven through a tree of ``sg13g2_buf_8`` cells.

3 Global routing
================

The first global route ended with 1,553 tracks over the adjusted capacity on
568 gcell edges, all with free tracks left. The overflow sat in the 20 um gap
between the two macros of each slice (x 1,100 to 1,200 um), where nets cross
the stack on Metal2 and Metal4. Setup read -1.30 ns, on
``way[1].u_way.read_data_64[49]``, whose detour past the gap loaded a
``sg13g2_buf_1`` with 0.33 pF.

Holding each way's capture and macro input registers in the channel above its
macros (inclusive regions) made it far worse: 10,693 tracks over, 5.02 against
3.84 m of wire, and -3.49 ns of setup at global route, because the read data of
every way then had to leave the channels through their ends. The regions were
taken out again.

The gap keeps 95% of its Metal2 and Metal4 capacity by a region adjustment,
and the rest of the die has the adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above. The last run had 1,768 tracks over on 714 edges at global
route, all with free tracks, and the detailed router finished with no
violation in every run.

4 Repair after routing
======================

A setup repair on the global routes was tried first. It resized the hold
padding at the macro inputs to plain ``sg13g2_buf_1`` cells, and the routed
design missed hold at ``way[1].u_way.u_sram_64.u_macro/A_DIN[33]`` by
0.65 ns. Global routing now repairs hold only, and setup is repaired in the
ECO stage.

The routed figures of that run were read without wires. The timer takes an
extraction only through SPEF, and the flow now writes and reads the SPEF of
each extraction. The first timing sign-off ran on that database, and
its failing items are given in the following table.

=========================================  =============================================================
Item                                       Worst
=========================================  =============================================================
``setup/func/slow``                        -1.27 ns, ``u_flush.state[0]`` to ``way[2]`` command gate
                                           ``GATE``, with a slew of 3.2 ns, 59 endpoints
``hold/func/fast``                         -0.11 ns on scan inputs (``SCD``), 388 endpoints
``hold/shift/slow``                        -0.55 ns, ``scan_en`` to ``way[0].u_way.read_data_64[14]/SCE``
Slew and capacitance, slow                 27 and 24 pins over
``port_buffers``                           157 ports with no buffer
Clock slew, typical                        290.8 ps at ``way[0].u_way.macro_address[0]/CLK``
=========================================  =============================================================

The port buffers now come from ``buffer_ports`` in the repair stage. The
``scan_en`` hold in mode ``shift`` is timed from its arrival counted against
``hclk``, whose tree is about 1.1 ns shorter than that of ``clk``. The flow
mode cuts that arrival at ``clk`` registers, so the flow never saw the path.
The shift ECO reads the constraints in mode ``shift`` and repairs hold there.
With the hold margin of the flow it padded 901 ends, and functional setup
fell to -0.14 ns, so its margin is now 0.03 ns and it adds 3 cells.

The last functional miss, -0.14 ns from ``u_flush.state[0]`` to the data gate
of way 2, ran through three weak cells on long wires (an ``sg13g2_nand2b_1``
into 200 fF with a slew of 1.87 ns). Sign-off gives the slow corner 12% more
wire capacitance than the flow's nominal extraction, which cost that path
about 0.4 ns. The ECO now repairs slew to 40% of the Liberty limit, and keeps
0.3 ns of setup margin and 20% of capacitance margin. The runs that led there
are given in the following table, as sign-off read them.

====================================  ==========  ==========  =============================
Run                                   Setup       Hold        Other failing items
====================================  ==========  ==========  =============================
ECO without wires                     -1.275      -0.548      electrical, clocks
Extraction by SPEF, port buffers      -0.246      -0.251      capacitance (2), clocks
Clusters of 60 um                     -0.139      +0.089      capacitance (1)
Shift hold margin of 0.03 ns          -0.137      +0.017      none
Slew repair to 40%                    +0.042      +0.017      none
====================================  ==========  ==========  =============================

5 Results
=========

The timing groups of sign-off (slack, electrical, clocks, sdc, constrained,
exceptions, corners, parasitics) all pass on the last database. Its worst
slacks are given in the following table, in ns.

=====================  ==========  ==========  ==========  ==========
Corner                 Setup       Setup       Hold        Hold
                       ``func``    ``shift``   ``func``    ``shift``
=====================  ==========  ==========  ==========  ==========
slow_1p08V_125C        +0.042      +1.128      +0.259      +0.259
typ_1p20V_25C          +1.720      +3.380      +0.104      +0.104
fast_1p32V_m40C        +2.493      +4.640      +0.017      +0.017
=====================  ==========  ==========  ==========  ==========

The flow's own figures at the end of each stage of the last run are given in
the following table, at nominal RC. Stages 9 to 12 are timed in the flow mode
and stage 13 in mode ``shift``. Global routing ended 1,768 tracks over the
adjusted capacity on 714 edges, all with free tracks, and every detailed route
ended with no violation and no antenna fault.

=========  ==============  ==============  ===============  ===============  =============
Stage      Setup slow      Setup fast      Hold slow        Hold fast        Cell area
=========  ==============  ==============  ===============  ===============  =============
9          +0.273          +2.431          +0.126           +0.100           801,420 um2
10         -0.225          +2.444          +0.283           +0.074           813,782 um2
11         -0.181          +2.487          +0.256           +0.080           813,782 um2
12         +0.307          +2.486          +0.144           +0.048           822,965 um2
13         +1.246          +4.608          +0.187           +0.051           823,021 um2
=========  ==============  ==============  ===============  ===============  =============

Hold repair added 707 cells in the clock-tree stage, 861 on the global routes,
1,050 in the ECO and 3 in the shift ECO.

6 Not checked
=============

The layout, logic and deck groups of sign-off had not been run on this
database when this record was written, and the static drop is still
unanalysed. The hand-off views, the per-stage slack table and the routed
picture do not exist yet. The setup slack of 0.042 ns and the hold slack of
0.017 ns at sign-off leave little room for the routing changes that the
remaining groups may ask for.
