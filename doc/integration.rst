.. ----------------------------------------------------------------------------
.. integration.rst    Placing and connecting the fdb block in a chip
.. ----------------------------------------------------------------------------

====================================
Astrakhan-FDB integration datasheet
====================================

1 Block
=======

``fdb`` is delivered as one hard block of 906 by 451.5 um on ASAP7 (outline
1.1, about twice as wide as it is tall). It holds eight copies of the
hardened way partition ``fdb_way`` in two rows of four, with the front end,
merge, engine and column stages in a horizontal spine between the rows, and
the through-bus stations and register port in the vertical channels between
the columns. Signals are routed on M1 to M7 and the supplies reach the block
on M8 and M9 only.

The reference layout is release 1.4: the partition of layout run 37 and the
top of layout run 39, built at outline 1.1 from RTL that mends five defects
of release 1.3 at the ports (register port over ``rst_n``, command fields,
READ_SLOT under a busy source lane, READ_SLOT's corrected flag, record order)
and with ``shift`` constraints under which every timer times the gated
flip-flops (runs record, section 6). Release 1.4 is a new implementation,
not an ECO of release 1.3. Every SRAM macro of the partition is clocked
through a gate of its own, and 25 register banks of the top's engine and
register file are clocked through 135 gates (Astrakhan-FDB specification,
section 6.1). The die, the partition's outline and every port of the block
are those of release 1.3 (section 2.2). Each figure below names the run
that made it. Release 1.3 was layout run 35, release 1.2 layout run 26 with
ECO 1, and release 1.0 (commit ``bfc128e``) had a die of 840 by 500 um,
whose datasheet stands at that commit.

What the block does at its ports is specified in the Astrakhan-FDB interface
datasheet. Where a figure below has not been measured, the text says so.

2 Outline
=========

2.1 Placement of the partitions
-------------------------------

The block has outline 1.1, a die of 906 by 451.5 um. The floorplan
generator of the top derives every coordinate from the partition's LEF,
whose outline is 216.702 by 170.640 um (layout run 35, as in run 26). The
figures of layout run 35, which equal those of run 26, are given in the
following table.

======================================  ===============================================
Item                                    Value
======================================  ===============================================
Die and core area                       (0, 0) to (906.0, 451.5) um
Partition columns (lower-left x)        5.022, 229.014, 460.296, 684.288 um
South row, ways 0 to 3                  y = 5.130 um, orientation R0
North row, ways 4 to 7                  y = 275.940 um, orientation MX (FS in DEF)
Spine between the rows                  y = 175.770 to 275.940 um (100.17 um)
Station channels between the columns    7.298, 14.596 and 7.298 um wide
Plain channels along the die edges      4.92 to 5.13 um (the specification's limit
                                        is 12 um)
======================================  ===============================================

The columns are snapped to the 0.054 um site, so the station channels
measure 7.290, 14.580 and 7.290 um between the placed partitions. The rows
are snapped to the 0.27 um row, which leaves the north plain channel
4.92 um and the south one 5.13 um.

The north row is mirrored so that the ``cmd_`` and ``rsp_`` pins of all
eight partitions face the spine. The west end of the spine (x = 5 to
221.4 um) holds the front end, merge, engine and column 0's stages, and
each other column's stages stand in a 60 um region of the spine under that
column (x = 296.8 to 356.8, 528.1 to 588.1 and 752.1 to 812.1 um). The
middle station channel also holds the register port logic, from
x = 446.2 to 459.8 um and y = 386.5 to 446.5 um, below the north plain
channel. Regions steer these groups in global placement only and are
dropped before repair and the clock tree, and the stations are not fenced.
The widest plain channel of layout run 35's placement is 5.184 um by the
project's channel check, and every channel measures as in run 26.

2.2 Pin sides
-------------

Every signal pin stands on the die edge, 0.300 um deep, on a routing track
of its layer (M4 and M5 at offset 0.012 um and pitch 0.048 um, M6 at offset
0.016 um and pitch 0.064 um). The port groups are placed as given in the
following table. Pins in one row are spaced four tracks apart (0.192 um on
M4 and M5).

=========================================  =====  =====  ============================================
Port group                                 Edge   Layer  Span
=========================================  =====  =====  ============================================
``clk``, ``rst_n``, ``sa_``, ``da_``,      west   M4     y = 203.292 to 248.412 um, in the order
``learn_`` (236 pins)                                    listed, centred on the spine
``bm_wr_in[575:288]``                      west   M6     y = 11.280 to 82.768 um, across the south
                                                         row (bit 575 at 82.768 um)
``bm_wr_in[287:0]``                        west   M6     y = 368.912 to 440.400 um, across the north
                                                         row (bit 0 at 440.400 um)
``bm_wr_out[575:0]``                       east   M6     the same heights as ``bm_wr_in``
``reg_clk``, ``reg_rst_n``, ``rp_``        north  M5     x = 444.828 to 461.148 um, centred on the
(86 pins)                                                middle channel
``scan_en``, ``scan_in[8:0]``,             south  M5     x = 451.260 to 454.716 um, below the middle
``scan_out[8:0]`` (19 pins)                              channel
=========================================  =====  =====  ============================================

Each ``bm_wr_in`` and ``bm_wr_out`` bit stands on the top's M6 track
nearest its partition's ``ft_in`` or ``ft_out`` pin. Bit *i* of the north
half stands at the mirrored height of the partition's feedthrough pin, so
the bus is not in bit order along the west and east edges. The neighbours
of the block must take each bit at the height of its pin, because the bus
runs straight across the block on M6.

Release 1.4 keeps every pin of the block. The top's hand-off LEF holds the
same 1,493 signal pins at the places given above. The partition, which is
inside the block, gained two output pins: ``rsp_s_cor`` and ``rsp_d_cor``
are now two bits wide, one per slot.

2.3 Derivation of the outline
-----------------------------

The requirements ask for an outline about twice as wide as it is tall. The
specification limits the die to 420,000 um\ :sup:`2` and the partition to
37,300 um\ :sup:`2`. Outline 1.1 keeps the partition's area to within 1% and
makes it wider and lower, and the die follows from the partition.

The partition's floorplan generator sizes the core from its SRAMs and its
cells, grown for scan and repair, at 61% utilization, and shapes it at an
aspect of 1.27. The core is 212.382 by 166.32 um, 77 groups of eight
0.27 um rows, and the partition is 216.702 by 170.64 um
(36,978 um\ :sup:`2`, against 37,245 um\ :sup:`2` in release 1.0). The core
height comes in steps of 2.16 um. One more group gives a core of 168.48 um
and a partition 172.8 um tall, which at the 216.9 um width of the first
outline 1.1 partition (layout run 25) is 37,480 um\ :sup:`2`, over the
limit. The four logic channels are capped at 11.88 um (13.07 um in layout
run 25), because they hold no register bank and count as plain channels,
whose limit is 12 um. The width beyond the cap parts the four bank pairs in
three gaps of 1.836 um, too narrow for rows, and the journal channel is
8.856 um. The logic band above the SRAM stacks is 40.0 um (55.2 um in
release 1.0).

The die width holds the four columns of partitions and plain channels of
5 um at the west and east edges, 2 x 5 + 4 x 216.702 = 876.808 um. The
29.192 um left of the 906 um go to the station channels in release 1.0's
ratio of 1 to 2 to 1 (7.298, 14.596 and 7.298 um, against 6.998, 13.996 and
6.998 um in release 1.0). The die height holds the two rows, plain channels
of 5 um at the south and north edges and the spine,
2 x 5 + 2 x 170.64 + 100.22 = 451.5 um, of which the spine keeps 100.17 um
once the rows are snapped. The spine is 18 um lower than in release 1.0.
At global routing of layout run 26, where it is cut at a quarter, a half
and three quarters of the die width, its nets take at most 34.8% of the M4
tracks and 33.2% of the M6 tracks, and no gcell edge carries more wires
than it has free tracks (Astrakhan-FDB bus plan, section 5.7). The die is
906 by 451.5 um, 2.007 to 1, and 409,059 um\ :sup:`2`.

Release 1.0 (commit ``bfc128e``) had a die of 840 by 500 um (1.68 to 1),
and its outline is still built with ``FDB_OUTLINE=1.0``.

3 Clocks
========

3.1 Clock ports
---------------

The block has two clocks, given in the following table. The figures are the
specification's limits, as the committed constraints state them.

===========  ==========  ==========  ======================  ==============================
Clock        Functional  Shift       Uncertainty             Reaches
===========  ==========  ==========  ======================  ==============================
``clk``      714 ps      5 ns        21 ps setup, 8 ps hold  every register but the
                                                             register port's host side, and
                                                             each partition's clock pin
``reg_clk``  5 ns        5 ns        21 ps setup, 8 ps hold  the register port logic and
                                                             its synchronizers only
===========  ==========  ==========  ======================  ==============================

``clk`` enters at the west edge in the middle of the spine and is
distributed by one tree that reaches the top's registers and the clock pin
of each partition. Each partition has its own tree behind its pin, which
also clocks the partition's SRAM macros through their gates (section 3.3).
``reg_clk`` enters on the north edge above the register port. The two
clocks are asynchronous, and the block crosses between them only through
two-flop synchronizers, so the chip needs no phase relation between them.
The constraints limit the clock-path transition to 80 ps.

3.2 Insertion delay
-------------------

The tree is built with a skew bound of 40 ps and a slew bound of 55 ps. It
reaches each partition's clock pin earlier than the top's registers by
about the partition's own insertion delay, so the registers inside the
partitions see the edge together with the top's. The arrivals in the
following table come from the project's own clock check
(``make fdb-check-clocks``) on the layout of release 1.4 (the top of
layout run 39, the partition of run 37), one corner a session, on the
layout tool's extraction, in functional mode. The partition's rows are
measured from its own clock pin.

======================================  ==================  ==================  ==================
Clock pins                              SS                  TT                  FF
======================================  ==================  ==================  ==================
``clk``, top's registers (18,041)       742 to 773 ps       562 to 584 ps       456 to 480 ps
``clk``, partitions' clock pins (8)     461 to 479 ps       357 to 368 ps       296 to 303 ps
``reg_clk``, registers (96)             122 to 123 ps       87 to 88 ps         67 to 68 ps
Partition, registers (3,265)            230 to 242 ps       168 to 179 ps       132 to 143 ps
Partition, SRAM clock pins (17)         292 to 303 ps       214 to 225 ps       168 to 180 ps
======================================  ==================  ==================  ==================

The top's registers spread over 31.0 ps at SS (22.1 ps TT, 23.7 ps FF),
within the tree builder's bound of 40 ps; the latest of them are the gated
banks (section 3.3). The worst clock-pin slew of the top is 61.2 ps at SS,
52.6 ps at TT and 48.9 ps at FF, at the input of the tree buffer
``clkbuf_11_7_0_clk``, over 20,677 clock pins. The partition's is 63.2 ps
at SS (``u_lane_s.pr_row[142]``), 48.9 ps at TT and 45.4 ps at FF, over
3,700 clock pins. None is over the constraints' 80 ps at any corner.
Release 1.3 (run 35) had 703 to 754 ps at SS for the top's registers
(51.1 ps) and a worst slew of 74.3 ps.

3.3 Clock gates
---------------

The gates are inside the block, and the chip drives only ``clk`` and
``reg_clk`` as before. Each partition's clock pin feeds its registers and
17 clock gates of the kit (``ICGx2``), one in front of each SRAM macro's
clock pin, so a macro is clocked only in the cycles that access it. At the
top, 135 such gates clock 25 register banks of the engine and register
file (5,658 flip-flops in run 39), each enabled by its bank's load
condition. The
gates are sinks of the register trees and belong to the trees measured in
section 3.2, and the 80 ps limit holds at every pin of both trees, the
gates' outputs included.

In shift mode ``scan_en`` drives the test enable of every gate and holds
it open, so that the gated flip-flops shift with their chains and every
macro sees every shift edge. The ``shift`` constraints, and the hand-off's
``shift`` SDC, hold ``scan_en`` at the scan flip-flops' SE pins and not at
the port, because a timer that holds a gate's test enable at 1 passes no
clock edge through it; every chain link is then timed, and so is
``scan_en`` to each gate's test enable, within its budget
(section 5.1). The macros' chip enable, write enable and
address then come from flops that are shifting, so the SRAM contents are
not kept across a shift, as in release 1.2. In functional mode ``scan_en``
is held low, and the chip has no other control over the gates.

4 Resets
========

Both resets are active low and asserted asynchronously. The block releases
each one through its own reset synchronizers on the clock of the logic that
it resets, so the chip may release them at any time. The minimum lengths are
given in the following table.

=============  ===========================================  =================================
Reset          Minimum length                               Clears
=============  ===========================================  =================================
``rst_n``      8 cycles of ``clk`` with the clock running   the core, then starts
                                                            initialization
``reg_rst_n``  2 cycles of ``reg_clk`` with the clock       the register port handshake only
               running
=============  ===========================================  =================================

Initialization ends at most 300 cycles of ``clk`` after the rising edge of
``rst_n``, when ``learn_ready`` rises and STATUS.INIT_DONE reads 1. The
through-bus has no reset and passes data during either reset. In shift mode
both resets must be held high.

``rst_n`` fans out to the reset synchronizers of the front end, merge,
engine, register file, column stages and partitions, which stand along the
spine. The constraints bound the wire from each reset port to its
synchronizers to one core cycle (714 ps) and check no hold on it.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets are given in the following table. Each is the time that
the outside takes, counted from the mean arrival of the port's clock at the
block's registers rather than from the clock pin. The minimum delay of
every port is 0 ps, so the block is timed for inputs that change at the
clock edge and for receivers without a hold requirement. The figures are the specification's limits, and
the block's constraints (functional and shift mode) assume exactly these.

===================================================  ===========  =========  ==========  ==================
Ports                                                Clock        Input max  Output max  Modes
===================================================  ===========  =========  ==========  ==================
``sa_valid``, ``sa_key``, ``da_valid``, ``da_key``,  ``clk``      290 ps     --          func, shift
``learn_valid``, ``learn_key``, ``learn_dest``,
``learn_attr``
``sa_result``, ``da_result``, ``learn_ready``        ``clk``      --         320 ps      func, shift
``bm_wr_in``, ``bm_wr_out``                          ``clk``      250 ps     250 ps      func, shift
``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata``,    ``reg_clk``  2.5 ns     2.5 ns      func, shift
``rp_ack``, ``rp_err``, ``rp_rdata``
``scan_en``                                          ``clk``      2.5 ns     --          shift
``scan_in[7:0]``, ``scan_out[7:0]``                  ``clk``      2.5 ns     2.5 ns      shift
``scan_in[8]``, ``scan_out[8]``                      ``reg_clk``  2.5 ns     2.5 ns      shift
``scan_out[7:0]``                                    ``clk``      --         320 ps      func
``scan_out[8]``                                      ``reg_clk``  --         2.5 ns      func
===================================================  ===========  =========  ==========  ==================

In functional mode ``scan_en`` and ``scan_in`` are held low by case
analysis, and in shift mode ``rst_n`` and ``reg_rst_n`` are held high;
these are timed as static signals, and the chip must settle them before
the mode starts. In shift mode ``scan_en`` is timed to the clock gates'
test enables within its budget (section 3.3). The resets are bounded as
section 4 states.

The through-bus takes three cycles from ``bm_wr_in`` to ``bm_wr_out``, and
the outside's 250 ps at each end are part of the segment budgets of the
Astrakhan-FDB bus plan (section 2.4), so a neighbour that takes longer
breaks the end segments first. At outline 1.1 the partition's feedthrough
from ``ft_in`` to ``ft_out`` is budgeted 180 ps, with an input delay of
250 ps and an output delay of 263 ps (200 ps and 243 ps in release 1.0),
as the Astrakhan-FDB bus plan derives in section 5.6.

5.2 Boundary conditions
-----------------------

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loaded with 4 fF, in both modes. A driver weaker than that, or a load
with its wire above 4 fF, is outside what the block is timed for. The chip's
wire to each pin belongs to the outside's budget.

5.3 Measured port timing
------------------------

Sign-off's timing of layout run 39 meets every port budget of section 5.1
at all three corners in both modes, with +5.0 ps of setup (``func``, SS)
and +9.2 ps of hold (FF) at its least (sign-off's slack check, the
partitions taken from their Liberty views). The hand-off timing reports
(section 7.2, on the layout tool's extraction, the partitions from their
Liberty views) give the worst slack of each port group as in the following
table, setup at the slow corner and hold at the fast corner, in ps (layout
run 39). The ``rst`` and ``reg`` rows are the recovery checks of
``rst_n`` and ``reg_rst_n``.

===========================  ==============  ==============  ==============
Ports                        Setup, SS func  Hold, FF func   Setup, SS shift
===========================  ==============  ==============  ==============
``sa_`` inputs               +7.2            +28.2           +4,293.2
``da_`` inputs               +19.2           +27.7           +4,305.2
``learn_`` inputs            +15.6           +26.8           +4,301.6
``bm_wr_in``                 +6.1            +31.0           +4,292.1
``rp_`` inputs               +2,030.9        +10.3           +2,030.9
``scan_`` inputs             --              --              +221.2
``sa_result``                +114.0          +41.5           +4,400.0
``da_result``                +109.1          +40.4           +4,395.1
``learn_ready``              +67.9           +94.3           +4,353.9
``bm_wr_out``                +100.3          +65.1           +4,386.3
``rp_`` outputs              +2,021.0        +83.7           +2,021.0
``scan_out``                 +58.0           +58.3           +2,164.0
``rst_n`` (recovery)         +145.3          --              --
``reg_rst_n`` (recovery)     +694.6          --              --
===========================  ==============  ==============  ==============

In ``func`` the scan inputs are held at 0. In ``shift`` the least setup
slack is that of ``scan_en`` to a clock gate's test enable, and the hold
slack of every port is that of ``func`` or more. The flat timing of run 39
(both levels' netlists and parasitics together) meets every bus segment,
the least being the through-bus from ``bm_wr_in`` to station 0 (+4.1 ps at
SS), and gives a worst setup slack of 0.7 ps at SS and a worst hold slack
of 9.4 ps at FF over the whole design (Astrakhan-FDB bus plan, section 4).

6 Power
=======

6.1 Supplies
------------

The block has one voltage domain with the supply nets ``VDD`` and ``VSS``,
which also feed the SRAM macros. Its grid is given in the following table.
The nominal supply used by the drop check is 0.7 V.

=======  ============================================  =======================================
Layer    Straps                                        Use
=======  ============================================  =======================================
M1, M2   0.018 um rails on every row (0.54 um pitch)   cell rails
M5, M6   5.4 um pitch, cut over the partitions;        the top's own logic
         first M5 pair at x = 0.9 um
M7       0.544 um wide, 3.6 um pitch per pair          over the whole die; lands on the
                                                       partitions' M6 supply pins
M8       2 um wide, 6 um pitch per pair                power only
M9       2 um wide, three straps of a rail 6 um        power only; under the bump columns,
         apart, 50 um pitch per rail                   centred at x = 28 + 50i um (``VDD``)
                                                       and x = 53 + 50i um (``VSS``)
=======  ============================================  =======================================

The partition's supply pins are its own M6 straps, 0.544 um wide (M6's
widest width) at a 10.8 um pitch, and the SRAMs take their supply from the
partition's M5 straps. Sign-off's drop analysis of the top draws each
partition's current in at the middle of these pins, so their width sets
most of the top's drop (runs record of the top, section 2.8). The chip connects
nothing to the partitions directly.

The first M5 pair stands 0.9 um in from the west edge so that the M6
straps of both nets in the 5 um edge channel end on it clear of the port
pins, which stand on M6 at that edge. With the pair at 0.3 um the grid
generator dropped every ``VSS`` M6 strap there, because each would have
run onto the pins, and the channel's cells reached ground only at its ends
(runs record of the top, section 2.6).

6.2 Bumps
---------

The block is fed only at bumps over its area, which land on the M9 straps.
The bump generator of the top reads the M8 and M9 straps from the grid
script and the die from the floorplan's outline, and writes the bump list
into the sign-off configuration of the outline. For the 906 by 451.5 um die
of outline 1.1 the bumps are given in the following table.

=======  =====  ======================================  ==========================================
Net      Bumps  Centres                                 Feed points
=======  =====  ======================================  ==========================================
``VDD``  162    (28 + 50i, 25.75 + 50j) um, i = 0 to    five along each of the three M9 straps
                17, j = 0 to 8                          under each 16 um pad (x -6, 0 and +6 um),
                                                        at -8, -4, 0, +4 and +8 um in y
``VSS``  153    (53 + 50i, 25.75 + 50j) um, i = 0 to    the same
                16, j = 0 to 8
=======  =====  ======================================  ==========================================

The bump pattern is a 50 um grid of each net. Both nets share the rows and
alternate by column, 25 um apart. The generator sets the rows on the die's
middle line or half a pitch off it, whichever fits more rows. On this die
the middle line (y = 225.75 um) gives nine rows, 25.75 um in from the south
and north edges, while half a pitch off would give eight rows. Each row of
partitions has three bump rows over it and a fourth on its spine edge
(y = 175.75 and 275.75 um), and the middle row runs along the spine.

The columns are placed for the partitions. Sign-off's drop analysis takes
each partition's current in at the middle of its M6 supply pins, so the
drop at a partition grows with the distance from its centre line to the
nearest column of the rail. With the columns above, every partition's
centre (x = 113.4, 337.4, 568.6 and 792.6 um) lies within 14.6 um of a
``VDD`` column and 15.6 um of a ``VSS`` column, and each die edge has a
``VDD`` column 28 um in. Release 1.0's columns (``VSS`` at 20 + 50i,
``VDD`` at 45 + 50i) stood up to 23.6 um from these centres and gave a
``VDD`` drop of 2.59% (runs record of outline 1.1, section 4). The least
distance between two bump centres is 25 um, between a ``VDD`` and a
``VSS`` bump in one row. The list gives the feed points to 0.1 um. Release
1.0's 840 by 500 um die had ten rows at y = 25 + 50j um, 160 ``VDD`` bumps
and 170 ``VSS`` bumps.

