.. ----------------------------------------------------------------------------
.. handoff.rst    Hand-off views built from the closing run
.. ----------------------------------------------------------------------------

==========================================
Hand-off views built from the closing run
==========================================

1 Run
=====

``make handoff`` was run in the clone of the closing ``make signoff``
(commit ``505d77d``, layout run 22, runs/signoff_fdb.rst, section 6) on the
ECO stage's databases of both levels, which equal the final layouts since
the stage found nothing to repair. It ran no layout stage, used four threads
a session, and took 583 s. The views are described in the integration
datasheet, section 7, and stay under ``build/handoff``, uncommitted.

The views written are given in the following table, in bytes.

==========================  ============  ============
View                        ``fdb_way``   ``fdb``
==========================  ============  ============
GDS                         45,741,162    215,101,850
LEF (abstract)              184,356       388,817
Liberty WC, TC, BC          2,565,673,    3,820,274,
                            2,541,281,    3,807,618,
                            2,517,856     3,851,436
SPEF, each corner           60,806,525    175,561,540
Netlist, without and with   2,766,752,    11,121,631,
supplies                    8,012,904     44,361,439
SDC, func and shift         343,467,      450,005,
                            343,473       451,152
==========================  ============  ============

The top's GDS holds 552 cells under one top cell, the partition's layout
written over its cell, and 433,700 fill and decap cells; the SRAMs stay
empty cells, since the kit has no layout of them::

    black box fakeram_256x64: no layout in the kit, 8 placements
    wrote build/handoff/fdb/fdb.gds: 1 top cell, 552 cells

2 Timing reports
================

The worst slack of each level's report, in ps, on the layout tool's own
extraction, is given in the following table.

===========  =====  ============  ===========  ============  ===========  ============  ===========
Level        Mode   Setup WC      Hold WC      Setup TC      Hold TC      Setup BC      Hold BC
===========  =====  ============  ===========  ============  ===========  ============  ===========
``fdb_way``  func   21.9          13.6         76.3          5.2          101.0         10.0
``fdb_way``  shift  2,251.4       13.6         2,315.4       5.2          2,367.8       10.0
``fdb``      func   4.6           29.8         123.0         16.7         188.3         9.9
``fdb``      shift  1,454.2       29.8         1,781.7       16.7         1,963.8       9.9
===========  =====  ============  ===========  ============  ===========  ============  ===========

The flat timing of the top in the same build passed every segment at both
corners (worst hold 9.9 ps at BC over the flat design). The Liberty views,
the timing reports and the flat timing rest on the kit's typical-only SRAM
views, so every path through an SRAM is an estimate.

3 Rebuild on the closing layouts
================================

``make handoff HANDOFF_THREADS=2`` was run again in the clone of the third
closing ``make signoff`` (layout run 24, commit ``bfc128e`` checked out,
runs/signoff_fdb.rst, section 7), on the ECO stage's databases of both
levels, after the partition's release run and beside the top's. It ran no
layout stage and took 13 minutes 29 s. The views written are given in the
following table, in bytes.

==========================  ============  ============
View                        ``fdb_way``   ``fdb``
==========================  ============  ============
GDS                         45,851,900    211,649,592
LEF (abstract)              184,330       388,853
Liberty WC, TC, BC          2,604,467,    3,838,595,
                            2,592,487,    3,853,579,
                            2,563,012     3,890,718
SPEF, each corner           62,511,072    176,300,449
Netlist, without and with   2,718,763,    11,101,402,
supplies                    8,044,188     44,257,240
SDC, func and shift         343,467,      450,005,
                            343,473       451,152
==========================  ============  ============

The top's GDS holds 551 cells under one top cell and 432,346 fill and decap
cells, the partition's 248 cells and 63,570 fill and decap cells. The worst
slack of each level's report, in ps, on the layout tool's own extraction, is
given in the following table.

===========  =====  ============  ===========  ============  ===========  ============  ===========
Level        Mode   Setup WC      Hold WC      Setup TC      Hold TC      Setup BC      Hold BC
===========  =====  ============  ===========  ============  ===========  ============  ===========
``fdb_way``  func   18.8          2.6          76.9          16.9         95.2          9.7
``fdb_way``  shift  2,267.3       2.6          2,343.7       16.9         2,378.1       9.7
``fdb``      func   11.3          26.8         128.5         15.7         184.9         9.6
``fdb``      shift  1,484.9       26.8         1,800.3       15.7         1,980.2       9.6
===========  =====  ============  ===========  ============  ===========  ============  ===========

