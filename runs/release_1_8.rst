.. ===========================================================================
.. release_1_8.rst : release 1.8 record, flow timing correlated with sign-off
.. ===========================================================================

=============================
Balkhash-TMU release 1.8
=============================

1 Release
=========

Release 1.8 keeps the function, pins, outlines, clocks, latency, rate,
register map and ``IDENT`` of release 1.7, with no RTL, exception or limit
change. Its routed stages time on sign-off's own extraction, its last hold
aim is derived from the correlation of the flow's timing with sign-off's, and
its macro clock leads are taken again on the routed layout. The cause, the
fix and the trials are in "Balkhash-TMU flow and sign-off timing
correlation".

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit af6195c
beside the locked files built both levels to GDS and gave SIGNOFF PASS on
each: 30 checks passed with the lock compared and the record within 2% of
``runs/signoff.csv``, and every own check passed
in the same run. A second clean clone of af6195c, run at the same time,
repeated it with the same routed databases (sha256 acbd37703a0fbda6... and
74521d888b3f43b3...) and the same verdicts. CI (``.ci/run`` with an empty ``HOME`` on a clean clone of af6195c, on
eight cores, beside the end of the release runs) passed 23 of 25 checks in
1,585 s and failed the equivalence of the placed netlist on both levels
("no answer within the budget" of 1,200 s), section 5.

The figures of ``runs/signoff.csv`` were recorded first by whole
``--record`` runs (SIGNOFF PASS 29 on each level) on clones of f28bf24, whose
routed databases equal the release run's, and committed as af6195c. A first
pair of release runs, on f28bf24, had been stopped by hand before its sign-off
for that reason: the routed cell area had fallen by more than 2% with the
hold cells, so the record check would have failed.

The main figures of both levels are given in the following table, with
release 1.7's release run (commit ae545a1) in brackets.

=====================  ==================================  ==================================
Figure                 ``balkhash_tmu``                    ``balkhash_tmu_4way``
=====================  ==================================  ==================================
Routed database        sha256 acbd37703a0fbda6...          sha256 74521d888b3f43b3...
Period, setup slack    6.667 ns, +0.163 ns (+0.114)        6.667 ns, +0.150 ns (+0.167)
Hold slack             +0.095 ns (+0.056)                  +0.050 ns (+0.068)
Last hold aim          0.04 ns (0.17)                      0.04 ns (0.17)
Hold cells, routed     1,029, 11,982 um2 (3,254)                               1,746, 23,297 um2 (3,756)
Macro clock leads      0.167 to 0.395 ns (0.256 to 0.850)  0.157 to 0.312 ns (0.171 to 0.496)
Power, workload        34.28 mW (34.14)                    41.99 mW (41.78)
Clock network power    5.49 mW (5.19)                      7.15 mW (6.84)
Workload energy        1,718 nJ (1,711)                    2,105 nJ (2,094)
Latency, rate          14, 2.0                             14, 2.0
Drain                  533 on the workload, 529 to 790     533 on the workload, 529 to 1,046
Synthesized cells      39,701 (39,701)                     44,363 (44,363)
Registers              5,814 (5,814)                       6,416 (6,416)
Routed cell area       779,853 um2 (800,873)               879,187 um2 (894,924)
Mean insertion, slow   1.482 ns (1.454), plan 1.56         1.845 ns (1.468), plan 1.65
Clock nets over 700 um 31 (23)                             33 (32)
Gate copies            13 of 8 gates                       9 of 8 gates
Tightest stream ports  ``s_axis_tvalid`` +0.645 ns from    ``s_axis_tvalid`` +0.388 ns from
                       the registers (+0.570),             the registers (+0.459),
                       ``m_axis_tlast`` +0.990 ns from     ``m_axis_tdata[22]`` +0.823 ns
                       the pin (``m_axis_tvalid`` +1.121)  from the pin (``m_axis_tvalid``
                                                           +1.144)
Worst macro read path  +0.719 ns (+0.815)                  +0.693 ns (+0.738)
Insertion span, slow   0.866 to 1.779 ns (0.418 to 1.867)  1.047 to 2.629 ns (0.713 to 1.725)
Worst stage            F4, +0.161 ns                       C0, +0.150 ns
Scan chains            8, 426 to 778 flops                 8, 428 to 865 flops
Spare groups           56                                  68
Static IR drop         0.097% (0.100%)                     0.113% (0.121%)
Wire length            2,925,874 um (2,967,560)            3,389,542 um (3,386,710)
Coverage, mutants      100%, 99.1%; 27 of 30, 20 of 20     100%, 99.1%; 27 of 30, 20 of 20
=====================  ==================================  ==================================