The chip's bump plan must place its bumps at these centres, because
sign-off's drop analysis of the top feeds the grid at these points.

6.3 Power and IR drop
---------------------

The specification allows a static drop of 3% of the supply, split as given
in the following table. At 0.7 V the shares are 3.5 mV and 17.5 mV.

===========  =====  ================================================
Level        Share  Where it is measured
===========  =====  ================================================
``fdb_way``  0.5%   from the partition's M6 supply pins
``fdb``      2.5%   from the bumps to the partition's supply pins
Sum          3%     bump to cell
===========  =====  ================================================

The measured figures are given in the following table, from the closing
``make signoff`` of release 1.4 (commit ``af1ff89``; the partition of
layout run 37, the top of run 39), whose top is fed at the bump list's
points with each partition drawing its own run's power (477.8 mW in all). The worst points of the top's drop are the
eight nodes at which the check takes in each partition's current, at the
middle of the partition's M6 supply pins (section 6.1).

============================  ===============================  ==================================
Figure                        Value                            Run
============================  ===============================  ==================================
Partition's drop              ``VDD`` 0.23% (1.62 mV),         sign-off of the partition, run 37
                              ``VSS`` 0.22% (1.57 mV)
Top's drop, ``VDD``           1.05% (7.3 mV)                   sign-off of the top, run 39
Top's drop, ``VSS``           1.08% (7.6 mV)                   sign-off of the top, run 39
Sum, ``VDD`` and ``VSS``      1.28% and 1.30%                  ``make fdb-check-ir``, release
                                                               1.4 (1.37% and 1.41% in 1.3)