The partition's least hold slack, 2.6 ps at WC on its ``cmd`` inputs, is
the layout tool's extraction; sign-off's own timing of the same layout reads
at least 8.2 ps of hold at every corner. The flat timing of the top in the
same build passed every segment at both corners (worst setup 0.0 ps at WC
and worst hold 9.7 ps at BC over the flat design).


4 Rebuild on the outline 1.1 closing layouts
============================================

``make handoff`` was run in the clean clone of the outline 1.1 closing
``make signoff`` (commit ``7bfe3e0``, layout run 26; runs/signoff_fdb.rst,
section 8), on the ECO stage's databases of both levels, beside the two
levels' release runs. It ran no layout stage and took 9 minutes 4 s. The
views written are given in the following table, in bytes.

==========================  ============  ============
View                        ``fdb_way``   ``fdb``
==========================  ============  ============
GDS                         45,737,032    214,062,200
LEF (abstract)              184,276       373,648
Liberty WC, TC, BC          2,675,218,    3,853,226,
                            2,644,653,    3,838,010,
                            2,615,323     3,887,190
SPEF, each corner           65,010,858    182,343,619
Netlist, without and with   2,793,698,    11,303,288,
supplies                    8,002,786     42,401,558
SDC, func and shift         343,467,      450,005,
                            343,473       451,152
==========================  ============  ============

The top's GDS holds 548 cells under one top cell and 403,756 fill and decap
cells, the partition's 250 cells and 61,652 fill and decap cells. The
partition's timing views are written from the functional constraints with
outline 1.1's feedthrough budget (180 ps). The worst slack of each level's
report, in ps, on the layout tool's own extraction, is given in the
following table.

===========  =====  ============  ===========  ============  ===========  ============  ===========
Level        Mode   Setup WC      Hold WC      Setup TC      Hold TC      Setup BC      Hold BC
===========  =====  ============  ===========  ============  ===========  ============  ===========
``fdb_way``  func   17.7          16.9         87.8          15.2         105.3         10.3
``fdb_way``  shift  2,278.0       16.9         2,342.9       15.2         2,374.4       10.3
``fdb``      func   11.8          22.5         135.3         15.4         181.4         7.9
``fdb``      shift  1,265.7       22.5         1,658.2       15.4         1,866.5       7.9
===========  =====  ============  ===========  ============  ===========  ============  ===========

The flat timing of the top in the same build passed every segment at both
corners (worst setup +15.4 ps at WC and worst hold +8.0 ps at BC over the
flat design).

5 Rebuild on the release 1.2 layouts
====================================

