.. ===========================================================================
.. integration.rst : Balkhash-TMU notes for chip integration
.. ===========================================================================

==============================
Balkhash-TMU integration notes
==============================

1 Design
========

Balkhash-TMU is the track-segment merger and looper finder of the TPC
reconstruction ASIC. It is delivered as one flat hard macro, ``balkhash_tmu``,
on IHP SG13G2, with six SRAM macros inside, closed at 150 MHz at the slow
corner. The segment finder abuts the block on its north edge, sends it segments
and takes every record back. The fabric reaches the configuration and the
counters through an AHB-Lite slave on its own clock. The behaviour at the ports
is given in the Balkhash-TMU interface, and the design in the Balkhash-TMU
block specification.

The pins, outlines, macros, latency, rate, clocks and register map have
been the same since release 1.3 (1.4 for the derivative), and the releases
since then are listed in the Balkhash-TMU block specification, section 14.
Unless a figure names another run, the figures of these notes come from the
release run of release 1.8 on commit af6195c, recorded in "Balkhash-TMU
release 1.8": ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
that commit, which gave SIGNOFF PASS on both levels in modes ``func`` and
``shift`` at the slow, typical and fast corners, with the project's own
checks in the same run. Figures of earlier releases are in their records and
in "Balkhash-TMU release history".

2 Hand-off views
================

``make handoff``, which ``make signoff`` calls, builds every view into
``build/handoff/`` from the routed database and from the extractions of the
sign-off run. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Content
   * - Layout
     - ``balkhash_tmu.gds``
     - Routed block with the cells and macros merged, equal to the GDS that
       sign-off's DRC and LVS read
   * - Abstract
     - ``balkhash_tmu.lef``
     - Outline, signal pins with antenna figures, supply pins and
       obstructions on Metal1 to TopMetal1. TopMetal2 is free
   * - Timing
     - ``balkhash_tmu_slow.lib``, ``balkhash_tmu_typ.lib``,
       ``balkhash_tmu_fast.lib``
     - Liberty at slow (1.08 V, 125 C) from the maximum-RC extraction,
       typical (1.2 V, 25 C) from the nominal one and fast (1.32 V, -40 C)
       from the minimum-RC one
   * - Netlist
     - ``balkhash_tmu.v``
     - Routed netlist with the scan chains stitched
   * - Parasitics
     - ``balkhash_tmu_max.spef``, ``balkhash_tmu_nom.spef``,
       ``balkhash_tmu_min.spef``
     - Sign-off's extractions at maximum, nominal and minimum RC, the files
       that its timing read
   * - Constraints
     - ``balkhash_tmu.func.sdc``, ``balkhash_tmu.shift.sdc``
     - One standalone SDC for each mode
   * - Stage slack
     - ``balkhash_tmu_stage_slack.rst``
     - Worst setup slack of each pipeline stage, with every cloned register
       beside its original and its placed fanout, timed on the maximum-RC
       extraction (also committed as the record "Balkhash-TMU setup slack by stage")

Each Liberty view is written in a session with its own corner alone, from the
constraints of mode ``func`` without the ``set_driving_cell`` lines, so that
no arc includes the port driver and the fast view gets no slow delays.
Exceptions that name ``-through`` or ``-to`` points are left out of these
views, which can only make their arcs tighter. The maximum and minimum RC of
the sign-off extraction are its nominal capacitance times 1.12 and 0.88, since
the kit's extraction rules are nominal only.

``make handoff`` fails on a missing or empty view, and on a stale one: each
view written from the routed database records that database by content, and
the GDS, the SPEF files and the slack table must match the routed GDS and
sign-off's extractions by content. It also fails where a timing view was
built from another extraction than its own, where the LEF's signal pins differ
from the netlist's ports or lack antenna figures, where anything of the LEF
lies on TopMetal2, and where a flop of the netlist is not a scan flop.
``make handoff-fails`` shows the checks rejecting twelve spoilt copies, each
for its reason.

3 Pins and edges
================

Pins are placed on the north and west edges only, as the following table
gives. The full order is in the Balkhash-TMU block specification, section 9.3.
The outline and the pin positions were fixed at RTL freeze, and the locked
outline goals hold them in every sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 12 62 10 16

   * - Edge
     - Pins
     - Count
     - Layer
   * - North
     - Segment input on the west half, record output on the east half, in
       the segment finder's order
     - 261
     - Metal2
   * - West
     - Test ports, clocks and resets in the south part, AHB-Lite in the
       north half
     - 108
     - Metal3
   * - South, east
     - None
     - 0
     - None

