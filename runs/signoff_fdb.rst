.. ----------------------------------------------------------------------------
.. signoff_fdb.rst    Whole sign-off runs of the top level
.. ----------------------------------------------------------------------------

=================================
Whole sign-off runs of the top level
=================================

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
