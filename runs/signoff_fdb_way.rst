.. ----------------------------------------------------------------------------
.. signoff_fdb_way.rst    First whole sign-off run of the way partition
.. ----------------------------------------------------------------------------

==============================================
Whole sign-off of the way partition, first run
==============================================

1 Run
=====

The partition's layout of run r04 (way RTL of commit ``be0efb8``, unchanged
since) was judged by every check of ``signoff run signoff/fdb_way.toml``,
from a clean clone of commit ``16785e2`` with the partition's build folder
beside it. The bench is the top's, with the partition tested where it stands
(``dut.u_way0``). The run took 19 minutes with eight jobs on a shared
machine.

The verdict lines were::

    PASS  placement    4 of 4      PASS  slack        42 of 42
    PASS  size         2 of 2      PASS  routing      6 of 6
    PASS  structure    6 of 6      PASS  rtl          7 of 7
    PASS  equiv        6 of 6      PASS  power        3 of 3
    PASS  crossings    4 of 4      FAIL  gatesim      20 of 24
    PASS  bench        15 of 15    PASS  macros       11 of 11
    PASS  grid         7 of 7      PASS  ir           2 of 2
    PASS  lvs          7 of 7      PASS  drc          3 of 3
    PASS  coverage     3 of 3      FAIL  mutants      1 of 2
    PASS  parasitics   3 of 3      PASS  clocks       10 of 10
    PASS  electrical   13 of 13    PASS  constrained  19 of 19
    PASS  corners      11 of 11    PASS  exceptions   3 of 3
    PASS  sdc          20 of 20    ERROR record       0 of 1
    SIGNOFF FAIL fdb_way (not signed off): 25 passed; failed: mutants,
    gatesim, record

2 Figures
=========

The main figures of the run are given in the following table.

==============================  ===================  ===========================
Figure                          Value                Limit
==============================  ===================  ===========================
Setup slack, SS / TT / FF       +27.5 / +90.7 /      0
                                +110.3 ps
Hold slack, FF / TT / SS        +8.5 / +11.6 /       0
                                +11.6 ps
Clock latency, skew, slew       179, 30, 27 ps       60 ps slew
Cells synthesized, placed       18,054, 24,105       58,000
Utilization                     60.8%                62% (own check)
Power at the workload (TT)      114.1 mW, of which   none
                                100.9 mW in the
                                SRAMs (estimates)
Static IR drop                  0.36% (2.5 mV)       0.5%
Router violations               0                    0
Coverage, lines / branches      98.8% / 97.3%        90%
Mutants, all / control          76.7% / 85.0%        85% / 70%
Insert interval (workload)      12.27 cycles         16 cycles
==============================  ===================  ===========================

The SRAM timing and power rest on the kit's typical-only views (timing
derated by 10%), so the figures that touch the macros are estimates.

3 Misses
========

* gatesim: ``test=ecc`` fails from random start 2 and ``test=seeds`` from
  random start 3, on both netlists, while the RTL passes every run. The
  bench's own key search and counts are the first suspects.
* mutants: 23 of 30 caught. The survivors lie in the error injection's
  position compares, the lane's slot-0 hit select and a bank enable.
* record: no row of the partition in ``runs/signoff.csv`` yet.

Each stands in ``signoff/pending`` with its figure. The ``rtl`` check rests
592 of its 12,151 compare points (the SRAM address pins) on 20,000 random
cycles rather than a proof, as its note says.

4 Second and third runs
=======================

The bench was then mended (the ecc sweep's choice of rows and the seeds
run's key search, both bench faults that random starts exposed) and given
port-level tests for the surviving mutants. A second whole run, from a
clean clone of commit ``f6110e5`` with ``--record``, passed 27 checks:
gatesim passed all 96 runs (twelve runs, four starts, two netlists) and
mutants reached 26 of 30 (86.7%) over all modules and 17 of 20 in control
logic. It wrote the figures to ``runs/signoff.csv``, and its only failure
was the pending row of the record itself, which was then removed.

The third whole run, from a clean clone of commit ``846133f`` on the same
layout, ended::

    SIGNOFF PASS fdb_way: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The partition is signed off at that commit, with the figures of section 2.

5 Closing run
=============

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean clone of
commit ``502d233``. It rebuilt the partition from its RTL to GDS, ran the
ECO stage (which found no violation on sign-off's own extraction and left
the outputs equal to the final layout), wrote the views and judged the
partition with ``-j 6``, beside the top's layout. The run took 17 minutes
and ended::

    SIGNOFF PASS fdb_way: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The rebuilt layout gives the figures of section 2 again to the last digit
(setup +27.5 ps at SS, hold +8.5 ps at FF, drop 0.36%, utilization 60.8%,
18,054 cells, power 114.1 mW), so the layout repeats exactly from the
repository. The goal on the outline (at most 37,300 um\ :sup:`2`) passed
with 37,245 um\ :sup:`2`. The record was written to ``runs/signoff.csv``
by this run. The ``rtl`` check rests 321 of its 12,151 compare points on
20,000 random cycles rather than a proof, as its note says, and drc ran on
80 of the die's 399 windows.

6 Second closing run
====================

The closing ``make signoff`` of the top's grid for the partitions' current
(clean clone of commit ``c83d080``, brought to ``505d77d`` before the top's
run; runs/signoff_fdb.rst, section 6) rebuilt and judged the partition
again, whose files did not change, and it ended again with
``SIGNOFF PASS fdb_way: 28 passed`` and the same figures but the mutants,
which the bench's new tests took to 27 of 30 (90%) and 18 of 20 in control
logic (90%). A release run
(``--release``) of the partition passed on the first closing run's clone
(commit ``502d233``, the same partition files)::

    SIGNOFF PASS fdb_way: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

7 Third closing run
===================

The closing ``make signoff`` of the partition's wider supply pins (clean
clone of commit ``d019ee3``; runs/signoff_fdb.rst, section 7) rebuilt the
partition with its M6 straps at 0.544 um and judged it whole::

    SIGNOFF PASS fdb_way: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures are given in the following table, beside the second closing