The north order is the segment finder's, so that the two streams connect by
abutment with no crossing. The die is 1,886.40 by 1,186.92 um.

3.1 Antenna figures
-------------------

Every signal pin of the abstract carries the antenna figures of what its net
reaches inside the block, summed from the kit's cell LEF values by
``scripts/lef_antenna.py``: ``ANTENNAGATEAREA`` on each of the 196 inputs and
``ANTENNADIFFAREA`` on each of the 173 outputs. Where the abstract gives a
figure for each layer, as for ``scan_en`` (0.3146 um2 of gate reached by
Metal3, 1.3546 um2 by Metal5), those figures stand, and the last equals the
cells' sum: a chip wire on Metal3 or Metal4 to that pin charges only the
gate reached by then. In the routed DEF each read
input reaches one cell, a port buffer (for one input, a hold delay cell that
repair put ahead of its buffer), and each output is driven by one buffer. The 22
inputs that the block does not read (``hsize``, ``haddr[1:0]``, ``htrans[0]``,
``hwdata[31:16]``) reach no cell and carry a gate area of 0.

The block's own antenna check covers the wires inside it only. At its edge the
chip must still:

* run its antenna check and repair over every net that crosses into the block,
  with these figures, since the chip's wire to a pin charges the gate of the
  port buffer behind it;
* put a diode (``sg13g2_antennanp``) beside the block's input pins, or beside
  the chip's gates that the block's outputs drive, where its check finds a
  ratio over the limit. The kit's own antenna deck can pass such a net where
  only a higher metal joins the driver, so a stricter check of the chip's GDS
  is advised;
* drive the 22 unread inputs as the bus requires; they reach no cell inside
  the block, so their nets need no antenna repair on the block's account.

4 Supplies and IR drop
======================

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, and no
other supply pins. Its supply pins are vertical TopMetal1 straps that run over
its full height, 31 for each net at a pitch of 60 um. The chip connects them
with its own TopMetal2 straps, which cross the block. The macros' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

The static IR drop inside the block is limited to 3% of the supply on each
rail (36 mV at 1.2 V), measured from the TopMetal1 pins. Sign-off fed each
strap at its north and south ends only, 3 um inside the strap, and measured
0.100% on the worst rail at 34.14 mW, the workload's power at the typical
corner. That is the block's share of the chip's budget: the
drop of the chip's grid down to those pins adds to it, so the chip's grid must
stay within the chip's total limit less the block's share at the block's pins.
A chip whose TopMetal2 straps cross the block and feed the TopMetal1 straps
along their length sees less drop inside the block than this figure; one that
feeds them at one end only would see more, and was not analysed.

4.1 Power
---------

Sign-off's power check runs the bench's workload (``+test=workload``, 50.1 us
with ``clk`` at 6.667 ns and ``hclk`` at 15.15 ns) on the final netlist and
computes the power at the typical corner with the nominal extraction, at
150 MHz. Its figures in the release run are given in the following table.
The goals are 36.6 mW and 44.6 mW (Balkhash-TMU block specification,
section 9.6).

=============================  ======================  ======================
Figure                         ``balkhash_tmu``        ``balkhash_tmu_4way``
=============================  ======================  ======================
Total (mW)                     34.28                   41.99
Macros (mW)                    13.96                   17.83
Clock network (mW)             5.49                    7.15
Energy of the workload (nJ)    1,718                   2,105
=============================  ======================  ======================

The memory test is idle and its clocks gated in functional operation. A
memory test accesses every macro in every cycle. On release 1.5's routed
layouts (release run on commit bc4d446), with the activity of a test window
simulated on the routed netlist and sign-off's typical extraction, the
flow's own analysis gave 45.75 mW on the three-way block (35.62 mW in the macros) and 59.05 mW on the derivative (47.49 mW), with a worst drop of 0.046% and 0.034% of the rail, against 36.33 and 43.38 mW and 0.037% and 0.031% for the workload in the same analysis. These figures
come from OpenROAD's power and power-grid analysis with every TopMetal1 strap
fed along its length, which reads less drop than sign-off's two feed points a
strap (0.028% against 0.099% on the workload of the three-way block), so the
drop during a test at sign-off's feed points is an estimate: the workload's
figure scaled by the ratio of the two analyses, about 0.12% on either level, far within 3%.

