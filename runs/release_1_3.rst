.. ===========================================================================
.. release_1_3.rst : the 150 MHz grade of release 1.3
.. ===========================================================================

==========================
Balkhash-TMU release 1.3
==========================

1 Grade
=======

Release 1.3 is release 1.2's function with ``clk`` at 6.667 ns (150 MHz) in
mode ``func``, in the same outline, with the same macros, pins and pin order,
the latency of 14 cycles and the rate of one segment per two cycles. Release
1.2's change (bit 65 of the end-of-event record, ``IDENT`` version 2) was
applied to the RTL, model, tests and design description, and the result was
found equal to release 1.2's patched copy file for file (``diff -r``, build
and repository folders aside). The plan of the grade, written before its layout, is section 8 of this
record. Its review found eight faults (design
review rows R38 to R45), and release 1.2's review had left five (R33 to R37).

At 6.667 ns every register path of ``clk`` loses 0.475 ns against release
1.2. In release 1.2's stage slack table that left OUT at -0.104 ns and F4,
F3, C0 and CAP between +0.09 and +0.20 ns. The changes of the grade are given
in the following table.

==============================  ===========================================================
Cause                           Change
==============================  ===========================================================
OUT crossed the block           Drained record chosen and registered in the flush unit,
                                one cycle ahead of the output register (R34)
``s_axis_tready`` a gate of     Driven by its own flop, fixed 8.6 um from its pin; an
far nets                        equal flop takes the beats (R33, R38)
Insertion 1.48 to 1.84 ns       Tree on Metal4 and Metal5 with a 0.10 ns skew bound (R35)
987 more hold cells             Hold repair pads only the ends that miss the margin,
                                and keeps the size of drivers of nets over 300 um (R36)
Spare flops off the chains      Scan flops on the chain of their clock, data input tied (R37)
Crossing bound 7.0 ns           6.0 ns, so that both handshake wires fit 12.15 ns (R43)
==============================  ===========================================================

2 Runs
======

Each run of the following table was a full flow from synthesis at 6.667 ns
and a sign-off run of its own (``build/signoff/NAME``), and each changed what
the one before it failed or left. Runs marked "part" ran the slack, clocks,
electrical and power checks only. Hold cells are the repair's ``hold*``
instances in the routed database. Release 1.2's routed base had 3,017 by that
count.

.. code-block:: text

   run  change                                setup_ns  hold_ns  power_mw  latency_ns  hold cells  failed
   r1   RTL fixes of OUT and s_axis_tready,    +0.240   +0.094   ..        1.802       2,977       part
        release 1.2's flow at 6.667 ns
   v1   tree on Metal4-Metal5, skew 0.10       +0.266   +0.090   35.14     1.452       2,774       part
   v2   as v1, skew 0.08, buf_4/8/16 only      +0.263   +0.097   36.08     1.591       2,818       part, clock power 6.38 mW
   v4   v1, hold repair of missing ends only   +0.286   +0.070   34.98     1.459       773         record only (figures of 1.2)
   e1   spare flops on the scan chains         ..       -0.086   ..        ..          ..          shift hold scan_en to SCE,
                                                                                                   port buffers of scan_in[5], [6]
   e2   e1, shift hold margin 0.15 ns          ..       ..       ..        ..          3,091       not signed off
   e3   e1, 0.2 ns more hold uncertainty       +0.217   +0.069   35.58     1.657       1,305       electrical (325 fF on a buf_1)
        from hclk to clk in shift, no chain
        starts on a spare
   v5   e3, loads repaired between two hold    ..       ..       ..        ..          ..          electrical (325.6 fF)
        repairs
   v6   e3, drivers of nets over 300 um        +0.217   +0.073   35.57     1.657       1,309       record only
        keep their size in hold repair
   v7   v6, ready flops, port flop under its   +0.137   +0.055   35.70     1.500       989         clocks (spare clock 161 ps),
        pin, crossing bound 6.0 ns                                                                 floorplan check, xcheck-fails
   v8   v7, spare clock slew aim 0.10 ns,      +0.148   +0.031   35.66     1.536       1,192       none (SIGNOFF PASS, 29 passed);
        checks follow the spare flops                                                              port budget bound
   t1   v8, tree on Metal3-Metal5              ..       -0.004   ..        ..          ..          part, hold at A_DIN[39]
   t1   v8, tree without inverters             -0.079   -0.042   ..        ..          ..          part

