.. ===========================================================================
.. section_citations.rst : section citations after the release 1.7 renumbering
.. ===========================================================================

========================================
Section citations after release 1.7
========================================

1 Check
=======

Release 1.7 folds the specification's sections on the 150 MHz grade and on
the area recovery into the sections on the parts they changed, and adds a
revision table, so sections 13 and 14 of the specification became 12 and 13.
The integration notes lose their section 13, on release 1.6, and keep the
numbers of sections 1 to 12. The section map is given in the following table.

================================  ============================================
Old section                       New section
================================  ============================================
8 Figures                         8.1 Testbench figures, 8.2 Proofs added
12.1 Period and what binds        7.1 Clocks
12.2 Stage budgets                10.5 Stage budgets (projection to the
                                  release 1.3 record, section 8)
12.3 Output stage and ports       5.1, 5.4 and 10.1
12.4 Clock tree                   7.5 Clock tree
12.5 Crossings and ``rst_n``      10.2 Crossings and ``rst_n``
12.6 Hold                         10.6 Hold
13.1 to 13.10                     12.1 to 12.10
14.1 to 14.11                     13.1 to 13.11
15.1 Starting point               9.1 Outline, 9.6 Power (targets to the
                                  release 1.6 record, section 7)
15.2 Registers removed            4.6 Stored fields in the refit, 5.2 (table
                                  to the release 1.6 record, section 7)
15.3 What stays                   5.2 Pipeline and latency
15.4 Timing                       Release 1.6 record, section 7
15.5 Verification                 8.2 Proofs
(new)                             14 Revisions
================================  ============================================

``make section-citations`` (``scripts/section_citations.py``) lists every
citation of a section of the specification or the integration notes in the
tracked files, with its file, line and the heading it resolves to, and exits
1 if a cited section does not exist. It reads the forms "block
specification, section N", "specification section N", "specification N",
"section N of the specification", the same for the integration notes, and the
README's older form with the file name. A bare "section N" counts in the
specification and the integration notes as a citation of the document
itself, and in the design review as one of the specification, as its opening
says, unless another document's name or a quoted record title stands just
before it. Before this record was added it printed 225 citations, none to
a missing section, and with it 233, the record's own quoted lines among
them.

.. code-block:: text

   doc/specification.rst:1063: specification section 7.5: Clock tree
   doc/interface.rst:69: specification section 5.1: Slots and input
   runs/release_1_5.rst:197: specification section 13.9: Area
   section_citations: 233 citations, 0 of them to a missing section

``make section-citations-fails`` copies the tracked files, drops the heading
of section 10.3 from the copy of the specification, and passes only if the
script exits 1 naming that section. It did, with the two citations of 10.3
in the specification:

.. code-block:: text

   doc/specification.rst:759: specification section 10.3: no such section
   doc/specification.rst:1769: specification section 10.3: no such section
   section-citations-fails: rejected as expected

2 Subjects
==========

The script checks that a cited section exists, not that it holds the
subject cited. The subject was checked by reading the printed list against
the text around each citation, as follows.

* Read in full: every line printed for the specification (61), the
  integration notes (27), the interface (10), the README (2), the flow notes
  (1) and the records in ``runs/`` (20).
* The design review (104 lines): every citation of an old section 8, 12, 13,
  14 or 15 was read and changed to its new number. The citations of
  sections 1 to 11, whose numbers did not change, were not read one by one,
  so their subjects are checked only as far as the old text was right.

Citations written in other forms are not found by the script: a list that
names only the first number after "section" and the rest bare (for example
"section 5.2 is updated, 15.2 gives"), a parenthesis with a number only in
files other than the specification and the integration notes, and the
sections of the release records, the interface and the flow notes, which
are not checked at all. The comments of the RTL, scripts, constraints, tests,
Makefile, ``tools/`` and ``signoff/`` hold no section number.

3 Citations of sections 1 to 11 in the design review, read one by one
=====================================================================

