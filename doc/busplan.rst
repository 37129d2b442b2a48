.. ----------------------------------------------------------------------------
.. busplan.rst    Through-bus, broadcast and return plan of the top
.. ----------------------------------------------------------------------------

=========================
Astrakhan-FDB bus plan
=========================

1 Design
========

The top level carries three kinds of long wire across the die: the
buffer manager's through-bus (576 bits, three cycles from ``bm_wr_in`` to
``bm_wr_out``), the key broadcast from the front end to the partitions, and
the hit return from the partitions to the merge. Each crosses at most one
column of partitions, or one length of the spine, in a cycle of 714 ps.
This plan fixes where their registers stand, which layers and pins they use,
and the share of each cycle that the partitions may take.

In release 1.0 the die is 840 by 500 um. The partitions are 200.5 by 185.8
um and stand in two rows of four, with a spine of 118 um between the rows,
station channels between the columns (7 um at the sides, 14 um in the
middle, where the register port also stands), and plain channels of 5 um
along the die edges. The specification's floorplan section gives the
arrangement, and the floorplan generator of the top derives every
coordinate from the partition's LEF. The plan's die of 840 by 430 um leaves
a spine of 48 um, which does not hold the long wires (section 3.2), so the
die was raised to 500 um.

This plan is final for the RTL freeze. Its measured figures come from the
top's layout runs 16 and 19 (runs record of the top level) and the
partition's run r04, timed flat with extracted parasitics (section 4).

The block now has outline 1.1, a die of 906 by 451.5 um with partitions of
216.7 by 170.6 um, and the RTL is the same for both outlines. Sections 1 to
4 are the plan of release 1.0 (layout runs 16, 19 and 24) as it was frozen.
Section 5 derives the plan again for the distances of outline 1.1.

1.1 Timing figures
------------------

All budgets in this plan are at the slow corner (SS, 0.63 V, 100 C), with
the specification's 5% late derate on cells and wires, and 21 ps of setup
uncertainty. A cycle therefore leaves 693 ps from clock edge to the
capturing register's clock edge. The cell and wire figures used are given in
the following table. Cell figures are the kit's slow-corner Liberty values
for RVT cells at the stated load, raised by the derate; wire figures are the
platform's M6 values.

======================================  =========  ==============================
Item                                    Figure     Condition
======================================  =========  ==============================
Register clock to output                104 ps     DFFHQNx2, 5.5 fF
Register setup                          30 ps      DFFHQNx2
Repeater delay                          68 ps      BUFx4, 10.5 fF
Repeated wire, M6 or M7                 0.8 ps/um  BUFx4 every 100 um
Unrepeated wire of 200 um, M6           125 ps     driven by BUFx4, 35 fF
======================================  =========  ==============================

2 Through-bus
=============

2.1 Stations
------------

The bus is split by rows: bits [575:288] cross the south row (ways 0 to 3)
and bits [287:0] the north row (ways 4 to 7). Each partition carries its
row's 288 bits as a feedthrough from ``ft_in`` on its west edge to
``ft_out`` on its east edge. Three station registers, one in each station
channel, cut the bus into four segments, as given in the following table.

=========  ====================  ======================================  ==========
Station    Instance              Place                                   Bits
=========  ====================  ======================================  ==========
0          ``u_station0``        channel between columns 0 and 1         576
1          ``u_station1``        channel between columns 1 and 2,        576
                                 south of the register port
2          ``u_station2``        channel between columns 2 and 3         576
=========  ====================  ======================================  ==========

The stations are not fenced. Each register stands in its channel between
the feedthrough pins that it joins, at their height, which leaves the
channel's rows free for the clock tree's leaf buffers.

A value sampled by station 0 at edge *n* is sampled by station 1 at *n* + 1
and by station 2 at *n* + 2, and leaves on ``bm_wr_out`` for the receiver's
edge *n* + 3, as the interface datasheet's through-bus section requires.