The figure depends on the workload: the configuration and snapshot registers,
the event counters and the pipeline stages are clocked only when they load
(Balkhash-TMU block specification, section 7.3), so a fuller input stream
than the workload's would draw more in the pipeline and the macros, and an
idle block less. Only the workload was measured. Glitch power is not
included. The power of the block by group is written by ``make
power-groups`` ("Power recovery, release 1.1" gives the method).

5 Clocks and resets
===================

The clocks and resets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Signal
     - Function
     - Requirement
   * - ``clk``
     - Compute clock, 150 MHz (6.667 ns) in ``func``, 25 MHz in ``shift``
     - Setup uncertainty 0.21 ns and hold uncertainty 0.05 ns are assumed
       for jitter and margin
   * - ``hclk``
     - Fabric clock, 66 MHz (15.15 ns) in ``func``, 25 MHz in ``shift``
     - Asynchronous to ``clk``. Same uncertainties
   * - ``rst_n``
     - Compute reset, active low, asserted asynchronously and released
       through a two-flop synchronizer inside the block
     - Low for at least 4 cycles of ``clk``, with ``clk`` running. The
       synchronizer is bypassed when ``test_mode`` is high
   * - ``hresetn``
     - Fabric reset, active low, asserted asynchronously
     - Released synchronously to ``hclk`` by the chip. Low for at least 2
       cycles of ``hclk``, with ``hclk`` running

The minimum lengths are the ones that the bench run ``+test=reset_min`` applies,
and it passes in the release run's bench check. Either reset can be asserted
alone and in any cycle, and they can be released in either order. After a
compute reset the block clears its table in 256 cycles and takes a fresh copy of
the fabric registers, so ``s_axis_tready`` stays low until that copy is active.
A fabric reset holds it low only if it begins before the copy is captured. The
segment finder must wait for ``s_axis_tready`` after a reset. If ``rst_n`` is
asserted between the two beats of a segment and the finder is not reset with it,
the block aligns the beats again at the end of the finder's event, and the
end-of-event record marks that event's records invalid (Balkhash-TMU interface,
section 2.3).

The clock tree's insertion delay from the ``clk`` pin to the registers is
0.866 to 1.779 ns at the slow corner. The mean arrival at the registers of
``clk``, from which sign-off counts the port budgets, is 1.482 ns at the slow
corner. The typical and fast views give their spans as the slow one does
(``max_clock_tree_path`` and ``min_clock_tree_path`` at a clock transition of
0.1 ns). They were not read for releases 1.6 to 1.8, and release 1.3's were 0.528 to
1.473 ns and 0.376 to 1.055 ns (release run on commit 195d811). From release
1.7 every macro hangs on a clock buffer of its own ahead of the registers that
capture its read data (Balkhash-TMU block specification, section 7.5), and
from release 1.8 that lead lies between 0.15 and 0.40 ns at the slow corner
(0.167 to 0.395 ns at three ways and 0.157 to 0.312 ns at four in the release
run). The chip's tree must bring ``clk`` to the block's
pin early by about the mean arrival against the segment finder's registers,
as the budgets of section 6 assume. The budgets of the stream ports also hold
counted from the pin (section 6).

6 Timing budgets
================

Every budget is an external delay counted from the clock's arrival at the
block's registers, as sign-off counts it. The chip's share of each port path
is given in the following table. ``test_mode`` is constant in each mode and
has no budget.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - Ports
     - Clock
     - External max (ns)
     - External min (ns)
     - Drive and load
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``
     - clk
     - 2.9
     - 0.1
     - Driven by ``sg13g2_buf_4``
   * - ``s_axis_tready``, ``m_axis_*``
     - clk
     - 2.9
     - 0.0
     - Load 10 fF
   * - AHB-Lite inputs, ``hresetn`` among them
     - hclk
     - 6.8
     - 0.1
     - Driven by ``sg13g2_buf_4``
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - hclk
     - 6.8
     - 0.0
     - Load 20 fF
   * - ``scan_in``, ``scan_en``
     - clk or hclk
     - 25% of the period
     - 1% of the period
     - Driven by ``sg13g2_buf_4``
   * - ``scan_out``
     - clk or hclk
     - 25% of the period
     - 0
     - Load 10 fF
   * - ``rst_n``
     - none
     - Asynchronous, bounded inside the block at 6.0 ns
     - None
     - Driven by ``sg13g2_buf_4``

