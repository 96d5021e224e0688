.. ===========================================================================
.. power.rst : power recovery of release 1.1
.. ===========================================================================

============================
Power recovery, release 1.1
============================

1 Method
========

Sign-off's power check runs the workload of the bench on the final netlist,
reads the activity of every pin, and computes the power with the typical
corner's extraction at 7.142 ns. It reports six figures and a table of
instances. ``make power-groups`` (``scripts/power_groups.tcl``) reads the
same routed DEF, the same typical extraction, the same activity file and the
same port loads from a sign-off run folder, and splits the power by group with
OpenROAD's timer:

* macros, with the share of cycles that read and that write each one, taken
  from the duty of its enables as the timer combines them;
* clock buffers and inverters, with the switching power of the nets that they
  drive, wires and sink pins included;
* clock gates;
* registers, split into what their clock pins draw (every other pin held
  still) and what their data adds;
* hold cells, with what each one pads (a macro pin, a register pin or other),
  repair buffers, antenna diodes, fill and the remaining logic.

It also gives, for every clock gate, the share of cycles in which it passes the
clock, and the registers on ungated clocks by module, every clock net with its
sinks, and the length of the scan hops. Its total lies 1.0% below sign-off's
figure on both databases below (40.33 against 40.73 mW, 33.01 against
33.18 mW); sign-off's figure stays the one that is judged. The clock group
and the gates equal sign-off's clock figure within 0.01 mW; the difference
lies in the registers (0.11 mW), the other cells (0.26 mW) and the macros
(0.03 mW), and its cause
was not traced, so the groups serve for shares and comparisons. The layout tool's
own timer was tried first and had not finished the per-pin activity after
half an hour, so the script runs in OpenROAD. The script stops on a missing
input and when its groups do not add up to its total; ``make
power-groups-fails`` gives it a run folder without the activity file, and it
stops.

2 Release 1.0
=============

The measurement ran on the routed database of release 1.0 (sha256
54e6a61f...) with the sign-off folder of the repeat release run on commit
7cdab2d ("Balkhash-TMU release 1.0", section 5), whose database and figures
equal those of the release run on f37211a. Sign-off's figures of that run
were power 40.73 mW, of which macros 13.07, registers (sequential) 15.40,
clock network 8.09, combinational logic 4.17 and leakage 0.01 mW.

2.1 By group
------------

.. code-block:: text

   group                  count    total_mw  share_pct
   macro                      6      13.034       32.3
   clock_buffer            2583       7.856       19.5
   clock_gate                47       0.232        0.6
   register                6255      15.295       37.9
     register_clock_pins               10.907       27.0
     register_data                      4.388       10.9
   hold                    2646       0.297        0.7
   repair                  3884       1.341        3.3
   logic                  35207       2.275        5.6
   total                              40.330      100.0

The clock pins of the registers, the clock buffers with their nets and the
gates draw 19.0 mW, 47% of the block.

2.2 Clock gating of the workload
--------------------------------

Forty-seven gates of the RTL clocked 4,975 registers. The ingest, hash,
in-flight, lane and select stages passed the clock in 19.2% of the cycles, the
output register in 14.0%, the refit stages in 4.1 to 5.2%, and the way slices' command,
address, data and capture registers in 27.6 to 93.3%. These registers drew
8.76 mW.

Each gate's registers, the share of cycles in which it passed the clock, and
the power of its registers were as follows (``gates.tsv``).

