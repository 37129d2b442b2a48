.. ----------------------------------------------------------------------------
.. README.rst    Layout runs and their figures
.. ----------------------------------------------------------------------------

====
Runs
====

1 Way partition
===============

Each run of ``fdb_way`` is listed in the following table, with the figures
of the last stage that it reached. WNS is the worst setup slack, written
with its sign (positive where every path meets), at the slow corner (WC or
SS), and hold the worst hold slack at the fast corner (BC or FF), both in
functional mode with the committed SDC. Overflow is global routing's total
and DRC the detailed router's count. Area is the utilization of the core
(cells, taps and macros). Each run has a record of its own.

=====  =========  =======  =======  =======  ========  =====  =====  ======================
Run    Stage      WNS ps   TNS ps   Hold ps  Overflow  DRC    Area   Record
=====  =========  =======  =======  =======  ========  =====  =====  ======================
r01    place      +37.7    0        --       --        --     60.1%  fdb_way_r01_place.rst
r02    cts        +7.9     0        +8.3     --        --     60.6%  fdb_way_r02_cts.rst
r03    route      +31.8    0        +8.9     0         0      60.8%  fdb_way_r03_route.rst
r04    views      +27.5    0        +8.5     7         0      60.8%  fdb_way_r04_grid.rst
=====  =========  =======  =======  =======  ========  =====  =====  ======================

Runs r01 and r02 give the flow's own estimate on ideal wires (r01 with ideal
clocks, hold not yet repaired); r03 and r04 give sign-off's slack on the
extracted routed layout. The layout of run r04 was carried on to GDS and
views from the way RTL of commit ``be0efb8``, and passed sign-off's layout, timing, equivalence and decks checks
(``signoff run signoff/fdb_way.toml --only`` all but the bench groups):
setup +27.5 ps at SS, hold +8.5 ps at FF, static drop 0.36%, mean clock
latency 179 ps with 30 ps of skew. Its placement, before the tree, met the
slow corner with +18.5 ps (SLVT 25.2%), and a fresh clone of the repository
rebuilt that placement to the same slack.

The cells of that layout are given in the following table.

===========================  ========
Cells                        Count
===========================  ========
Logic                        10,989
Buffers and inverters        9,739
Flip-flops (scan)            3,262
Clock tree buffers           115
Standard cells in all        24,105
Taps and end caps            5,827
SRAMs                        17
SLVT share                   17.0%
===========================  ========

Pictures: ``fdb_way_3_place.png`` (placement) and ``fdb_way_5_route.png``
(routed), supply nets hidden, made by ``make fdb_way-picture``.

2 Top level
===========

The routed runs of ``fdb`` on the current floorplan (die of 840 by 500 um,
west block, regions dropped after global placement) are listed in the
following table; the runs before them are in ``fdb_layout.rst``, which
also holds the cause and fix of each. WNS and hold are sign-off's at SS and
FF where sign-off timed the run, else the router's own extraction after
the routed repair (marked r). Overflow is what global routing left after
its repairs, and DRC the detailed router's count. Area is the utilization of
the core (cells, taps and partitions).

=====  =========  =======  =======  =======  ========  =====  =====  ===================
Run    Stage      WNS ps   TNS ps   Hold ps  Overflow  DRC    Area   Commit
=====  =========  =======  =======  =======  ========  =====  =====  ===================
14     route      -31 r    -45 r    +10 r    not kept  1,493  74.1%  between commits
15     GDS        +1.5     0        +9.4     not kept  0      74.1%  between commits
16     GDS        met      0        met      2         0      74.2%  ``ee6f743``
17     GDS        -27.6 r  -52.8 r  +9.6 r   not kept  0      74.2%  ``da504c8``
18     GDS        +22.4    0        +0.7     not kept  0      74.3%  ``b0bd1bd``
19     GDS        +14.9    0        +9.7     2         0      74.3%  ``4e74dac``
20     GDS        +7.5     0        n.k.     not kept  0      74.3%  between commits
21     GDS        +14.4    0        +9.4     1         0      74.2%  ``502d233``
22     GDS        +1.7     0        +9.6     not kept  0      74.2%  ``505d77d``
23     GDS        -6.5     -69.6    +8.2     not kept  0      n.k.   ``51507cc``
24     GDS        +1.4     0        +9.1     not kept  0      74.3%  ``3638e98``
=====  =========  =======  =======  =======  ========  =====  =====  ===================

