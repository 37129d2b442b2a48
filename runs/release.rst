.. ----------------------------------------------------------------------------
.. release.rst    Release runs of both levels
.. ----------------------------------------------------------------------------

==========================
Releases of both levels
==========================

Release 1.1 (commit ``7bfe3e0``, outline 1.1, 906 by 451.5 um) is given in
section 6, release 1.0 (commit ``bfc128e``, 840 by 500 um) in sections 1
to 5.

1 Runs
======

The release commit is ``bfc128e``: the closing ``make signoff`` of the
third closing run (runs/signoff_fdb.rst, section 7; clean clone of commit
``d019ee3``, brought to ``3638e98`` before the top's sign-off) built both
levels to GDS with the ECO stage, signed both off whole and ran every one of
the project's own checks, and ``bfc128e`` adds only its record
(``runs/signoff.csv``), which the layouts do not read. In the same clone,
brought to ``bfc128e``, both levels were then run with the release bars,
each into a folder of its own so that the closing runs' reports stayed in
place for the top's levels and ir checks::

    signoff run signoff/fdb_way.toml --release -j 3 --out build/signoff/fdb_way_release
    signoff run signoff/fdb.toml --release -j 11 --out build/signoff/fdb_release

The two runs went side by side, with the closing make's own checks and then
the hand-off build beside them.

2 Partition
===========

The partition's release run took 34.5 minutes and ended::

    PASS  lock, design, size, structure, placement, lvs, grid, equiv,
          electrical, parasitics, corners, slack, bench, crossings, rtl,
          coverage, macros, power, ir, routing, clocks, constrained,
          exceptions, sdc, gatesim, drc, mutants, goals, record
    SIGNOFF PASS fdb_way: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check compared the run's main figures with the closing run's
record in ``runs/signoff.csv`` (19 of 19 within 2%).

3 Top level
===========

The top's release run took 79 minutes (drc 4,740 s with ``-j 11``) and
ended::

    PASS  lock, design, size, bench, structure, placement, coverage,
          crossings, equiv, parasitics, electrical, slack, corners,
          gatesim, mutants, grid, macros, rtl, power, lvs, exceptions,
          constrained, clocks, sdc, ir, routing, drc, levels, goals,
          record
    SIGNOFF PASS fdb: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Its figures equal the closing run's (setup +1.4 ps at SS, hold +9.1 ps at
FF, ``VDD`` drop 2.17%, 977.6 mW), and the record check found all 19 of its
main figures within 2% of ``runs/signoff.csv``.

4 Figures of the release
========================

The targets and their figures are given in the README, from the closing
run, whose layouts the release runs judged. The own checks of the closing
make passed on the same layouts (runs record of the top, section 3): flat
timing of every bus segment at SS and FF, clock-pin slew at every corner
and mode (at most 73.2 ps), scan shift through all nine chains, the
four-state reset, SLVT share (16.0% top, 15.2% partition), utilization
(60.7%), channel widths (5.184 um) and the drop sum (2.57% ``VDD``, 2.36%
``VSS``). The hand-off views were built from the same databases (runs
record of the hand-off views, section 3).

5 Not checked
=============

Neither release run was made from a clean clone of ``bfc128e`` itself: the
clone was that of the closing make, brought from ``d019ee3`` through
``3638e98`` to ``bfc128e``, and the layouts, which no commit after
``d019ee3`` changes, were not built again. Sign-off's drc samples 857 of the
top's 4,284 windows, the rtl check rests 3 of its 59,814 compare points on
random cycles, and equivalence is proved with ``scan_en`` low only, as their
notes say. The surviving mutants listed in the runs record of the mutants
have neither a test nor a proof.

6 Release 1.1
=============

The release commit is ``7bfe3e0``. In it outline 1.1 is the build's
default, ``signoff/pending`` is empty, and ``runs/signoff.csv`` holds the
figures that sign-off recorded from layout run 26 (runs record of outline
1.1). A clean clone of ``7bfe3e0`` ran::

    make signoff SIGNOFF_FLAGS=--release

which built both levels from the RTL to GDS with the ECO stage, judged both
whole with the release bars, and ran every one of the project's own checks
(88 minutes; runs/signoff_fdb.rst and runs/signoff_fdb_way.rst, section 8).
In the same clone, with its layouts and reports in place, both levels were
then run again with the release bars, each into a folder of its own::

    signoff run signoff/fdb_way.toml --release -j 3 --out build/signoff/fdb_way_release
    signoff run signoff/fdb.toml --release -j 11 --out build/signoff/fdb_release

