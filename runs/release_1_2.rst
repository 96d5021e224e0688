.. ===========================================================================
.. release_1_2.rst : spare cells and the metal-only change of release 1.2
.. ===========================================================================

==========================
Balkhash-TMU release 1.2
==========================

1 Base with spare cells
=======================

The base is release 1.1's RTL, synthesis and flow with the spare stage of the
Balkhash-TMU block specification, section 11: groups placed and fixed after the
power grid, and their flops joined to the clock tree's leaves after the tree.
It signs off with ``signoff/balkhash_tmu.toml``. Five bases were built and
signed off before the one that was released, and each fixed what the one before
it failed. The figures of the following table come from local sign-off runs
in ``build/signoff/base`` and ``build/signoff/full``.

.. code-block:: text

   base  spares                          power_mw  setup_ns  hold_ns  failed
   A     50 groups, scan flops as tree   34.357    +0.391    -0.122   slack (A_ADDR[2] hold), goals
         sinks
   B     plain flops on free-running     33.716    +0.482    -0.031   slack, clocks (spare clock
         leaves after the tree                                        slew 194 ps)
   C     B, gated leaf where no free     33.523    +0.571    +0.117   record only
         leaf lies within 100 um, and
         the functional hold stage
   D     56 groups round the macros,     33.644    +0.257    +0.122   clocks (420 ps), electrical
         delay cell and diode, clock                                  (macro clock slew 0.94 ns)
         of the nearest register
   E     D, one spare a leaf, none on    see section 3
         macro leaves, 12 far flops
         removed, macro hold margin
         0.05 ns

Base A clocked its 50 spare flops as sinks of the tree. 37 of them were the
only sink of their leaf, and the spares with their leaf buffers and a tree of
other cells drew 1.18 mW more than release 1.1 (power groups of the base:
clock buffers 6.375 mW against 5.52, register clock pins 6.435 mW against
6.15). A metal change can remove none of that, and the change may draw at most
33.6 mW, so the spare flops now join existing leaves once the tree is built.
Joined only to free-running leaves (base B), some hung up to 538 um from their
leaf, because only 320 registers run on free clocks, and their clock slew
broke the 150 ps limit. Base C took the nearest gated leaf where no free one
lay within 100 um, and base D, with more groups, showed that several far
spares on one leaf, or one on a macro's leaf, still break the limit: base E
takes one spare a leaf, no macro leaf, and removes a spare flop with no leaf
within 120 um, since no register lies near it.

Base A also missed hold by 0.122 ns at the fast corner on
``way[1].u_way.u_sram_32.u_macro/A_ADDR[2]``:

.. code-block:: text

   way[1].u_way.macro_address[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)     0.7121
   way[1].u_way.macro_address[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)       0.8478
   load_slew45338/X (sg13g2_buf_2)                                  0.9731
   load_slew45339/X (sg13g2_buf_1)                                  1.1007
   load_slew50474/X (sg13g2_buf_8)                                  1.1598
   way[1].u_way.u_sram_32.u_macro/A_ADDR[2]                         1.1703
   data required time                                               1.2919
   slack (VIOLATED)                                                -0.1216

The shift stage had resized ``load_slew45338`` from ``buf_1`` to ``buf_2`` for
slew in mode ``shift`` and so sped up the functional path, which that stage
does not time; the flow's own fast corner read -0.013 ns there, 0.109 ns above
sign-off's minimum-RC reading. The flow now ends with a functional hold stage
(``flow/func_hold.tcl``) that repairs with the flow's 0.1 ns margin and
0.05 ns more at the macro inputs.

2 The change
============

The RTL, model and test changes are ``eco/overflow_flag.patch``, which
``make eco-copy`` applies to a copy of the committed files beside the project
(``eco/apply.sh``), where the test data is generated again from the patched
model. The patched bench replaces ``+test=overflow`` by
``+test=overflow_flag``, which runs the whole overflow sequence and then the
cases of bit 65 (an overflow, several, none after one, full buckets drained
without overflow, a protocol error after an overflow, an empty event after
one, compute resets of 4 and 8 cycles between an overflow record and the
end-of-event record and in the drain, fabric resets after an overflow) and
reads ``IDENT`` in the first ``hclk`` cycle after a fabric reset and at the
end. With the model's part of the patch alone, on release 1.1's RTL, the run
fails with 10 errors, the bit-65 records and the ``IDENT`` reads among them.

