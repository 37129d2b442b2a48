.. ----------------------------------------------------------------------------
.. eco1.rst    ECO 1: way counts on release 1.1's routed databases
.. ----------------------------------------------------------------------------

=====================================================
ECO 1: way counts on release 1.1's routed databases
=====================================================

1 Change
========

Each way keeps an entry count and answers it at its CSR address 0x006, but
release 1.1's register file has no address that reaches it, and its 11 bits
read 0 for a full way of 2,048 entries. ECO 1 widens the count to 12 bits
and maps it to WAY_COUNT[w] at 0x00A0 + w (interface datasheet, section
7.5). The frozen RTL, testbench and model stay as they are; the change is
held in three patches in eco/, which ``make eco-src`` applies to a copy in
``build/eco/src``.

===========  ===================================================================
Patch        Change
===========  ===================================================================
rtl.patch    ``fdb_way_write``, ``fdb_way``, ``fdb_way_csr``: the count and its
             read field 12 bits wide. ``fdb_regfile``: reads of 0x00A0 to
             0x00A7 start a way access to CSR 0x006 of way ``addr[2:0]``
tb.patch     The census of the eight counts, STASH_COUNT and ENTRY_COUNT with
             the engine idle (runs ``workload`` and ``replay``, the latter
             also against its journal shadow), way 0 filled to 2,048 slots,
             12 reads in traffic and a read across ``rst_n``
             (``core_reset``), the counts across ``reg_rst_n``
             (``reg_reset``), writes to WAY_COUNT and reads of 0x00A8 to
             0x00BF (``host``), and correctable valid-bit flips (``ecc``)
model.patch  The reference model keeps each way's count and reads it at
             WAY_COUNT; its tests fill a way, take a census after a
             workload and flip a valid bit
===========  ===================================================================

Only two registers of the partition take a new next state: the count's new
bit 11 and bit 11 of the CSR read data. The count's bits 10 to 0 keep theirs,
since the low eleven bits of a 12-bit increment or decrement are those of an
11-bit one. At the top, the register file's access start, its eight target
selects and its twelve CSR address bits change (21 registers). These are
listed in ``eco/fdb_way.cones`` and ``eco/fdb.cones``; the equivalence checks
below prove that no other register changed.

2 Stage
=======

The stage ``8_eco1`` (``make fdb_way-eco1``, ``make fdb-eco1``) reads each
level's release 1.1 database after the timing ECO (``7_eco.odb``), and the
patched RTL synthesized with the frozen design's settings. One session
(``flow/eco/eco1.tcl``) makes these edits, from the script that
``flow/eco/cones.py`` writes:

#. The input cone of each listed register is copied from the patched
   synthesis, down to registers, macros, ports and constants, which are
   found in the database by name. No net inside the frozen logic is reused,
   because the patched synthesis maps unchanged logic differently (4,013 of
   the partition's register and macro inputs differ in structure between the
   two syntheses, though not in function). New cells take the SLVT flavour
   of the synthesized cell.
#. The new register (the partition's ``u_write.count[11]``) takes its
   neighbour ``u_write.count[10]``'s master, clock net and shift enable, and
   follows it in its scan chain. A chain of the top's scan test therefore
   holds one flop more in each way.
#. A frozen net that feeds more than one new input feeds them through a new
   buffer placed at its driver, and a leaf taps its signal after a buffer
   that the frozen design already has on it, so that the frozen paths gain
   one load at most.
#. The old next-state logic that lost every load is removed, back to
   registers, macros and ports.
#. New cells start at the mean of the cells that they connect to (a cell
   that drives a frozen register at that register, a leaf buffer at its
   driver) and are legalized with every other cell locked. Fillers are
   removed first and placed again last.
#. The touched nets are routed incrementally. Then up to two repair rounds
   on the session's extraction size new cells only, with every frozen cell
   and every net driven by one held untouched, and route them again.

The stage writes ``8_eco1.odb``, ``.def``, ``.v``, ``.spef`` and the list of
added and removed cells (``8_eco1.cells``), then the GDS. The partition's
views for the top come from its ``8_eco1.odb`` (``build/fdb_way/views_eco1``),
one corner a session as for release 1.1.

3 Runs
======

