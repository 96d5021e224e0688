.. ===========================================================================
.. drc_full_deck.rst : the kit's whole DRC deck on the routed block
.. ===========================================================================

=========================================
DRC with the kit's extra rules
=========================================

1 Run
=====

The sign-off configuration leaves the kit's extra DRC rules out, as the
command allows for blocks over 10,000 cells and does at a release. They ran
once on the routed block with ``make drc-full-deck``, from the working tree
before the target was committed (it was committed unchanged in 5972448): the
drc check alone,
from a configuration that ``scripts/full_deck_config.sh`` generates from the
sign-off one with ``extra_rules = true`` and a patience of 4, in its own
output folder (``build/signoff/full_deck``), in the background on four cores
(8 to 11) while other work went on.

The run read ``build/flow/13_shift.def`` with sha256 2717d8f0e9b241d3...,
the same file, byte for byte, as the routed DEF of the closure run on commit
d0b057a ("Whole sign-off of the routed block", section 5); the flow files were those of that
commit. Its GDS was streamed from that DEF by the same target. It differs
from the closure run's GDS in its bytes, by the time stamps of its records,
and KLayout's layout compare (``LayoutDiff``) found the two geometrically
identical. The check first held the GDS to the database (0 missing shapes,
0 differing cells).

2 Outcome
=========

The run finished and passed: no time-out and no crash. Its lines were as
follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3053 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL balkhash_tmu (not signed off): 1 passed; not run: lock, design, ... (every other check)

The deck item reads "ran 862 KLayout rules", and every report database holds
no marker. The rules and times of each part of the deck are given in the
following table, from the report databases and the logs of the run.

==============  =====  =======  ===========
Part            Rules  Markers  Time (s)
==============  =====  =======  ===========
Front end       41     0        238
Back end        540    0        228
Wells           9      0        271
Extra, part 0   179    0        2,883
Extra, part 1   1      0        417
Extra, part 2   1      0        491
Extra, part 3   1      0        491
Extra, part 4   2      0        2,608
Extra, part 5   88     0        288
Total           862    0        3,053 wall
==============  =====  =======  ===========

The extra rules add 272 rules to the 590 of the main deck, and none of them
marks the block. So no marker had to be fixed or listed.

3 Not checked
=============

* The density rules, which need fill and were not run.
* The inside of the six SRAM macros, which the deck takes as black boxes.
* The run is not part of the release run: ``make signoff`` does not start it,
  since it takes about 51 minutes on one core a part. It must be run again
  with ``make drc-full-deck`` after any change of the layout.

4 Release 1.1
=============

The run was repeated on release 1.1's routed layout with ``make
drc-full-deck FULL_DECK_OUT=build/signoff/full_deck_11``, from the working
tree at commit 65e97a8, in the background on cores 8 to 11 while the release
run went on beside it. It read ``build/flow/13_shift.def`` with sha256
ab064bce22cb8b3b..., the same file, byte for byte, as the routed DEF of the
release run on that commit ("Balkhash-TMU release 1.1"), and the GDS
streamed from it by the same target. Its lines were as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3480 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL balkhash_tmu (not signed off): 1 passed; not run: lock, design, ... (every other check)

The check held the GDS to the database (0 missing shapes, 0 differing
cells), the deck item reads "ran 862 KLayout rules", and each of the nine
report databases (front end, back end, wells and the six parts of the extra
rules) holds no marker. The run took longer than the first (3,480 s against
3,053) with the release run sharing the machine.

5 Release 1.2
=============

The whole deck also ran on release 1.2's final GDS, the change's, from the
release run's folder of commit e4d387f ("Balkhash-TMU release 1.2"). The
configuration came from the change's, with the extra rules switched on in a
copy of the shared settings by ``scripts/full_deck_config.sh``, and the drc
check ran alone in the patched copy beside the release clone, on cores 8 to
11:

.. code-block:: text

   scripts/full_deck_config.sh signoff/balkhash_tmu_eco.toml build/deck_eco
   signoff run build/deck_eco/balkhash_tmu_eco.toml --only drc --out build/signoff/full_deck_eco

   PASS  drc          3 of 3 items passed, 3454 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL balkhash_tmu-eco (not signed off): 1 passed; not run: lock, design, ... (every other check)

The check held the GDS to the database (0 missing shapes, 0 differing
cells), the deck item reads "ran 862 KLayout rules", and each of the nine
report databases holds no marker. The base's GDS was not run with the whole
deck; it differs from the change's in metal only, on the 28 rerouted nets.

6 Release 1.3
=============

The whole deck ran on release 1.3's GDS in a clean clone of commit d8185e9
beside the locked files, in the background on cores 8 to 11 while the repeat
of the release ran on cores 0 to 7:

.. code-block:: text

   taskset -c 8-11 make gds
   make drc-full-deck FULL_DECK_PIN="taskset -c 8-11"

   PASS  drc          3 of 3 items passed, 3732 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL balkhash_tmu (not signed off): 1 passed; not run: lock, design, ... (every other check)

The clone's flow rebuilt the routed database of the release run (sha256
3a4717cc55db4fd9...), and its GDS equals the repeat's but for the time
stamps of its records (release record, section 6). The check held the GDS to
the database (0 missing shapes, 0 differing cells), the deck item reads "ran
862 KLayout rules", and each of the nine report databases holds no marker:

==============  =======  ===========
Part            Markers  Time (s)
==============  =======  ===========
Front end       0        296
Back end        0        259
Wells           0        335
Extra, part 0   0        3,601
Extra, part 1   0        464
Extra, part 2   0        544
Extra, part 3   0        561
Extra, part 4   0        3,581
Extra, part 5   0        356
Total           0        3,732 wall
==============  =======  ===========

The density rules were not run, and the SRAMs' insides were not checked, as
before.

7 Release 1.6
=============

Release 1.4's run on the derivative (5,654 s, no marker) is recorded in
"Balkhash-TMU release 1.4". On release 1.5 the deck was started on both GDS
files beside other runs and had not finished when its record was written.

For release 1.6 the GDS files came from a clean clone of commit 37b73d8,
built with ``make gds`` for each level before the release run. Its routed
databases are byte-identical to those of both release runs on fadb18d
(sha256 47cb73227ae21814... and 9acc2e165efa19fe...), whose commits differ
from 37b73d8 only in proofs, test cases, check lists and documents, and the three-way GDS
and the four-way GDS differ from the release run's only in their time stamps
(KLayout's layout compare, ``LayoutDiff``, found each pair identical).

.. code-block:: text

   make drc-full-deck FULL_DECK_PIN="taskset -c 0-9"
   make drc-full-deck LEVEL=balkhash_tmu_4way FULL_DECK_PIN="taskset -c 0-14"

   PASS  drc          3 of 3 items passed, 4790 s          (balkhash_tmu)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 5977 s          (balkhash_tmu_4way)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Each check held the GDS to the database (0 missing shapes, 0 differing
cells), the deck item reads "ran 862 KLayout rules", and each of the nine
report databases holds no marker. The three-way run started at 17:55 UTC and
took 4,790 s. The last two parts of the extra rules, each on one core, set
that time, ending 4,307 s and 4,791 s after the start.

The plan of this release was to run each deck alone. The
three-way deck ran first, but not alone: beside it ran, on other cores, the
recovery proof's spoilt copies (first 10 minutes), the power group reports,
the test case's bench, coverage and mutant runs, the whole sign-off runs
that recorded the figures of both levels (from 18:37) and the two release
runs (from 18:59). The derivative's deck started at 19:22, when the
three-way deck had finished, beside the two release runs. Running them
alone, one after the other, would have left too little time for the
release runs after them. Both decks finished, the derivative's in 5,977 s
(release 1.4: 5,654 s), so the time-out seen at release 1.5 did not recur,
but their run times include that load.

8 Release 1.7
=============

For release 1.7 the GDS files came from the working tree's build of the
release commit's scripts, whose routed databases are byte-identical to those
of both release runs on ae545a1 (sha256 c892a2f4808b301c... and
a61a3737b321918a...); KLayout's layout compare (``LayoutDiff``) found each
GDS identical to the release run's. Both decks were started at 00:11 UTC on
two shared cores beside the two release runs:

.. code-block:: text

   make drc-full-deck FULL_DECK_PIN="taskset -c 13,14"
   make drc-full-deck LEVEL=balkhash_tmu_4way FULL_DECK_PIN="taskset -c 13,14"

A first start at 23:11 UTC had been stopped by a full disk. The
front, wells and back parts ended by 01:05 UTC, and their report databases
(``front``, ``wells``, ``back``) hold no marker on either level. The extra rules
(the kit's maximal deck, one KLayout process a level) had not ended at
03:09 UTC, after 2 h 55 min, when this record was written: the whole deck
with the extra rules is therefore not yet a result for release 1.7. The
sign-off run's own deck, without the extra rules, passed on both levels in
the release run.

9 Release 1.7, run alone
========================

The whole deck was run again on both release 1.7 GDS files, each level alone
on three cores of its own while the other cores ran layout trials. The GDS
files came from the working tree's build of commit 140a1b6, whose routed
databases are byte-identical to those of the release runs on ae545a1 (sha256
c892a2f4808b301c... and a61a3737b321918a...). Both decks were started at
03:38 UTC:

.. code-block:: text

   make drc-full-deck FULL_DECK_PIN="taskset -c 0-2"
   make drc-full-deck LEVEL=balkhash_tmu_4way FULL_DECK_PIN="taskset -c 3-5"

   PASS  drc          3 of 3 items passed, 4206 s          (balkhash_tmu)
   PASS  drc          3 of 3 items passed, 5456 s          (balkhash_tmu_4way)

Every report database holds no marker, and each extra part's log ends with
"Number of DRC errors for maximum rule set: 0". The parts ran side by side,
one KLayout process each, and took the times in the following table, from
the deck's own logs.

=========================================  ==============  ==============
Part                                        Three-way (s)   Four-way (s)
=========================================  ==============  ==============
front                                       346             426
wells                                       346             363
back                                        316             364
extra 0 (194 rules)                         3,912           4,684
extra 1 to 3 (one rule each)                609 to 620      700 to 737
extra 4 (latch-up rules LU.c and LU.c1)     3,935           5,142
extra 5 (93 rules)                          383             422
=========================================  ==============  ==============

Both levels ended within the times of release 1.6 (4,790 and 5,977 s), well
short of twice them, so no rule held the deck. The two latch-up rules of
extra part 4 and the 194 rules of extra part 0 set the time, each on one core.
At release 1.7's first attempt both decks shared two cores with two release
runs, which is why they had not ended after 2 h 55 min. Density rules were
not run (the deck's own note: "density was not checked"), and the six SRAM
macros are black boxes. The deck was not run on release 1.8's GDS files.