The two runs went side by side, with the hand-off build (runs record of the
hand-off views, section 4) and a CI run beside them. The results are given
in the following table.

=======================  =========  ==============================================  ============================
Run                      Time       Verdict                                         Figures
=======================  =========  ==============================================  ============================
``fdb_way``, make        21 min     SIGNOFF PASS, 29 passed, record 19 of 19        setup +22.2 ps, hold +9.7 ps
``fdb``, make            52 min     SIGNOFF PASS, 30 passed, record 19 of 19        setup +14.5 ps, hold +8.4 ps
``fdb_way``, release     23.5 min   SIGNOFF PASS, 29 passed, record 19 of 19        the same
``fdb``, release         61 min     SIGNOFF PASS, 30 passed, record 19 of 19        the same
=======================  =========  ==============================================  ============================

The top's release run ended::

    PASS  drc          3 of 3 items passed, 3659 s
          note: the deck ran on 838 of the die's 4186 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs' figures equal those of the make's runs (the top's drop
2.26% and 2.34%, 986.1 mW; the partition's 0.33% and 0.36%, 115.7 mW). The
targets and their figures are given in the README. Not checked: sign-off's
drc sampled 838 of the top's 4,186 windows and 80 of the partition's 396;
the release runs judged the make's layouts and did not build them again;
the ``rtl`` check of the top rests 3 of its 59,814 compare points on
random cycles; equivalence holds with ``scan_en`` low only.

7 Release 1.2
=============

Release 1.2 is release 1.1's layouts with ECO 1 (WAY_COUNT; runs record of
ECO 1). The release commit is ``ba98b03``. In it ``make signoff`` builds
release 1.2 by default (``FDB_RELEASE=1.2``), ``signoff/pending`` is empty,
and ``runs/signoff.csv`` holds the ECO configurations' figures, recorded
(``--record``) from the ECO stage's layouts in the clone that built them
(commit ``6f7dba8``). Release 1.1 stays buildable: at its commit
``7bfe3e0`` by ``make signoff``, and at later commits by ``make signoff
FDB_RELEASE=1.1``, which stops at the timing ECO stage and signs off release
1.1's configurations.

Two clean clones ran::

    make signoff SIGNOFF_FLAGS=--release

which builds release 1.1's databases of both levels from the RTL, applies
the ECO 1 stage at both levels, judges both ECO configurations whole with
the release bars, and runs every one of the project's own checks on the ECO
layouts. The runs are given in the following table; the layouts of both
clones are the same (the partition's ECO DEF and netlist were compared, and
every recorded figure agrees).

========================================  =========  ==============================================
Run                                       Time       Verdict
========================================  =========  ==============================================
``6f7dba8`` make: ``fdb_way_eco``         17 min     SIGNOFF PASS, 30 passed, record 19 of 19
``6f7dba8`` make: ``fdb_eco``             70 min     SIGNOFF PASS, 31 passed, record 19 of 19
``6f7dba8`` make: own checks              10 min     all passed but the drop sum (see below)
``ba98b03`` make: ``fdb_way_eco``         19 min     SIGNOFF PASS, 30 passed, record 19 of 19
``ba98b03`` make: ``fdb_eco``             --         killed: the machine ran out of memory
``ba98b03`` release run: ``fdb_way_eco``  29 min     SIGNOFF PASS, 30 passed, record 19 of 19
``ba98b03`` make again: ``fdb_way_eco``   7 min      SIGNOFF PASS, 30 passed, record 19 of 19
``ba98b03`` make again: ``fdb_eco``       54 min     SIGNOFF PASS, 31 passed, record 19 of 19
``ba98b03`` make again: own checks        6 min      all passed
``ba98b03`` release run: ``fdb_eco``      53 min     SIGNOFF PASS, 31 passed, record 19 of 19
========================================  =========  ==============================================