.. code-block:: text

   dom  gate                                      regs  enabled   reg_mw
   clk  lane[0].u_lane.u_c0_gate                    84    0.192    0.162
   clk  lane[0].u_lane.u_c1_gate                   184    0.192    0.427
   clk  lane[0].u_lane.u_c2_gate                   180    0.192    0.327
   clk  lane[1].u_lane.u_c0_gate                    84    0.192    0.160
   clk  lane[1].u_lane.u_c1_gate                   184    0.192    0.361
   clk  lane[1].u_lane.u_c2_gate                   180    0.192    0.303
   clk  lane[2].u_lane.u_c0_gate                    84    0.192    0.162
   clk  lane[2].u_lane.u_c1_gate                   184    0.192    0.316
   clk  lane[2].u_lane.u_c2_gate                   180    0.192    0.292
   clk  u_hash.u_rd_gate                           103    0.192    0.194
   clk  u_inflight.u_c0_gate                       103    0.192    0.192
   clk  u_inflight.u_c1_gate                       103    0.192    0.190
   clk  u_inflight.u_c2_gate                       103    0.192    0.213
   clk  u_inflight.u_cap_gate                      103    0.192    0.257
   clk  u_inflight.u_log10_gate                    106    0.192    0.201
   clk  u_inflight.u_log8_gate                     106    0.192    0.204
   clk  u_ingest.u_first_gate                      128    0.192    0.326
   clk  u_ingest.u_i2_gate                         159    0.192    0.313
   clk  u_ingest.u_second_gate                      31    0.192    0.075
   clk  u_output.u_data_gate                       128    0.140    0.243
   clk  u_refit.u_f1_gate                          184    0.052    0.167
   clk  u_refit.u_f2_gate                          184    0.052    0.100
   clk  u_refit.u_f3_gate                          184    0.052    0.103
   clk  u_refit.u_f4_gate                          164    0.052    0.103
   clk  u_refit.u_f4_weight_gate                    64    0.041    0.034
   clk  u_refit.u_f5_gate                          132    0.052    0.071
   clk  u_refit.u_f5_product_gate                  116    0.041    0.067
   clk  u_refit.u_out_gate                         132    0.052    0.081
   clk  u_refit.u_recip_curv.u_f1_gate              32    0.041    0.019
   clk  u_refit.u_recip_curv.u_f2_gate              37    0.041    0.013
   clk  u_refit.u_recip_curv.u_f3_gate              21    0.041    0.009
   clk  u_refit.u_recip_slope.u_f1_gate             32    0.041    0.019
   clk  u_refit.u_recip_slope.u_f2_gate             37    0.041    0.013
   clk  u_refit.u_recip_slope.u_f3_gate             21    0.041    0.009
   clk  u_select.u_f0_gate                         206    0.192    0.435
   clk  way[0].u_way.u_address_gate                  8    0.933    0.060
   clk  way[0].u_way.u_cap_gate                     96    0.464    0.425
   clk  way[0].u_way.u_command_gate                104    0.434    0.319
   clk  way[0].u_way.u_data_gate                    96    0.469    0.289
   clk  way[1].u_way.u_address_gate                  8    0.800    0.048
   clk  way[1].u_way.u_cap_gate                     96    0.464    0.341
   clk  way[1].u_way.u_command_gate                104    0.300    0.224
   clk  way[1].u_way.u_data_gate                    96    0.335    0.176
   clk  way[2].u_way.u_address_gate                  8    0.776    0.046
   clk  way[2].u_way.u_cap_gate                     96    0.464    0.291
   clk  way[2].u_way.u_command_gate                104    0.276    0.222
   clk  way[2].u_way.u_data_gate                    96    0.312    0.153

The other 1,280 registers had no gate and drew 6.54 mW, about 5.1 uW each
against 1.8 uW behind a gate. The groups were as follows.

.. code-block:: text

   domain  group                        registers  register_mw
   clk     u_cdc_snapshot (held copy)         230        1.381
   clk     u_flush                            199        1.165
   hclk    u_cdc_snapshot (fabric copy)       229        0.653
   clk     u_cdc_config                        62        0.373
   hclk    u_ahb_regs                         103        0.294
   clk     lane[0..2].u_lane (cut clones)  3 x 32        0.584
   clk     u_counters.gen_counter[0..6]    7 x 32        1.302
   hclk    u_cdc_config                        61        0.174
   both    refit, way slices, synchronizers     76        0.616

The snapshot copies, the configuration transfer and the pending and active
configuration load a few times in a run, and the event counters at their
strobes: every one of these groups was clocked in every cycle for a load in
few of them.

2.3 Clock tree
--------------

