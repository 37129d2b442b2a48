.. ----------------------------------------------------------------------------
.. outline.rst    Outline 1.1 study and layout runs 25 and 26
.. ----------------------------------------------------------------------------

==========================
Outline 1.1 of the top
==========================

1 Study
=======

Release 1.0 has a die of 840 by 500 um (1.68 to 1), where the specification
asks for an outline about twice as wide as it is tall. Two outlines of about
2 to 1 within the top's 420,000 um2 were worked through from release 1.0's
figures before any layout:

* A keeps the partition (200.5 by 185.8 um), gives the spine 76 um and moves
  the front end, merge and engine into a column 76 um wide at the west edge.
* B reshapes the partition to the same area, 216.9 by 170.64 um (77 groups
  of eight rows in its core), and keeps the west block at the spine's west
  end, on a die of 906 by 451.5 um (2.007 to 1) with a spine of 100 um.

A was not built. Its figures, computed from release 1.0's, fail the
broadcast and return at column 3: ``IN`` and ``MG0`` move west to about
x = 81 um while column 3's stages move east to 771 to 831 um, so the farthest
wire grows from 555 to about 750 um, and the bus plan's 0.8 ps/um gives
104 + 0.8 x 750 + 30 = 734 ps against 693 ps. Its through-bus input wire
grows from 5 to 81 um against the 4.4 ps that the segment kept in layout run
24, its die is 472 um2 under the limit, and the spine's west end would carry
about 77% of its tracks.

B was laid out to global routing and measured there with ``make fdb-study``
(global routing, the spine's nets against its M2, M4 and M6 tracks at a
quarter, half and three quarters of the die's width, the west block's cell
density, and flat timing of every bus segment on the global routes'
parasitics). The same study was run on release 1.0's layout run 24 database,
so that the two are compared at the same stage. Run 25 is B as first
generated (partition 216.918 um wide, logic channels 13.07 um), run 26 B
with the logic channels capped at 11.88 um (section 2).

The figures are given in the following table. Spine shares are nets with a
global route across the cut over the layer's tracks across the spine (M4 and
M6), and slacks are setup at SS on the global routes' parasitics, in ps.

==================================  ===================  ===================  ===================  ===================
Figure                              Release 1.0, run 24  A (computed)         B, run 25            B, run 26
==================================  ===================  ===================  ===================  ===================
Die, um                             840 x 500, 1.68      about 916 x 458      906 x 451.5, 2.007   906 x 451.5, 2.007
Partition, um                       200.502 x 185.76     as release 1.0       216.918 x 170.64     216.702 x 170.64
Spine, um                           118.24               76                   100.16               100.16
Spine M4 / M6, quarter              30.7% / 28.4%        about 77%            34.1% / 32.7%        34.8% / 33.2%
Spine M4 / M6, half                 24.4% / 27.1%        n.c.                 26.6% / 30.4%        26.8% / 28.8%
Spine M4 / M6, three quarters       14.6% / 22.8%        n.c.                 17.0% / 26.9%        16.6% / 25.1%
Global routing over capacity        2 edges              n.c.                 2 edges              0 edges (19 within)
West block density                  37.6% of 23,452 um2  n.c.                 40.7% of 21,460 um2  41.0% of 21,460 um2
Broadcast ``IN`` to BC3             +3.0                 about -93            -36.8                +10.8
Return RT3 to ``MG0``               +38.0                about -85            -26.4                +19.1
Return RT0 to ``MG0``               +62.7                n.c.                 -2.2                 +7.2
Through-bus port to station 0       -27.8                18 to 61 worse       +11.1                +23.9
Whole design, flat                  -32.8                n.c.                 -36.8                +5.7
==================================  ===================  ===================  ===================  ===================

n.c. is not computed. "Within" counts the gcell edges over the router's
adjusted capacity that still have free tracks; "over capacity" counts those
with more wires than tracks. The spine cuts stand at x = 210, 420 and 630 um
in release 1.0 and at 226, 453 and 679 um in B.

B was chosen: at global routing every bus segment meets and the spine uses
at most 35% of its M4 and M6 tracks, where A misses its farthest broadcast
and return by about 90 ps before any layout. The farthest broadcast grows by
about 49 um (front end at x = 110 um, column 3's broadcast register at
754 um, against 102 and 697 um), which costs about 40 ps and leaves
+10.8 ps at global routing, and the through-bus input segment gains from
the partition's faster feedthrough (section 3).

2 Layout run 25
===============

Run 25 (commit ``df0f682``, ``make FDB_OUTLINE=1.1``) is B as first
generated. The partition
was 216.918 by 170.64 um with logic channels of 13.068 um. Its routed layout
met with +17.7 ps and +10.0 ps of hold on the router's extraction, and the
top's routed layout with +3.1 ps and +9.8 ps, no router violation.

Two findings came out of it:

* The logic channels hold no register bank, so by the project's rule they
  are plain channels, and at 13.07 um they exceed the specification's 12 um.
  The partition's floorplan now caps them at 11.88 um and parts the four
  bank pairs by the rest of the width, in three gaps of 1.836 um that are
  too narrow for rows (``a3ab8f2``). The partition is 216.702 by 170.64 um
  (36,978 um2).
* A first top-level ``ir`` on the routed run 25 read ``VDD`` 0.98% and
  ``VSS`` 0.93%, but it ran beside a partition run without a power figure,
  so the partitions drew no current in it (0.0 W each in its script). It
  does not judge the grid. The grid is judged in section 3.