``make handoff`` was run in the clone of the first ``make signoff`` of
release 1.2 (commit ``6f7dba8``, pulled to ``ba98b03`` for the hand-off
step's flat timing stage), whose layouts equal those of release 1.2's
closing run (runs record of the release, section 7). ``HANDOFF_STAGE`` is
``8_eco1`` for release 1.2, so the views come from ECO 1's databases of both
levels. It ran no layout stage and took 12 minutes 23 s. The views written
are given in the following table, in bytes.

==========================  ============  ============
View                        ``fdb_way``   ``fdb``
==========================  ============  ============
GDS                         45,847,856    214,361,416
LEF (abstract)              184,276       373,648
Liberty WC, TC, BC          2,675,229,    3,852,838,
                            2,644,894,    3,837,813,
                            2,614,777     3,887,072
SPEF, WC                    65,168,667    182,724,824
Netlist, without and with   2,802,561,    11,308,119,
supplies                    8,013,436     42,407,508
SDC, func and shift         343,467,      450,005,
                            343,473       451,152
==========================  ============  ============

The LEFs are those of release 1.1 byte for byte, since ECO 1 keeps every
pin. The worst slack of each level's report, in ps, on the layout tool's
own extraction, is given in the following table.

===========  =====  ============  ===========  ============  ===========  ============  ===========
Level        Mode   Setup WC      Hold WC      Setup TC      Hold TC      Setup BC      Hold BC
===========  =====  ============  ===========  ============  ===========  ============  ===========
``fdb_way``  func   17.6          16.9         87.8          15.2         104.0         10.3
``fdb_way``  shift  2,278.0       16.9         2,342.8       15.2         2,370.3       10.3
``fdb``      func   3.1           22.5         135.3         15.5         181.4         7.7
``fdb``      shift  1,269.5       22.5         1,660.4       15.5         1,868.1       7.7
===========  =====  ============  ===========  ============  ===========  ============  ===========

The top's worst setup at WC is ECO 1's new cone into
``u_regfile.csr_addr[0]``, which the stage's repair closed on this same
extraction; sign-off's extraction gives the top +14.7 ps. Every port group
keeps release 1.1's slack in every mode and corner but the recovery of
``rst_n`` at WC (+80.6 to +80.3 ps), whose tree the new cones load. The flat timing of the top in the same
build passed every segment at both corners (worst setup +3.2 ps at WC and
worst hold +7.8 ps at BC over the flat design).

6 Release 1.3
=============

``make handoff`` was run on the timing ECO stage's databases (``7_eco``) of
layout run 35 of both levels, the layout of release 1.3 (flow of commit
``8018e5c``; runs record, section 5). ``HANDOFF_STAGE`` is ``7_eco`` by
default again, because ECO 1 is part of the sources and its stage no
longer exists. The step ran no layout stage and used four threads a
session. Its duration was not recorded. The views written are given in
the following table, in bytes.

==========================  ============  ============
View                        ``fdb_way``   ``fdb``
==========================  ============  ============
GDS                         48,216,612    225,691,518
LEF (abstract)              184,276       373,648
Liberty WC, TC, BC          2,784,533,    3,891,832,
                            2,737,572,    3,868,659,
                            2,717,497     3,953,353
SPEF, WC                    66,717,037    190,319,934
Netlist, without and with   2,881,563,    11,986,752,
supplies                    8,050,980     43,572,662
SDC, func and shift         343,525,      450,780,
                            343,531       451,927
==========================  ============  ============

The partition's LEF is release 1.2's byte for byte, so no pin of the
partition moved. Release 1.2's LEF of the top is not kept. The new one has
the same size as release 1.2's, and its 1,493 signal pins stand on the
edges, layers and spans of the integration datasheet, section 2.2, so the
gates changed no pin at either level. The top's GDS holds 560 cells under
one top cell and 407,590 fill and decap cells, the partition's 256 cells
and 60,777 fill and decap cells. The SRAMs stay empty cells, and the clock
gates are kit cells with their layout::

    black box fakeram_256x128: no layout in the kit, 9 placements
    black box fakeram_256x64: no layout in the kit, 8 placements
    wrote build/handoff/fdb/fdb.gds: 1 top cell, 560 cells

The hand-off SDC holds 2,352 port delays in each mode of the partition, and
2,958 (functional) and 2,976 (shift) at the top. The worst slack of each
level's report, in ps, on the layout tool's own extraction, is given in the
following table.

===========  =====  ============  ===========  ============  ===========  ============  ===========
Level        Mode   Setup WC      Hold WC      Setup TC      Hold TC      Setup BC      Hold BC
===========  =====  ============  ===========  ============  ===========  ============  ===========
``fdb_way``  func   27.1          16.3         91.7          14.7         111.1         9.9
``fdb_way``  shift  2,266.6       16.3         2,326.0       14.7         2,352.4       9.9
``fdb``      func   1.2           31.9         114.5         16.5         162.2         10.5
``fdb``      shift  1,367.1       31.9         1,728.1       16.5         1,895.6       10.5
===========  =====  ============  ===========  ============  ===========  ============  ===========

The partition's worst setup at WC is 9.5 ps better than release 1.2's, on
the source lane's compare (``u_lane_s.co_key[57]`` to
``u_lane_s.rsp_entry[41]``), and its feedthrough keeps +54.8 ps. The
top's worst setup at WC, +1.2 ps, is on two internal paths, from
``u_engine.stg_key[51]`` to ``u_engine.stg_clash`` and from
``u_frontend.s_key_w0[0]`` to ``u_bcast3.bc_cmd[277]``. Its port groups
at WC read as follows (setup, ps)::

    sa inputs        3.8     sa outputs       8.0
    da inputs        9.9     da outputs       4.7
    learn inputs    13.3     learn outputs  103.0
    bm inputs       69.4     bm outputs     114.2
    rst inputs      51.2     scan outputs    33.1

