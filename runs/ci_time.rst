.. ===========================================================================
.. ci_time.rst : CI time before and after the parallel lanes
.. ===========================================================================

==========================
CI time
==========================

1 Design
========

``make ci`` is the test command that ``.ci/run`` calls. It runs
``scripts/ci_lanes.sh``, which starts three lanes side by side on eight cores
and runs the checks of each lane in order. Every check is a make target,
pinned with ``taskset`` to its lane's cores, with its own log and status in
``build/ci/lanes``. The level checks after ``place`` wait for that level's
placement and fail without running when it failed. The run prints each
check's name, status and time, then ``N passed, N failed``, and exits non-zero
when any check failed or could not run.

The eight cores are the first eight that the run is allowed (``CI_CORES``).
Synthesis, layout and equivalence take their thread count from
``FLOW_THREADS``, which is 8 when unset, as in the release flow. CI sets 3 on
each level, so its layouts can differ from the release flow's. CI compares no
database. The lanes are given in the following table, with the CPU numbers of
the measurement in section 2.

=====  =====  =======  =======  ==============================================
Lane   Cores  CPUs     Threads  Checks, in order
=====  =====  =======  =======  ==============================================
RTL    0-1    7-8      2        ``ready-proof``, ``ready-proof-fails``,
                                ``select-proof``, ``select-proof-fails``,
                                ``memory-test-sim``,
                                ``memory-test-sim-fails``, ``recovery-proof``
3-way  2-4    9-11     3        ``function``, ``place``, ``check-floorplan``,
                                ``check-floorplan-fails``,
                                ``check-guards-fails``, ``equiv``, ``early``
4-way  5-7    12-14    3        the same checks on ``balkhash_tmu_4way``
=====  =====  =======  =======  ==============================================

The RTL lane takes ``RTL_CHECKS`` without ``recovery-proof-fails``, so a proof
added to that list also runs in CI. The recovery proof pins itself through
``PINNED``, which CI sets to the lane's cores.

``recovery-proof-fails`` runs only in ``make signoff``, among its RTL checks.
It took 1,285 s alone in the run before, more than the 20 minutes that CI aims
at, because each spoilt copy is a serial proof of about 600 s at four ways.
Every check that CI must hold stays in CI on both levels.

2 Measurements
==============