The tree on ``clk`` had 2,496 buffers and inverters, and that on ``hclk``
87. Of the 2,632 clock nets, 2,033 drove registers, with 3.08 registers each
on average, where sign-off's fanout limit allows 8; 338 nets had a single sink
(47 of them a gate's output into its first buffer). The tree builder gave
levels 9 to 10 deep on ``clk`` and an insertion of 1.59 to 1.74 ns at its
estimate, and sign-off read a skew of 0.419 ns and a clock-pin slew of
56.6 ps at the typical corner, against a limit of 150 ps. The clock nets
behind gates switched 2.12 mW, the free ones on ``clk`` 1.89 mW and
``hclk``'s 0.28 mW.

2.4 Macros
----------

.. code-block:: text

   macro                    total_mw  read_share  write_share  enable_duty
   way[0] u_sram_32            3.030       0.230        0.436        0.932
   way[0] u_sram_64            2.434       0.238        0.067        0.580
   way[1] u_sram_32            2.240       0.247        0.267        0.798
   way[1] u_sram_64            1.675       0.220        0.010        0.485
   way[2] u_sram_32            2.112       0.248        0.240        0.775
   way[2] u_sram_64            1.543       0.216        0.001        0.467

Every macro's read enable is high in 46.4% of the cycles, about once for
each segment at two cycles a segment; the 32-bit word of a way is written more often than the 64-bit
one. The macros' energy is that of the accesses that the table needs, and the
RTL is frozen for it, so they were not changed.

2.5 Hold cells and scan hops
----------------------------

Of the 2,646 hold cells, 868 padded paths into macro pins (0.148 mW), 1,700
paths into register pins (0.141 mW) and 78 other paths. The 6,255 scan hops
total 163 mm, 26.0 um each.

3 Causes examined
=================

Leaf fanout and cluster size
   The leaves held 3.08 registers on average. Sign-off's electrical check
   applies Liberty's fanout limit of 8 to clock nets on this kit, so 8 is a
   true ceiling; the clock-pin slew of 56.6 ps at the typical corner left
   ample room under the 150 ps limit. What held the clusters small was the
   flow's span limit of 60 um, set against one leaf that had been routed
   round a macro. Trials on the release netlist, judged at the tree and at
   global route: 120 um gave 1,533 buffers on ``clk``, 200 um 1,309, at the
   same insertion (1.53 to 1.70 ns) and within 0.06 ns of the release's setup
   at the ECO stage, in the flow's estimates. The span is now 200 um.

Tree depth and buffer sizes
   The builder reported that it keeps to the family of ``sg13g2_buf_1`` so
   that every way from a clock to its registers is alike, as sign-off asks.
   Release 1.0's tree was built of buffers (``buf_2`` 1,413, ``buf_1`` 529,
   ``buf_8`` 285 on ``clk``); release 1.1's of inverters for the most part
   (``inv_8`` 601, ``inv_4`` 489), which the builder chose itself. It
   reported the clock reaching a gate about 1 ns before its last register in
   both; the branches behind gates are balanced against the free ones, which
   may explain the depth of 9 to 13 levels for 6,255 registers. With more
   registers behind gates release 1.1's tree is deeper at the builder's count
   (13 levels against 10) but has fewer cells. No cell list was forced.

Cloning of clock gates against buffering behind them
   Every gate of release 1.0 drove one buffer and a subtree behind it, which
   switches only in the gate's enabled share of the cycles. The tree
   builder's gate cloning was tried on the release netlist with the 200 um
   span and made no copy (the tree came out identical, 1,309 buffers). A
   clone at each leaf would move the full-rate tree down to the leaves, so
   buffering behind the gates was kept.

Macro input hold
   The flow repairs hold with a margin of 0.1 ns at the tree, at global
   route and at the ECO, at both corners, and 0.03 ns in shift mode. Of
   release 1.0's 2,646 hold cells only 868 padded macro inputs; 1,700 padded
   register inputs, on short paths under a clock skew that sign-off read as
   0.419 ns. The ECO alone added 1,050. The hold cells drew 0.30 mW,
   0.7%, so their margins were not lowered: a lower margin would cost hold
   slack, which release 1.0 set as a floor.

Slew repair of the ECO
   The ECO repairs slew to 40% of the Liberty limit, against the extra 12% of
   wire capacitance at sign-off's slow corner. In release 1.0 it found 211
   nets over that aim and 25 over their capacitance aim, resized 95 cells and
   added 132 buffers; the repair group as a whole drew 1.34 mW. It was kept.

Scan chain order
   The chains are stitched by location after the first global placement; the
   hops average 26 um. A hop adds wire to a register output that switches in
   the workload too, but the hops' total of 163 mm is 5.5% of the block's
   wire, and the order was kept.

4 Attempt 1: gates on the free groups, and 200 um leaves
========================================================

Diagnosis: of the registers' 15.3 mW, 6.5 mW came from 1,280 registers on free
clocks whose loads are rare (section 2.2); the tree had 2.5 times the leaves
its fanout limit needs, because of the span limit (section 3).

Fix: sixteen clock gates in the RTL, on the groups whose load condition is
their only enable (commit cf0a5ed; specification, section 7.3; review row
R18), and a leaf span of 200 um (commit e1c1bc2). The register file and the
flush unit's sequencer and event counts keep a free clock.

At the tree and at global route the run stood as follows, in the flow's own
estimates (nominal RC), against release 1.0's.

.. code-block:: text

   stage      release 1.0 setup/hold(fast)   attempt 1 setup/hold(fast)
   9_cts          +0.273 / +0.100               +0.446 / +0.100
   10_grt         -0.225 / +0.074               +0.462 / +0.100
   12_eco         +0.307 / +0.048               +0.371 / +0.130

   clock buffers on clk / hclk:  2,496 / 87  ->  1,467 / 69
   leaf nets, registers per leaf: 2,033, 3.08  ->  1,013, 6.17

Sign-off on that database (run p1, the working tree equal to commit e1c1bc2
before the goals were added) gave power 33.18 mW and every check but the
record, which failed only because the figures had moved.

