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