Partition's power (TT)        53.44 mW                         sign-off of the partition, run 37
Design's power (TT)           477.75 mW, 427.50 mW of it in    sign-off of the top, run 39
                              the partitions
============================  ===============================  ==================================

The power is taken at the bench's workload at 714 ps. Release 1.3 drew
53.22 mW in each partition and 476.19 mW in all, and release 1.2 115.8 mW
and 986.5 mW. The partition's figures by cell class are given in the
following table for releases 1.2 and 1.3 (mW, sign-off's per-instance power
of run 35 and of release 1.2, summed by the project's power script; power
record, sections 1.1 and 4); release 1.4's were not broken down.

======================  ===========  ===========
Class                   Release 1.2  Release 1.3
======================  ===========  ===========
SRAM macros (Liberty)   66.36        4.63
SRAM fixed estimates    34.50        34.50
Flip-flops              5.92         6.04
Clock tree and gates    2.80         2.24
Combinational           6.20         5.81
Sum                     115.78       53.22
======================  ===========  ===========

The top's own cells draw 50.25 mW in run 39 (sign-off's classes:
sequential 26.40 mW, clock 11.04 mW, combinational 12.82 mW), against
50.43 mW in run 35 and 60.29 mW in release 1.2.

Nearly all of the saving is the SRAM clock. The kit's SRAM model charges
its internal power on every clock edge whatever the chip enable, so a
macro that is clocked only when accessed saves almost all of it in the
model. A compiled SRAM draws most of its power per access, and an idle
edge costs it little, so the saving on silicon would be smaller than the
model's. The SRAM power also rests on the specification's fixed estimates
(34.5 mW a partition, 2.5 mW for each ``fakeram_256x128`` and 1.5 mW for
each ``fakeram_256x64``) and on the kit's typical-only SRAM views, so every
figure that includes the SRAMs is an estimate.