Both runs were made on clean clones with an empty ``build/`` folder, under
``env -i`` with an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE=/opt/eda/bin/python3``, pinned
to CPUs 7 to 14 (8 of the machine's 15 cores). Each was run once.

* Before: commit 00a402c, ``make ci`` with ``MAKE`` pointed at a wrapper
  outside the repository that times each sub-make. ``PINNED`` was set to
  ``taskset -c 7-10``, because its default pins the recovery proofs to
  CPUs 0 to 3, outside the measurement's cores. Nothing else was changed.
* After: commit 42874b5, ``bash .ci/run`` with ``CI=true``, as CI runs it.
  The later commit that widens the columns of the summary changes nothing
  that runs.

Each check's time is given in the following table. A check of the RTL lane
runs on two cores, and a level check on three, where the run before gave
every check all eight, so most single times are longer after. The last
column gives where each check runs now. The whole sign-off run of ``make
signoff`` also holds every group that ``function`` and ``early`` run.

==============================  ===========  ===========  ==========  ==========================
Check                           Before (s)   After (s)    Lane        Runs in
==============================  ===========  ===========  ==========  ==========================
``ready-proof``                 1            1            RTL         CI and ``make signoff``
``ready-proof-fails``           41           32           RTL         CI and ``make signoff``
``select-proof``                5            5            RTL         CI and ``make signoff``
``select-proof-fails``          4            4            RTL         CI and ``make signoff``
``memory-test-sim``             9            14           RTL         CI and ``make signoff``
``memory-test-sim-fails``       4            4            RTL         CI and ``make signoff``
``recovery-proof``              279          192          RTL         CI and ``make signoff``
``recovery-proof-fails``        1,285        not run      none        ``make signoff``
``function``, 3-way             88           178          3-way       CI
``place``, 3-way                48           65           3-way       CI
``check-floorplan``, 3-way      8            12           3-way       CI and ``make signoff``
``check-floorplan-fails``,      18           23           3-way       CI
3-way
``check-guards-fails``, 3-way   2            2            3-way       CI
``equiv``, 3-way                16           17           3-way       CI
``early``, 3-way                58           95           3-way       CI
``function``, 4-way             92           190          4-way       CI
``place``, 4-way                45           62           4-way       CI
``check-floorplan``, 4-way      15           9            4-way       CI and ``make signoff``
``check-floorplan-fails``,      27           22           4-way       CI
4-way
``check-guards-fails``, 4-way   3            3            4-way       CI
``equiv``, 4-way                15           17           4-way       CI
``early``, 4-way                74           109          4-way       CI
==============================  ===========  ===========  ==========  ==========================

The totals are given in the following table. The lanes took 252 s (RTL),
392 s (3-way) and 412 s (4-way), so the four-way level sets the time after.

===========================  ===========  ===========
Run                          Before       After
===========================  ===========  ===========
Checks passed                22 of 22     21 of 21
Wall time of the run (s)     2,137        412
===========================  ===========  ===========

The summary of the run after closed with these lines.

.. code-block:: text

   early@balkhash_tmu_4way          PASS        109  12,13,14     3
   ci: 412 s on cores 7,8,9,10,11,12,13,14
   21 passed, 0 failed

   real    6m52.275s

Release 1.6's CI took 1,846 s on fadb18d. The run before took 2,137 s, most
of the difference in ``recovery-proof-fails`` (1,285 s against 1,142 s from
the time stamps of that CI's proof folders), which shared the machine with
the work in section 3.

3 Release 1.7
=============

CI ran on the release commit ae545a1 as it runs in CI: ``.ci/run`` on a
clean clone with an empty ``HOME`` under ``env -i``, pinned to CPUs 0 to 7,
with nothing else running but two DRC decks on CPUs 13 and 14. Its RTL lane
now also holds the reciprocal and launch gate proofs with their spoilt copies,
which ``RTL_CHECKS`` gained after the measurement of section 2. It passed 25
of 25 checks in 464 s. The times of the checks added or changed since
section 2 are given in the following table.

==============================  ========
Check                           Time (s)
==============================  ========
``recip-proof``                 1
``recip-proof-fails``           2
``launch-gate-proof``           11
``launch-gate-proof-fails``     7
``function``, three ways        187
``function``, four ways         207
``early``, three ways           121
``early``, four ways            132
Total (wall)                    464
==============================  ========

4 Work beside the runs
======================

Busy processes were sampled once a minute during both runs. Short jobs can
be missing from the samples.

* Before (22:11 to 22:47): on CPUs 0 to 6, the full layout flow and sign-off
  timing runs of another clone of the project. On CPUs 12 to 14, a third
  clone's recovery proofs and their spoilt copies, two Yosys processes from
  22:11 to 22:36, with small proofs on CPU 14, which shared those CPUs with
  the run's RTL checks.
* After (22:47 to 22:54): on CPUs 0 to 6, the placement, routing and ECO
  stages of another clone. No process outside the run was seen on CPUs 7 to
  14.

5 Checks of the harness
=======================

``scripts/ci_lanes.sh`` was run on a stand-in Makefile outside the repository
with a ``place`` target that fails on one level. The run reported that check
FAIL, reported the check queued after it on the level FAIL with "not run:
place@b failed", printed "5 passed, 2 failed" and exited 1. A lane given core
positions beyond the run's cores failed its checks with "no cores for
positions" in their logs.

6 Open items
============

* Each run was made once, so the spread of the times is not known.
* CI's layouts at 3 threads were not compared with the release flow's at 8.
  The floorplan check passed on both (29 and 31 rows), and equivalence was
  proved on both placed netlists.
* ``recovery-proof-fails`` is not run in CI. A change to the recovery proof's
  scripts is seen to reject its spoilt copies only in ``make signoff``.

7 Release 1.8
=============

CI on release 1.8's commit af6195c (``.ci/run`` with an empty ``HOME`` on a
clean clone, eight cores) ran for 1,585 s, beside the last proofs of both
release runs, and passed 23 of 25 checks. ``equiv`` failed on both levels
after its budget of 1,200 s: the layout now copies clock gates per macro row
band, and the equivalence check found the copies' registers without a partner
in the RTL ("Balkhash-TMU release 1.8", section 5). The other checks took
their usual times (``place`` 84 s at three ways). The time is therefore not
comparable with release 1.7's 464 s. Commit 205694e takes the copies back into
their originals in the equivalence copy of the netlist, and CI on a clean
clone of it, alone on the machine, passed 25 of 25 checks in 280 s, the
equivalence in 11 and 10 s.

CI on a clean clone of 3f2b00d, the port statements' correction, failed 4 of
25 checks in 364 s: ``function`` and ``early`` on both levels failed sign-off's
lock check, because the locked limits of the tall derivative were not yet in
``signoff/``. With that file copied in (10794db), CI on a clean clone, alone
on the machine, passed 25 of 25 checks in 405 s. The 125 s over the 280 s of
205694e were not traced. ``function`` took 178 and 192 s and
``recovery-proof`` 183 s.
