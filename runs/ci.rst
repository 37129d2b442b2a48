.. ----------------------------------------------------------------------------
.. ci.rst    Continuous integration: steps, time and results
.. ----------------------------------------------------------------------------

===============================================
Continuous integration: steps, time and results
===============================================

1 Steps
=======

CI runs ``bash .ci/run`` on a clean clone. The script gives itself an
empty home folder, checks that every tool it needs is on the path (and
fails, naming those that are not), installs plain utilities with apt-get
only when they are missing, and runs ``make ci``. ``make ci`` runs the
steps of the following table in order, each in a make of its own, goes on
past a failed step, prints one line per step with its verdict and time,
and ends with the line ``N passed, M failed``. It exits non-zero if a step
failed. Each step's output is in ``build/ci/STEP.log``.

=============  ==================================================================
Step           Command
=============  ==================================================================
signoff-way    sign-off of ``fdb_way``, lock, design and bench only
signoff-top    the same for ``fdb``
model          ``python3 model/test_model.py``
layout-way     ``make ci-way``: the partition through detailed routing, then
               sign-off's layout checks
layout-top     the top's CI target once ``flow/fdb/level.mk`` has one (``ci-top``
               or ``ci-fdb``), else ``make fdb_way-views`` and ``make fdb-route``
early-way      sign-off ``--early`` on the partition's placed DEF
early-top      the same on the top's placed DEF, or on its synthesized netlist
               where the flow did not reach placement
targets-way    ``scripts/check_targets.py`` on the partition's placed DEF
targets-top    the same on the top's placed DEF
equiv-way      ``make fdb_way-eqcheck``: synthesized and routed netlists
equiv-top      ``make fdb-eqcheck``: the top's netlists, partitions at their pins
=============  ==================================================================

Sign-off decides its steps by its exit status (0 for PASS, OPEN and
PARTIAL). ``CI_THREADS`` sets the threads of the flow, sign-off and the
equivalence check, and ``.ci/run`` sets it to the number of cores unless
it is given.

2 Time
======

Four runs were made from clean clones with ``CI=true CI_THREADS=4 bash
.ci/run``, four threads because the machine (15 cores) was shared with
layout runs. The times of each step are given in the following table (the
equivalence steps were named after the checker in runs 1 and 2).

=============  ===================  ===================  ===================  ===================
Step           Run 1 (``898fe2a``)  Run 2 (``cf6557e``)  Run 3 (``e441e8c``)  Run 4 (``fa0ecf9``)
=============  ===================  ===================  ===================  ===================
signoff-way    PASS 0:24            PASS 0:26            FAIL 1:09            PASS 0:54
signoff-top    PASS 1:07            FAIL 1:10            PASS 1:14            PASS 0:50
model          PASS 0:03            PASS 0:03            PASS 0:03            PASS 0:02
layout-way     PASS 9:13            PASS 8:11            PASS 11:25           PASS 7:35
layout-top     FAIL 5:16            FAIL 6:47            FAIL 9:06            FAIL 5:20
early-way      FAIL 0:01            PASS 1:31            PASS 1:30            PASS 1:28
early-top      PASS 1:58            FAIL 0:26            FAIL 0:22            FAIL 0:27
targets-way    FAIL 0:00            PASS 0:03            PASS 0:02            PASS 0:02
targets-top    FAIL 0:00            PASS 0:06            PASS 0:05            PASS 0:06
equiv-way      PASS 0:22            PASS 0:22            PASS 0:26            PASS 0:23
equiv-top      PASS 0:29            PASS 0:29            PASS 0:27            PASS 0:37
Total          18 min 53 s          19 min 34 s          25 min 49 s          17 min 44 s
Load (1 min)   9.7 at the start     8.3 at the start,    6.9 at the start,    3.9 at the start,
                                    9 to 12.5 during     up to 22.8 during    up to 34 during
=============  ===================  ===================  ===================  ===================

The whole of ``make ci`` took 18 to 26 minutes, against the 180 minutes
that CI allows; run 3 was the slowest, beside layout runs that kept the
load near 20.
The top stopped at global routing in every run, so its detailed routing is
not in these times. A top that routes will add that stage and the proof
of its routed netlist; the partition's detailed routing took under a
minute of its 8 to 11. From run 4 on the equivalence steps also prove the
layout's last netlist where the routed one is missing: the top's netlist
after the clock tree took 0.2 min more.

3 Results
=========

In run 1 the partition's early sign-off and both target checks failed for
want of a placed DEF, since the layout CI targets stop at the routed DEF,
and the top's steps read the planned partition views that the make had
chosen when it started. The steps now write each placed DEF from its placed
database, and each step runs in a make of its own. Run 2 shows the fix.

The failures of runs 2 to 4 are the design's and the flow's, and are
listed as they stand (run 4 failed the last two only):