2.2 Layers and pins
-------------------

The feedthrough runs on M6 across the partition, straight from west to
east, so that ``ft_in[i]`` and ``ft_out[i]`` stand at the same height. The
top's pins ``bm_wr_in`` (west edge) and ``bm_wr_out`` (east edge) are M6
pins in line with the partitions' feedthrough pins of columns 0 and 3, each
on the top's nearest M6 track (within 0.032 um of the partition's pin), so
that the edge wire is a straight M6 stub across the 5 um plain channel. In
the station channels the bus turns onto M7 only where a station register
is placed away from the pin's height. The pins per partition are given in
the following table.

=============  ==========  =====  ========  ======================================
Pin            Edge        Layer  Count     Pitch
=============  ==========  =====  ========  ======================================
``ft_in``      west        M6     288       on M6 tracks between the supply straps
``ft_out``     east        M6     288       same heights as ``ft_in``
=============  ==========  =====  ========  ======================================

The partition is mirrored (MX) in the north row, so there bit *i* of the
feedthrough stands at the mirrored height; the top's pins follow it.

2.3 Repeaters
-------------

Within a partition, the feedthrough has at most one repeater, placed by the
partition's own flow. In the top, each segment has one buffer at each port
(the driver of the input segment and the load of the output segment) and
the station register's own drive; the station channels are too short to
need more. The repeater spacing on the spine is given in section 3.

2.4 Segment budgets
-------------------

Each segment is given its own figures, in the following table. *F* is the
time that the partition may take from ``ft_in`` to ``ft_out``.

==========================  ===========================================  ==============
Segment                     Path and figures                             Budget for *F*
==========================  ===========================================  ==============
Input (port to station 0)   outside 250, port buffer 68, *F* through     *F* <= 340 ps
                            column 0, station wire 5, setup 30
Middle (station 0 to 1,     clock to output 104, station buffer 68,      *F* <= 491 ps
station 1 to 2)             *F* through column 1 or 2, setup 30
Output (station 2 to port)  clock to output 104, station buffer 68,      *F* <= 203 ps
                            *F* through column 3, edge wire 0,
                            port buffer 68, outside 250
==========================  ===========================================  ==============

The end segments bind, and the output segment most: it holds both the
outside's 250 ps and a buffer at each end. The partition's feedthrough
budget is therefore 200 ps from ``ft_in`` to ``ft_out`` at the slow corner.
The partition's constraints express it as an input delay of 250 ps and an
output delay of 243 ps, which leave exactly 200 ps of the 693 ps cycle. The
unrepeated 200 um wire takes about 125 ps of it.

3 Key broadcast and hit return
==============================

3.1 Stages
----------

The front end's ``IN`` register and the merge's ``MG0`` register stand in
the west block, the spine's west end from x = 5 to 205 um, beside the
ingress pins, with the engine and column 0's stages. One broadcast register
(``u_bcastC``) and one return register (``u_returnC``) per column stand in
the spine under that column's ``cmd_`` and ``rsp_`` pins, and each serves
the column's south and north partition. The regions are given in the
following table, with the distance along the spine from the east end of
the west block, where the placer put the ``IN`` registers that feed the far
columns (x of about 200 um in run 16).

======  ======================  ====================  ==============
Column  Stage region (x, um)    Distance (um)         Partitions
======  ======================  ====================  ==============
0       west block, 5 to 205    0                     0 and 4
1       273 to 333              73 to 133             1 and 5
2       487 to 547              287 to 347            2 and 6
3       695 to 755              495 to 555            3 and 7
======  ======================  ====================  ==============

The regions steer global placement only. They are dropped before repair
and the clock tree, whose buffers belong to no region and would otherwise
be kept out of them (runs record of the top level, section 2.4).

3.2 Repeaters and layers
------------------------