The goals of release 1.1 were met in this first attempt, so no second one was
made. The record run that followed (``make signoff SIGNOFF_FLAGS=--record``
on commit c06c341) rebuilt nothing, since no input of the flow had changed,
and gave the same figures. In it, the floorplan check failed on its
utilization row: it held the starting utilization within half a point of the
53% that sized the outline, and the gates had removed 14,577 um2 of enable
multiplexers, leaving 52.45%. The row's reference is now that measured
figure (commit a92eb07); the outline is held by the locked goals.

The sixteen new gates passed the clock in the following shares of the
workload's cycles (release 1.1's release run). A share of 0.000 is a load or
two in the whole workload, whose bench run reports one configuration
transfer and one counter snapshot.

.. code-block:: text

   dom  gate                                          regs  enabled   reg_mw
   clk  lane[0].u_lane.u_cut_gate                       32    0.000    0.002
   clk  lane[1].u_lane.u_cut_gate                       32    0.000    0.003
   clk  lane[2].u_lane.u_cut_gate                       32    0.000    0.003
   clk  u_cdc_config.u_capture_gate                     56    0.000    0.000
   clk  u_cdc_snapshot.u_held_gate                     224    0.000    0.005
   clk  u_counters.gen_counter[0].u_count_gate          32    0.192    0.038
   clk  u_counters.gen_counter[1].u_count_gate          32    0.041    0.008
   clk  u_counters.gen_counter[2].u_count_gate          32    0.011    0.002
   clk  u_counters.gen_counter[3].u_count_gate          32    0.087    0.017
   clk  u_counters.gen_counter[4].u_count_gate          32    0.000    0.000
   clk  u_counters.gen_counter[5].u_count_gate          32    0.001    0.000
   clk  u_counters.gen_counter[6].u_count_gate          32    0.000    0.000
   clk  u_flush.u_active_gate                           24    0.000    0.002
   clk  u_flush.u_pending_gate                          56    0.000    0.002
   hclk u_cdc_config.u_launch_gate                      56    0.000    0.000
   hclk u_cdc_snapshot.u_copy_gate                     224    0.000    0.000

5 Before and after
==================

Sign-off's figures come from the release runs of release 1.0 (commit
f37211a) and release 1.1 (commit 65e97a8, "Balkhash-TMU release 1.1"); the
groups from ``make power-groups`` on the folders of release 1.0's repeat run
and of release 1.1's release run; the insertion ranges and the port budget
from each run's slow Liberty view. In release 1.1, 5,935 registers sit behind
63 gates and draw 8.84 mW, and 320 remain on free clocks with 1.67 mW.

.. code-block:: text

   figure                                        release 1.0   release 1.1
   power_mw                                            40.73         33.18
   macro_power_mw                                      13.07         13.06
   sequential_power_mw                                 15.40         10.62
   clock_power_mw                                       8.09          5.78
   combinational_power_mw                               4.17          3.71
   leakage_power_mw                                     0.011         0.011
   register clock pins (groups, mW)                    10.91          6.15
   register data (groups, mW)                           4.39          4.36
   clock buffers and their nets (groups, mW)            7.86          5.52
   clock buffers, clk + hclk                      2,496 + 87    1,467 + 69
   clock gates                                            47            63
   registers on free clocks                            1,280           320
   hold cells                                          2,646         2,100
   placed cells                                       50,623        46,927
   cell area (um2)                                   823,026       791,886
   wire length (um)                                2,971,406     2,594,989
   clk insertion, slow view (ns)                 1.604-2.085   1.501-1.807
   clk mean arrival, slow corner (ns)                  1.776         1.640
   clk skew, slow corner (ns)                          0.419         0.283
   worst setup (ns)                                   +0.042        +0.231
   worst hold (ns)                                    +0.017        +0.053
   s_axis_tready from the clock pin, slack (ns)       -0.098        +0.100

The wire fell with the tree (fewer and fuller leaves) and with the removed
multiplexers. Setup and hold both gained, but the run does not separate the
causes: the netlist, the placement and the tree all changed. The stage that
bound setup in release 1.0, F4 of the refit (+0.041 ns in its stage slack
table), which neither change touched, now has +0.481 ns; the worst stage is
now CAP at +0.217 ns (``runs/stage_slack.rst``).

6 Left open
===========

* The power figure rests on the bench's one workload; a fuller input stream
  raises the pipeline's share, and glitch power is not counted.
* The register file (103 registers on ``hclk``) and the flush unit's
  sequencer and event counts (119 on ``clk``) keep free clocks, 1.7 mW in all
  with the synchronizers and a few others.
* The macros draw 13.06 mW, 39% of the block, for the accesses that the table
  needs; they were not changed.
* The hold margins of the repair stages were not lowered, so 2,100 hold cells
  remain; they draw 0.19 mW.