``flow/spare_eco.tcl`` runs on the base's routed database. It checks the five
cells of the base's synthesis that the change names and the bit-64 select, and
stops otherwise: it stopped once, in its first form, which asked for the exact
master of a cell that repair had resized. It took the spares in the following
table, in this order, each the nearest free one of its kind to the pins it
joins (stage log of the local run on e4d387f; the release run's equal).

.. code-block:: text

   flag       dff    spare_42_dff             163.9 um from its pins
   flag_hold  nor2   spare_48_nor2_0          159.0 um from its pins
   flag_next  nor2   spare_48_nor2_1          112.6 um from its pins
   bit_65     mux2   spare_36_mux2_0          168.5 um from its pins
   ident_n    nand2  spare_32_nand2_1         146.8 um from its pins
   ident_rd   nor2   spare_32_nor2_1            4.0 um from its pins
   data_8     nor2   spare_39_nor2_0          139.3 um from its pins
   data_9_n   nor2   spare_39_nor2_1          143.6 um from its pins
   data_9     inv    spare_39_inv_1            27.8 um from its pins

It destroyed the wires of the 26 nets whose pins changed (nine new nets, the
tie nets of five groups, and the base nets that gained or lost a pin) and
routed them again incrementally in 2 s; the router then reported no
violation and ``check_antennas`` none. The rerouted nets lie on Metal1 to
Metal5 (180, 338, 167, 150 and 58 route segments, read from the change's
DEF). Sign-off's frozen check counted 28 nets rerouted, the router having
moved two neighbours, and no cell added, removed, moved or resized.

The first sign-off of the change failed twice. Its electrical check found the
multiplexer's select on a ``buf_1`` net that already had 8 loads (fanout 9 at
every corner); the stage now gives such a load to the buffer's input, which
carries the same signal. Its frozen check failed on Metal1 to Metal5, which
the configuration had named as the layers that may change: sign-off holds the
layers that ``[frozen] layers`` names, so the configuration now names the
layers above Metal5. Both configurations then passed in the local runs with
``--record``.

3 Release run
=============

Release 1.2 was signed off on commit e4d387f. A clean clone of that commit
beside the project's locked files, so that the lock check compared them, with
an empty ``build/`` folder linked under ``/var/cache``, ran the following on
8 cores (0 to 7):

.. code-block:: text

   git clone <repository> rel12 && cd rel12
   ln -s /var/cache/balkhash_rel12 build
   taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release

The target built the flow from synthesis to both merged GDS files, made the
patched copy beside the clone (``rel12.eco``, its ``build/`` a link to the
clone's) and synthesized it, ran the sign-off command with ``--release`` on
the base in the clone and on the change in the copy, then the project's own
checks on both and the hand-off from the change's database. It took 22
minutes and exited 0. Both routed databases came out byte for byte as in the
local runs on e4d387f's tree (sha256 178647e2... for the base, f9a6f351... for
the change). No open item stood: the locked ``tb/pending`` lets any item
stand, and none failed. The verdicts were as follows, with every check of
both runs passed or not applicable.

.. code-block:: text

   SIGNOFF PASS balkhash_tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS balkhash_tmu-eco: 31 passed; not applicable: rebuilt, levels, faults

   balkhash_tmu-eco:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 17 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  slack        42 of 42 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  frozen       11 of 11 items passed, 209 s
   PASS  power        4 of 4 items passed, 249 s
   PASS  rtl          7 of 7 items passed, 396 s
   PASS  lvs          11 of 11 items passed, 554 s
   PASS  drc          3 of 3 items passed, 600 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   note: not a full proof: 508 of 20241 compare points rest on 20000 random cycles

The change's goals held: no cell added, removed, moved or resized, setup
+0.372 ns (at least +0.100), hold +0.077 ns (at least +0.017), 33.45 mW (at
most 33.6), latency exactly 14 cycles, rate 2.0 and the locked outline. Its
frozen check compared the change with the base's routed DEF and held the
ports, the placement, the base layers, the pins and their order, the outline,
the clock tree and the layers above Metal5, and counted 28 nets rerouted.
Its equiv check compared the final netlist with the patched RTL's new
synthesis (38,914 cells), and its rtl check with the patched RTL.

After the release run only records, comments, the tools' notes and the
whole-deck configuration script changed. A clean clone of commit 5a4753a ran
``taskset -c 0-7 make signoff SIGNOFF_FLAGS=--release`` again in the same way
(22 minutes, exit 0): both routed databases came out the same (178647e2...
and f9a6f351...), both verdicts and figures lines equalled the release run's,
and every own check passed as in section 4. After that only records and one
comment label of the change stage changed.

4 Own checks
============

The project's own checks ran after the command in the same target, and all
passed. The scan and reset checks ran twice, on the base in the clone and on
the change in the patched copy, with the same results:

.. code-block:: text

   floorplan: 29 passed, 0 failed
   scan-sim: PASS, 8 chains, lengths 836 837 836 837 836 837 837 399
   scan-sim-fails: PASS, swapped netlist rejected by the trace (4 errors) and the shift (chains 6 7)
   xcheck: PASS, rtl: 1454 clk and 684 hclk cycles, 6 records; netlist: 1454 clk and 684 hclk cycles, 6 records
   xcheck-fails: PASS, RTL without the reset of u_ingest.held rejected: s_axis_tready to 3924, m_axis_tvalid to 666
   stage slack: wrote runs/stage_slack.rst, worst 0.371 ns over 7718 endpoints
   handoff: 12 views of the routed database f9a6f3513dd0, 369 ports equal to the LEF pins, 369 with antenna figures, ...
   port budget: clock tree insertion 0.633 to 1.836 ns
   port                       arc  from pin   slack  from regs   slack
   m_axis_tdata[0]          2.855     5.755   1.177      5.122   1.810
   s_axis_tdata[0]         -0.406     2.494   4.438      4.330   2.602
   s_axis_tvalid            1.469     4.369   2.563      6.205   0.727
   s_axis_tready            4.246     7.146  -0.214      6.512   0.420
   note: 1 stream ports exceed the budget counted from the clock pin, worst s_axis_tready by 0.214 ns
   port budget: PASS, 130 stream inputs and 131 stream outputs fit from the registers' clock, ...
   stage-slack-fails: 3 passed
   handoff-fails: 11 rejected as expected, 0 not