The broadcast and return buses run along the spine on the horizontal layers
M4 and M6 (M2 serves the cells), with a repeater every 45 to 95 um. In run
16, bit 100 of column 3's broadcast leaves its ``IN`` register at x = 192 um
and passes six SLVT repeaters (BUFx2 and BUFx3) on its way to x = 698 um.
Over the partitions only M7 is free, and it runs north and south, so every
long east-west wire of the top stays within the spine.

The spine of 118 um holds about 2,450 M4 and 1,700 M6 tracks after the
supply straps. The signal and clock wires that cross the spine at three
places in run 16 are given in the following table. They take at most 40%
of those tracks, which leaves the rest for the local wiring of the column
stages and the west block.

==================================  ==========
Place                               Wires
==================================  ==========
x = 260 um, east of the west block  1,680
x = 420 um, middle of the die       1,405
x = 600 um, west of column 3        915
==================================  ==========

On the plan's spine of 48 um the same wires would fill about 1,000 M4 and
700 M6 tracks, and global routing of the early runs found it short by a
factor of up to 2.5 around column 2. The eight ways' 78-bit entries
travel on two OR-merged buses per lane, which took the return traffic from
1,536 to 616 wires, and the CSR bus is registered per column (section 3.5).
Run 16 used 438 mm of M4, 360 mm of M6 and 99 mm of M7, and detailed
routing ended with no violation.

3.3 Cycle budgets per column
----------------------------

The broadcast cycle runs from ``IN`` to ``BC`` of each column, and the
return cycle from ``RT`` of each column to ``MG0``. A path of register,
repeated wire and register takes 104 + 0.8 ps/um + 30 ps against the 693 ps
of the cycle, so the farthest column (555 um) leaves about 115 ps in the
plan's figures. The flat timing of run 16 (section 4) gives the measured
slack of each column.

3.4 Partition budgets
---------------------

From ``BC`` to the partition's ``cmd_`` pins the wire is at most 120 um (half
the partition's pin row and the spine's height), so the arrival at the pin
is 104 + 96 + 30 (the fan-out to the south and north partition) = 230 ps.
The partition's constraints take 330 ps, which leaves 100 ps for the clock
offset between the top's tree and the partition's. From the partition's
``rsp_`` pins to ``RT`` the same wire gives 96 + 30 = 126 ps after the pin;
the partition's constraints give 350 ps to the outside, so the partition may
drive its outputs until 343 ps after the edge.

The top's clock tree reaches each partition's clock pin about 265 ps before
the top's registers, which is the partition's own insertion delay, so both
sides of these paths see the same edge (runs record of the top level,
section 2.4).

3.5 CSR bus
-----------

The register file drives ``csr_req``, ``csr_we``, ``csr_addr`` and
``csr_wdata`` to the eight partitions, and reads ``csr_rdata`` and
``csr_ack`` back, through one register stage per column in each direction
(``g_csr_column[c].u_csr``). Each stage stands between the register file
and its column, so that no CSR wire crosses more than one column's length
in a cycle. The register file waits for each acknowledge, so the stages add
latency only.

4 Measured figures
==================

The flat timing of the closing run's layout (layout run 24, commit
``3638e98``) with extracted parasitics (``make fdb-check-flat``: both
levels' ECO-stage netlists and SPEF, the partitions under their instance
paths) gives the worst slack of each segment in the following table, in ps,
at the slow (SS) and fast (FF) corner in functional mode. Every segment
meets setup and hold at both corners. Runs 19 and 22 gave the same picture
(worst segment setup 14 ps and 4.2 ps at SS, worst hold 12 ps and 13 ps at
FF).

======================================  ============  ===========  ============  ===========
Segment                                 Setup (SS)    Hold (SS)    Setup (FF)    Hold (FF)
======================================  ============  ===========  ============  ===========
broadcast IN to BC, columns 0 to 3      141, 223,     60, 74,      383, 404,     20, 31,
                                        132, 63       166, 220     345, 297      103, 131