``scripts/port_budget.py`` holds every stream port of the slow view to these
budgets, at a transition of 0.1 ns and a load of 10 fF, and fails on a port
that misses in either of two forms. "From pin" is the view's arc plus 2.9 ns,
the form for a clock that reaches the block's pin and the neighbour's
registers at once. "From registers" adds the mean clock arrival at the
registers (1.482 ns, from sign-off's report) to an input's arc and takes it
from an output's, the form of the block's sign-off. Both are held to 6.667 ns
less the setup uncertainty, 6.457 ns. In the release run of release 1.8 every
stream port fits in both forms. The tightest input is ``s_axis_tvalid``,
+0.645 ns from the registers, and the tightest output ``m_axis_tlast``,
+0.990 ns from the pin (``s_axis_tvalid`` +0.388 ns and ``m_axis_tdata[22]``
+0.823 ns on the derivative). The following table gives one input, one output, the
handshake ports and the tightest port of each kind from the release run of
release 1.3 (commit 195d811, "Balkhash-TMU release 1.3", section 5), whose
full output was recorded.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 12 18 16

   * - Port
     - Arc (ns)
     - From pin (ns)
     - Slack
     - From registers (ns)
     - Slack
   * - ``s_axis_tdata[0]``
     - -0.378
     - 2.522
     - 3.935
     - 4.058
     - 2.399
   * - ``m_axis_tdata[0]``
     - 2.332
     - 5.232
     - 1.225
     - 3.696
     - 2.761
   * - ``s_axis_tvalid``
     - 1.539
     - 4.439
     - 2.018
     - 5.975
     - 0.482
   * - ``s_axis_tready``
     - 2.032
     - 4.932
     - 1.525
     - 3.396
     - 3.061
   * - ``m_axis_tvalid``
     - 2.420
     - 5.320
     - 1.137
     - 3.784
     - 2.673
   * - ``m_axis_tdata[2]``, tightest output
     - 2.549
     - 5.449
     - 1.008
     - 3.913
     - 2.544

``s_axis_tready`` is driven by a flop of its own, fixed under its pin
(Balkhash-TMU interface, section 2.1). Counted with the latest register's
insertion (2.168 ns in release 1.3) instead of the mean, ``s_axis_tvalid``
missed by 0.150 ns, so a chip that times the block's inputs against its
latest registers must allow for the spread of section 5.

7 AHB-Lite writes are word writes
=================================

The slave decodes ``haddr[11:2]`` only and does not read ``hsize``,
``haddr[1:0]`` or ``htrans[0]``. Every write takes all 32 bits of ``hwdata``
into the register, whatever ``hsize`` says, so a byte or halfword write
overwrites the whole register with whatever the other lanes of ``hwdata``
carry. The fabric must write each register as a word (``hsize`` = 2, word
aligned). Reads return the whole word. NONSEQ and SEQ transfers are served
alike. No register field lies above bit 15, so ``hwdata[31:16]`` is not read
either.

8 Scan and test mode
====================

Full scan covers every flop of both clock domains in eight chains from
``scan_in[i]`` to ``scan_out[i]``, the 46 spare flops included. A compute and
a fabric reset must follow a scan test before functional use. Chains 0 to 6
are on ``clk`` and chain 7 on ``hclk``, so no chain crosses the domains.
``make scan-sim`` shifted every chain end to end through the routed netlist
of the three-way block in the release run, with 772 to 778 flops in each of
chains 0 to 6 and 426 in chain 7.

In test mode ``test_mode`` is high, which bypasses the reset synchronizer so
that ``rst_n`` controls every compute flop directly. ``scan_en`` selects shift
and enables every clock gate. Shift runs at up to 25 MHz on both clocks, and
sign-off timed mode ``shift`` at 40 ns. In functional operation ``scan_en``
and ``test_mode`` are held low.

What the macros get in test, from the RTL: the SRAM macros are not in the
chains. Their address, data and control inputs come from scan flops and their
outputs go to scan flops, so ATPG can treat each macro as a black box with
controllable inputs and observable outputs, but the macro's contents are not
preserved: the enables and write strobes shift with the chains, so a shift
writes random data. From release 1.5 the test port's enables (``A_BIST_EN``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``) are held low while
``test_mode`` is high, so the functional port is selected in every test mode.
``A_DLY`` is tied to 1 as the macro's datasheet asks. The memories themselves
are tested by the block's own memory test (section 12).

9 Margins and what sign-off did not check
==========================================

The block keeps the following margins at sign-off (release run): worst setup
slack +0.114 ns at 6.667 ns, slow corner, 5% on-chip variation, on the
refit's F4 stage, worst hold slack +0.056 ns over both modes and all three
corners, and an IR drop of 0.100% against the 3% allowed. The derivative keeps
+0.167 ns, on a memory test input of a macro, and +0.068 ns. The macro read
paths keep at least +0.73 ns on both levels. The chip's timing of the block must use the views of section 2 with the
uncertainties of section 5.

The sign-off run did not check:

* the inside of the SRAM macros, which DRC and LVS take as black boxes;
* the kit's density rules, which were not run;
* the kit's extra DRC rules, which the command leaves out of a release above
  10,000 cells. They ran in a run of their own on both GDS files of release
  1.6 and 1.7, 862 rules with no marker ("DRC with the kit's extra rules",
  sections 7 and 9), and were not run on release 1.8's;
* 516 of 20,565 compare points of the RTL against the routed netlist of
  release 1.3, among them the lanes' squares, which rested on 20,000 random
  cycles rather than a proof (later releases were not counted so);
* glitch power, since the power figure comes from activity without cell
  delays;
* the antenna ratio of nets that cross the block's edge (section 3.1), and the
  chip's own grid down to the block's pins (section 4).

10 Function and spare cells
===========================

Release 1.2 added one field and one version to the ports' behaviour, and
release 1.3 keeps both. Bit 65 of the end-of-event record is 1 when at least
one overflow record (bit 116 set) left the block during the event, for every
way an event ends, and a compute reset clears it (Balkhash-TMU interface,
section 3.3). ``IDENT`` reads 0x544D0303 on the three-way block: bits 15:8,
the version, read 3 from release 1.5, 2 in releases 1.2 to 1.4 and 1 before.
A drain takes 533 cycles in the workload and 790 with every way full, against
bounds of 560 and 832.

The base layers hold 56 groups of spare cells for later changes in metal
(Balkhash-TMU block specification, section 11). The spares still free are
listed by group, with each group's position and its flop's clock, in
"Balkhash-TMU spare map", which ``make spare-map`` writes from the routed
layout from the release databases, and which is where the next change
starts. In release 1.3's routed layout (release run on commit 195d811) 46
flops, 112 NAND2, 112 NOR2, 112 inverters, 56 AOI21, 56 OAI21, 56 MUX2, 56
XOR2, 56 buffers, 56 delay cells and 56 diodes were free, and the groups have
kept their number and content since. A spare is free while its inputs are on
its group's tie nets, ``spare_G_low`` and ``spare_G_high``. The spare flops
are on the scan chains, so a flop that a change takes keeps its scan path. A
spare flop on a gated leaf runs only while that gate is open.

11 The four-way derivative
==========================

``balkhash_tmu_4way`` is a hard macro of its own for sector groups of higher
occupancy: the same block with four ways per bucket, eight SRAM macros, four
comparator lanes and 1,024 segments of capacity (Balkhash-TMU block
specification, section 12). Its ports, their order and edges, the register
map, the latency of 14 cycles, the rate of one segment per two cycles, the
clocks, the modes, the port budgets, the scan ports and the supply scheme are
those of ``balkhash_tmu``, and sections 2 to 10 apply to it with the figures
below. Its hand-off views are built by ``make handoff
LEVEL=balkhash_tmu_4way`` into ``build/4way/handoff/`` and carry the name
``balkhash_tmu_4way``. The figures come from the release run of release 1.8
(routed database sha256 74521d888b3f43b3...) where a row names no other run.

The differences that the chip sees are given in the following table.

==================================  ==========================  ==========================
Item                                ``balkhash_tmu``            ``balkhash_tmu_4way``
==================================  ==========================  ==========================
Die                                 1,886.40 x 1,186.92 um      2,078.40 x 1,307.88 um
Macros inside                       6                           8
Ways, capacity                      3, 768 segments             4, 1,024 segments
``IDENT``                           0x544D0303                  0x544D0304
Drain, at most two per bucket       560 cycles (533 measured)   560 cycles (533 measured)
Drain, full table                   832 cycles (790 measured)   1,088 cycles (1,046 measured)
Power on the workload, typical      34.28 mW                    41.99 mW
Clock network power                 5.49 mW                     7.15 mW
Macro power                         13.96 mW                    17.83 mW
Mean ``clk`` insertion, slow        1.482 ns                    1.845 ns
``clk`` insertion, slow, span       0.866 to 1.779 ns           1.047 to 2.629 ns
Static IR drop, worst rail          0.097%                      0.113%
Supply straps, each net             31 at 60 um                 34 at 60 um
North pin pitch                     6.72 um                     7.68 um
``m_axis_tvalid`` pin, x            1,820.16 um                 2,040.00 um
Registers, synthesized              5,814                       6,416
Spare groups                        56                          68
==================================  ==========================  ==========================

The pins keep the order, edges and layers of section 3, spread over the longer
edges, so a segment finder that abuts the derivative takes its own pin places,
which are in the derivative's LEF. The west edge keeps the split at 45% of
the height between the clock, reset and scan group and the AHB-Lite group.

Seen from the ports, the derivative stores a fourth segment in a bucket before
a fifth overflows, so fewer overflow records leave in a busy event, and the
drain of a full table takes 256 cycles more. Software tells the two blocks
apart by ``IDENT`` bits 7:0. With at most n segments in any bucket a drain
takes at most 256 x max(2, n) + 64 cycles.

The derivative's tightest stream input is ``s_axis_tvalid``, +0.605 ns from
the registers, and its tightest output ``m_axis_tdata[11]``, +0.838 ns from
the clock pin (hand-off port budget check). The derivative's
spare cells are listed in its own spare map, "Balkhash-TMU spare map, four-way
derivative".

12 Memory test
==============

From release 1.5 (``IDENT`` version 3) both blocks test their SRAM macros
through the macros' own test ports, all macros at once, with March C- on a
checkerboard and a solid background and three elements that check the bit
mask. The chip runs a test from the fabric with the following sequence.

1. Wait until ``STATUS`` bit 2 reads 0.
2. Write ``MBIST_CONTROL`` (0x024) with bit 0 set, and with bit 1 and the
   address in bits 15:8 for the diagnostic run. Any write while bit 2 reads 1
   is ignored.
3. Poll ``STATUS`` until bit 2 reads 0.
4. Read ``MBIST_RESULT`` (0x028) and, for each failing macro,
   ``MBIST_MACRO_i`` (0x060 + 4i).

The block runs the test between events only. A start during an event waits
for the event's end-of-event record, and the input is closed from the start
until the test is done, so ``s_axis_tready`` is low and no record leaves. The
test takes 6,661 cycles of ``clk`` from its start in the compute domain, about
44.4 us at 150 MHz, and the crossing adds a few cycles of each clock, so a
poll at about 3,000 cycles of ``hclk`` after the write finds it done. Every
word of every macro is 0 afterwards, so the table is empty and the next event
runs as after a drain.

The results are given in the following table. Macro i is way i/2's 256 x 64
macro for even i and its 256 x 32 macro for odd i, so ``balkhash_tmu`` has
macros 0 to 5 and ``balkhash_tmu_4way`` 0 to 7.

===================  ===========  ============================================
Register             Bits         Meaning
===================  ===========  ============================================
``MBIST_RESULT``     0            A result is valid
``MBIST_RESULT``     1            At least one macro failed
``MBIST_RESULT``     15:8         Fail flag of macro 0 to 7
``MBIST_MACRO_i``    31           Macro i failed
``MBIST_MACRO_i``    11:8         Element of its first failing read (0 to 14)
``MBIST_MACRO_i``    7:0          Address of its first failing read
===================  ===========  ============================================

A fault-free block reads ``MBIST_RESULT`` = 0x1 and every ``MBIST_MACRO_i`` =
0. With the diagnostic setting every macro of a fault-free block fails at the
chosen address in element 1, which a tester can use to check the fail path.
The elements are numbered as in the Balkhash-TMU block specification, section
13.2. A compute reset during a test runs it again after the clearing, and a
fabric reset drops its result (the Balkhash-TMU interface, section 10.2, gives
these cases). After a failed test the table holds what the faulty macro
keeps, so the block's records are not to be trusted until it is replaced.

A test accesses every macro in every cycle, so it draws more power than the
workload. Its power and static drop on the routed layout are given in
section 4.1.
