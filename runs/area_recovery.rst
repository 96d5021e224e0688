.. ===========================================================================
.. area_recovery.rst : area recovery of release 1.6
.. ===========================================================================

=================================
Area recovery of release 1.6
=================================

1 Method
========

``make area-report`` (``scripts/area_report.py``) splits a level's
synthesized netlist, placed layout and routed layout by unit and by cell
class and lists every register with its width and stage. Its output for
release 1.5, read from the build of the release run on commit bc4d446, is
kept in ``runs/area/balkhash_tmu_release_1_5.txt`` and
``runs/area/balkhash_tmu_4way_release_1_5.txt``. Flops were 321,443 um2 of
the 644,905 um2 of standard cells in the three-way netlist, and 417,020 um2
once swapped for scan. The lanes held 1,452 flops and the refit 1,358, most
of them copies of the new segment and of the stored fields carried from C0
to F5. The changes are those of specification sections 4.6 and 5.2, reviewed in rows
R74 to R83 of the design review. ``make area-report-fails`` shows the report
stopping on an unmapped register, an unknown master, truncated DEF sections,
a dropped component, an unparsed line and a missing input.

2 Trial layouts
===============

The changed RTL of commit e1b1673 was laid out on both levels from the
working tree (the flow's stages through ``13a_func_hold``), and sign-off ran
its slack and power checks on each routed database (``signoff run
--only slack,power``, build folders ``try3`` and ``try4``). These are trial
figures, not a release run: the other checks, the GDS and the release run
were not run on this layout. The area reports of these layouts are kept in
``runs/area/*_release_1_6_trial.txt``. The figures are given in the
following table, with release 1.5's release run beside them.

===============================  ==============  ==============  ==============  ==============
Figure                           3 ways, 1.5     3 ways, trial   4 ways, 1.5     4 ways, trial
===============================  ==============  ==============  ==============  ==============
Flops, synthesized               6,556           5,814           7,376           6,416
Cells, synthesized               40,318          39,761          45,232          44,419
Area, synthesized (um2)          1,072,759       1,037,124       1,296,466       1,250,146
Starting utilization             54.27%          52.14%          53.58%          51.30%
Scan flops, routed (um2)         417,125         369,749         469,186         408,164
Clock tree cells, routed (um2)   25,498          22,776          28,887          26,253
Hold cells, routed (um2)         15,078          15,885          17,716          18,159
Repair buffers, routed (um2)     36,840          32,843          41,180          40,409
Tie cells, routed (um2)          7,149           6,481           8,629           7,758
Setup, slow, sign-off (ns)       +0.099          +0.027          +0.103          +0.159
Hold, sign-off (ns)              +0.055          +0.056          +0.047          +0.040
Power, workload, typical (mW)    36.50           34.83           43.53           42.04
===============================  ==============  ==============  ==============  ==============

Both levels start below 53.00% and draw less than their targets of 35.6 mW
and 43.53 mW. Release 1.0's power by group had put about 1.3 mW on the
registers that were removed, against about 0.03 mW more for the weight and
product registers that now load at every record. The three-way block drew
1.67 mW less and the derivative 1.49 mW less.

The setup slack of each stage was read with ``scripts/stage_slack.tcl`` on
sign-off's slow extraction of the trial layouts, and release 1.5's figures
come from ``runs/stage_slack.rst`` and ``runs/stage_slack_4way.rst``. They
are given in the following table.

=====  ==========  ==========  ==========  ==========
Stage  3 ways 1.5  3 ways      4 ways 1.5  4 ways
=====  ==========  ==========  ==========  ==========
CAP    0.096       0.025       0.102       0.154
C0     0.272       0.381       0.284       0.323
C1     0.255       0.482       0.289       0.401
C2     0.130       0.347       0.547       0.494
F3     0.174       0.172       0.259       0.353
F4     0.119       0.220       0.229       0.260
=====  ==========  ==========  ==========  ==========

At three ways the worst path is now the macro read path into the capture
registers (CAP), +0.025 ns from ``A_DOUT[63]`` of way 1's 256x64 macro,
0.071 ns less than in release 1.5. The RTL of that path did not change, so
the loss comes from the new placement. It was not worked on in this
release (release record, section 3).

3 Outcome
=========

The release run of release 1.6 on commit fadb18d rebuilt both trial
databases byte for byte and signed them off ("Balkhash-TMU release 1.6").
``make recovery-proof`` passed on both numbers of ways and its spoilt copies
were rejected. The lane-1 mutant that survived sign-off's draw on commit
e1b1673 is caught by the pairs at the cut edges that the arithmetic case
gained, and the reciprocal's survivor cannot change an output (release
record, section 4). The CAP margin at three ways and bit 16 of ``f0_dk``,
``f0_ds`` and ``f0_dz`` stay open.