broadcast BC to ways, columns 0 to 3    102, 85,      161, 157,    414, 406,     63, 76,
                                        99, 101       160, 162     406, 407      68, 69
return ways to RT, columns 0 to 3       67, 87,       71, 73,      376, 386,     33, 28,
                                        115, 114      78, 80       388, 396      33, 27
return RT to MG0, columns 0 to 3        124, 166,     51, 72,      394, 454,     18, 34,
                                        114, 71       199, 211     404, 351      102, 133
engine offers to IN                     106           36           387           14
MG0 to engine                           110           47           367           16
through-bus port to station 0           4             51           198           33
through-bus station 0 to station 1      290           122          471           65
through-bus station 1 to station 2      195           138          453           62
through-bus station 2 to port           139           196          281           104
======================================  ============  ===========  ============  ===========

The least setup slack of a segment is 4.4 ps, on the through-bus input from
its port to station 0; every other segment keeps at least 63 ps. The least
hold slack of a segment is 13.7 ps at FF. Over the whole flat design the
worst hold slack is 9.7 ps at FF and the worst setup slack 0.0 ps at SS, on
the router's extraction and with the port delays that the constraints
derive from the mean clock arrival. Sign-off's own timing of the top, on its
own extraction, meets setup by 1.4 ps (whole sign-off runs of the top
level, section 7). On layout run 22 the whole flat design read -0.9 ps, on
an input path from ``learn_attr[1]`` to the front end's learn queue.

5 Outline 1.1
=============

At outline 1.1 the die is 906 by 451.5 um (2.007 to 1) and the partition
216.702 by 170.64 um. The arrangement of section 1 is kept: two rows of four
partitions with the north row mirrored, a spine between the rows, station
channels between the columns and plain channels of about 5 um along the
die edges. The floorplan generator of the top derives every coordinate from
the partition's LEF, and the figures below are those of layout run 26
unless a run is named. The cell and wire figures of section 1.1 are used
unchanged. The distances that change are given in the following table.

==================================  ========================  ==========================
Item                                Release 1.0               Outline 1.1
==================================  ========================  ==========================
Die                                 840 by 500 um             906 by 451.5 um
Partition                           200.502 by 185.76 um      216.702 by 170.64 um
Spine between the rows              118.26 um                 100.17 um
Station channels                    6.998, 13.996, 6.998 um   7.298, 14.596, 7.298 um
West block                          x = 5 to 205 um           x = 5 to 221.4 um
==================================  ========================  ==========================

5.1 Stations
------------

The stations of section 2.1 are kept, one register bank per station channel
(``u_station0`` to ``u_station2``), each between the feedthrough pins that it
joins and none of them fenced. The channels share what the four columns and
the two edge channels leave of the die width, 906 - 10 - 4 x 216.702 =
29.192 um, in the ratio 1 to 2 to 1 of release 1.0, so they are 7.298,
14.596 and 7.298 um wide. The middle channel again holds the register port
logic, in its region from x = 446.2 to 459.8 um and y = 386.5 to 446.5 um
below the north plain channel, with station 1 south of it. A value still
leaves on ``bm_wr_out`` three cycles after it enters on ``bm_wr_in``.

5.2 Layers and pins
-------------------

The feedthrough crosses each partition straight on M6, over the lower 60% of
its SRAM stacks, as in section 2.2. The stacks are as tall as in release
1.0, so the band and the pitch are unchanged. The M6 supply straps of the
partition are 0.544 um wide every 10.8 um, 16 per rail (17 in release 1.0,
whose partition is 15.1 um taller), and the feedthrough pins stand on the
M6 tracks between them. The pins per partition are given in the following
table.

=============  ==========  =====  ========  ================================================
Pin            Edge        Layer  Count     Place
=============  ==========  =====  ========  ================================================
``ft_in``      west        M6     288       y = 6.160 to 77.648 um in the partition's own
                                            frame, 0.209 um apart on average
