.. ===========================================================================
.. correlation.rst : flow and sign-off timing correlation, release 1.8
.. ===========================================================================

==================================================
Balkhash-TMU flow and sign-off timing correlation
==================================================

1 Extraction
============

Release 1.7 signed off both levels, but on the violating hold paths the flow
read clock nets with about a third of the resistance of sign-off's
parasitics. Five nets of the release 1.7 three-way layout (release run on
ae545a1) were read in the flow's SPEF and in sign-off's typical SPEF, beside
their routed geometry from the DEF and the kit's figures
(``scripts/extraction_nets.py``, output in ``runs/extraction_1_7.txt``). The
resistance is the sum of each net's resistors, the capacitance the net's
total.

==========================  ====================  =========  =========  ========  =========  =========
Net                         Kind                  Kit R      Rules R    Flow R    Sign-off   Flow C /
                                                  (ohm)      (ohm)      (ohm)     R (ohm)    s-o C (fF)
==========================  ====================  =========  =========  ========  =========  =========
``clknet_0__00336_``        gated clock, wide     1,902.4    2,354.4    674.2     2,364.0    360 / 315
``clknet_leaf_9__00331_``   clock leaf            518.5      501.3      140.4     503.9      47.3 / 46.5
``macro_clknet_0``          macro clock           64.9       64.2       9.9       64.7       1.5 / 1.6
``_03820_``                 signal, Metal2        287.2      268.7      124.0     269.7      34.2 / 32.2
``net58515``                signal, Metal5        294.6      272.1      145.8     273.0      45.2 / 45.3
==========================  ====================  =========  =========  ========  =========  =========

"Kit R" takes the technology LEF's sheet resistance over the wire's width and
20 ohm for each cut of Via1 to Via4; "Rules R" takes the pattern rules'
resistance per micron, which the rules give at the minimum width only, and the
same cuts. Three causes came out of the comparison.

1. **Cut resistance.** The flow set each cut layer to the technology LEF's
   resistance before it extracted, but its parse of the LEF (one regular
   expression over the whole file) found only ``Cont``. Via1 to Via4 and the
   top vias kept the platform RC script's thousandth of an ohm, so every via
   counted as nothing: the macro clock net read 9.9 ohm where its two cuts
   alone are 60 ohm. Clock nets carry many cuts (14,062 on 1,007 clock nets of
   a release 1.8 trial, 85% of their resistance), so the flow read them at a
   third of their resistance.
2. **Capacitance.** With the cuts mended, the layout tool's own extraction
   still read 5.7% more capacitance than sign-off's over all nets, and up to a
   quarter more on short nets (2.26 against 1.79 fF on ``_08121_``), because
   it keeps about twice the coupling. Timed on it, the worst setup slack of
   the three-way block came out 0.074 ns below sign-off's.
3. **Wide wires.** Sign-off's extraction, like the kit's pattern rules it
   runs on, prices every wire at the minimum width's resistance per micron.
   The gated clock net routed at double width (0.4 um on Metal4 and Metal5)
   reads 2,364 ohm at sign-off, within 0.4% of the rules' minimum-width figure
   (2,354 ohm), where the LEF's sheet resistance gives 1,902 ohm. The double
   width of release 1.7 therefore gained nothing at sign-off and added
   capacitance. Release 1.8 routes no wide wire, so every wire of its layouts
   is of the width that sign-off's rules describe, and no pending row is
   needed.

The fix is at the first two causes: the routed stages of the flow now extract
with OpenROAD (``openroad``), the program of sign-off's extraction, from the
stage's DEF, with the kit's rules and the cut resistances of a line-by-line
parse of the technology LEF (``scripts/extract_spef.tcl``), and scale the
capacitance by 1.12 and 0.88 for the slow and fast corners as sign-off does.
On the release 1.7 three-way layout its SPEF matched sign-off's typical SPEF
byte for byte below the header. The double-width rule was dropped.

2 Correlation tables
====================

``make correlation`` (``scripts/correlation.sh``) times the routed database
with the flow's extraction and with a sign-off run's parasitics, in modes
``func`` and ``shift`` at the slow and fast corners, and
``scripts/correlation.py`` compares worst setup and hold slack, the clock
arrival at every macro clock pin, and the clock arrival at the capture pins
of sign-off's 20 worst hold paths. It stops on a missing file, a line it does
not understand, a file without its closing line or a pin one side lacks;
``make correlation-fails`` feeds it a cut, a garbled and a missing file and
passes only when all three fail. Both timings run in the layout tool's timer,
whose figures on sign-off's parasitics lay within 0.005 ns of sign-off's own
report (release 1.7: +0.112 against +0.114 ns setup at three ways, +0.172
against +0.167 ns at four, hold within 0.001 ns).

