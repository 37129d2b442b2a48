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

The die is 840 by 500 um. The partitions are 200.5 by 185.8 um and stand
in two rows of four, with a spine of 118 um between the rows, station
channels between the columns (7 um at the sides, 14 um in the middle, where
the register port also stands), and plain channels of 5 um along the die
edges. The specification's floorplan section gives the arrangement, and the
floorplan generator of the top derives every coordinate from the
partition's LEF. The plan's die of 840 by 430 um leaves a spine of 48 um,
which does not hold the long wires (section 3.2), so the die was raised to
500 um.

This plan is final for the RTL freeze. Its measured figures come from the
top's layout runs 16 and 19 (runs record of the top level) and the
partition's run r04, timed flat with extracted parasitics (section 4).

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