``ft_out``     east        M6     288       same heights as ``ft_in``
=============  ==========  =====  ========  ================================================

The top's pins stay in line with the feedthrough pins of columns 0 and 3, on
the top's nearest M6 track. ``bm_wr_in[575:288]`` and ``bm_wr_out[575:288]``
stand at y = 11.280 to 82.768 um (bit 575 at 82.768 um), and
``bm_wr_in[287:0]`` and ``bm_wr_out[287:0]`` at y = 368.912 to 440.400 um,
mirrored with the north row (bit 0 at 440.400 um).

5.3 Repeaters
-------------

The feedthrough is 216.7 um long, 16.2 um longer than in release 1.0. By the
figures of section 1.1 that adds about 13 ps to a repeated wire (0.8 ps/um),
and about 21 ps to an unrepeated one, whose 125 ps for 200 um grows with
the square of the length to about 147 ps. In the top each through-bus
segment keeps one buffer at each port and the station register's own
drive, as in section 2.3, and the station channels remain too short to need
more.

The broadcast and return buses stay on M4 and M6 within the spine, with a
repeater every 45 to 95 um as in section 3.2, because M7 is the only free
layer over the partitions and runs north and south. Scaled by its height
from section 3.2, the spine of 100.17 um holds about 2,080 M4 and 1,440 M6
tracks after the supply straps. The farthest broadcast of about 644 um
(section 5.4) takes six repeaters at the 100 um spacing of the repeated
wire in section 1.1, which parts it into seven pieces of about 92 um.

5.4 Column stages and bus lengths
---------------------------------

The west block holds the spine's west end from x = 5 to 221.4 um, which
reaches the first station channel, with the front end, merge, engine and
column 0's stages. The stage regions of columns 1 to 3 are 60 um long and
stand under each column's ``cmd_`` and ``rsp_`` pins, from y = 176.27 to
275.44 um. They are given in the following table, with the distance from
the east end of the west block.

======  ======================  ====================  ==============
Column  Stage region (x, um)    Distance (um)         Partitions
======  ======================  ====================  ==============
0       west block, 5 to 221.4  0                     0 and 4
1       296.8 to 356.8          75.4 to 135.4         1 and 5
2       528.1 to 588.1          306.7 to 366.7        2 and 6
3       752.1 to 812.1          530.7 to 590.7        3 and 7
======  ======================  ====================  ==============

The far end of column 3's region is 590.7 um from the west block, against
555 um in release 1.0. In the placement of layout run 26 the front end's
registers have their centroid at x = 110 um (102 um in layout run 24),
column 3's broadcast register at 754 um (697 um) and the merge's ``MG0`` at
204 um (187 um). The farthest broadcast, from ``IN`` to ``BC3``, therefore
runs about 644 um (about 595 um in layout run 24). Column 3's
region lies 548 to 608 um from ``MG0``, which sets the farthest return.

5.5 Segment budgets
-------------------

A broadcast or return cycle of register, repeated wire and register takes
104 + 0.8 ps/um + 30 ps against the 693 ps of section 1.1, which allows a
wire of about 699 um. The farthest lengths of section 5.4 leave the margins
given in the following table, in the plan's figures. The margins of release
1.0 are taken from its own region and centroids (555, 595 and 568 um).

=================================  ==========  ===========  =====================
Path                               Length      Path delay   Margin (release 1.0)
=================================  ==========  ===========  =====================
``IN`` to column 3, by region      590.7 um    607 ps       86 ps (115 ps)
``IN`` to ``BC3``, by centroids    644 um      649 ps       44 ps (83 ps)
Column 3's region to ``MG0``       608 um      620 ps       73 ps (105 ps)
=================================  ==========  ===========  =====================