Before the fix, on the release 1.7 databases and release run parasitics
(``runs/correlation_1_7.txt``, ``runs/correlation_4way_1_7.txt``):

============  =======================  =======================  ==========  ==========
Level, mode   Setup flow / sign-off    Hold flow / sign-off     Macro clk   Hold capt
and corner    (ns)                     (ns)                     max diff    max diff
============  =======================  =======================  ==========  ==========
3-way func    0.027 / 0.112 (slow)     0.141 / 0.056 (fast)     0.101       0.182
3-way shift   1.347 / 1.341 (slow)     0.141 / 0.056 (fast)     0.101       0.182
4-way func    0.137 / 0.172 (slow)     0.153 / 0.068 (fast)     0.176       0.202
4-way shift   0.175 / 0.166 (slow)     0.153 / 0.068 (fast)     0.176       0.202
============  =======================  =======================  ==========  ==========

The flow read hold 0.085 ns better than sign-off at the fast corner, and
clock arrivals up to 0.2 ns early: 122 and 175 figures lay outside the goals
(0.030 ns on slack, 0.050 ns on arrival). After the fix the tables of the
release run are ``runs/correlation.txt`` and ``runs/correlation_4way.txt``
(section 4).

3 Clock tree and macro leads
============================

With the flow's timing correct, the first layout of the three-way block came
out at -0.133 ns of setup, where release 1.7's flow had read +0.027 ns and
sign-off +0.114 ns. The routed tree parted from the placement estimate it was
balanced on by 0.16 ns on average and 0.065 ns of spread, up to +0.52 ns on
the F1 to F4 record registers. Two causes were found in the paths:

- **Macro rows.** The macros block Metal4, and no signal or clock may run
  above Metal5, so a leaf with sinks on both sides of a macro row runs round
  it: ``clknet_leaf_20_clk`` of a trial came out at 1,742 um of wire between
  pins 197 um apart, 0.4 ns late. Sinks across a row from their leaf's
  driver now move to a net of the same tree and phase on their side, and a
  clock gate whose registers lie on both sides of a row gets a copy in each
  band (``flow/gate_clones.tcl``).
- **Gated trees over the block.** Release 1.7's gated trees spanned their
  registers, up to 1,580 um. Copying each gate per 500 um of spread took the
  clock nets over 700 um from 23 to 5, but cost 2.3 mW of clock power,
  because the free-running tree must reach every copy; 24 copies by band
  alone still cost 0.55 mW. The release keeps copies by band only, with at
  least 8 registers each, and names its nets over 700 um in the tree stage's
  log.

The tree stage's setup repair aims 0.20 ns over the estimate (0.05 before),
and the last stage repairs the reset bound to the ECO's margin of 0.15 ns
(0.05 before), because with the flow's timing correct the ECO could not
recover the routed tree's skew on the refit's F4 to F5 paths, and the
four-way block's rst_n paths ended at +0.05 ns. The macro clock lead,
planned at 0.25 ns on the estimate, came out between -0.01 and 1.17 ns on the
routed extraction of the trials, mostly too large, because the capture
flops' gated trees route slower than estimated. The ECO therefore takes each
lead again on the routed extraction: a macro over 0.40 ns gets delay cells in
front of its buffer down to about 0.35 ns, and one under 0.15 ns moves its
buffer's input to a net within 200 um. Moving inputs to far nets was tried
first, and its new wires were priced up to 0.2 ns wrong where they ran round
a macro. The delay cells are paid again in hold padding at the macro inputs:
on the four-way block, whose leads came out at 0.58 to 1.17 ns, they cost
about 300 hold cells.

4 Runs
======

The trials were run on copies of the working tree, each with the release's
thread count (8), and are listed in ``runs/runs.csv``. Setup and hold are the
flow's figures on sign-off's extraction at the last stage, in the flow's
merged mode; power is from ``signoff run --only power`` on the workload.
Hold cells are counted by instance name and cell (every ``hold*`` instance
and every ``sg13g2_dlygate*``), which also takes in the macro clocks' delay
cells; the area report of the release databases, which puts those with the
tree, counts 1,029 and 1,746. The main trials are given in the following
table.