The feedthrough budget was set from three partition layouts on the same
floorplan, given in the following table (worst bit at SS on the routed
layout's extraction).

============  ===================  =================
Budget, ps    Routed feedthrough   Partition SLVT
============  ===================  =================
200           141 ps               21.1%
180           123 ps               26.2%
160           116 ps               31.5%
============  ===================  =================

Release 1.0's partition had 142 ps at 200 ps and 15.2% SLVT. 160 ps left
too little of the 32% SLVT limit, so the budget is 180 ps.

3 Layout run 26
===============

Run 26 (commit ``bce7322``, ``make FDB_OUTLINE=1.1``) has the capped logic
channels. Its figures are given in the following table.

=======================================  ==========================================
Figure                                   Run 26
=======================================  ==========================================
Partition, routed (router's extraction)  setup +17.9 ps, hold +10.2 ps
Partition feedthrough, worst bit         119.3 ps at SS (budget 180 ps)
Partition SLVT share                     27.0% (limit 32%)
Partition ECO stage                      no violation, no edit
Partition, sign-off's slack              setup +22.2 ps (SS), hold +9.7 ps (FF)
Partition, sign-off's ir                 VDD 0.33%, VSS 0.36% (limit 0.5%)
Partition utilization                    61.5% (target 62%)
Top, global routing                      0 edges over capacity, flat +5.7 ps
Top, routed (router's extraction)        setup +11.6 ps, hold +7.9 ps, 0 violations
Top ECO stage, sign-off's parasitics     setup +15.8 ps (SS), hold +8.3 ps (FF), no edit
Widest plain channel (top)               5.184 um
Flat timing, every segment (SS)          least +26.3 ps (through-bus port to
                                         station 0), whole design +15.4 ps
Flat timing, hold (FF)                   whole design +8.0 ps
Clock-pin slew                           at most 77.6 ps at SS, 70.0 ps at TC
                                         (limit 80 ps)
Top insertion delay, SS                  677.5 to 703.5 ps (skew 26.0 ps)
SLVT share                               top 14.4%, partition 27.0%
=======================================  ==========================================

The partition's figures are sign-off's runs of its size, placement,
routing, power, ir, slack, constrained and exceptions checks on the ECO
stage's layout, with ``--record``. The flat timing, clock and SLVT figures
are the project's own checks on the same layouts. The segments of flat
timing at SS are given in the following table beside release 1.0's closing
layout (run 24).

==================================  ==========  ==========
Segment, setup at SS (ps)           Run 24      Run 26
==================================  ==========  ==========
Broadcast ``IN`` to BC0             140.7       135.5
Broadcast ``IN`` to BC3             63.3        44.1
Broadcast BC3 to ways 3 and 7       101.1       83.5
Return ways 1 and 5 to RT1          87.0        54.6
Return RT0 to ``MG0``               124.1       102.7
Return RT3 to ``MG0``               71.1        89.7
Through-bus port to station 0       4.4         26.3
Through-bus station 2 to port       138.8       139.6
Whole design                        0.0         15.4
==================================  ==========  ==========

4 Static drop of run 26 and the bump columns
============================================

Sign-off's ``ir`` on run 26, run after the partition's whole sign-off so
that each partition drew the 115.7 mW of its own run, failed on ``VDD``::

    FAIL  ir           1 of 2 items passed, 1558 s
          fail drop/VDD: 2.5894 % (at most 2.5), 18.1 mV at u_way2 (568.671, 89.497)
    drop/VSS 2.424 % (at most 2.5), 17 mV at u_way5 (337.407, 362.951)

The analysis takes each partition's current in at one node at the middle of
its M6 supply pins, so the worst points are the partitions' nodes, and the
drop at a node grows with the distance from the partition's centre line to
the nearest M9 bump column of the rail. Release 1.0's columns (``VSS`` at
x = 20 + 50i, ``VDD`` at 45 + 50i) stand up to 23.6 um from the new
partitions' centres (x = 113.4, 337.4, 568.6 and 792.6 um), where release
1.0's stood at most 17.8 um from its own. The nodes' drops on run 26 are
given in the following table.

=========  ==============  ========================  ========================
Partition  Centre, x (um)  ``VDD``: column, drop     ``VSS``: column, drop
=========  ==============  ========================  ========================
0 and 4    113.4           18.4 um, 13.3 mV          6.6 um, 10.5 mV
1 and 5    337.4           7.6 um, 9.7 mV            17.4 um, 16.9 mV
2 and 6    568.6           23.6 um, 18.1 mV          1.4 um, 10.7 mV
3 and 7    792.6           2.4 um, 10.8 mV           22.6 um, 15.5 mV
=========  ==============  ========================  ========================

The centres lie 13.4, 37.4, 18.6 and 42.6 um past a multiple of 50 um, an
arc of 29.2 um, so a column of one rail can stand within 14.6 um of all four
and the other rail's column, 25 um on, within 15.6 um. Outline 1.1 therefore
places ``VDD`` at x = 28 + 50i and ``VSS`` at 53 + 50i (commit
``b51de7e``): 162 ``VDD`` and 153 ``VSS`` bumps. The bump pitch of each
rail stays 50 um, and M1 to M8 do not change.

On the routed layout with these columns (run 26 built again at
``7bfe3e0``, ``-D stage=5_route``, after the partition's whole run),
sign-off's ``ir`` passed::

    PASS  ir           2 of 2 items passed, 2056 s
    drop/VDD 2.2646 % (at most 2.5), 15.9 mV at u_way3 (792.639, 89.497)
    drop/VSS 2.3393 % (at most 2.5), 16.4 mV at u_way5 (337.407, 362.951)

With the partition's own 0.33% and 0.36%, the drop sums are about 2.60%
(``VDD``) and 2.70% (``VSS``) against 3%. The router's extraction of that
layout read setup +11.7 ps and hold +7.9 ps (+11.6 ps and +7.9 ps with the
old columns), so the M9 change moved the timing by less than a picosecond.