The make of ``6f7dba8`` took 1 hour 49 minutes. Its last own check, the drop
sum, failed because its script refused the ECO configurations' reports, as
not named ``fdb`` and ``fdb_way``. Commit ``ba98b03`` passes the names, and
the same script then read 2.599% (``VDD``) and 2.697% (``VSS``) on that
make's reports, within 3%. The first make of ``ba98b03`` was killed in the
top's run, after 12 minutes of it, when the partition's separate release
run and a run of CI's ECO steps went beside it and the machine's 48 GB ran
out (the kernel killed sign-off's 22 GB process). ``make signoff
SIGNOFF_FLAGS=--release`` was then run again in the same clone with the
machine otherwise idle and ``SIGNOFF_WAY_JOBS=14``. Every layout stage was
up to date, so it built nothing and ran both sign-offs and every own check,
all passing, in 68 minutes. Its top run ended::

    PASS  drc          3 of 3 items passed, 2898 s
          note: the deck ran on 838 of the die's 4186 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb_eco: 31 passed; not applicable: antenna, rebuilt, faults

and the own checks with::

    ir_sum: VDD: top 2.265% + partition 0.334% = 2.599% (at most 3%) PASS
    ir_sum: VSS: top 2.340% + partition 0.357% = 2.697% (at most 3%) PASS
    ir_sum: PASS

Every figure of both runs, all 105 of the top's, equals that of the make of
``6f7dba8``. The separate release runs of both configurations in the same
clone (``signoff run signoff/fdb_way_eco.toml --release -j 3`` beside the
first make, ``signoff run signoff/fdb_eco.toml --release -j 12`` after the
second) passed with the same figures. The targets and their figures are
given in the README.

Not checked: sign-off's drc sampled 838 of the top's 4,186 windows and 80 of
the partition's 396; the release runs judge the make's layouts and do not
build them again; the ``rtl`` check rests 3 of the top's 59,814 compare
points and 321 of the partition's 12,154 on random cycles; equivalence
holds with ``scan_en`` low only; ``make signoff FDB_RELEASE=1.1`` was not
run at ``ba98b03``.

8 Release 1.3
=============

Release 1.3 is a new implementation from RTL at outline 1.1 with clock
gating (specification, section 6.1; power record). The release commit is
``fe959d0``. In it ECO 1 is folded into ``rtl/``, ``tb/`` and ``model/``,
``make signoff`` builds release 1.3 only, ``tb/pending`` is empty, and
``runs/signoff.csv`` holds both levels' figures, recorded (``--record``)
from layout run 35 in the working tree. Releases 1.0 to 1.2 are built at
their own commits.

A clean clone of ``fe959d0`` ran::

    make signoff SIGNOFF_FLAGS=--release

which built both levels from the RTL, judged both configurations whole
with the release bars, and ran every one of the project's own checks on the
same layouts. It took 1 hour 33 minutes on the otherwise idle machine. Its
layouts are layout run 35's: the partition's final netlist equals the
working tree's byte for byte, and every recorded figure agrees. The runs
are given in the following table.

=======================================  =========  ==============================================
Run                                      Time       Verdict
=======================================  =========  ==============================================
make: ``fdb_way``                        17 min     SIGNOFF PASS, 29 passed, record 19 of 19
make: ``fdb``                            56 min     SIGNOFF PASS, 30 passed, record 19 of 19
make: own checks                         9 min      all passed
=======================================  =========  ==============================================

The partition's run ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=53.22 period_ns=0.714 setup_slack_ns=0.036569 hold_slack_ns=0.009771 ...
    SIGNOFF PASS fdb_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's::

    PASS  drc          3 of 3 items passed, 3280 s
          note: the deck ran on 838 of the die's 4186 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=476.19 period_ns=0.714 setup_slack_ns=0.007681 hold_slack_ns=0.009948 ...
    SIGNOFF PASS fdb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks gave utilization 61.5% (limit 62%), the widest plain channel
5.184 um, SLVT 14.0% at the top and 28.1% in the partition, every clock pin
of both trees within 80 ps (74.3 ps at the top, 58.7 ps in the partition,
gates included, slow corner), flat timing with every bus segment met and
the whole design at +1.7 ps setup (SS) and +10.0 ps hold (FF), scan shift
through all nine chains, the four-state reset simulation, and the drop
sum::

    ir_sum: VDD: top 1.041% + partition 0.333% = 1.374% (at most 3%) PASS
    ir_sum: VSS: top 1.076% + partition 0.336% = 1.412% (at most 3%) PASS

The power goals of release 1.3 (``fdb_way`` at most 75 mW, ``fdb`` at most
650 mW) are in the configurations' ``[[goal]]`` tables and passed with
53.22 and 476.19 mW, against release 1.2's 115.8 and 986.5 mW. The top's
coverage is 99.3% of lines and 95.0% of branches, its mutants 28 of 30 and
19 of 20 (runs record of the mutants, section 5).

Commits after ``fe959d0`` change records and documents, and the own
equivalence check (``d955c72``, the gate cell as a box), which ``make
signoff`` does not run; its proofs of run 35's netlists are in the
equivalence record, section 5.

After the make, each configuration was run again on its own in the same
clone with the release bars (``signoff run signoff/fdb_way.toml --release
-j 3`` and ``signoff run signoff/fdb.toml --release -j 12``, side by side).
The partition's run passed with the make's figures (SIGNOFF PASS, 29
checks, record 19 of 19, 42 minutes beside the top's run), and so did the
top's (SIGNOFF PASS, 30 checks, levels, goals and record 19 of 19, power
476.19 mW, setup +7.7 ps, hold +9.9 ps, 67 minutes).

Not checked: sign-off's drc sampled 838 of the top's 4,186 windows and 80 of
the partition's 396; the release runs judge the make's layouts and do not
build them again; equivalence holds with ``scan_en`` low only; no whole CI
run was made of the release commit or the final one (CI record, section
8).

9 Release 1.4
=============

Release 1.4 mends five defects of release 1.3 at the ports and constrains
``shift`` so that every timer times the top's gated flip-flops, in one new
layout of both levels: the partition of layout run 37 and the top of run 39
(runs record, section 6). The release commit is ``af1ff89``; later commits
change records and documents only. ``tb/pending`` is empty, and
``runs/signoff.csv`` holds both levels' figures from this run.

A clean clone of ``af1ff89`` ran::

    make signoff SIGNOFF_FLAGS=--record

which built both levels from the RTL, judged both configurations whole,
wrote their figures, and ran every one of the project's own checks on the
same layouts. It took 1 hour 41 minutes, beside CI steps in the working
tree. Its partition equals the working tree's run 37 in every recorded
figure, and its top is run 39 (setup +5.0 ps and hold +9.2 ps, as in that
run's slack check). The runs are given in the following table.

=======================================  =========  ==============================================
Run                                      Time       Verdict
=======================================  =========  ==============================================
make: ``fdb_way``                        about 15   SIGNOFF PASS, 28 passed, 17 figures recorded
                                         min
make: ``fdb``                            about 65   SIGNOFF PASS, 29 passed, 17 figures recorded
                                         min
make: own checks                         about 12   all passed
                                         min
=======================================  =========  ==============================================

The partition's run ended::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=53.437 period_ns=0.714 setup_slack_ns=0.027602 hold_slack_ns=0.008109 ...
    SIGNOFF PASS fdb_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the top's::

    PASS  drc          3 of 3 items passed, 3642 s
          note: the deck ran on 838 of the die's 4186 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=477.75 period_ns=0.714 setup_slack_ns=0.004993 hold_slack_ns=0.00915 ...
    SIGNOFF PASS fdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks gave utilization 61.5% (limit 62%), the widest plain channel
5.184 um, SLVT 12.6% at the top and 28.2% in the partition, every clock pin
of both trees within 80 ps (61.2 ps at the top, 63.2 ps in the partition,
slow corner), the top's registers 742 to 773 ps into the tree at SS, flat
timing with every bus segment met and the whole design at +0.7 ps setup
(SS) and +9.4 ps hold (FF), scan shift through all nine chains, the
four-state reset simulation with a READ_SLOT on the unwritten command key,
and the drop sum::

    ir_sum: VDD: top 1.046% + partition 0.231% = 1.276% (at most 3%) PASS
    ir_sum: VSS: top 1.080% + partition 0.224% = 1.304% (at most 3%) PASS

The shift mode's least setup slack is +248.8 ps at SS, on ``scan_en`` to a
clock gate's test enable, which release 1.3's constraints did not time in a
plain timer. The top's coverage is 99.3% of lines and 95.0% of branches,
its mutants 27 of 30 and 19 of 20 (runs record of the mutants, section 6).

Not checked: the run was made with ``--record`` and not with the release
bars, which differ only in failing an open item, and none is open; no
separate release run followed it. Sign-off's drc sampled 838 of the top's
4,186 windows and 80 of the partition's 396. Equivalence holds with
``scan_en`` low only.