The session logs of the final stage give these lines::

  fdb_way  eco1: 14 leaf nets buffered
           eco1: the changed registers' old cones hold 59 cells
           eco1: 93 cells added, 6 removed: _32771_ _32775_ _32776_ _32777_
                 rebuffer1487 rebuffer853
           eco1: legalization moved new cells by at most 4.243 um
           eco1: 133 nets routed again
           eco1: round 1: worst setup 17.8 ps, hold 10.2 ps
  fdb      eco1: 20 leaf nets buffered
           eco1: the changed registers' old cones hold 168 cells
           eco1: 121 cells added, 72 removed: ...
           eco1: legalization moved new cells by at most 31.279 um
           eco1: round 1: worst setup -148.2 ps, hold 7.7 ps
           eco1: round 2: worst setup -1.3 ps, hold 7.7 ps
           eco1: final: worst setup 3.1 ps, hold 7.7 ps

The stage took five runs (runs table, section 4), each judged by sign-off's
frozen, equivalence and slack checks.

e1
    The cones as copied, in the synthesized flavours, placed at the mean of
    their neighbours. The partition missed setup by 27 ps at
    ``u_write.count[10]``: ``u_write.count_up`` had gained nine loads of the
    new carry chain (18 loads, 20 fF, 143 ps from its clock pin), and
    ``count[11]`` missed by 17 ps. Bit 11's read multiplexer ended 2 ps
    short, its last gate driving 8.6 fF of wire to its register.
e2
    New cells in SLVT, leaf buffers, and each root cell started at its
    register. The partition met at +22.2 ps, as release 1.1. At the top, the
    register file's path from ``u_regport.acc_addr[4]`` to ``hc_op[0]``,
    which the ECO does not change, missed by 20 ps, because that flop's
    output now reached a leaf buffer that the mean had placed among its
    loads.
e3
    Leaf buffers at their drivers. The top's new cones missed by 108 ps:
    legalization, which moved new cells in the dense west block by up to
    32 um, left their single-strength gates driving up to 24 fF.
e4
    Two repair rounds on the session's extraction. The new cones met, and
    the top read +7.8 ps in sign-off, its worst path from
    ``u_regport.acc_req`` to ``u_regfile.acc_rdata[1]``: frozen, but with a
    leaf buffer on the flop's own output (9.8 fF, 153 ps).
e5
    Leaves tapped after an existing buffer: ``acc_req``'s new loads hang on
    the frozen ``rebuffer6335``. The top met at +14.7 ps in sign-off, the
    partition at +22.2 ps.

A repair on placement estimates before routing, tried between runs e3 and
e4, was dropped: the estimates put 152 of the partition's frozen endpoints
under 0 ps, and the repair rebuilt 15 cones of new logic to chase them.

4 Sign-off and own checks
=========================

Both ECO configurations share the frozen design's locked limits and hold a
``[frozen]`` table whose start is release 1.1's ``7_eco.def`` of the level
and whose ``keep`` is ports, pins, pin order, outline, placement and clock
tree. Its ``except`` lists the cells that the sweep removed and, at the
partition, the new flop, which is a new sink of its neighbour's clock net.
``files.synth`` is the patched synthesis, so ``equiv`` proves the ECO'd
netlist against it, and ``rtl`` against the patched RTL.

The goals on the frozen figures are derived from the patched synthesis:
cells added at most the copied cones' cells plus one leaf buffer for each
frozen net that feeds more than one new input (93 and 121), cells removed
at most the cells of the changed registers' old input cones in the frozen
database (59 and 168), no cell moved or resized, and nets rerouted at most
three times the nets that the cones connect to (351 and 405), since the
stage has up to three routing passes.

The ``make signoff`` of commit ``6f7dba8`` from a clean clone
(``SIGNOFF_FLAGS=--release``) built release 1.1's databases again, applied
the stage, and ended both ECO configurations' whole runs with SIGNOFF PASS:
``fdb_way_eco`` 30 checks and ``fdb_eco`` 31, frozen, goals, levels and
record included. The closing run of release 1.2, commit ``ba98b03``, gave
the same verdicts and every figure equal (runs record of the release,
section 7). The top's run of ``6f7dba8`` ended::

    PASS  drc          3 of 3 items passed, 4189 s
          note: the deck ran on 838 of the die's 4186 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
          build/signoff/fdb_way_eco/report.json says PASS
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdb_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check's figures are given in the following table.

===============  ============  =============  =======  =======  ==============
Level            Added         Removed        Moved    Resized  Nets rerouted
===============  ============  =============  =======  =======  ==============
``fdb_way``      93 (<= 93)    6 (<= 59)      0        0        157 (<= 351)
``fdb``          121 (<= 121)  72 (<= 168)    0        0        336 (<= 405)
===============  ============  =============  =======  =======  ==============