Run 14's violations lay on the wires into the port pins, which stood off
the track grid; run 16's whole sign-off passed every timing item without
printing its figures before it was stopped in drc (``signoff_fdb.rst``).
Run 19 is the layout of the top's third whole sign-off run. Run 20 was a
study of a denser M8, judged by a partial sign-off. Run 21 restored the
edge channel's ground straps (``fdb_layout.rst``, section 2.6); its figures
are those of the first closing run, which rebuilt its flow at ``502d233``.
Run 22 carries the grid for the partitions' current (section 2.7) and is
the layout of the second closing run. Run 23 took the partition's wider
supply pins (section 2.8) and missed setup and the scan outputs' port
buffers; its top run was stopped in drc before it wrote its figures, so
its area was not kept (n.k.). Run 24 fixed both (section 2.9)
and is the layout of the third closing run, in which both levels signed
off. Its final layout is pictured in ``fdb_final.png``.

3 Outline 1.1
=============

The runs of both levels on outline 1.1 (die of 906 by 451.5 um, partition
216.7 by 170.64 um, ``make FDB_OUTLINE=1.1``) are listed in the following
table, with the same columns as above. Their study, causes and fixes are in
``outline.rst``. The top's figures are the ECO stage's on sign-off's
parasitics where it ran, else the router's own extraction (marked r).

=====  =========  =====  =======  =======  ========  =====  =====  ===========
Run    Level      Stage  WNS ps   Hold ps  Overflow  DRC    Area   Commit
=====  =========  =====  =======  =======  ========  =====  =====  ===========
25     fdb_way    GDS    +17.7 r  +10.0 r  n.k.      0      61.2%  ``df0f682``
25     fdb        route  +3.1 r   +9.8 r   2 edges   0      n.k.   ``df0f682``
26     fdb_way    GDS    +22.2    +9.7     n.k.      0      61.5%  ``bce7322``
26     fdb        GDS    +15.8    +8.3     0 edges   0      n.k.   ``bce7322``
26     fdb_way    GDS    +22.2    +9.7     n.k.      0      61.5%  ``7bfe3e0``
26     fdb        GDS    +14.5    +8.4     n.k.      0      n.k.   ``7bfe3e0``
=====  =========  =====  =======  =======  ========  =====  =====  ===========

Run 26's partition figures are sign-off's slack check on its ECO stage's
layout. The rows of commit ``7bfe3e0`` are the closing run of outline 1.1
(release bars), which built run 26 again with the top's M9 bump columns of
``b51de7e``. Its partition is run 26's, every recorded figure equal. The
top was placed and routed again by the same flow; the router's extraction
read 0.14 ps more setup slack than run 26's, and the top's figures are
sign-off's. Its top's final layout is pictured in
``fdb_outline11.png``.

4 ECO 1
=======

The runs of the ECO 1 stage (``8_eco1``) on release 1.1's databases (layout
run 26 after its timing ECO) are listed in the following table. WNS and hold
are sign-off's slack check on the stage's layout (SS and FF, functional
mode), DRC the router's count after the stage, and the cell columns the
cells that the stage added and removed. Runs e1 to e4 used working copies of
the stage's script, whose changes are described in ``eco1.rst``, section 3;
run e5 is the script of commit ``a2821b2``.