7 Hand-off views
================

``make handoff`` writes the views of both levels that the chip needs, from
the routed databases that the layout flow leaves in
``build/LEVEL/results/asap7/LEVEL/base`` once ``make signoff`` has built
both levels. These are the timing ECO stage's ``7_eco.odb`` and
``7_eco.gds``, which sign-off judges and which equal ``6_final.*`` where
that stage finds nothing to repair. Release 1.2's views came from ECO 1's
stage (``8_eco1``), which no longer exists, because ECO 1 is part of the
sources from release 1.3 on, and earlier releases are built at their
commits. The step runs no layout stage. The steps are in
``flow/common/handoff.mk``, and each timing view and report is written in a
session of its own with one corner loaded and four threads
(``HANDOFF_THREADS``). ``HANDOFF_BUILD`` names another build folder,
``HANDOFF_OUT`` another output folder and ``HANDOFF_STAGE`` another stage
(``6_final`` for a layout from before the ECO stage, such as run 19).

The views are given in the following table, where ``LEVEL`` is ``fdb_way`` or
``fdb`` and paths are under ``build/handoff/LEVEL``, which is not committed.
Views marked as estimates rest on the kit's SRAM views, which are typical
only and serve every corner.

======================  ============================================  ==================================================  ========
View                    File                                          How it is made                                      SRAMs
======================  ============================================  ==================================================  ========
GDS                     ``LEVEL.gds``                                 the flow's merged GDS, with the partition's         --
                                                                      hand-off GDS written over its cell at the top
                                                                      (``handoff_gds.py``)