====================================================  ========  =======  ======  =======  ======
Trial (three-way unless marked)                        Setup     Hold     Hold    Power    Gate
                                                       (ns)      fast     cells   (mW)     copies
====================================================  ========  =======  ======  =======  ======
Release 1.7, sign-off                                  +0.114    +0.056   3,254   34.14    0
Extraction fixed, copies per 500 um                    -0.133    +0.091   1,025   ..       160
and TopMetal1 as a clock layer                         -0.019    +0.099   905     ..       160
and sinks off rows, ECO area price, leads again,       +0.104    +0.099   970     36.66    160
tree aim 0.20 ns
Four-way, as above                                     +0.167    +0.092   1,350   44.09    ..
TopMetal1 dropped, copies per 500 um and by band       +0.078    +0.098   802     ..       170
Copies for every band                                  +0.159    +0.099   1,029   34.67    24
Four-way, copies for every band                        +0.156    +0.098   1,266   42.00    38
No copies                                              +0.064    +0.082   1,258   33.97    0
Copies by band of 8 or more, none beside the stack     +0.101    +0.084   1,112   34.27    13
Four-way, as above, leads moved to nearer nets         +0.211    +0.008   1,507   ..       9
Delay cells to a lead of 0.35 ns, no double spacing    +0.091    +0.095   1,085   34.28    13
Four-way, as above                                     +0.056    +0.050   1,814   ..       9
Reset bound repaired to 0.15 ns (release)              +0.161    +0.095   1,085   34.28    13
Four-way, as above (release)                           +0.149    +0.050   1,814   41.99    9
====================================================  ========  =======  ======  =======  ======

TopMetal1 served the crossing of the macro rows, but sign-off's routing check
failed it ("91 nets above Metal5"), because signals and clocks must stay on
Metal1 to Metal5. A trial with copies per 1,000 um lost its read path of way
2's 256x64 macro (-0.151 ns) when the last stage fed that macro's buffer from
a net 0.2 ns later than priced, whose new wire ran round a macro. Between
trials that differ in one setting, the routed setup slack of the three-way
block moved by up to 0.04 ns (for example +0.118 and +0.074 ns with and
without the tree's double spacing), so single differences below that are not
read as effects.

5 Result and what is open
=========================

With the release's scripts the flow reads sign-off's parasitics, and the
flow's worst slacks equal sign-off's within the timer's residual; the tables
of the release run are ``runs/correlation.txt`` and
``runs/correlation_4way.txt``. The last hold aim came down from 0.17 to
0.04 ns, and the routed hold cells of the area report from 3,254 to 1,029 at
three ways and from 3,756 to 1,746 at four (release run, "Balkhash-TMU release
1.8"). Every macro now leads its capture flops by 0.157 to
0.395 ns at the slow corner (``runs/macro_read_1_8.txt``, against 0.17 to
0.85 ns in ``runs/macro_read_1_7.txt``).

The following goals were missed and stay open:

- **Hold cells at four ways**, 1,746 against at most 1,670. The derivative's
  macros came out 0.58 to 1.17 ns ahead of their capture flops, and the delay
  cells that bring them into the window are paid again at the macro inputs'
  hold. Without them the block had 1,479 hold cells and leads out of the
  window. Moving the buffers' inputs to other nets instead left a macro
  address input at +0.008 ns.
- **Power**, 34.28 and 41.99 mW against at most 34.14 and 41.78 mW. The
  clock gate copies cost clock power, because the free-running tree must
  reach each copy. Without copies the three-way block drew 33.97 mW but met
  only +0.064 ns of setup.
- **Clock nets over 700 um**, 31 and 33 (23 and 32 at release 1.7). Copies per
  500 um took them to 5 at three ways for about 2.3 mW, so the gated trees
  keep their span within a band, as the specification's clock tree section
  says.
- **Mean insertion at four ways**, 1.845 ns at sign-off against the plan's
  1.65 ns. The tree builder built one more level than at release 1.7
  (depth 10 to 13, and 1.43 to 1.51 ns by its estimate, against 9 to 12 and
  1.26 to 1.32 ns); the cause was not isolated.
- The estimates that the tree is balanced on were not brought nearer the
  routed layout: global route estimates with the kit's rules spread 0.019 ns
  from the routed arrivals against 0.049 ns without, but placement estimates
  with them left the routed three-way block at -0.735 ns, and were dropped.