The through-bus segments keep the figures of section 2.4, because the
station and edge wires keep their lengths. The budget for the partition's
feedthrough *F* is given in the following table.

==========================  ===========================================  ==============
Segment                     Path and figures                             Budget for *F*
==========================  ===========================================  ==============
Input (port to station 0)   outside 250, port buffer 68, *F* through     *F* <= 340 ps
                            column 0, station wire 5, setup 30
Middle (station 0 to 1,     clock to output 104, station buffer 68,      *F* <= 491 ps
station 1 to 2)             *F* through column 1 or 2, setup 30
Output (station 2 to port)  clock to output 104, station buffer 68,      *F* <= 203 ps
                            *F* through column 3, edge wire 0,
                            port buffer 68, outside 250
==========================  ===========================================  ==============

The plan's figures do not bind the input segment. In layout run 24 that
segment met by only 4.4 ps with a routed feedthrough of 142 ps, so it
allowed at most about 146 ps for *F*, 194 ps less than its budget in the
table. The partition's budget of section 5.6 is therefore set from the
measured segment rather than from the table. The partition's ``cmd_`` and
``rsp_`` budgets of section 3.4 are kept at outline 1.1.

5.6 Partition's feedthrough budget
----------------------------------

At outline 1.1 the partition's constraints and its sign-off configuration
take an input delay of 250 ps at ``ft_in`` and an output delay of 263 ps at
``ft_out``. This leaves the feedthrough 714 - 21 - 250 - 263 = 180 ps,
against 200 ps in release 1.0 (output delay 243 ps). The budget is 20 ps
tighter because the feedthrough is 16 um longer and the top's input
segment met by only 4.4 ps in layout run 24. The worst routed feedthrough
bit at SS is given in the following table for each budget tried.

============================  ======  ==============  ==============
Layout                        Budget  Routed, SS      SLVT share
============================  ======  ==============  ==============
Release 1.0, layout run 24    200 ps  142 ps          15.2%
Outline 1.1, trial            160 ps  116 ps          31.5%
Outline 1.1, trial            200 ps  141 ps          21.1%
Outline 1.1, layout run 25    180 ps  123 ps          26.2%
Outline 1.1, layout run 26    180 ps  119.3 ps        27.0%
============================  ======  ==============  ==============

The SLVT share is the partition's. A budget of 160 ps brings it to 31.5%,
near the specification's limit of 32% of cells per level. A budget of 200 ps
leaves the longer feedthrough at 141 ps, about release 1.0's 142 ps, and
gains nothing for the input segment. At 180 ps the feedthrough of layout
run 26 is 22.7 ps faster than release 1.0's. Placement reads the M6
feedthrough about 60 ps slower than the extraction after routing, so the
routed feedthrough ends well inside the budget.

Note that the partition's budget alone does not bound the top's input
segment. A partition that used the whole 180 ps would leave that segment
about 34 ps short at SS (4.4 - 38 ps, by layout run 24), while both levels
still passed their own port checks. The segment is held by the top's
sign-off and the flat timing check, which time the partition's measured
feedthrough and not its budget. This is listed as a weakness of the plan.

5.7 Study at global routing
---------------------------

The study (``make fdb-study``) routes a layout database globally and
measures the spine and the west block on it, then times every bus segment
flat on the global routes' parasitics at SS. Release 1.0's layout run 24 was
compared with outline 1.1's layout run 26. The track shares are taken at a
quarter, a half and three quarters of the die width (x = 210, 420 and
630 um in layout run 24, x = 226, 453 and 679 um in layout run 26). The
floorplan figures are given in the following table.

==========================================  ========================  ========================
Figure                                      Layout run 24             Layout run 26
==========================================  ========================  ========================
Spine nets, share of the M4 / M6 tracks     30.7% / 28.4%             34.8% / 33.2%
at a quarter of the width
The same at half the width                  24.4% / 27.1%             26.8% / 28.8%
The same at three quarters of the width     14.6% / 22.8%             16.6% / 25.1%
West block, cell density                    37.6% of                  41.0% of
                                            23,452 um\ :sup:`2`       21,460 um\ :sup:`2`