LEF (abstract)          ``LEVEL.lef``                                 ``write_abstract_lef -bloat_occupied_layers``,      --
                                                                      with pins, obstructions on every used layer and
                                                                      the ``VDD`` and ``VSS`` pins
Liberty                 ``LEVEL_WC.lib``, ``LEVEL_TC.lib``,           ``write_timing_model`` at the slow, typical and     estimate
                        ``LEVEL_BC.lib``                              fast corner, each from its own session
                                                                      (``views.tcl``)
Netlist                 ``LEVEL.v``                                   ``write_verilog``, without fill, decap and tap      --
                                                                      cells
Netlist with supplies   ``LEVEL_pg.v``                                ``write_verilog -include_pwr_gnd``, every cell      --
SPEF                    ``LEVEL_WC.spef``, ``LEVEL_TC.spef``,         extraction in each corner's Liberty session         --
                        ``LEVEL_BC.spef``
SDC                     ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``       ``write_sdc`` from the routed database, with the    --
                                                                      port delays as plain numbers (``handoff_sdc.tcl``,
                                                                      section 7.2)
Timing reports          ``reports/LEVEL.MODE.CORNER.txt``             setup, hold and the worst path of each port         estimate
                                                                      group, from the committed SDC and the corner's
                                                                      hand-off SPEF (``handoff_timing.tcl``)