- signoff-top (run 2) and signoff-way (run 3): the bench fails its
  ``core_reset`` run (STATUS read as 00000000 during the reset); in run 2
  the pending rows of ``collide`` no longer matched a failing item either.
- layout-top: global routing of the top ends in congestion with the
  committed flow, in every run.
- early-top: sign-off's typical corner asks for ``fdb_way_TC.lib``, which
  the partition's view step does not write (it writes WC and BC only). In
  run 1 the step passed only because it read the planned views, which
  have all three corners.

Sign-off reported its lock check as not applicable in the clone. The
missing-tool path of ``.ci/run`` was seen to fail, with exit 1 and the
seven missing tools named, on a path that held only ``/usr/bin`` and
``/bin``. Its apt-get path was not exercised, since the image lacked none
of the utilities.

4 Run on the routed top
=======================

Run 5 was made from a clean clone of commit ``d5a607e`` with ``bash
.ci/run`` (15 threads for sign-off and the equivalence check; synthesis and
layout at their pinned 8 threads), beside a drc run of the top that kept
the load near 10. Every step passed, as given in the following table. The
top's layout step now runs the flow to GDS and sign-off's constraint,
placement, macro, grid, routing and slack checks on it.

Run 6 was made from a clean clone of commit ``aa6a273`` with ``CI=true
CI_THREADS=6 bash .ci/run`` beside the hand-off build of the closing run.
Its top layout step also runs the ECO stage (``fdb-eco``, with sign-off's
parasitics) on the grid of layout run 22. Every step passed in both runs,
as given in the following table.

=============  ===========  ===========
Step           Run 5        Run 6
=============  ===========  ===========
signoff-way    PASS 1:08    PASS 1:03
signoff-top    PASS 6:50    PASS 7:07
model          PASS 0:03    PASS 0:01
layout-way     PASS 8:35    PASS 5:31
layout-top     PASS 35:42   PASS 36:05
early-way      PASS 0:36    PASS 0:34
early-top      PASS 2:00    PASS 2:00
targets-way    PASS 0:02    PASS 0:01
targets-top    PASS 0:03    PASS 0:04
equiv-way      PASS 0:12    PASS 0:11
equiv-top      PASS 0:22    PASS 0:20
Total          55 min 33 s  52 min 57 s
=============  ===========  ===========

The top's layout step takes most of the time, and the mutants of the top
most of the sign-off step.

5 Run on the released design
============================

Run 7 was made from a clean clone of commit ``1a52965`` (the release
commit ``bfc128e`` with its records) with ``CI=true CI_THREADS=4 bash
.ci/run``, beside the top's release run, which kept the load between 4 and
15. The top's ECO stage now edits (41 cells, runs record of the ECO stage,
section 4), so its layout step extracts the top twice more. Every step
passed, as given in the following table.

=============  ===========
Step           Run 7
=============  ===========
signoff-way    PASS 0:58
signoff-top    PASS 10:21
model          PASS 0:02
layout-way     PASS 7:33
layout-top     PASS 49:25
early-way      PASS 0:46
early-top      PASS 3:46
targets-way    PASS 0:03
targets-top    PASS 0:07
equiv-way      PASS 0:20
equiv-top      PASS 0:41
Total          74 min 3 s
=============  ===========

The ECO stage's second extraction and sign-off's parasitics after the edit
took the top's layout step from 36 to 49 minutes. Later commits change only
records and documents.


6 Run on outline 1.1
====================

