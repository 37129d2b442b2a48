.. ----------------------------------------------------------------------------
.. signoff_fdb.rst    Whole sign-off runs of the top level
.. ----------------------------------------------------------------------------

====================================
Whole sign-off runs of the top level
====================================

1 Run
=====

The top's routed layout of run 9 (840 by 500 um die, runs record of the top
level) was judged by every check of ``signoff run signoff/fdb.toml`` from a
clean clone of commit ``e793078``, with the partition's views of run r04.
The layout is older than the RTL of that commit: the engine had been
retimed since, and the netlist given as synthesized came from a later
synthesis. The run is a first full pass, to see every class of miss at
once.

The verdict lines were::

    PASS  lock, design, size, structure, placement, bench, coverage, grid,
          parasitics, corners, macros, power, constrained, exceptions,
          sdc, routing
    FAIL  crossings    6 of 8      FAIL  slack        32 of 39
    FAIL  lvs          1 of 3      FAIL  gatesim      20 of 24
    FAIL  electrical   0 of 13     FAIL  clocks       11 of 16
    ERROR ir           0 of 2      FAIL  equiv        5 of 6
                                   FAIL  rtl          5 of 6

2 Misses and what followed
==========================

The misses, their causes and what was done are given in the following
table.

===========  ==============================================  =======================================
Check        Report                                          Cause and action
===========  ==============================================  =======================================
crossings    ``u_regport.core_state[1]`` and the request     The busy level was logic of two sources;
             synchronizer reach ``u_busy_sync``              it is now a flop (RTL change)
slack        setup -607 ps at SS, ``u_regfile.csr_wdata``    The CSR bus crossed the die in one
             to ``u_way3/csr_wdata``, 574 endpoints          cycle; one register stage per column
                                                             each way added (RTL change)
slack        recovery -148 ps, ``rst_n`` to the way reset    Open: the reset input's bound across
             synchronizers, 39 endpoints                     the die
electrical   1,091 pins over the slew limit at SS, worst     Follows the CSR bus and the scan
             1.02 ns on ``u_way3/csr_wdata[31]``             inputs; scan inputs now buffered (flow)
clocks       port skew 92 ps at the stations (limit 36),     Open: the stations' narrow channels
             544 of 1,677 port registers                     and their tree
lvs          the GDS's ``fdb_way`` differs from its          The layout merged an older partition
             library                                         GDS than the views of run r04
ir           a bump point lies on no M9 wire of VDD or VSS   Open: the bump pattern is generated for
                                                             another die than the study's
gatesim      test=ecc and test=seeds from random starts      Bench faults (key choice), since fixed
             2 and 3                                         in the bench; the partition's gatesim
                                                             now passes all 96 runs
equiv, rtl   4,696 registers differ from the synthesized     The layout is older than the RTL and
             netlist and 4,628 from the RTL                  than the netlist given; stale inputs
===========  ==============================================  =======================================

The two RTL changes and the bench fixes were laid out in the runs that
followed (section 3).

3 Second run, layout run 16
===========================

Layout run 16 (runs record of the top level) was built from commit
``ee6f743`` in a clean clone and judged by ``signoff run signoff/fdb.toml
-j 6`` there, with the partition's views of run r04. It is the first top
that routes with no violation on the current RTL, with the front end, merge
and engine in a west block and a clock tree bounded in skew.

Every check that finished passed, but for the pending list's rows: slack
(39 items), electrical, clocks, crossings, equivalence, RTL, gatesim (24
runs), LVS and routing each failed only with "nothing fails under the
pending row", so those rows were removed. Lock, design, size, structure,
placement, bench, coverage, grid, macros, power, parasitics, corners, sdc,
constrained and exceptions passed. Two items stayed open:

* ir stopped at a bump point that lay on no M9 strap, because the grid laid
  a strap pair ground first and by its edge; the grid and the bump list now
  come from one source, and the present grid reads 7.86% (pending row
  ``fdb:ir``);
* mutants caught 25 of 30 (83.3%); better tests of the stash read, the
  write history and the host commands on parked keys took it to 27 of 30
  (90%) at commit ``7e1a6b9``.

The drc check was stopped after 260 of its windows, when the third run
(section 4) took over. The markers found by then lie in rules that stock
blocks break, and in kinds that the partition's windows also hold but that
its passing drc check did not count. The run had taken about 90 minutes up
to that point, most of it in drc.