Timing reports, SDC     ``reports/standalone/LEVEL.MODE.CORNER.txt``  the same from the hand-off SDC, without the         estimate
                                                                      helper, setup at SS and hold at FF
Flat timing of the top  ``reports/flat_WC.log``,                      ``make fdb-check-flat`` on the same layouts, for    estimate
                        ``reports/flat_BC.log``                       every segment of the buses
======================  ============================================  ==================================================  ========

7.1 Layout and abstract
-----------------------

The flow's GDS of the top is already merged. In run 19 its ``fdb_way`` cell
holds the same number of shapes (319,627) as the partition's own GDS, and
the hand-off step writes the partition's hand-off GDS over it all the same.
The kit has no layout of the SRAMs (``fakeram_256x128``,
``fakeram_256x64``), so they stay empty cells of their LEF's name, and the
step fails on any other empty cell. The chip must put in the SRAMs' layout.
The layout holds fill and decap cells in every row (407,590 at the top and
60,777 in the partition in run 35). The kit gives no metal fill rules and
its deck has no density rule, so no metal fill is drawn.

The top takes its supplies at the bumps on its M9 straps (section 6.2), so
its LEF carries those straps as the ``VDD`` and ``VSS`` pins, besides the
strap ends at the die edge. The partition's supply pins are its M6 straps.