``.ci/run`` with ``CI_THREADS=4`` ran from a clean clone of commit
``d0a2fad`` (release 1.1's commit ``7bfe3e0`` with its records), with
outline 1.1 as the build's default, beside the release runs of that
release. Every step passed, as given in the following table.

=============  ===========
Step           Result
=============  ===========
signoff-way    PASS 0:41
signoff-top    PASS 9:37
model          PASS 0:01
layout-way     PASS 5:25
layout-top     PASS 37:46
early-way      PASS 1:15
early-top      PASS 3:45
targets-way    PASS 0:02
targets-top    PASS 0:07
equiv-way      PASS 0:21
equiv-top      PASS 0:39
Total          59 min 39 s
=============  ===========

The top's ECO stage made no edit at outline 1.1, so its layout step took 38
minutes. The targets step of the top now holds the outline's ratio
(2.007 to 1). Later commits change only records and documents.

7 ECO 1 steps
=============

CI gains five steps for ECO 1: the benches of both ECO configurations
(``signoff run ... --only lock,design,bench``), the patched model's tests,
the ECO stage at both levels on the databases that the layout steps routed
with sign-off's frozen and layout checks of both ECO configurations, and
the own equivalence of the ECO netlists with the patched RTL. They were run
one after another in the clone of the make signoff of ``6f7dba8``, whose
layout steps had run, pulled to ``ba98b03``, with ``CI_THREADS=2`` and with
that commit's make signoff beside them. The results are given in the
following table.

=============  ===========
Step           Result
=============  ===========
signoff-way-   PASS 1:15
eco1
signoff-top-   PASS 1:36
eco1
model-eco1     PASS 0:07
layout-eco1    PASS 65:08
equiv-eco1     PASS 0:39
=============  ===========

The layout step found the ECO stage of both levels up to date and spent its
time in the top's layout checks at two threads on a loaded machine. CI's
layout step of the top, which builds the top and runs the same checks at
four threads, took 38 minutes in run 8 (section 6). A whole CI run of
``ba98b03`` from a clean clone was not run.

8 Release 1.3
=============

Release 1.3 removes ECO 1's five steps with ECO 1's stage and adds one,
``units-gating``: the clock gates' own benches, their five gate mutants,
and every gate's edge counts over the workload against the reference with
a top gate stuck open. In the working tree it passed in 2 minutes 37
seconds before the edge counts joined it (about 1.5 minutes more).

A clean clone of commit ``6b92b8e`` (release 1.3's design with its records
so far) ran ``.ci/run`` beside nothing else. Its first three steps passed,
as given in the following table, and the run was then stopped so that the
release runs of section 8 of the release record had the machine's memory.

=============  =======  ======
Step           Verdict  Time
=============  =======  ======
signoff-way    PASS     1:28
signoff-top    PASS     7:52
model          PASS     0:02
=============  =======  ======

The other steps were not run from a clean clone on release 1.3. In the
working tree, after the release runs, the partition's steps and both
equivalence steps passed on run 35's databases, as given in the following
table; the top's layout, early and target steps were not run there.

=============  =======  ======
Step           Verdict  Time
=============  =======  ======
layout-way     PASS     6:51
early-way      PASS     1:02
targets-way    PASS     0:03
equiv-way      PASS     0:19
equiv-top      PASS     0:36
units-gating   PASS     2:37
=============  =======  ======

The layouts that the flow steps build are those that the release's clean
clone built and signed off. Release 1.1's whole
CI took 60 minutes (section 6), 38 of them in the top's layout step;
release 1.3's flow reached the ECO stage in about 5 minutes for the
partition and 15 for the top, so the whole CI is expected to stay well
inside its 180 minutes, but that was not measured.

9 Release 1.4
=============

Release 1.4 adds one step, ``units``: the partition's and the engine's unit
benches and the top-level developer tests (``make -C tests/top all``: the
through-bus and register port with its access times, the cases of the
register port over ``rst_n`` and of READ_SLOT, and the journal order).
Every step was run in the working tree on the layouts of release 1.4 (the partition of
layout run 37 and the top of run 39, which the release's clean clone built
again), as given in the following table; the steps ran beside other runs,
so their times are not CI's.

=============  =======  ======
Step           Verdict  Time
=============  =======  ======
signoff-way    PASS     1:42
signoff-top    PASS     13:37
model          PASS     0:03
units          PASS     7:21
units-gating   PASS     5:26
layout-way     PASS     8:06
layout-top     PASS     29:43
early-way      PASS     2:07
early-top      PASS     6:28
targets-way    PASS     0:02
targets-top    PASS     0:06
equiv-way      PASS     0:26
equiv-top      PASS     0:59
=============  =======  ======

The layout steps found the layouts built (the flow was not run again
inside them), so their times are those of the sign-off checks alone. The
release 1.3 CI of a clean clone took 64 minutes; release 1.4 adds the units
step and about two minutes of flow. The whole CI then ran on a clean
checkout of commit ``804a396`` (release 1.4 with its records) and passed
in 5,071 s (85 minutes); its step times were not kept. The later commits
change documents and the developer bench, whose ``make -C tests/top all``
passed at commit ``65c263d`` (eight benches, 6.6 minutes with four
threads).

Commit ``b203a70`` adds the journal order bench's case ``parked_relearn``
and a second command to the ``units`` step, ``make -C tests/top
mutants``, which makes each listed one-line fault of the RTL in a copy
and passes only when its case fails there (runs/mutants.rst, section 7).
At that commit ``make -C tests/top all`` passed in 8.2 minutes with four
threads, builds included (the new case runs in about 17 s), and ``make -C
tests/top mutants`` caught its one fault in 65 s. CI's ``units`` step
(``make ci-units``) then passed whole in the working tree at that commit
in 10:09, beside no other run. The whole CI then passed on a clean
checkout of commit ``9d1b113`` (``CI=true CI_THREADS=8 bash .ci/run``,
empty environment but the path) in 80 minutes, 13 of 13 steps: signoff-way
0:51, signoff-top 8:26, model 0:02, units 7:55, units-gating 4:02,
layout-way 7:12, layout-top 48:04, early-way 0:43, early-top 2:15,
targets-way 0:01, targets-top 0:04, equiv-way 0:12, equiv-top 0:24.