4 Third run, layout run 19
==========================

Layout run 19 was built from commit ``4e74dac`` in a clean clone, whose
flow and RTL are those of the RTL freeze (``b0bd1bd``) and of the commits
after it, and judged there by ``signoff run signoff/fdb.toml -j 6
--record``, with the partition's views of run r04. Its drc check samples
857 windows of 10 um and ran at about three windows a minute beside the
other checks, so that run was stopped after all other checks but levels,
goals, faults and record had ended, and drc and the record were run as
runs of their own on the same layout (``--only drc`` with ``-j 10``;
``--only`` bench, size, placement, exceptions, constrained, slack, power,
routing and record with ``--record``).

The verdict lines were::

    PASS  lock, design, size, structure, crossings, equiv, rtl, bench,
          coverage, mutants, gatesim, placement, grid, macros, power,
          parasitics, corners, slack, electrical, clocks, sdc,
          constrained, exceptions, lvs, routing
    OPEN  ir           1 of 2 items passed
          fail drop/VSS: 2.8149 % (at most 2.5), 19.7 mV at input515
          (4.158, 49.68)
    N/A   record       17 figures were written to runs/signoff.csv
    figures: setup_slack_ns=0.014916 hold_slack_ns=0.009732
             power_mw=60.718 synth_cells=63369 wire_length_um=1.61766e+06