Global routing, gcell edges with more       2                         none (19 edges over the
wires than free tracks                                                adjusted capacity, all
                                                                      with free tracks)
==========================================  ========================  ========================

The setup slack of each bus segment in the same timing is given in the
following table, in ps.

==================================  =============  =============
Segment                             Layout run 24  Layout run 26
==================================  =============  =============
broadcast ``IN`` to ``BC0``         111.0          93.8
broadcast ``BC0`` to ways           94.4           63.4
return ways to ``RT0``              62.1           81.2
return ``RT0`` to ``MG0``           62.7           7.2
broadcast ``IN`` to ``BC1``         181.3          172.7
broadcast ``BC1`` to ways           75.8           26.6
return ways to ``RT1``              94.1           67.1
return ``RT1`` to ``MG0``           141.8          155.0
broadcast ``IN`` to ``BC2``         93.0           67.4
broadcast ``BC2`` to ways           69.8           41.3
return ways to ``RT2``              118.2          68.8
return ``RT2`` to ``MG0``           37.5           26.9
broadcast ``IN`` to ``BC3``         3.0            10.8
broadcast ``BC3`` to ways           74.2           41.2
return ways to ``RT3``              104.5          145.5
return ``RT3`` to ``MG0``           38.0           19.1
engine offers to ``IN``             70.5           89.6
``MG0`` to engine                   69.4           77.5
through-bus port to station 0       -27.8          23.9
through-bus station 0 to station 1  276.2          314.9
through-bus station 1 to station 2  166.8          221.3
through-bus station 2 to port       157.8          125.1
whole design                        -32.8          5.7
==================================  =============  =============

These are estimates on global routes. Release 1.0's routed and signed-off
layout met every segment, the least by 4.4 ps (section 4). After routing,
layout run 26 reads +11.6 ps of setup and +7.9 ps of hold on the router's
own extraction after the routed repair, with no router violation (+0.6 ps
and +9.6 ps in layout run 24). Layout run 25, the first layout of outline
1.1, had a partition of 216.918 um with logic channels of 13.07 um, over the
specification's 12 um for plain channels. Layout run 26 caps them at
11.88 um.

The routed layout of run 26, rebuilt in the closing run of commit
``7bfe3e0``, meets every segment in flat timing on the extracted layouts of
both levels. The least segment setup slack at SS is +26.4 ps (through-bus
port to station 0, +4.4 ps in layout run 24), the broadcast ``IN`` to BC3
has +44.1 ps (+63.3 ps) and the return RT3 to ``MG0`` +89.7 ps (+71.1 ps).
Over the whole flat design the worst setup slack is +15.4 ps at SS and the
worst hold slack +8.0 ps at FF (runs record of outline 1.1, section 3).

5.8 Choice of the outline
-------------------------

The other outline considered (A) keeps the partition and gives the spine
76 um, with the front end, merge and engine in a 76 um column at the west
edge. It was computed and not built. It moves ``IN`` and ``MG0`` to about
x = 81 um and column 3's stages to 771 to 831 um, so the farthest broadcast
and return wires grow to about 750 um and take 104 + 0.8 x 750 + 30 =
734 ps against 693 ps (about -93 ps for the broadcast and -85 ps for the
return by release 1.0's slacks). It also lengthens the through-bus input
wire from 5 to 81 um against the 4.4 ps of layout run 24, leaves the die
only 472 um\ :sup:`2` under the specification's limit, and fills about 77%
of the tracks at the spine's west end. Outline 1.1 (B) keeps the west block
on the spine, so its farthest broadcast grows only to about 644 um, every
segment meets at global routing in layout run 26, and the die stays
10,941 um\ :sup:`2` under the limit.