7.2 Constraints and timing views
--------------------------------

The Liberty views are written from the functional constraints without
``set_driving_cell``, because the timing model would count the driver's
delay into every arc. Scan enable and scan inputs are left free, as in
layout, so that the model also holds the shift paths. The clock's source
latency is 0, and each model holds the block's own insertion delay.

The committed constraints count each port budget from the mean clock arrival
at the block's registers, through a helper of the sign-off command that names
a register clock pin (``-reference_pin``). The hand-off SDC gives each port
delay as a plain number from the clock edge at the port, which is the budget
plus that pin's arrival for an input and the budget less it for an output.
The max delays take the slow corner's arrival and the min delays the fast
corner's, so the file is meant for setup at SS and hold at FF. The build
fails if the written file sources or calls the helper. Against the committed
constraints, its inputs time exactly at both levels, and its outputs read
tighter, because the committed constraints credit the clock path that the
output's register shares with the reference register. The outputs' loss is
given in the following table (port groups of the functional mode, run 19 and
its partition).

===========  ===================  ==================
Level        Setup at SS, up to   Hold at FF, up to
===========  ===================  ==================
``fdb_way``  9.4 ps               5.0 ps
``fdb``      34.1 ps              21.3 ps
===========  ===================  ==================

The timing reports are taken from the committed constraints, as sign-off
reads them, on the hand-off SPEF and Liberty of each corner. On the layout
of release 1.4 (the partition of layout run 37, the top of run 39;
hand-off record, section 7) they read as given in the following table
(worst slack in ps).

===========  =====  ==========  ========  ==========  ========  ==========  ========
Level        Mode   Setup, SS   Hold, SS  Setup, TT   Hold, TT  Setup, FF   Hold, FF
===========  =====  ==========  ========  ==========  ========  ==========  ========
``fdb_way``  func   +30.2       +12.8     +83.0       +11.6     +102.1      +9.9
``fdb_way``  shift  +2,184.6    +12.8     +2,265.2    +11.6     +2,307.6    +9.9
``fdb``      func   +0.6        +29.7     +118.0      +16.9     +167.2      +9.5
``fdb``      shift  +221.2      +29.7     +957.1      +16.9     +1,348.5    +9.5
===========  =====  ==========  ========  ==========  ========  ==========  ========

On the layout tool's extraction the top's least setup in ``func`` is
+0.6 ps, against sign-off's +5.0 ps, and its hold at FF +9.5 ps against
sign-off's +9.2 ps. In ``shift`` the least setup at both levels is
``scan_en`` to a clock gate's test enable.

8 Scan
======

The block has nine scan chains, given in the following table. Scan flops
are swapped in and stitched by the layout flow. The RTL holds the ports and
drives ``scan_out`` with 0, so the chains exist only in the layout's
netlists.

=======  ===========  ======================================================
Chain    Clock        Path
=======  ===========  ======================================================
0 to 7   ``clk``      ``scan_in[c]``, the chain of way *c* (``u_way0`` to
                      ``u_way7``), a share of the top's ``clk`` flops, then
                      the flop nearest ``scan_out[c]``
8        ``reg_clk``  the ``reg_clk`` flops of the register port
=======  ===========  ======================================================