Coverage read 99.2% of lines (2,179 of 2,196) and 98.6% of branches (854
of 866), mutants 27 of 30, with survivors in a way's entry counter, a
way's held bank select and the third job's slot-read flag, none of which
reaches a port (the bench's record of the survivors). Gatesim passed 24 of
24 runs on the synthesized and the final netlists. The static drop is the
one open item of the command; section 2.6 of the runs record of the top
level gives its cause.

The drc run of its own passed in 66 minutes::

    PASS  drc          3 of 3 items passed, 3954 s
          note: the deck ran on 857 of the die's 4284 windows
          note: 618991 markers lie in 16 rules that stock blocks break
          too, and are not judged

So every check of the command passed on layout run 19 but ir. The checks
levels, goals and faults were not run in these runs: the configuration
lists no [[fault]], the goals are the bench's figures, which the bench
check passed, and levels reads the partition's whole run of ``846133f``.

The ir figures of this run and of the ``--only ir`` run on layout run 21
(runs record of the top, section 2.6) drew only the top's own cells (60.7 mW): neither clone held the
partition's own sign-off run, so sign-off had no power for the eight
partitions. Section 5 gives the figures with it.

5 Fourth run, the first closing run (commit 502d233)
====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean clone of commit
``502d233``, whose grid is that of layout run 21. It rebuilt both levels,
ran the ECO stage (no violation at either level, no edit), signed off the
partition whole (SIGNOFF PASS, ``runs/signoff_fdb_way.rst``, section 5) and
then ran every check of the top with ``-j 14``, drc included. The top's run
took 65 minutes, 3,906 s of it in drc, and the whole make 85 minutes. It
ended::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
          rtl, structure, crossings, placement, macros, grid, routing,
          power, drc, lvs, corners, parasitics, slack, clocks,
          electrical, sdc, constrained, exceptions, levels, goals
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 8.1544 % (at most 2.5), 57.1 mV at u_way2
          (527.259, 94.641)
          fail drop/VSS: 7.4953 % (at most 2.5), 52.5 mV at u_way0
          (105.291, 94.257)
    SIGNOFF FAIL fdb (not signed off): 28 passed; failed: ir

Setup slack was +14.4 ps at SS and hold +9.4 ps at FF, the design drew
973.0 mW, 912.6 mW of it in the eight partitions at their own run's
114.1 mW each, and drc passed its 857 windows. With the partition's run
beside it, the ir check now draws each partition's power, which it sinks at
one node per partition at the centre of the partition's supply pins. The
worst drops lie at those nodes, and the top's own cells in the 5 um plain
channels at the partitions' outer edges read up to 29.7 mV (``VDD``), so
the grid itself sags under the partitions' current. The grid that followed
is described in section 2.7 of the runs record of the top.

6 Fifth run, the closing run (commit 505d77d)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` was started from a clean clone of
commit ``c83d080``, which carries the grid of section 2.7 of the runs
record of the top (layout run 22). Before the top's sign-off began, the
clone was brought to commit ``505d77d``, which differs from ``c83d080`` only
in the bump list (both rails' bumps in shared rows), the bump generator and
a run record, none of which the layout reads. The partition was rebuilt
and signed off whole again (SIGNOFF PASS, ``runs/signoff_fdb_way.rst``,
section 6), the ECO stage found no violation at either level, and the top's
run took 69 minutes (drc 3,744 s) with ``-j 14``, the whole make 79
minutes. It ended::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
          rtl, structure, crossings, placement, macros, grid, routing,
          power, drc, lvs, corners, parasitics, slack, clocks,
          electrical, sdc, constrained, exceptions, levels, goals
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0574 % (at most 2.5), 21.4 mV at u_way1
          (312.747, 94.641)
          fail drop/VSS: 2.6306 % (at most 2.5), 18.4 mV at u_way3
          (734.763, 94.257)
    N/A   record       17 figures were written to runs/signoff.csv
    SIGNOFF FAIL fdb (not signed off): 28 passed; failed: ir

The main figures are given in the following table, beside the first
closing run's.

=============================  ======================  ======================
Figure                         Commit ``502d233``      Commit ``505d77d``
=============================  ======================  ======================
Setup slack, SS                +14.4 ps                +1.7 ps
Hold slack, FF                 +9.4 ps                 +9.6 ps
Shift setup slack, SS          not kept                +1.49 ns
Static drop, ``VDD``           8.15%                   3.06%
Static drop, ``VSS``           7.50%                   2.63%
Power, TT                      973.0 mW                973.2 mW
Register clock skew            28.2 ps                 34.7 ps
Wire length                    1,607,877 um            1,615,083 um
Lines, branches covered        99.2%, 98.6%            99.2%, 98.6%
Mutants, all and control       90%, 95%                90%, 100%
Bench, twelve runs             62 s                    54 s
=============================  ======================  ======================

The denser M7 took setup from +14.4 ps to +1.7 ps, still met; its worst
path and the router's own extraction, which read -9.3 ps on one path, are
in the runs record of the top. The top's own cells read at most 1.08%
(``VDD``) and 0.91% (``VSS``) of drop, and the eight nodes at which ir sinks
each partition's current read 2.57% to 3.06% (VDD). The drop sum of the levels,
from both reports (``make fdb-check-ir``), is 3.42% on ``VDD`` and 2.98% on
``VSS`` against 3%. Both stand in ``signoff/pending``. The run wrote its
figures to ``runs/signoff.csv``. The ``rtl`` check rests 3 of its 59,814
compare points on random cycles, and drc ran on 857 of 4,284 windows, as
their notes say. A release run was not made, since it fails on any open
item.

7 Sixth run, the closing run (commit 3638e98)
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was started from a clean clone of
commit ``d019ee3``, whose partition has its M6 supply pins at 0.544 um
(runs record of the top, section 2.8), whose flow buffers the scan outputs
and whose ECO stage reads sign-off's parasitics before the constraints
(section 2.9 there). Before the top's sign-off began, the clone was brought
to commit ``3638e98``, which differs only in the make rules of the
project's own checks (they read the ECO stage's layouts) and in run
records, none of which the layouts or sign-off read. The partition was
rebuilt and signed off whole (SIGNOFF PASS, ``runs/signoff_fdb_way.rst``,
section 7). The top's ECO stage found 50 setup ends under its 5 ps margin
(-11.6 ps worst on sign-off's parasitics), resized or added 41 cells and
routed 82 nets again. Its layout is byte for byte that of layout run 24,
built in another clone of commit ``fb7ff32``. The top's run took 87
minutes (drc 5,321 s) with ``-j 14``, and the whole make 147 minutes, of
which its last step, the project's own checks, took 18 minutes beside the
release runs. The top's run ended::

    PASS  lock, design, size, bench, structure, placement, coverage,
          crossings, equiv, parasitics, electrical, slack, corners,
          gatesim, mutants, grid, macros, rtl, power, lvs, exceptions,
          constrained, clocks, sdc, ir, routing, drc, levels, goals
    N/A   record       17 figures were written to runs/signoff.csv, not
          compared
    SIGNOFF PASS fdb: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Its figures are given in the following table, beside the second closing
run's.

=============================  ======================  ======================
Figure                         Commit ``505d77d``      Commit ``3638e98``
=============================  ======================  ======================
Setup slack, SS                +1.7 ps                 +1.4 ps
Hold slack, FF                 +9.6 ps                 +9.1 ps
Shift setup slack, SS          +1.49 ns                +1.55 ns
Static drop, ``VDD``           3.06%                   2.17% (15.2 mV)
Static drop, ``VSS``           2.63%                   1.91% (13.4 mV)
Power, TT                      973.2 mW                977.6 mW
Register clock skew            34.7 ps                 22.7 ps
Wire length                    1,615,083 um            1,618,179 um
Lines, branches covered        99.2%, 98.6%            99.2%, 98.6%
Mutants, all and control       90%, 100%               90%, 100%
=============================  ======================  ======================

The drop sum of the levels, from both reports (``make fdb-check-ir``), is
2.57% on ``VDD`` and 2.36% on ``VSS`` against 3%, and every other own
check passed on the same layouts (runs record of the top, section 3). The
run wrote its figures to ``runs/signoff.csv``. The ``rtl`` check rests 3
of its 59,814 compare points on random cycles, and drc ran on 857 of 4,284
windows, as their notes say.

A release run (``--release``) of the top on commit ``bfc128e``, in the same
clone, passed with 30 checks, the record check among them (runs record of
the release).

8 Closing run of outline 1.1 (commit 7bfe3e0)
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
``7bfe3e0``, in which outline 1.1 (906 by 451.5 um) is the build's default,
``signoff/pending`` is empty and ``runs/signoff.csv`` holds the figures
recorded from layout run 26 (runs record of outline 1.1). Both levels were
built from the RTL to GDS, through the ECO stage, and judged whole with the
release bars. The partition passed with 29 checks
(``runs/signoff_fdb_way.rst``, section 8). The top's ECO stage found
nothing under its margins on sign-off's parasitics (setup +15.9 ps at SS,
hold +8.3 ps at FF) and made no edit. The top's run took 52 minutes (drc
3,113 s) with ``-j 14``, and the whole make 88 minutes, its own checks
included. The top's run ended::

    PASS  lock, design, size, bench, structure, placement, crossings,
          coverage, equiv, grid, electrical, parasitics, corners, slack,
          macros, gatesim, rtl, mutants, power, lvs, exceptions,
          constrained, clocks, sdc, ir, routing, drc, levels, goals
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Its figures are given in the following table, beside release 1.0's.

=============================  ======================  ======================
Figure                         Commit ``3638e98``      Commit ``7bfe3e0``
=============================  ======================  ======================
Die                            840 x 500 um            906 x 451.5 um
Setup slack, SS                +1.4 ps                 +14.5 ps
Hold slack, FF                 +9.1 ps                 +8.4 ps
Shift setup slack, SS          +1.55 ns                +1.34 ns
Static drop, ``VDD``           2.17% (15.2 mV)         2.26% (15.9 mV)
Static drop, ``VSS``           1.91% (13.4 mV)         2.34% (16.4 mV)
Power, TT                      977.6 mW                986.1 mW
Register clock skew            22.7 ps                 22.5 ps
Wire length                    1,618,179 um            1,621,789 um
Synthesized cells              63,681                  63,485
Lines, branches covered        99.2%, 98.6%            99.2%, 98.6%
Mutants, all and control       90%, 100%               90%, 100%
=============================  ======================  ======================

The project's own checks passed on the same layouts, given in the
following table.

====================  ==============================================================  ======
Check                 Figures                                                         Result
====================  ==============================================================  ======
ir_sum                ``VDD`` 2.265% + 0.334% = 2.599%, ``VSS`` 2.339% + 0.357% =      PASS
                      2.696% (at most 3%); bump list equals the grid's
flat_timing           every segment met; least segment setup +26.4 ps (SS, through-   PASS
                      bus port to station 0), least segment hold +12.0 ps (FF);
                      whole design +15.4 ps setup (SS), +8.0 ps hold (FF)
clock_tree            top registers 677.4 to 703.4 ps at SS (skew 26.0 ps); slew at   PASS
                      most 77.5 ps (SS), 69.9 ps (TT), 66.5 ps (FF), limit 80 ps
scan_shift            nine chains (5,485 flops on chains 0 to 6, 5,480 on 7, 88 on    PASS
                      8)
reset_x               600 edges after reset, every control output known                PASS
slvt_share            top 14.4%, partition 27.0% (limit 32%)                          PASS
utilization           partition 61.5% (limit 62%)                                     PASS
channel_widths        widest plain channel 5.184 um (limit 12 um)                      PASS
====================  ==============================================================  ======

The ``rtl`` check rests 3 of its compare points on random cycles, and drc
ran on 838 of the die's 4,186 windows, as their notes say. Separate release
runs of both levels in the same clone follow in the runs record of the
release.

9 Release 1.2: ECO 1 (commits 6f7dba8 and ba98b03)
==================================================

The top's ECO configuration (``signoff/fdb_eco.toml``) judges the ECO 1
stage's layout (``8_eco1``) against the patched RTL and testbench, with the
partition's views and GDS from its own ECO stage, its report from the
partition's ECO run, and release 1.1's top database as its frozen start
(runs record of ECO 1). ``make signoff SIGNOFF_FLAGS=--release`` ran from a
clean clone of commit ``ba98b03``, in which release 1.2 is the build's
default. It built release 1.1's databases of both levels from the RTL,
applied ECO 1 at both levels, judged both ECO configurations whole with the
release bars, and ran every one of the project's own checks on the ECO
layouts. The partition passed with 30 checks (``runs/signoff_fdb_way.rst``,
section 9). The top's run was killed when the machine ran out of memory.
The make, run again in the same clone, built nothing and passed whole: the
top with 31 checks in 54 minutes (drc 2,898 s) and every own check (runs
record of the release, section 7). The make of commit ``6f7dba8``, from
another clean clone, built the same layouts, every figure equal; its top
run took 70 minutes with ``-j 14`` and ended::

    PASS  drc          3 of 3 items passed, 4189 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb_eco: 31 passed; not applicable: antenna, rebuilt,
    faults

Every own check of that make passed but the drop sum, whose script refused
the ECO configurations' reports by name (ECO 1 record, section 5); with
``ba98b03``'s script it passes on the same reports.

Its figures are given in the following table, beside release 1.1's.

=============================  ======================  ======================
Figure                         Commit ``7bfe3e0``      Commit ``6f7dba8``
=============================  ======================  ======================
Setup slack, SS                +14.5 ps                +14.7 ps
Hold slack, FF                 +8.4 ps                 +8.0 ps
Shift setup slack, SS          +1.34 ns                +1.34 ns
Static drop, ``VDD``           2.26% (15.9 mV)         2.27% (15.9 mV)
Static drop, ``VSS``           2.34% (16.4 mV)         2.34% (16.4 mV)
Power, TT                      986.1 mW                986.5 mW
Register clock skew            22.5 ps                 23.0 ps
Wire length                    1,621,789 um            1,624,249 um
Synthesized cells              63,485                  63,286 (patched RTL)
Cells added, removed           --                      121, 72
Lines, branches covered        99.2%, 98.6%            99.3%, 98.7%
Mutants, all and control       90%, 100%               93.3%, 100%
=============================  ======================  ======================

The project's own checks passed on the same layouts, given in the
following table.

====================  ==============================================================  ======
Check                 Figures                                                         Result
====================  ==============================================================  ======
ir_sum                ``VDD`` 2.265% + 0.334% = 2.599%, ``VSS`` 2.340% + 0.357% =      PASS
                      2.697% (at most 3%); bump list equals the grid's
flat_timing           every segment met; least segment setup +26.4 ps (SS, through-   PASS
                      bus port to station 0), least segment hold +12.0 ps (FF);
                      whole design +3.2 ps setup (SS, ECO 1's cone into
                      ``u_regfile.csr_addr[0]``), +7.8 ps hold (FF)
clock_tree            top registers 677.4 to 703.9 ps at SS (skew 26.5 ps); slew at   PASS
                      most 77.6 ps (SS), 70.0 ps (TT), 66.6 ps (FF), limit 80 ps
scan_shift            nine chains (5,486 flops on chains 0 to 6, 5,481 on 7, 88 on    PASS
                      8)
reset_x               600 edges after reset, every control output known                PASS
slvt_share            top 14.5%, partition 27.3% (limit 32%)                          PASS
utilization           partition 61.5% (limit 62%)                                     PASS
channel_widths        widest plain channel 5.184 um (limit 12 um)                      PASS
====================  ==============================================================  ======