Release 1.2's flow at the new period (r1) passed at once with the two RTL
fixes, at +0.240 ns. Its worst path ran from ``u_refit.u_recip_curv.f3_lz[2]``
to ``u_refit.f4_wa_curv[2]``, launched at 1.81 ns and captured at 1.64 ns, so
the tree's skew cost 0.17 ns less 0.10 ns of reconvergence credit on it. The
tree builder's estimate at the clock stage was compared for release 1.2's
settings and about twenty others on one placement before a layout was routed
with any of them. The main ones are given below.

.. code-block:: text

   tree settings                       clk latency (ps)   skew (ps)   clk buffers
   release 1.2                         1586 - 1757        171         1,359
   clock on Metal4-Metal5              1386 - 1568        182         1,250
   Metal4-Metal5, skew bound 0.08      1274 - 1366         92         1,710
   Metal4-Metal5, skew bound 0.10      1207 - 1321        114         1,678
   Metal4-Metal5, buf_4/8/16, 0.08     1393 - 1488         96         1,206
   Metal3-Metal5                       1462 - 1627        165         1,375
   larger buffers only                 1459 - 1655        195         1,214

The flow's own clock wire setting changed none of these. Routed and signed
off, the skew bound of 0.10 ns with the tree on Metal4 and Metal5 (v1) took
the mean insertion from 1.802 to 1.452 ns and drew less clock power than the
larger-buffer tree (v2), which was dropped. The tree builder's result moves
with the netlist: with the spare flops as scan flops and the port flop fixed
(v6 to v8) the same settings gave 1.50 to 1.66 ns.

Hold repair had padded every end within its margin further at each stage,
about 1,000 cells a stage on scan and data inputs that already met it (a
repair of the shift stage's database with the margin of 0.1 ns: 1,007 hold
buffers for 3 ends below the margin). With only the missing ends padded (v4)
the count fell to 773 and sign-off hold stayed at +0.070 ns. The later
hold cells of e3 to v8 follow the spare flops' scan hops and the tree.

The spare flops on the chains (e1) brought two faults. A chain that started
on a spare flop, which is dont-touch, left ``scan_in[5]`` and ``scan_in[6]``
without a port buffer, so no chain starts on one now. And ``scan_en``
counted from ``hclk``'s registers reached ``clk`` scan enables with +0.05 ns
of hold in the flow and -0.086 ns in sign-off's maximum-RC slow corner. A
larger shift margin for every end (e2) cost 1,786 hold cells, so only the
paths from ``hclk`` to ``clk`` in mode ``shift`` get 0.2 ns more margin.

At e3 the functional hold stage had sized ``load_slew47794``, the buffer of a
1 mm net to ``way[1]``'s address pin, from buf_4 down to buf_1 for delay:
291 fF in the flow, 325.2 fF at sign-off's maximum RC, against Liberty's
300 fF. A repair of the loads between two hold repairs (v5) only moved the
fault to a new buffer beside it, so the drivers of nets over 300 um now keep
their size through hold repair, and the repair pads with delay cells there
(v6).

v7 fixed the ``s_axis_tready`` flop under its pin. Its clock pin had read a
slew of 161 ps at the typical corner on spare flop ``spare_15_dff``, 32 um
from a long free-running leaf that feeds clock gates, so the clock stage now
measures every spare's clock slew and moves a spare over 0.10 ns at the slow
corner to its next leaf, or removes it. The floorplan check and the reset
check's bad case had to learn the spare flops on the chains and the new
reset line of ``held``.

Two last attempts at a lower insertion on the candidate's netlist (the tree
on Metal3 to Metal5, and a tree without inverters) each missed hold, and the
second also setup, so v8 stands.

3 Worst paths
=============

