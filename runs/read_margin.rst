.. ===========================================================================
.. read_margin.rst : macro read margin of release 1.7
.. ===========================================================================

===========================================
Balkhash-TMU macro read margin, release 1.7
===========================================

1 Path
======

Release 1.6 signed off the three-way block at +0.027 ns, on the read of way 1's
256x64 macro into its capture flop (release run, commit fadb18d, mode
``func``, slow corner). The lines of sign-off's path report that matter are
these:

.. code-block:: text

     2  146.1756    0.0696    0.1234    1.5721 ^ clkbuf_9_6__f_clk/X (sg13g2_buf_16)
     2    9.1794    0.0731    0.2163    1.7885 ^ clkbuf_leaf_64_clk/X (sg13g2_buf_1)
                    0.0975    0.0002    1.7887 ^ way[1].u_way.u_sram_64.u_macro/A_CLK
     1   38.5568    0.1553    5.5366    7.3252 ^ way[1].u_way.u_sram_64.u_macro/A_DOUT[63]
     1  187.0085    0.0837    0.1774    7.5026 ^ rebuffer47480/X (sg13g2_buf_16)
                    0.1596    0.0707    7.5733 ^ way[1].u_way.read_data_64[63]$_DFF_P_/D
     ...
     6   34.8806    0.0707    0.0791    8.1336 ^ clkbuf_leaf_4__00334_/Y (sg13g2_inv_4)
                    0.0708    0.0015    8.1351 ^ way[1].u_way.read_data_64[63]$_DFF_P_/CLK
                             -0.3563    7.6001   library setup time
                                        0.0267   slack (MET)

The macro's clock pin was reached at 1.789 ns through a chain of single
buffers ending in a ``sg13g2_buf_1`` leaf, and the capture flop at 1.468 ns.
The read data crossed 187 fF of wire behind a ``sg13g2_buf_16``, which also
put 39 fF on the macro pin and lengthened its clock to output.

2 Cause
=======

``scripts/macro_read.tcl`` times every macro's read data pins on a routed
database with sign-off's slow extraction. On release 1.6's release database
it gave the following table (clock arrivals in ns, distances from the
``A_DOUT`` pin to its capture flop in um).

======================  ======  =============  ======  ========  =========
Macro                   Clock   Capture flops  Worst   Farthest  Mean
                                min to max     slack   flop      distance
======================  ======  =============  ======  ========  =========
way 0, 256x32           1.705   1.759 - 1.816  0.132   422       110
way 0, 256x64           1.739   1.765 - 2.096  0.115   421       85
way 1, 256x32           1.731   1.595 - 1.724  0.085   236       141
way 1, 256x64           1.789   1.591 - 1.631  0.025   228       68
way 2, 256x32           1.509   1.533 - 1.546  0.585   61        40
way 2, 256x64           1.783   1.524 - 1.561  0.270   126       35
======================  ======  =============  ======  ========  =========

Two causes add up, and both lie in the layout scripts:

- The tree builder took the macro clock pins as sinks and balanced them to
  the late side of the tree. Four of the six macros were clocked 0.14 to
  0.26 ns after their earliest capture flop, against the specification's rule
  that this clock is balanced with the capture flops. The flow joined
  ``A_BIST_CLK`` to the ``A_CLK`` leaf after the build, which doubled the
  load of a leaf sized for one pin.
- The capture flops were left to the placer, which drew many of them toward
  the lanes and the memory test's compare. Way 0's and way 1's flops lay up
  to 0.42 mm from their pins, some in the channel of the way above.

Release 1.5 had the first cause alone, and signed off at +0.099 ns on the
same kind of path. The new placement of release 1.6 added the second.

3 Fix
=====

Both causes are fixed in the layout scripts, with no exception and no RTL
change to the path:

- **Capture flops at their pins** (``flow/global_place.tcl``). Before global
  placement, each flop that a macro's ``A_DOUT`` pin drives is fixed in the
  free site of the macro's channel nearest that pin. A pin that does not drive
  exactly one flop stops the flow.
- **Macro clock arrival planned** (``flow/clock_tree.tcl``). Both clock pins
  of every macro are taken off the tree while it is built. Each macro is then
  hung on a ``sg13g2_buf_8`` of its own at its clock pin (``sg13g2_inv_8`` on
  a net of the inverted phase), fed from the ``clk`` tree net, one macro to a
  net, that the timer puts closest to 0.25 ns ahead of the macro's earliest
  capture flop (``macro_clock_lead_ns``). Candidates within 800 um are tried in
  order of a first guess and timed, and a macro with no candidate from 0.6 ns
  early to 0.05 ns late stops the flow.

The first runs showed two more faults behind the read path, which the
following fixes answer:

- **Long clock nets** (``flow/clock_tree.tcl``). With the macro path cleared,
  the three-way block's worst path became F3 to F4 of the refit at +0.072 ns.
  Its launch flop was clocked at 1.951 ns, through a net of a gated tree with
  0.455 pF of wire and six loads over 1.05 x 0.44 mm, whose far loads saw
  0.57 to 0.70 ns of slew at sign-off. Every clock net whose pins span more
  than 700 um now gets a rule of double width and spacing on Metal4 and
  Metal5 (23 nets at three ways, 32 at four).
- **Hold behind long clock nets** (``flow/func_hold.tcl``). Two scan hops met
  hold by +0.10 ns in the flow and missed it by 0.035 and 0.007 ns at
  sign-off's fast corner. On the four-way one the flow's clock arrivals were
  0.550 ns at the launch flop and 0.667 ns at the capture flop, and sign-off's
  0.634 and 0.887 ns. The last functional hold repair now aims at 0.17 ns
  (``func_hold_margin_ns``). It inserted 1,892 hold buffers at three ways
  (18,800 um2) and 2,258 at four (22,700 um2).

4 Runs
======

Each step was judged by ``signoff run --only timing`` on the routed database,
with its own output folder, on the working tree named. The figures are
sign-off's setup and hold slack in ns.

=========  ============================================  ================  ================  ====================================================
Run        Scripts                                       Three-way         Four-way          Worst path
                                                         setup / hold      setup / hold
=========  ============================================  ================  ================  ====================================================
t3a, t4a   Macro clocks planned 0.15 ns ahead, bit 16    +0.072 / +0.026   +0.105 / +0.041   3-way: refit F3 to F4, launch behind a long gated
           removed                                                                           net; 4-way: way 2 read, lead kept 0.05 ns
t3b        t3a and long clock nets at double width       +0.253 / +0.050   not run           refit F3 to F4
t3c, t4c   t3b with the lead at 0.25 ns                  +0.286 / -0.035   -0.006 / -0.017   3-way hold: scan hop behind a long gated net; 4-way:
                                                                                             way 1 read, capture flop about 1 mm from its pin
                                                                                             behind a sg13g2_buf_2 and 221 fF
t3d, t4d   t3c and capture flops fixed at their pins     +0.124 / +0.033   +0.173 / -0.007   4-way hold: scan hop behind a long clock net
t3e, t4e   t3d and the last hold repair at 0.17 ns       +0.114 / +0.056   +0.167 / +0.068   3-way: refit F4 to F5; 4-way: memory test input into
                                                                                             way 3's 256x32 macro
=========  ============================================  ================  ================  ====================================================

The databases of t3e and t4e are those that the release flow builds from the
release commit (the three-way database was rebuilt from the committed scripts
and came out byte-identical).

5 Result
========

On the final databases (t3e and t4e), ``scripts/macro_read.tcl`` gives the
following read paths at the slow corner (clock arrivals in ns, distances in
um).

======================  ======  =============  ======  ========
Macro                   Clock   Capture flops  Worst   Farthest
                                min to max     slack   flop
======================  ======  =============  ======  ========
Three ways
way 0, 256x32           1.195   1.867 - 1.887  1.212   53
way 0, 256x64           1.109   1.854 - 1.902  1.259   56
way 1, 256x32           1.019   1.868 - 1.880  1.385   54
way 1, 256x64           1.296   1.852 - 1.884  1.126   54
way 2, 256x32           1.144   1.488 - 1.543  0.960   52
way 2, 256x64           1.230   1.486 - 1.568  0.815   52
Four ways
way 0, 256x32           1.089   1.585 - 1.611  1.118   52
way 0, 256x64           1.129   1.585 - 1.617  1.007   60
way 1, 256x32           1.351   1.539 - 1.567  0.768   55
way 1, 256x64           1.345   1.516 - 1.561  0.738   57
way 2, 256x32           1.133   1.536 - 1.549  0.985   51
way 2, 256x64           1.246   1.528 - 1.549  0.816   58
way 3, 256x32           1.166   1.588 - 1.610  0.999   53
way 3, 256x64           1.282   1.586 - 1.614  0.841   56
======================  ======  =============  ======  ========

Every read path now has at least +0.73 ns. Sign-off's lead came out larger
than planned at three ways (0.35 to 0.85 ns), because the capture flops of
ways 0 and 1 are clocked about 0.35 ns later than the flow estimated. The
paths into the macros paid for it: the worst, from the memory test engine
into way 3's 256x32 macro of the derivative, has +0.173 ns. Both levels meet
the target of +0.100 ns; the figures of the release run are in the release
1.7 record.

6 Not done
==========

- The flow's and sign-off's extractions were not reconciled. On the
  violating hold paths the flow read clock nets with about a third of the
  resistance that sign-off's parasitics sum to, and the 0.17 ns hold aim
  covers the difference by margin, not at its cause.
- The lead is planned on the flow's estimate after the tree is built, and
  sign-off's differs by up to 0.6 ns on ways 0 and 1 at three ways. The plan
  keeps the macros ahead of their capture flops, which is its purpose, but
  does not set the lead to within 0.05 ns at sign-off.
- The four-way block was not run with the setting of t3b.