=====  =========  =======  =======  =====  =====  =======  ===========
Run    Level      WNS ps   Hold ps  DRC    Added  Removed  Commit
=====  =========  =======  =======  =====  =====  =======  ===========
e1     fdb_way    -27.0    +9.9     0      79     6        work
e2     fdb_way    +22.2    +9.7     0      93     6        work
e2     fdb        -20.4    +7.7     0      121    72       work
e3     fdb        -107.9   +8.1     0      121    72       work
e4     fdb        +7.8     +8.2     0      121    72       work
e5     fdb_way    +22.2    +9.7     0      93     6        ``a2821b2``
e5     fdb        +14.7    +8.0     0      121    72       ``a2821b2``
=====  =========  =======  =======  =====  =====  =======  ===========

Run e2 of the top was also timed against partition views written from run
e1, which gave its clock pins a minimum period of 748 ps (-34 ps). From
run e3 on, the views were written from the same run's partition stage and
give 696 ps, as release 1.1's. The partition's stage ran again with each change of the
script, and its slack stayed at +22.2 ps from run e2 on. A clean
clone of commit ``c167fa8`` built the partition's stage again, and its DEF
and netlist were the same but for the DEF's date line.

5 Release 1.3: clock gating
===========================

The runs of release 1.3 rebuild both levels from the gated RTL at outline
1.1 and are listed in the following table. WNS and hold are the flow's own
figures after its ECO stage (SS and FF, functional mode) unless marked s
(sign-off's slack check), SLVT is the project's count over the level's
final netlist, and the clock column the project's clock check of the
partition (worst slew over every pin of the tree, and the pins over the
80 ps limit, slow corner). Runs 31 to 34 were working copies of the
partition's clock tree hook, each built from a clean tree; the record of
each is in ``power.rst``, section 5.

=====  =======  =======  =======  ======  =================  ======  ===========
Run    Level    WNS ps   Hold ps  SLVT    Clock              Area    Commit
=====  =======  =======  =======  ======  =================  ======  ===========
27     fdb_way  +21.9    +8.4     n.k.    170.9 ps, 74 over  61.6%   ``37b3017``
28     fdb_way  +24.9    +10.1    24.2%   158.0 ps, 49 over  61.6%   ``6728caa``
28     fdb      +11.3    +9.7     n.k.    n.k.               n.k.    ``6728caa``
29     fdb_way  +30.3 s  +6.8 s   36.4%   61.0 ps, 0 over    61.3%   ``01398c7``
30     fdb      +15.8    +9.4     13.4%   62.6 ps, 0 over    n.k.    ``a65ab4b``
31     fdb_way  +22.9    +7.0     35.4%   n.k.               61.3%   work
32     fdb_way  +16.9    +7.9     33.9%   n.k.               61.3%   work
33     fdb_way  +25.2    +10.0    30.0%   n.k.               n.k.    work
34     fdb_way  +27.3    +9.8     28.1%   58.7 ps, 0 over    61.5%   ``8018e5c``
35     fdb_way  +36.6 s  +9.8 s   28.1%   58.7 ps, 0 over    61.5%   ``8018e5c``
35     fdb      +7.7 s   +9.9 s   14.0%   74.3 ps, 0 over    n.k.    ``8018e5c``
36     fdb      -34.2    +8.7     n.k.    n.k.               n.k.    work
=====  =======  =======  =======  ======  =================  ======  ===========

The partitions of runs 27 and 28 clocked each SRAM gate from the feed net
of the nearest leaf buffer after the tree, as release 1.2 had clocked its
macros: the long feed nets slewed up to 171 ps (run 27) and, with a buffer
in front of each gate, 158 ps (run 28), against the 80 ps limit that the
partition's SDC now carries (release 1.2's own partition, measured the same
way, reached 138 ps, where no check read it). Run 29 made the gates sinks of
the register tree and met the slew (61.0 ps), but the tree balanced each
macro against the registers and so left its gate a gate and a buffer early,
and repair met the gates' enables with 36.4% SLVT. Runs 31 to 34 tried
four cures (power recovery after repair, the bank bits hashed a cycle
earlier, one and two delay buffers in front of each gate), described in
``power.rst`` section 5. Run 30 was the first top with its own gated banks,
on run 29's partition views. Run 35 is release 1.3: run 34's partition
built again in the working tree, and the top on its views. Run 36 moved
every top gate one level up its tree to narrow the registers' 51 ps spread
and missed setup by 34 ps after the ECO stage, so the gated banks' late
clock is the tree builder's useful skew and stays.