The floorplan check read the starting utilization on the spare stage's DEF
(52.92%, at most 53.00% + 0.50), and ``make check-floorplan-fails`` in CI sees
it fail on a netlist with widened flops (55.42%). The hand-off check now
passes spare flops off the chains, and rejects another plain flop (the
``plain_flop`` case). The stage slack table (``runs/stage_slack.rst``) is the
release run's, timed on the change's database and sign-off's maximum-RC
extraction. The low end of the clock insertion is that of the spare flops on
free-running leaves, which sit ahead of the clock gates: in sign-off's slow
timing the spares start at 0.617 ns and the logic's registers at 1.477 ns.
The change's flop is such a spare (0.833 ns), and its path into
``m_axis_tdata[65]``, a gated register, is where the change's hold of
+0.077 ns is read against the base's +0.115 ns.

5 Figures against release 1.1 and release 1.1 rebuilt
=====================================================

The figures of the release run are set against release 1.1's release run in
the following table. Release 1.2's are the change's sign-off unless the base
is named.

.. code-block:: text

   figure                                  release 1.1   release 1.2
   power_mw                                      33.18         33.45 (base 33.45)
   macro / sequential / clock / comb (mW)  13.06 10.62   13.06 10.84
                                            5.78  3.71    5.83  3.72
   worst setup (ns)                             +0.231        +0.372 (base +0.372)
   worst hold (ns)                              +0.053        +0.077 (base +0.115)
   IR drop VDD / VSS                     0.080% 0.080%  0.079% 0.076%
   utilization at the floorplan                 52.45%        52.92%
   synthesized cells                            38,981        38,914 (base 38,981)
   placed cells                                 46,927        48,469
   cell area (um2)                             791,886       808,546
   wire length (um)                          2,594,989     2,675,326
   clock power groups: buffers, register pins    5.52 6.15     5.57 6.32
   spare cells (mW, power groups)                    ..        0.18
   hold cells                                    2,100         3,087
   s_axis_tready from the clock pin (ns)        +0.100        -0.214
   worst stage in the slack table          CAP +0.217    OUT +0.371
   latency / rate / drain                  14 2.0 532    14 2.0 532

The power rose by 0.27 mW: 0.18 mW in the spare flops' clock pins, and the
rest in a tree and a placement built round the spare cells, with 987 more
hold cells (the functional hold stage). Setup gained from a new placement,
which the run does not separate from the spares.

To show that release 1.1 still rebuilds, a clean clone of commit 01c4b01,
release 1.1's last commit, beside the current locked files and with an empty
``build/`` folder, ran ``taskset -c 8-14 make signoff SIGNOFF_FLAGS=--release``
beside the release run. The flow rebuilt release 1.1's routed database
(sha256 d29385e4...), the command ended in ``SIGNOFF PASS balkhash_tmu: 30
passed; not applicable: frozen, rebuilt, levels, faults`` with ``PASS  record
21 of 21``, its figures line equalled release 1.1's (power 33.182 mW, setup
+0.23093 ns, hold +0.05283 ns), and every own check passed (``make`` exit 0,
12 minutes).

6 CI
====

``.ci/run`` ran on a clean clone of e4d387f with an empty ``HOME`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, on
cores 8 to 13. It ended with ``8 passed, 0 failed`` and exit 0, in 2 minutes
50 seconds. The new CI step ran the change's configuration with ``--only
lock,design,bench`` in the patched copy: ``PASS lock 2 of 2``, ``PASS design
14 of 14``, ``PASS bench 16 of 16``. It ran again in the same way on a clean
clone of d98cd30, after the records: ``8 passed, 0 failed``, exit 0, in 2
minutes 48 seconds.

7 Left unchecked or open
========================

* The change's flop and the spare flops are off the scan chains.
* One spare flop sits on ``hclk``; 12 were removed where no register lies
  within 120 um. A spare flop on a gated leaf runs only while its gate is
  open, and one on a free-running leaf is clocked about 0.8 ns ahead of the
  gated registers at the slow corner.
* ``s_axis_tready`` misses its budget counted from the clock pin by 0.214 ns;
  it fits counted from the registers' clock, as sign-off counts it.
* The kit's extra DRC rules ran on the change's GDS in a run of their own
  (862 rules, no marker, 3,454 s; "DRC with the kit's extra rules", section
  5), not on the base's. The density rules were not run. The SRAM macros are
  black boxes in DRC and LVS.
* 508 of 20,241 compare points of the rtl check rest on 20,000 random cycles.
* One mutant survives, as in release 1.1.
* Power rests on one workload and leaves out glitch power.
* The hand-off views were not read back by a chip flow.