Every citation in the design review of a section numbered 1 to 11 of the
specification was read against the text of that section, 65 citations on 54
lines. They are the review's lines of ``make section-citations`` in that
range, and a search of the review for every word "section" and every number
of the form N.N found no other citation of these sections. Each was read with its sentence, and it
counts as correct where the cited section holds what the sentence takes from
it. A row that reports what a section said when the row was written ("still
gave", "quoted") counts as correct where the cited section is the one on that
subject now.

The citations and their results are given in the following table. The line
numbers are those of the review with the fixes made, which move no line.

=======  ====  =======  ========================================  ====================
Row      Line  Section  Subject                                   Result
=======  ====  =======  ========================================  ====================
Opening  23    11       Spare cells and metal-only changes        correct
Opening  52    4.6      Stored fields recovered in the refit      correct
Opening  52    5.2      Lanes carry differences, F0 recovery      correct
R1       93    5.3      In-flight writes patched at C0            correct
R2       104   5.4      Start of the drain                        correct
R3       116   5.5      Pending and active configuration          correct
R3       116   7.2      Transfer data register without reset      correct
R4       126   7.2      ``hresetn`` drives the fabric flops       correct
R4       126   10.1     AHB-Lite budget, with ``hresetn``         correct
R5       135   5.1      TLAST with the second beat only           correct
R6       145   5.4      Bound of the drain time                   correct
R6       145   8.1      Testbench figure ``drain_cycles``         correct
R7       155   9.1      Outline fixed at RTL freeze               correct
R8       166   10.4     Hold padding of the macro inputs          correct
R9       178   5.4      Drain after I0 to OUT and writes empty    correct
R10      193   5.1      TLAST on a presumed first beat            correct
R11      207   5.5      Update between events, STATUS bit 0       correct
R12      220   7.2      Fresh transfer after a compute reset      correct
R13      235   5.2      Stages F0 to F5, latency of 14 cycles     correct
R18      307   7.3      Groups behind clock gates of their own    correct
R19      322   11.4     Spare flops on free clock leaves          correct
R20      332   11.5     Last functional hold repair               correct
R22      352   11.2     Reach round the macros, 56 groups         correct
R23      359   11.3     Delay cell and diode in each group        correct
R24      368   11.5     Rerouted nets, neighbouring wires         correct
R26      379   11       Spare cells and metal-only changes        correct
R27      389   11.2     Delay of each spare type                  correct
R28      393   9.1      Outline and utilization figures           correct
R30      409   11.6     Spare cells of release 1.2's change       correct
R31      412   7.3      Rule of the clock gates                   correct
R31      415   7.3      ``overflow_seen`` on a free clock         correct
R31      415   7.4      Reset after a scan test                   correct
R31      415   11.6     ``overflow_seen``, reset after scan       correct
R33      435   5.1      Ready flop and beat flop                  correct
R34      451   5.4      Drained-record register                   correct
R35      461   7.5      Tree layers, skew bound, insertion        correct
R36      469   10.6     Repair only where the margin is missed    correct
R37      477   11.4     Spare flops on the scan chains            correct
R39      497   9.1      Utilization rule, floorplan check         number fixed to 11.2
R39      497   11.2     Utilization with spares, measured         correct
R40      501   10.5     Stage budgets and the flow's floor        correct
R41      509   11.5     Goals of a metal change                   correct
R41      514   11.2     Cost of a spare at 6.667 ns               correct
R41      514   11.5     Power goal from the base's figure         correct
R42      517   7.5      Clock layers and wire estimates           correct
R43      527   5.5      Bound of an update                        correct
R43      529   10.2     Crossing bound of 6.0 ns                  correct
R44      537   5.4      Loads of the end-of-event condition       correct
R45      541   5.5      Update bounds in ns                       correct
R59      678   5.5      Guards of the configuration transfer      correct
R59      678   5.6      Snapshot handshake after resets           correct
R64      752   10.4     Two delay cells on data and address       correct
R71      854   6        ``IDENT`` value and version               correct
R71      856   6        Read after write                          correct
R71      863   6        ``IDENT`` and the memory test registers   correct
R72      874   7.2      Transfer data register without reset      correct
R73      883   5.1      Ready flop loaded from the next state     correct
R75      911   4.6      Differences reach the refit in 16 bits    correct
R75      911   5.2      Widths of ``dk``, ``ds`` and ``dz``       correct
R76      921   5.2      F4 and F5 gates enabled at F3 and F4      correct
R78      939   8.2      Recovery proof                            correct
R82      973   4.6      Way 0 differences weighted by 0           correct
R83      976   5.2      Stage of the tag compare and z0 test      correct
R83      976   10.5     Stage budgets                             correct
R83      979   5.2      Pipeline table                            correct
=======  ====  =======  ========================================  ====================

Of the 65 citations, 64 are correct and one had its number fixed, and none
had to be reworded. In R39 the figure stated as measured, 53.47% at the
floorplan with the spare flops on the chains and the drained-record register,
is given in section 11.2 alone. Section 9.1 holds the definition of
utilization, the release 1.0 figure and the limit of the floorplan check, so
"sections 9.1 and 11.2" became "section 11.2". One citation outside the range
was plainly wrong and was fixed as well. R73 gave a bare "14.4", the
sequencing of the memory test under the numbering before release 1.7, which is
section 13.4 now and is already cited in the same row. The two changed lines
are given in the following table.

=====  ====  =================================  =================================
Row    Line  Before                             After
=====  ====  =================================  =================================
R39    497   (sections 9.1 and 11.2)            (section 11.2)
R73    888   as 14.4 suggests it might          as section 13.4 suggests it might
=====  ====  =================================  =================================

Some citations hold for their subject but not for every detail of their
sentence, and they were left as they are. R13 cites section 5.2 for the six
refit stages and the latency of 14 cycles, while the limit of 24 cycles is a
requirement that section 5.2 does not give. R59 cites the guards of sections
5.5 and 5.6, and section 5.6 gives the snapshot's guard only as the 7 cycles
after the release of ``hresetn`` that its bound assumes. The RTL of the
snapshot crossing was read for this point and holds the same guards as the
configuration transfer. R31's "Sections 7.3, 7.4 and 11.6 say both" holds for
the three together, since section 7.3 gives only the free clock of
``overflow_seen`` and section 7.4 only the reset after a scan test. R40 and R83
cite section 10.5 for stage figures that it no longer carries, because the
projection moved to the release 1.3 record at release 1.7.

Several rows give a figure of their own release that the cited section now
states differently. They were not changed, because each row reports its fix
as it was made, and they are listed here as open. R20 gives a hold margin of
0.2 ns at the macro inputs where section 11.5 gives 0.15 ns, R35 a target of
1.50 ns where section 7.5 plans 1.56 ns with the memory test's sinks, and R39
53.47% where section 11.2 gives 53.48%. The unchanged band of the floorplan
check in R39 is also release 1.3's, since section 9.1 now holds both levels to
53.00% with no band.

The specification had uncommitted changes in sections 7.5, 11.2, 11.4 and
11.5 while it was read. The results above rest on its text at commit 8ae7740,
and the changed text of those four sections was read as well. Every citation
of them holds in it, although the changed section 7.5 no longer gives the
quarter resistance of the flow's estimates that R42 quotes, and the changed
section 11.2 no longer gives the farthest site of 174 um that R22 quotes.

Apart from R73's bare number, which was seen beside a citation in range, the
37 other citations of sections 12 to 14 in the review were not read one by
one.
The citations of the interface (R70, R71) and of the integration notes (R14,
R46) name their own document and were not read against it. The subjects were
judged on the specification's text and not on the flow or the runs.

After the fixes ``make section-citations`` passed with the lines below, its
count including this record's two quoted lines and the uncommitted changes of
the specification. ``make section-citations-fails`` rejected its spoilt copy
as designed, with the two quoted lines of section 1 of this record among the
citations that it reports.

.. code-block:: text

   doc/design_review.rst:497: specification section 11.2: Reach and count
   doc/design_review.rst:888: specification section 13.4: Sequencing with events
   section_citations: 243 citations, 0 of them to a missing section