Release 1.1's figures (its closing run, commit ``7bfe3e0``) and release
1.2's (the same layouts with ECO 1) are given in the following table, from
sign-off's whole runs and the project's own checks.

==================================  ======================  ======================
Figure                              Release 1.1             Release 1.2
==================================  ======================  ======================
``fdb_way`` setup, SS               +22.2 ps                +22.2 ps
``fdb_way`` hold, FF                +9.7 ps                 +9.7 ps
``fdb_way`` drop ``VDD``, ``VSS``   0.33%, 0.36%            0.33%, 0.36%
``fdb_way`` power, TT               115.7 mW                115.8 mW
``fdb_way`` cells placed, SLVT      24,360, 27.0%           24,447, 27.3%
``fdb`` setup, SS                   +14.5 ps                +14.7 ps
``fdb`` hold, FF                    +8.4 ps                 +8.0 ps
``fdb`` shift setup, SS             +1.34 ns                +1.34 ns
``fdb`` drop ``VDD``, ``VSS``       2.26%, 2.34%            2.27%, 2.34%
Drop sum ``VDD``, ``VSS``           2.60%, 2.70%            2.60%, 2.70%
``fdb`` power, TT                   986.1 mW                986.5 mW
``fdb`` cells placed, SLVT          90,591, 14.4%           90,640, 14.5%
Flat timing, setup WC, hold BC      +15.4 ps, +8.0 ps       +3.2 ps, +7.8 ps
Clock-pin slew at most, SS          77.5 ps                 77.6 ps
Coverage ``fdb`` lines, branches    99.2%, 98.6%            99.3%, 98.7%
Mutants ``fdb``, all and control    90%, 100%               93.3%, 100%
==================================  ======================  ======================

The own checks of the same make all passed: utilization 61.5%, channels
5.184 um, SLVT shares, clock-pin slew and skew at three corners, flat timing
of every bus segment at WC and BC, the scan shift through all nine chains
(5,486 flops in chains 0 to 6, 5,481 in chain 7, 88 in chain 8), the
four-state reset simulation, and the drop sum. The own equivalence check
(``make fdb_way-eco1-eqcheck``, ``fdb-eco1-eqcheck``), run in the clone of
``6f7dba8``'s make on its layouts, proved both levels' patched synthesis and
ECO netlists against the patched RTL (0.1 and 0.3 minutes). Given release
1.1's partition netlist (``7_eco.v``) in place of the ECO's, the same check
failed ("FAIL (not equivalent)"). The netlist
benches show 13 cycles from every way (gatesim, run ``test=latency``, both
levels).

The flat timing's worst setup paths are the new cones of the register
file: ``u_regfile.csr_addr[0]`` at +3.2 ps and ``start_target[2]`` at
+4.6 ps, on the layout tool's extraction, which the stage's repair rounds
closed to 0 ps and no further. Sign-off's own extraction, with the
partitions as their views, puts them above the top's worst path of +14.7 ps
(``bm_wr_in[91]`` to station 0, as in release 1.1).

5 Not checked or open
=====================

* The make signoff of commit ``6f7dba8`` failed in its last own check, the
  drop sum, whose script refused the ECO configurations' reports as not
  named ``fdb`` and ``fdb_way``. Commit ``ba98b03`` passes the names, and
  its make signoff, from a clean clone, is release 1.2's closing run
  (runs/release.rst, section 7). That make's first run was killed in the
  top's sign-off when the machine ran out of memory, with other runs beside
  it; run again in the same clone, it built nothing and passed whole.
* The first run of the ecc check failed on the patched RTL: the datasheet
  then said that a way counts by the raw valid bit, and the RTL counts the
  corrected one, as its job store holds the slot. The datasheet was
  corrected (section 7.5), and the check expects the corrected behaviour.
* A scrub's clear of a slot that is uncorrectable in both replicas leaves
  WAY_COUNT unchanged while ENTRY_COUNT may fall; no test reaches it (design
  review, section 8, E4).
* The new cones at the top meet flat timing by 3.2 ps only.
* Release 1.1's top mutant 13 is not in the ECO configuration's draw, so no
  run shows it caught; the partition's mutant 21 is.
* Equivalence is proved with ``scan_en`` low only; the new flop's place in
  its chain is checked by the scan shift simulation alone.
* Sign-off's drc sampled 838 of the top's 4,186 windows. The SRAM views are
  typical only, so every figure with the SRAMs in it is an estimate.