The worst setup paths at the slow corner before the grade's changes to the
flow (r1, release 1.2's flow and tree) and in the released layout are given
in the following table.

==========  ====================================================================  =========
Run         Path                                                                   Slack
==========  ====================================================================  =========
1.2, 7.142  ``way[0].u_way.read_data_32[31]`` to ``u_output.m_axis_tdata[41]``      +0.371
1.2 less    the same path at 6.667 ns                                              -0.104
0.475
r1          ``u_refit.u_recip_curv.f3_lz[2]`` to ``u_refit.f4_wa_curv[2]`` (F3)     +0.240
v8          ``u_refit.u_recip_curv.f3_lz[1]`` to ``u_refit.f4_wb_curv[11]`` (F3)    +0.148
==========  ====================================================================  =========

OUT keeps +0.971 ns in the released layout, against +0.371 ns at 7.142 ns in
release 1.2. F3 binds in every run of the grade. Its path holds about 30
levels of logic from a leading-zero count through the weight's shift and
sum; it was left as synthesized, because it meets the period.

4 Against release 1.2
=====================

The release figures against release 1.2's are given in the following table.
Release 1.2's are its change's sign-off unless a base is named.

======================================  =======================  =======================
Figure                                  Release 1.2, 7.142 ns    Release 1.3, 6.667 ns
======================================  =======================  =======================
Setup slack, worst                      +0.372 ns                +0.148 ns
Hold slack, worst                       +0.077 ns (base +0.115)  +0.031 ns
Power on the workload                   33.45 mW                 35.66 mW
Clock network power                     5.83 mW (base)           5.84 mW
Clock power per cycle                   41.6 pJ                  38.9 pJ
Mean insertion, slow corner             1.602 ns (base)          1.536 ns
Insertion in the slow view              0.633 to 1.836 ns        0.774 to 2.168 ns
Clock buffers                           1,346                    1,756
Hold cells (``hold*``)                  3,017                    1,192
Synthesized cells                       38,914 (patched RTL)     39,499
Placed cells                            48,469                   47,856
Wire                                    2,675,326 um             2,804,335 um
Utilization at the floorplan            52.92%                   53.48%
IR drop                                 0.079%                   0.096%
OUT stage slack                         +0.371 ns                +0.971 ns
``s_axis_tready``, from the clock pin   -0.214 ns                +1.525 ns
Spare flops clocked / on chains         44 / 0                   46 / 46
Drain, workload and full table          532, 789 cycles          533, 790 cycles
======================================  =======================  =======================

The mean insertion misses the plan's 1.50 ns by 0.036 ns (section 8 of this record). The slow view's latest register moved to 2.17 ns: the write
data registers of way 2 behind their gate, whose subtree runs along the macro
row, where the tree's wires on Metal4 and Metal5 find little room.

5 Release run
=============

The release run was a clean clone of commit 195d811 beside the locked files,
with an empty ``build/`` folder, running ``make signoff
SIGNOFF_FLAGS=--release`` on 8 cores. It rebuilt the flow from synthesis and ended as follows.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 157 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  lvs          11 of 11 items passed, 573 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=39499 ... power_mw=35.657 period_ns=6.667
            setup_slack_ns=0.14821 hold_slack_ns=0.031112 ... max_delays_ns=6
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its routed database (sha256 3a4717cc55db4fd9...) is the same as the
candidate's (v8), whose ``--record`` run wrote ``runs/signoff.csv``. The
project's own checks passed in the same run:

.. code-block:: text

   floorplan: 29 passed, 0 failed            (utilization 53.48%, at most 53.00% + 0.50)
   scan-sim: PASS, 8 chains, lengths 857 860 860 860 860 860 853 400
   scan-sim-fails: PASS, swapped netlist rejected by the trace (4 errors) and the shift (chains 6 7)
   xcheck: PASS, rtl: 1462 clk and 641 hclk cycles, 6 records; netlist: the same
   xcheck-fails: PASS, RTL without the reset of u_ingest.held rejected
   stage slack: wrote runs/stage_slack.rst, worst 0.148 ns over 7935 endpoints
   handoff: 12 views of the routed database 3a4717cc55db, 369 ports equal to the LEF pins, 6410 scan flops
   port budget: clock tree insertion 0.774 to 2.168 ns, mean arrival at the registers 1.536 ns (sign-off)
   note: with the earliest and latest register's insertion, the worst port is s_axis_tvalid
         at 6.607 ns, -0.150 ns against the limit (bound, not judged)
   s_axis_tready            2.032     4.932   1.525      3.396   3.061
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock and from the clock pin
   stage slack fails: 3 passed, 0 failed
   handoff-fails: 12 rejected as expected, 0 not

``runs/stage_slack.rst`` and ``runs/spare_map.rst`` were written from this
run's database and extraction, and ``runs/routed.png`` from the same
database. CI (``.ci/run`` on a clean clone with an empty home) failed one of
seven checks on commit 195d811: the early sign-off on the placed database
found 51 scan inputs behind spare flops unconstrained, because the spare flops
join their clocks at the clock stage. The early run now reads that stage's
database, and CI passed 7 of 7 on commit b5fe5ca in 208 s. That commit
changes only the early target, which the release run does not use. After
the records of section 6, CI passed 7 of 7 again on commit 6aefd77, in 164 s.

6 Repeat, release 1.2 and the whole deck
========================================

**Repeat.** A clean clone of commit d8185e9, after which only records
changed, ran ``taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release`` beside
the locked files with an empty ``build/`` folder. It rebuilt the flow from
synthesis in under two minutes and ended in 11 minutes with exit 0:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=39499 ... power_mw=35.657 period_ns=6.667
            setup_slack_ns=0.14821 hold_slack_ns=0.031112 ... max_delays_ns=6
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 857 860 860 860 860 860 853 400
   xcheck: PASS, rtl: 1462 clk and 641 hclk cycles, 6 records; netlist: 1462 clk and 641 hclk cycles, 6 records
   stage slack: wrote runs/stage_slack.rst, worst 0.148 ns over 7935 endpoints
   handoff: 12 views of the routed database 3a4717cc55db, 369 ports equal to the LEF pins, ...
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock and from the clock pin
   handoff-fails: 12 rejected as expected, 0 not

Its routed database has the release run's sha256, 3a4717cc55db4fd9..., and
its figures line equals the release run's. A first repeat on the same commit
had given the same database and SIGNOFF PASS, but its logs were lost when
its machine was shut down, so this record rests on the second. The merged GDS files of the repeat and of the deck's clone (below)
differ in 538 bytes. Read record by record, with the dates of the library and
of its 269 structure headers left out, both files have the same sha256
(7014e87e...): they differ only in the time stamps that each stream writes.

**Release run of the views.** The repeat's hand-off log still read "of the
figures the abstract held, 347 equal and 1 differ", as the release run's
had: the abstract gave ``scan_en`` a gate area for each layer and the hand-off
abstract kept only the last, on Metal3 (review row R46). Commit 8bf1cba keeps
those figures and makes ``make handoff-fails`` see the script stop on a
spoilt one. A clean clone of 8bf1cba then ran ``taskset -c 0-7 make signoff
SIGNOFF_FLAGS=--release`` in the same way, with exit 0 after 11 minutes:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 857 860 860 860 860 860 853 400
   stage slack: wrote runs/stage_slack.rst, worst 0.148 ns over 7935 endpoints
   lef_antenna: 196 input pins with gate area, 173 output pins with diffusion area; 348 figures
                the abstract held equal the cells' sums, kept by layer on 1 pins scan_en; ...
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock and from the clock pin
   handoff-fails: 12 rejected as expected, 0 not
   ok    gate_area: lef_antenna: pin s_axis_tvalid: the abstract's ANTENNAGATEAREA ends at 9.999999, the cells give 0.725400
   lef-antenna-fails: 1 rejected as expected, 0 not

Its database and figures line equal the release run's, its GDS equals the
repeat's but for time stamps, and ``runs/stage_slack.rst`` was taken from
this run (the table is the same; it names 8bf1cba and this run's extraction,
whose file differs from the first run's in bytes only). The views that chip
integration receives are this run's.

**Release run with the proof.** Commit e3eee45 adds ``make ready-proof``
and ``make ready-proof-fails`` to the own checks of ``make signoff`` and to
CI: an unbounded proof (``formal/ready_gate.sv``, property-directed
reachability) that ``s_axis_tready`` and the beat flop equal the gate of
release 1.2 from the present state in every cycle of mode ``func``, after a
reset and with reset again at any time, and the same proof ending in a
counterexample on two spoilt copies of the RTL. A clean clone of e3eee45 ran
``taskset -c 4-11 make signoff SIGNOFF_FLAGS=--release``, with exit 0 after
12 minutes:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 857 860 860 860 860 860 853 400
   xcheck: PASS, rtl: 1462 clk and 641 hclk cycles, 6 records; netlist: 1462 clk and 641 hclk cycles, 6 records
   ready proof: PASS, s_axis_tready and the beat flop equal input_enable && (!held || phase) in every cycle
   ok    held_now: FAIL
   ok    no_update: FAIL
   ready proof fails: 2 rejected as expected, 0 not
   stage slack: wrote runs/stage_slack.rst, worst 0.148 ns over 7935 endpoints
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock and from the clock pin
   handoff-fails: 12 rejected as expected, 0 not
   lef-antenna-fails: 1 rejected as expected, 0 not

Its routed database is again 3a4717cc55db4fd9..., with power 35.657 mW,
setup +0.14821 ns and hold +0.031112 ns, and ``runs/stage_slack.rst`` now
comes from this run. CI passed on the same commit, 9 of 9 in 219 s, with
the proof and its spoilt copies among its steps.

**Release 1.2 rebuilt.** To show that release 1.2 still rebuilds now that
its patch and change stage have left main, a clean clone of commit 4de4722,
release 1.2's last commit, beside the current locked files and with an empty
``build/`` folder, ran ``taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release``.
It built the base, then the patched copy beside the clone, and ended after 25
minutes with exit 0:

.. code-block:: text

   figures: ... synth_cells=38981 ... power_mw=33.448 ... setup_slack_ns=0.37197 hold_slack_ns=0.11521 ...
   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=38914 ... power_mw=33.45 ... setup_slack_ns=0.37171 hold_slack_ns=0.077041 ...
   SIGNOFF PASS balkhash_tmu-eco: 31 passed; not applicable: rebuilt, levels, faults
   floorplan: 29 passed, 0 failed
   handoff: 12 views of the routed database f9a6f3513dd0, 369 ports equal to the LEF pins, ...
   handoff-fails: 11 rejected as expected, 0 not

Both routed databases are release 1.2's: sha256 178647e2... for the base and
f9a6f351... for the change, and both records passed 21 of 21 against release
1.2's ``runs/signoff.csv``. An earlier rebuild had given the same databases; its
logs were lost when its machine was shut down.

**Whole deck.** The drc check with the kit's extra rules ran once on release
1.3's GDS, in a clean clone of commit d8185e9 whose flow rebuilt the release
database (sha256 3a4717cc55db4fd9...), on cores 8 to 11 beside the repeat:
``PASS drc 3 of 3 items passed, 3732 s``, 862 rules, no marker in any of the
nine report databases ("DRC with the kit's extra rules", section 6).

7 Left open
===========

* The mean insertion of 1.536 ns misses the plan's 1.50 ns by 0.036 ns.
* The utilization at the floorplan of 53.48% lies 0.48 points above the 53%
  at which the outline was sized, within the floorplan check's band.
* Counted with the latest register's insertion in the slow view, the bound of
  ``s_axis_tvalid``'s input budget misses by 0.150 ns; sign-off's count from
  the mean arrival passes with +0.482 ns in the view's form.
* Hold holds at +0.031 ns, less than release 1.2's +0.077 ns.
* That ``s_axis_tready`` keeps the old gate's value in every cycle is proved
  on the RTL in mode ``func`` only (``make ready-proof``, section 6); the
  proof was written after the release run on 195d811 and first ran in a
  release run on e3eee45.
* Not run: the density rules, the inside of the SRAMs, glitch power, and a
  read-back of the views by a chip flow.
* The hand-off abstract of the release run on 195d811 gave ``scan_en`` the
  gate area of its whole net on Metal3, where only 0.3146 of 1.3546 um2 is
  reached by then (review row R46); the views of the release run on
  commit 8bf1cba keep the figure of each layer.

8 Plan of the grade
===================

This section is the plan of the grade as the Balkhash-TMU block
specification gave it before the layout (its section 12). What the plan
settled is now in the specification's sections on the parts: the clock in
section 7.1, the clock tree in 7.5, the ports in 10.1, the crossings in 10.2,
the stage budgets in 10.5 and hold in 10.6, the ready flop in 5.1 and the
drained-record register in 5.4. The projections below are estimates, made
from release 1.2's routed sign-off before the grade was synthesized, placed
and clocked anew, and the stage slack table of the grade replaced them.

Against release 1.2 every register path of ``clk`` loses 7.142 - 6.667 =
0.475 ns. The following table gives each stage's worst setup slack in release
1.2's routed sign-off at the slow corner (stage slack table of release 1.2)
and the same slack less 0.475 ns, which is what the stage keeps at 6.667 ns
with the same logic, wires and clock tree. Every other stage kept more than
0.6 ns at 6.667 ns, and the reset recovery paths 0.775 ns.

=========  ====  ==================================  =============  =============  =====================================
Stage      Edge  Work                                1.2, 7.142 ns  At 6.667 ns    Plan
=========  ====  ==================================  =============  =============  =====================================
I1         1     Center products                     0.819          0.344          repair
I2         2     Read address at the macro inputs    0.937          0.462          repair
CAP        4     Read data at the macro pins         0.679          0.204          clock tree
C0         5     Patch, differences, variance sums   0.634          0.159          repair, clock tree
C1         6     Squares, limits, tag compare        0.708          0.233          repair
C2         7     Pass tests, best pair, decision     0.846          0.371          repair
F1         9     ``t``                               0.793          0.318          repair
F2         10    ``y1``                              0.902          0.427          repair
F3         11    Weights                             0.623          0.148          repair, clock tree
F4         12    Weighted products                   0.565          0.090          repair, clock tree
OUT        14    Output register                     0.371          -0.104         drained record register
Control    -     Sequencer, drain, configuration     0.784          0.309          repair
Counters   -     Event counters                      1.008          0.533          none
=========  ====  ==================================  =============  =============  =====================================

OUT's worst path in release 1.2 ran from the valid bit of a way's captured
read data at the macro rows, through the choice of the next drained record
and the output register's data multiplexer, to ``m_axis_tdata`` at the north
edge, across the whole block. ``s_axis_tready`` was a gate of
``input_enable``, ``held`` and ``phase``, whose nets run across the block,
and took 4.246 ns from the clock pin to the port. The hand-off check of the
stream budgets from the clock pin only noted a miss in release 1.2.


Release 1.2's tree reached the logic's registers 1.48 to 1.84 ns after the
clock pin at the slow corner (mean 1.60 ns), over 8 to 9 levels of buffers and
clock gates, with 0.19 ns of skew by the tree builder's estimate. The
insertion costs each path the 5% derates on the launch and capture branches
below their common point, which with the clock gates' level as the usual
common point is about 0.08 ns, and the skew between launch and capture adds to
it directly: the first layout at 6.667 ns with release 1.2's tree settings had
its worst path launched 0.17 ns after its capture. The insertion is also the
time by which the chip must bring ``clk`` to the block ahead of its neighbours
for the port budgets to hold as sign-off counts them.

The target of the grade is a mean insertion of at most 1.50 ns to the
registers of ``clk`` at the slow corner in sign-off, a tenth less than release
1.2's at a period a fifteenth shorter, and a skew by the tree builder of at
most 0.10 ns, half of release 1.2's. The tree is built on Metal4 and Metal5,
with the tree builder's skew bound at 0.10 ns. The flow's wire estimates give
these layers about a quarter of the lower layers' resistance, and the kit's
technology LEF gives Metal2 to Metal5 one sheet resistance, so the target is
judged on sign-off's extracted clock latency only. The root stays at the pin on the west edge (the pins are fixed),
and the leaf span stays at 200 um with clusters of at most 8 sinks, the fanout
limit. The clock power must not rise per cycle.

Release 1.2 padded every end within the hold margin further at each repair
stage, so each stage after routing added about 1,000 hold cells on scan and
data inputs that already met it (2,100 cells at release 1.1). The plan
limited the padding to the ends that miss the margin. The plan's bound on the
crossings, 6.4 ns, was replaced by 6.0 ns after review row R43, so that both
handshake wires fit 12.15 ns.