The top's run 35 holds the figures of release 1.3: setup +7.7 ps and hold
+9.9 ps in sign-off's slack check, flat timing of the whole design +1.7 ps
at SS (the broadcast from IN to BC3) and +10.0 ps at FF, registers 703 to
754 ps into the tree at SS, 14.0% SLVT. Its picture is ``fdb_7_eco.png``.

6 Release 1.4: port defects and shift timing
============================================

The runs of release 1.4 rebuild both levels from the mended RTL (interface
defects of the register port, READ_SLOT and record order; specification,
sections 4.2 and 4.4) with the ``shift`` constraints that hold ``scan_en``
at the scan flip-flops' SE pins. The columns are those of section 5; the
top's WNS and hold are its ECO stage's on sign-off's parasitics, and s marks
sign-off's slack check, whose setup column covers ``func`` and ``shift``.

=====  =======  =======  =======  ======  =================  ======  ===========
Run    Level    WNS ps   Hold ps  SLVT    Clock              Area    Commit
=====  =======  =======  =======  ======  =================  ======  ===========
37     fdb_way  +27.6 s  +8.1 s   28.2%   63.2 ps, 0 over    61.5%   ``469140b``
37     fdb      -17.4 s  +1.5 s   16.3%   63.7 ps, 0 over    n.k.    ``469140b``
38     fdb      -7.3     +9.8     n.k.    n.k.               n.k.    ``aa53bc4``
39     fdb      +5.0 s   +9.2 s   12.6%   61.2 ps, 0 over    n.k.    ``0412a56``
=====  =======  =======  =======  ======  =================  ======  ===========

Run 37 built both levels from the mended RTL. The partition met every
check of its whole sign-off (SIGNOFF PASS, 53.44 mW), and is release 1.4's
partition: later commits do not change its inputs. The top met ``func``
(setup +28.3 ps, hold +1.5 ps at FF on a ``learn_key`` input) but its
sign-off, the first with ``scan_en`` timed to the 135 gates' test enables
in ``shift``, missed setup at SS by 17.4 ps on two of them::

    fail setup/shift/SS: -0.017422 ns (at least 0), scan_en to
      u_engine.g_job[2].u_job.u_gate_fields.u_cell/SE; 2 of 39399 endpoints miss

Layout timed no path from ``scan_en``, so repair had buffered it for slew
alone, in a chain of about 30 buffers (2.0 ns at SS) against the 2.4 ns
that the scan ports' 2,500 ps budget leaves. Run 38 bounded those paths at
2 ns in the flow's SDC from the start: timing-driven placement then pulled
the engine's gates toward the scan port at the south middle, the broadcast
from IN to BC3 lost its margin, and the ECO stage ended at -7.3 ps at SS in
``func``. Run 39 applies the bound from the tree on (``post_cts.tcl``): the
repair after the tree met it, and sign-off's slack check passed with
setup +5.0 ps (``func``, SS) and +248.8 ps (``shift``, SS) and hold
+9.2 ps (FF). Its ECO stage mended the last ``func`` setup misses (-10.6 ps
on the session's extraction, five endpoints) with 12 cells resized or
added and 20 nets routed again, +5.0 ps on sign-off's extraction.

Run 39 also carries the engine's change that leaves slot reads out of the
staged key's compare (design review, section 10, R1). Its registers are
reached 742 to 773 ps into the tree at SS (31.0 ps of spread, within the
tree builder's 40 ps), and the partitions' clock pins 461 to 479 ps. Its
picture is ``fdb_7_eco.png``.