run's.

=============================  ======================  ======================
Figure                         Commit ``505d77d``      Commit ``d019ee3``
=============================  ======================  ======================
Setup slack, SS                +27.5 ps                +28.9 ps
Hold slack, FF                 +8.5 ps                 +8.2 ps
Static drop, ``VDD``           0.36%                   0.40% (2.8 mV)
Static drop, ``VSS``           0.35%                   0.45% (3.1 mV)
Power, TT                      114.1 mW                114.6 mW
Utilization                    60.8%                   60.7%
Lines, branches covered        98.8%, 97.3%            98.8%, 97.3%
Mutants, all and control       90%, 90%                90%, 90%
=============================  ======================  ======================

The drop moved up by 0.04 to 0.1 points although the pins are wider: the
partition is fed over all of its M6 pins, so their width barely enters its
own figure, and the new layout's feedthrough tracks and cells lie
differently. It stays within the partition's share of 0.5%. The same
partition files were rebuilt, byte for byte, by the earlier clone of commit
``51507cc`` (layout run 23 of the top), whose partition run passed with the
same figures. A release run (``--release``) of the
partition on commit ``bfc128e``, in the same clone, passed with 29 checks,
the record check among them (runs record of the release).

8 Closing run of outline 1.1
============================

The closing ``make signoff`` of outline 1.1 (clean clone of commit
``7bfe3e0``, ``SIGNOFF_FLAGS=--release``; runs/signoff_fdb.rst, section 8)
built the partition at 216.702 by 170.64 um and judged it whole with the
release bars::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb_way: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its figures are given in the following table, beside release 1.0's.

=============================  ======================  ======================
Figure                         Commit ``d019ee3``      Commit ``7bfe3e0``
=============================  ======================  ======================
Die                            200.502 x 185.76 um     216.702 x 170.64 um
Setup slack, SS                +28.9 ps                +22.2 ps
Hold slack, FF                 +8.2 ps                 +9.7 ps
Shift setup, SS                +2.29 ns                +2.28 ns
Static drop, ``VDD``           0.40% (2.8 mV)          0.33% (2.3 mV)
Static drop, ``VSS``           0.45% (3.1 mV)          0.36% (2.5 mV)
Power, TT                      114.6 mW                115.7 mW
Wire length                    533,215 um              553,349 um
Lines, branches covered        98.8%, 97.3%            98.8%, 97.3%
Mutants, all and control       90%, 90%                90%, 90%
=============================  ======================  ======================

The record check compared the run's main figures with ``runs/signoff.csv``
of the same commit, recorded from layout run 26 (runs record of outline
1.1), and found all 19 within 2%. The layout repeats exactly: every
recorded figure equals run 26's.

9 ECO 1 (release 1.2)
=====================

The partition's ECO configuration (``signoff/fdb_way_eco.toml``) judges the
ECO 1 stage's layout (``8_eco1``) against the patched RTL and testbench, with
release 1.1's database as its frozen start. Its first whole run, in the
clone that built the stage (layout run e5), recorded its figures
(``--record``) and ended with SIGNOFF PASS, 29 checks and the record N/A.
The ``make signoff`` of release 1.2 (clean clone of commit ``6f7dba8``,
``SIGNOFF_FLAGS=--release``; runs/signoff_fdb.rst, section 9) built release
1.1's database again, applied the ECO and judged the result whole with the
release bars beside the top's layout (-j 6)::

    PASS  frozen       7 of 7 items passed, 92 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb_way_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Its figures are given in the following table, beside release 1.1's.

=============================  ======================  ======================
Figure                         Release 1.1             Release 1.2
=============================  ======================  ======================
Setup slack, SS                +22.2 ps                +22.2 ps
Hold slack, FF                 +9.7 ps                 +9.7 ps
Shift setup, SS                +2.28 ns                +2.28 ns
Static drop, ``VDD``           0.33% (2.3 mV)          0.33% (2.3 mV)
Static drop, ``VSS``           0.36% (2.5 mV)          0.36% (2.5 mV)
Power, TT                      115.7 mW                115.8 mW
Cells placed                   24,360                  24,447
Wire length                    553,349 um              554,236 um
Lines, branches covered        98.8%, 97.3%            99.2%, 98.0%
Mutants, all and control       90%, 90%                93.3%, 90%
Cells added, removed           --                      93, 6
Cells moved, resized           --                      0, 0
Nets rerouted                  --                      157
=============================  ======================  ======================

The frozen check found the ports, pins, pin order, outline, placement and
clock tree of release 1.1's ``7_eco.def`` unchanged but for the six removed
cells and the new flop's clock pin, which ``[frozen] except`` lists. The
worst setup path is release 1.1's, from ``u_write.w1_op[1]`` into a macro of
the source replica. The ECO's own goals hold: 93 cells added against at most
93, 6 removed against at most 59, none moved or resized, and 157 nets
rerouted against at most 351.