The own checks of the release run passed on both levels: the floorplan check
(29 and 31 items, starting utilization 52.21% and 51.29%), both macro clock
pins on one net, the scan shift and its spoilt netlist, the X check, the
memory test on the routed netlist (6,661 cycles) and its power, the stage
slack tables, the hand-off views and their twelve spoilt copies, the port
budgets, ``make correlation`` and ``make correlation-fails``, and every RTL
check (the ready, select, recovery, reciprocal and launch-gate proofs with their
spoilt copies, and the memory test's own testbench). The area reports are in ``runs/area/`` (``make
area-report`` on the release databases), the spare maps in
``runs/spare_map.rst`` and ``runs/spare_map_4way.rst``, and the pictures in
``runs/routed.png`` and ``runs/routed_4way.png``. The hold cells of the
trials in the correlation record are counted by instance name and cell (also
the macro clocks' delay cells and the macro pads), the release's by the area
report, which puts the delay cells on clock nets with the tree.

2 Correlation
=============

The flow's and sign-off's timing of the release databases, from ``make
correlation`` in the release run (``runs/correlation.txt`` and
``runs/correlation_4way.txt``), are given in the following table, with the
same tables of release 1.7's databases in brackets.

=============  =========================  =========================  =========  =========
Level, corner  Setup flow / sign-off      Hold flow / sign-off       Macro clk  Hold capt
(mode func)    (ns)                       (ns)                       max diff   max diff
=============  =========================  =========================  =========  =========
3-way slow     0.161 / 0.161 (0.027 /     0.259 / 0.259 (0.403 /     0.000      0.000
               0.112)                     0.390)                     (0.090)    (0.090)
3-way fast     2.335 / 2.335 (2.318 /     0.095 / 0.095 (0.141 /     0.000      0.000
               2.278)                     0.056)                     (0.101)    (0.182)
4-way slow     0.150 / 0.150 (0.137 /     0.190 / 0.190 (0.363 /     0.000      0.000
               0.172)                     0.360)                     (0.133)    (0.044)
4-way fast     2.258 / 2.258 (2.291 /     0.050 / 0.050 (0.153 /     0.000      0.000
               2.263)                     0.068)                     (0.176)    (0.202)
=============  =========================  =========================  =========  =========

Mode ``shift`` gives the same agreement. No figure lies outside the goals,
against 122 and 175 at release 1.7. Both sides now read the same
extraction, so the residual left is that of the timer, which times both in
the layout tool: the figures of sign-off's own report agreed with it within
0.002 ns (setup +0.163 against +0.161 ns at three ways, +0.150 against
+0.150 ns at four, hold equal). Since the same parasitics are read on both
sides, this table shows that the flow's routed timing is sign-off's; it does
not test the extraction itself, which the correlation record's section 1
compares with the routed geometry and the kit's figures.

3 Goals of the release
======================

The goals of this release against its result are given in the following
table.

========================================  ==============================  ==============================
Goal                                      ``balkhash_tmu``                ``balkhash_tmu_4way``
========================================  ==============================  ==============================
Worst slacks within 0.030 ns of sign-off  met, 0.000 ns                             met, 0.000 ns
Macro clock arrivals within 0.050 ns      met, 0.000 ns                             met, 0.000 ns
Hold cells at most 1,450 and 1,670        met, 1,029                      missed, 1,746
Hold at least +0.017 ns                   met, +0.095 ns                  met, +0.050 ns
Macro leads 0.15 to 0.40 ns               met                             met
Setup at least +0.100 ns                  met, +0.163 ns                  met, +0.150 ns
Power at most 34.14 and 41.78 mW          missed, 34.28 mW                missed, 41.99 mW
Starting utilization at most 53.00%       met, 52.21%                             met, 51.29%
Mean insertion within the plan            met, 1.482 ns                   missed, 1.845 ns
Static IR drop                            met, 0.097%                     met, 0.113%
Port budgets, registers and pin           met, tightest +0.645 ns                             met, tightest +0.388 ns
Latency 14, rate 2.0                      met                             met
Spare groups 56 and 68                    met, 56                             met, 68
Memory test at most 8,192 cycles          met, 6,661                             met, 6,661
========================================  ==============================  ==============================

The causes of the misses and the attempts behind them are in the
correlation record, section 5.

4 Not run
=========

- The kit's whole DRC deck with the extra rules was run on both release 1.7
  GDS files alone on its cores ("DRC with the kit's extra rules", section 9,
  4,206 and 5,456 s, clean), and not on release 1.8's. The sign-off run's own
  deck passed on both.
- Density rules, the inside of the SRAM macros, glitch power, read-back of
  the hand-off views by a chip flow, the ready and launch-gate proofs in mode
  ``shift``.

5 CI
===

CI on the release commit failed ``equiv`` on both levels, the equivalence of
the placed netlist against the RTL, which took 16 and 15 s at release 1.7:

.. code-block:: text

   equivalence: FAIL, no answer within the budget

The equivalence tool's diagnosis named the copies of ``u_refit.u_f1_gate``
and twelve more as registers without a partner, and left 96 compare points
undecided. The layout's clock gate copies have no partner in the RTL, so the registers
behind them were not paired, and the logic before them was left to the
search. Sign-off's own equivalence check of the routed netlist passed on
both levels in the release run (6 of 6 items), so the copies are proved there.
After the release the check was run again on the same placed netlists with the
equivalence tool's option that lets paired registers take copies of clock
gates. It still found the copies without a partner and left 42 compare
points undecided at three ways (96 before), so the option was not committed.
Commit 205694e then takes each copy back into its original in the
equivalence copy of the netlist (``flow/write_netlist.tcl``), after tracing
its enable, test enable and clock to the same nets as the original's through
buffers, delay cells and inverters of the same parity (13 and 9 copies). On
the placed netlists of the release flow both levels were then proved equal
to the RTL. The change touches only the equivalence copy, so the release's
databases and views are unchanged. CI on a clean clone of 205694e passed 25 of 25 checks in 280 s, the equivalence in 11 and 10 s. The trace of the copies' inputs
was not fed a spoilt netlist to see it fail.