The inputs and results keep less setup than in release 1.2 (``sa`` inputs
+32.4 ps, both results +136.2 ps, ``rst_n`` recovery +80.3 ps). The flat
timing of the top in the same build passed every segment at both corners
(worst setup +1.7 ps at WC, on the broadcast from the input stage to
column 3, and worst hold +10.0 ps at BC over the flat design). Sign-off's
figure run of the top on the same layout, whose eight checks all passed,
gives +7.7 ps of setup at SS and +9.9 ps of hold at FF. The Liberty
views, the timing reports and the flat timing rest on the kit's
typical-only SRAM views, so every path through an SRAM is an estimate.

7 Release 1.4
=============

``make handoff`` was run on the ECO stage's databases (``7_eco``) of the
layout of release 1.4: the partition of layout run 37 and the top of run 39
(runs record, section 6). The step ran no layout stage and used four
threads a session, beside other runs; its duration was not recorded. The
views written are given in the following table, in bytes.

==========================  ============  ============
View                        ``fdb_way``   ``fdb``
==========================  ============  ============
GDS                         48,679,030    226,014,082
LEF (abstract)              184,610       373,648
Liberty WC, TC, BC          2,738,205,    3,876,128,
                            2,676,342,    3,865,583,
                            2,642,800     3,924,949
SPEF, WC                    67,754,875    195,831,749
Netlist, without and with   2,906,882,    11,940,381,
supplies                    8,151,185     43,418,492
SDC, func and shift         344,031,      450,780,
                            560,718       1,749,225
==========================  ============  ============

The top's LEF keeps the size of release 1.3's and its 1,493 signal pins. The
partition's LEF grew by the two pins of the per-slot corrected flags. The
top's GDS holds 537 cells under one top cell; the SRAMs stay empty cells::

    black box fakeram_256x128: no layout in the kit, 9 placements
    black box fakeram_256x64: no layout in the kit, 8 placements
    wrote build/handoff/fdb/fdb.gds: 1 top cell, 537 cells

The ``shift`` SDCs hold ``scan_en`` at the scan flip-flops' SE pins instead
of the port (3,263 pins held in the partition, 18,075 at the top, the
partitions' ``scan_en`` pins included), and the merge step fails on an SDC
that holds ``scan_en`` on the port; the ``shift`` SDCs grew for those
lines. The top's ``shift`` SDC gives ``scan_en`` the scan ports' budget, so
it holds 2,978 port delays against the functional SDC's 2,958; the
partition's hold 2,356 in each mode. The worst slack of each level's
report, in ps, on the layout tool's own extraction, is given in the
following table.

===========  =====  ============  ===========  ============  ===========  ============  ===========
Level        Mode   Setup WC      Hold WC      Setup TC      Hold TC      Setup BC      Hold BC
===========  =====  ============  ===========  ============  ===========  ============  ===========
``fdb_way``  func   30.2          12.8         83.0          11.6         102.1         9.9
``fdb_way``  shift  2,184.6       12.8         2,265.2       11.6         2,307.6       9.9
``fdb``      func   0.6           29.7         118.0         16.9         167.2         9.5
``fdb``      shift  221.2         29.7         957.1         16.9         1,348.5       9.5
===========  =====  ============  ===========  ============  ===========  ============  ===========

The least ``shift`` setup at both levels is now ``scan_en`` to a clock
gate's test enable (to an SRAM gate in the partition, to an engine or
register file gate at the top), which the earlier ``shift`` SDCs did not
time. The top's ``func`` figure at WC (+0.6 ps) is the layout tool's
extraction; sign-off's slack check reads +5.0 ps there. The port groups are
given in the integration datasheet, section 5.3, and the flat timing of the
hand-off layouts equals the project's check of run 39 (+0.7 ps setup at SS
and +9.4 ps hold at FF over the whole design).

Not checked: the hand-off views were not read back into a chip-level
flow, and the views of release 1.3 were not compared pin by pin with these.