In shift mode both clocks run at 5 ns, ``scan_en`` is high and both resets
are held high. The flops of the reset synchronizers and of the two-flop
synchronizers have an asynchronous reset, have no scan twin and stay off the
chains. The scan flops used (SDFH) have only an inverted output, so every
stage of a chain inverts, and the test program must count the stages of
each chain.

Each ``scan_out`` pin is driven by a buffer of its own beside the pin,
which the layout flow adds after stitching the chains.

The gated flip-flops of both levels are on the chains, because ``scan_en``
holds every clock gate open in shift mode (section 3.3).

The chain lengths are given in the following table; each of chains 0 to
7 holds its way's 3,263 scan flops. The shift bench
(``make fdb-check-scan``) shifted a random pattern through all nine chains
of release 1.4's closing run, from the final netlists of both levels.

=============  ============================  ==================================
Chains         Flops per chain               Run
=============  ============================  ==================================
0 to 6         5,511                         top, run 39
7              5,506                         top, run 39
8              88                            top, run 39
Partition's    3,263                         partition, run 37
=============  ============================  ==================================

9 Known limitations
===================

Both levels of release 1.4 are signed off whole (section 9.1). The items that integration should know of are the
following:

* The partition's feedthrough budget (180 ps) does not by itself bound the
  top's segment from ``bm_wr_in`` to station 0. The top's sign-off and the
  flat timing check hold that segment on the measured feedthrough
  (+4.1 ps in the segment at SS in release 1.4, +76.6 ps in release 1.3),
  so a
  partition rebuilt near its budget must be checked at the top again (bus
  plan, section 5.6).
* The top's drop is 1.05% (``VDD``) and 1.08% (``VSS``) against its 2.5%
  in release 1.4 (2.27% and 2.34% in release 1.2, at twice the power). It depends
  on the bump columns standing as in section 6.2, within about 15 um of
  each partition's centre line.
* The top meets setup by 5.0 ps in sign-off, and the whole design by
  0.7 ps in flat timing, at SS.
* Equivalence of the final netlist with the RTL and with the synthesized
  netlist is proved with ``scan_en`` low only, and ``scan_out`` is not
  compared. In the partition's sign-off of release 1.3, 320 of 12,171 compare
  points (the job store's entries) rest on 64 random runs of 20,000 cycles
  rather than a proof. In release 1.2, three compare points of the merge's
  error counters rested on random cycles.
* Sign-off's drc check samples windows of 10 um: 80 of the partition's 396
  and 838 of the top's 4,186 in release 1.4.
* Several of sign-off's surviving mutants have neither a test nor a proof
  (runs record of the mutants). The survivors that tie a gate's test
  enable or invert a gate's enable are invisible to the benches, because
  the gate then only clocks more often, and are caught by the project's
  edge counts of every gate.
* After a scrub clears a slot that is uncorrectable in both replicas, the
  eight WAY_COUNT values and STASH_COUNT can differ from ENTRY_COUNT by one
  for each such slot until ``rst_n`` (interface datasheet, section 7.5).
  No test reaches that case.
* The power and drop figures that include the partitions rest on estimates
  of the SRAM power, and the saving of the SRAM clock gates rests on the
  kit's SRAM model (section 6.3). The SRAMs have no layout in the kit, so
  the hand-off GDS holds them as empty cells (section 7).
* Sign-off's drop analysis takes each partition's current in at the middle
  of its M6 supply pins. The top's drop figure is that model's, and the
  partitions' pins are at M6's widest width for it (section 6.1).

9.1 Sign-off
------------

The verdicts of release 1.4's closing ``make signoff`` (clean clone of
commit ``af1ff89``, with ``--record``; the partition of layout run 37 and
the top of run 39 built again) are given in the following table.

=================================================  ===========  ======================================
Configuration                                      Verdict      Note
=================================================  ===========  ======================================
``fdb_way``                                        SIGNOFF      28 passed; goals (power 53.44 mW)
                                                   PASS         included, figures recorded
``fdb``                                            SIGNOFF      29 passed; levels and goals (power
                                                   PASS         477.75 mW) included, figures recorded
=================================================  ===========  ======================================

Release 1.3 (commit ``fe959d0``) passed its closing ``make signoff`` with
the release bars (29 and 30 checks). The closing ``make signoff`` of outline 1.1 (commit ``7bfe3e0``, clean
clone, release bars) passed both levels whole, with 29 and 30 checks, the
record check included, and release 1.0's release runs (commit ``bfc128e``)
passed with 29 and 30. Release 1.2 (release 1.1 with ECO 1) is commit
``ba98b03``, whose ECO configurations ``fdb_way_eco`` and ``fdb_eco`` passed
whole with the release bars in its make signoff from a clean clone (30 and
31 checks, frozen, levels, goals and record included). Release 1.1 is
commit ``7bfe3e0`` and release 1.0 commit ``bfc128e`` (runs record of the
release).
