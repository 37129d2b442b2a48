.. ----------------------------------------------------------------------------
.. integration.rst    Placing and connecting the fdb block in a chip
.. ----------------------------------------------------------------------------

====================================
Astrakhan-FDB integration datasheet
====================================

1 Block
=======

``fdb`` is delivered as one hard block of 840 by 500 um on ASAP7. It holds
eight copies of the hardened way partition ``fdb_way`` in two rows of four,
with the front end, merge, engine and column stages in a horizontal spine
between the rows, and the through-bus stations and register port in the
vertical channels between the columns. Signals are routed on M1 to M7 and
the supplies reach the block on M8 and M9 only.

The plan's die of 840 by 430 um left a spine of 48 um, which lacks the
tracks for the long broadcast and return buses (Astrakhan-FDB bus plan,
section 3.2), so the die height was raised to 500 um. The reference layout
is run 24 of the top, the layout of the closing sign-off run (record
"Layout runs of the top level"), and each figure below names the run that
made it.

What the block does at its ports is specified in the Astrakhan-FDB interface
datasheet. Where a figure below has not been measured, the text says so.

2 Outline
=========

2.1 Placement of the partitions
-------------------------------

The floorplan generator of the top derives every coordinate from the
partition's LEF, whose outline is 200.502 by 185.760 um (run r04). The
figures of run 16 are given in the following table.

======================================  ===============================================
Item                                    Value
======================================  ===============================================
Die and core area                       (0, 0) to (840.0, 500.0) um
Partition columns (lower-left x)        5.022, 212.490, 426.978, 634.500 um
South row, ways 0 to 3                  y = 5.130 um, orientation R0
North row, ways 4 to 7                  y = 309.150 um, orientation MX (FS in DEF)
Spine between the rows                  y = 190.890 to 309.150 um (118.26 um)
Station channels between the columns    6.998, 13.996 and 6.998 um wide
Plain channels along the die edges      5 um (the specification's limit is 12 um)
======================================  ===============================================

The north row is mirrored so that the ``cmd_`` and ``rsp_`` pins of all
eight partitions face the spine. The west end of the spine (x = 5 to
205 um) holds the front end, merge, engine and column 0's stages, and each
other column's stages stand in the spine under that column. The middle
station channel also holds the register port logic, in the 60 um below the
north plain channel. Regions steer these groups in global placement only
and are dropped before repair and the clock tree, and the stations are not
fenced. The widest plain channel of run 16's placement is 5.184 um.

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
``clk``, ``rst_n``, ``sa_``, ``da_``,      west   M4     y = 227.436 to 272.556 um, in the order
``learn_`` (236 pins)                                    listed, in the middle of the spine
``bm_wr_in[575:288]``                      west   M6     y = 11.280 to 82.832 um, across the south
                                                         row
``bm_wr_in[287:0]``                        west   M6     y = 417.168 to 488.720 um, across the north
                                                         row
``bm_wr_out[575:0]``                       east   M6     the same heights as ``bm_wr_in``
``reg_clk``, ``reg_rst_n``, ``rp_``        north  M5     x = 411.804 to 428.124 um, above the middle
(86 pins)                                                channel
``scan_en``, ``scan_in[8:0]``,             south  M5     x = 418.236 to 421.692 um, below the middle
``scan_out[8:0]`` (19 pins)                              channel
=========================================  =====  =====  ============================================

Each ``bm_wr_in`` and ``bm_wr_out`` bit stands on the top's M6 track
nearest its partition's ``ft_in`` or ``ft_out`` pin. Bit *i* of the north
half stands at the mirrored height of the partition's feedthrough pin, so
the bus is not in bit order along the west and east edges. The neighbours
of the block must take each bit at the height of its pin, because the bus
runs straight across the block on M6.

2.3 Deviation from the requested outline
----------------------------------------

The requirements ask for an outline about twice as wide as it is tall. The
block is 840 by 500 um, 1.68 to 1, against the plan's 840 by 430 um (1.95
to 1). All of the added 70 um goes to the spine between the partition
rows, which is 118 um tall instead of the plan's 48 um, because the long
east-west wires of the spine and the west block at its west end do not fit
in 48 um. The figures are given in the following table.

================================  ========================  ========================  ==========================
Figure                            Spine of 118 um           Spine of 48 um            Source
================================  ========================  ========================  ==========================
Die, width to height              840 by 500 um, 1.68 to 1  840 by 430 um, 1.95 to 1  floorplan
M4 and M6 tracks along the        about 2,450 and 1,700     about 1,000 and 700       bus plan, section 3.2
spine, after the supply straps
Wires across the spine at         1,673 (634 on M4,         the same                  run 19, measured
x = 260 um                        589 on M6, 450 on M2)
Wires across the spine at         1,294 and 903             the same                  run 19, measured
x = 420 and 600 um
Share of the M4 and M6 tracks     40%                       98%                       run 19's wires
taken at x = 260 um
Global routing over the spine     2 congested edges, none   10,447 cells over         runs 19 and 4 (record
                                  after detailed routing    capacity, up to 2.5       "Layout runs of the top
                                                            times around column 2     level", sections 1, 2.2)
West block (x = 5 to 205 um),     8,713 um\ :sup:`2` in     the same                  run 19, measured
standard cells                    56,724 cells
West block, density               36.8% of                  91% of                    run 19's cells
                                  23,648 um\ :sup:`2`       9,600 um\ :sup:`2`
================================  ========================  ========================  ==========================

The wires and cells were measured on the final DEF of run 19, whose spine
lies between y = 190.944 and 309.184 um. A wire is counted where a routed
segment on a horizontal layer crosses the vertical line at the given x
within the spine. The cell area leaves out fill, tap and decap cells. On a
48 um spine the wires of run 19 would take 98% of the M4 and M6 tracks,
which leaves nothing for the local wiring of the column stages, and the
west block's cells would fill 91% of its area, against a placement density
of 0.55. Run 4, on the 430 um die, was not routed in detail, and raising the
die to 500 um (run 6) took the spine's congested cells from 10,447 to about
2,250.

The chip must plan for the 840 by 500 um outline. A lower block would need
fewer wires along the spine or a west block spread further along it, and
neither is in the frozen RTL and floorplan.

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
of each partition. Each partition has its own tree behind its pin.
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
(``make fdb-check-clocks``) on the closing run's layout (layout run 24), one
corner a session, on the layout tool's extraction, in functional mode.

====================================  ==================  ==================  ==================
Clock pins                            SS                  TT                  FF
====================================  ==================  ==================  ==================
``clk``, top's registers (17,857)     699 to 728 ps       520 to 544 ps       416 to 441 ps
``clk``, partitions' clock pins (8)   448 to 466 ps       339 to 359 ps       277 to 296 ps
``reg_clk``, registers (98)           141 to 143 ps       100 to 101 ps       76 to 77 ps
====================================  ==================  ==================  ==================

The skew at the top's registers is 29.0 ps at SS (24.5 ps TT, 24.7 ps FF),
within sign-off's bound of 5% of the period (36 ps) for the port registers,
and sign-off's clock check of the closing run passes. The worst clock-pin
slew is 73.2 ps at SS, 67.5 ps at TT and 65.1 ps at FF, at the input of the
tree's first buffer below its root, with none over the constraints' 80 ps.
The figures of the earlier reference layout (run 16) were 657 to 693 ps at
SS for the top's registers and a worst slew of 62.0 ps.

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
``scan_in[7:0]``, ``scan_out[7:0]``                  ``clk``      2.5 ns     2.5 ns      shift
``scan_in[8]``, ``scan_out[8]``                      ``reg_clk``  2.5 ns     2.5 ns      shift
``scan_out[7:0]``                                    ``clk``      --         320 ps      func
``scan_out[8]``                                      ``reg_clk``  --         2.5 ns      func
===================================================  ===========  =========  ==========  ==================

In functional mode ``scan_en`` and ``scan_in`` are held low by case
analysis, and in shift mode ``scan_en``, ``rst_n`` and ``reg_rst_n`` are
held high. These pins are therefore timed as static signals, and the chip
must settle them before the mode starts. The resets are bounded as section 4
states.

The through-bus takes three cycles from ``bm_wr_in`` to ``bm_wr_out``, and
the outside's 250 ps at each end are part of the segment budgets of the
Astrakhan-FDB bus plan (section 2.4), so a neighbour that takes longer
breaks the end segments first.

5.2 Boundary conditions
-----------------------

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loaded with 4 fF, in both modes. A driver weaker than that, or a load
with its wire above 4 fF, is outside what the block is timed for. The chip's
wire to each pin belongs to the outside's budget.

5.3 Measured port timing
------------------------

Sign-off's timing of run 16 meets every port budget of section 5.1 at all
three corners in both modes. The worst slack of each port group in
functional mode is given in the following table, setup at the slow corner
(SS) and hold at the fast corner (FF), where each is least. The partitions
are timed by their Liberty views of run r04.

=================================  ===========  ===========  ==============================
Ports                              Setup, SS    Hold, FF     Worst path
=================================  ===========  ===========  ==============================
``sa_`` inputs                     +33.7 ps     +14.9 ps     ``sa_key`` to the front end
``da_`` inputs                     +27.0 ps     +21.3 ps     ``da_valid`` to the front end
``learn_`` inputs                  +36.1 ps     +5.7 ps      ``learn_key`` hold into the
                                                             learn queue
``bm_wr_in``                       +23.8 ps     +26.3 ps     through column 0 to station 0
``rp_`` inputs                     +1,947 ps    +9.9 ps      ``rp_wdata`` hold
``sa_result``                      +138.7 ps    +69.3 ps     merge output register
``da_result``                      +134.1 ps    +70.8 ps     merge output register
``learn_ready``                    +107.5 ps    +115.7 ps    front end
``bm_wr_out``                      +130.1 ps    +105.9 ps    station 2 through column 3
``rp_`` outputs                    +1,985 ps    +84.6 ps     register port
``scan_out`` (functional)          +98.0 ps     +100.7 ps    station 1
``rst_n`` (recovery, 714 ps)       +149.7 ps    --           way 7's reset synchronizer
``reg_rst_n`` (recovery)           +684.8 ps    --           register port
=================================  ===========  ===========  ==============================

In this timing, which takes the partitions from their Liberty views, the
input segment of the through-bus is the block's worst setup path
(23.8 ps). In shift mode every port meets with at least 1.50 ns of
setup slack and the same hold slack as above (``scan_in`` at least
98.4 ps). The flat timing of run 16 (both levels' netlists and parasitics
together) gives a worst setup slack of 19.6 ps at SS and a worst hold slack
of 8.3 ps at FF over the whole design (Astrakhan-FDB bus plan, section 4).


On the closing run's layout (run 24), the hand-off timing reports (section
7.2; the layout tool's extraction, the partitions from their Liberty views)
give the worst slack of each port group in functional mode as in the
following table, setup at the slow corner and hold at the fast corner, in
ps. Sign-off's timing of the same layout meets every budget at every corner
and mode, with +1.4 ps of setup and +9.1 ps of hold at its least.

===========================  ===========  ===========
Ports                        Setup, SS    Hold, FF
===========================  ===========  ===========
``sa_`` inputs               +16.4        +24.2
``da_`` inputs               +11.3        +21.1
``learn_`` inputs            +15.9        +21.3
``bm_wr_in``                 +15.1        +22.4
``rp_`` inputs               +1,912.2     +9.6
``sa_result``                +84.5        +35.2
``da_result``                +76.8        +33.4
``learn_ready``              +90.2        +59.5
``bm_wr_out``                +84.1        +92.6
``rp_`` outputs              +1,929.1     +78.3
``scan_out``                 +176.8       +49.6
``rst_n`` (recovery)         +165.3       --
``reg_rst_n`` (recovery)     +694.7       --
===========================  ===========  ===========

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
         apart, 50 um pitch per rail                   centred at x = 20 + 50i um (``VSS``)
                                                       and x = 45 + 50i um (``VDD``)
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
into the sign-off configuration. For the 840 by 500 um die the bumps are
given in the following table.

=======  =====  =====================================  ==========================================
Net      Bumps  Centres                                Feed points
=======  =====  =====================================  ==========================================
``VSS``  170    (20 + 50i, 25 + 50j) um, i = 0 to 16,  five along each of the three M9 straps
                j = 0 to 9                             under each 16 um pad (x -6, 0 and +6 um),
                                                       at -8, -4, 0, +4 and +8 um in y
``VDD``  160    (45 + 50i, 25 + 50j) um, i = 0 to 15,  the same
                j = 0 to 9
=======  =====  =====================================  ==========================================

The bump pattern is a 50 um grid of each net. Both nets share the rows and
alternate by column, 25 um apart, so that each row of partitions has four
bump rows of each net over it, and each net's bumps lie alike about the
die's middle lines, so that both die edges see the same pattern (a ``VSS``
column 20 um in from each edge, a ``VDD`` column 45 um in). The least
distance between two bump centres is 25 um, between a ``VSS`` and a
``VDD`` bump in one row. The chip's bump plan must place its bumps
at these centres, or the drop figures of section 6.3 do not hold for it.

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

The measured figures are given in the following table. The top's drop is
sign-off's on the closing run (commit ``3638e98``), fed at the bump list's
points with each partition drawing its own run's power (977.6 mW in all).
Its worst points are the eight nodes at which the check takes in each
partition's current, at the middle of the partition's M6 supply pins
(section 6.1).

============================  ===============================  ==================================
Figure                        Value                            Run
============================  ===============================  ==================================
Partition's drop              ``VDD`` 0.40% (2.8 mV),          sign-off of the partition, closing
                              ``VSS`` 0.45% (3.1 mV)           run
Top's drop, ``VDD``           2.17% (15.2 mV)                  sign-off of the closing run
Top's drop, ``VSS``           1.91% (13.4 mV)                  sign-off of the closing run
Sum, ``VDD`` and ``VSS``      2.57% and 2.36%                  ``make fdb-check-ir``
Partition's power (TT)        114.6 mW, of which 100.9 mW in   sign-off of the partition, closing
                              the SRAMs                        run
Design's power (TT)           977.6 mW, 916.6 mW of it in      sign-off of the closing run
                              the partitions
============================  ===============================  ==================================

The power is taken at the bench's workload at 714 ps. The SRAM power rests
on the sign-off limits' estimates (2.5 mW for each ``fakeram_256x128`` and
1.5 mW for each ``fakeram_256x64``) and the kit's typical-only SRAM views,
so every figure that includes the partitions is an estimate.

7 Hand-off views
================

``make handoff`` writes the views of both levels that the chip needs, from
the routed databases that the layout flow leaves in
``build/LEVEL/results/asap7/LEVEL/base`` once ``make signoff`` has built both
levels. These are the ECO stage's ``7_eco.odb`` and ``7_eco.gds``, which
sign-off judges and which equal ``6_final.*`` where the ECO stage finds
nothing to repair. It runs no layout stage. The steps are in
``flow/common/handoff.mk``, and each timing view and report is written in a
session of its own with one corner loaded and four threads (``HANDOFF_THREADS``).
``HANDOFF_BUILD`` names another build folder, ``HANDOFF_OUT`` another output
folder and ``HANDOFF_STAGE`` another stage (``6_final`` for a layout from
before the ECO stage, such as run 19).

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
holds the same number of shapes (319,627) as the partition's own GDS, and the
hand-off step writes the partition's hand-off GDS over it all the same. The
kit has no layout of the SRAMs (``fakeram_256x128``, ``fakeram_256x64``), so
they stay empty cells of their LEF's name, and the step fails on any other
empty cell. The chip must put in the SRAMs' layout. The layout holds fill and
decap cells in every row (434,865 at the top in run 19). The kit gives no
metal fill rules and its deck has no density rule, so no metal fill is drawn.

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
reads them, on the hand-off SPEF and Liberty of each corner. On the closing
run's layout (layout run 24, built from commit ``bfc128e``; runs record of
the hand-off views, section 3) they read as given in the following table
(worst slack in ps).

===========  =====  ==========  ========  ==========  ========  ==========  ========
Level        Mode   Setup, SS   Hold, SS  Setup, TT   Hold, TT  Setup, FF   Hold, FF
===========  =====  ==========  ========  ==========  ========  ==========  ========
``fdb_way``  func   +18.8       +2.6      +76.9       +16.9     +95.2       +9.7
``fdb``      func   +11.3       +26.8     +128.5      +15.7     +184.9      +9.6
``fdb``      shift  +1,484.9    +26.8     +1,800.3    +15.7     +1,980.2    +9.6
===========  =====  ==========  ========  ==========  ========  ==========  ========

On the layout tool's extraction the top's setup reads +11.3 ps, against
sign-off's +1.4 ps on its own extraction of the same layout, and the
partition's hold at SS reads +2.6 ps (its ``cmd`` inputs), against at least
+8.2 ps at every corner in sign-off. The flat timing of the same layout
meets every bus segment at both corners (least segment setup 4.4 ps at SS,
worst hold 9.7 ps at FF over the flat design) and reads 0.0 ps of setup at
SS over the whole flat design (bus plan, section 4).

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

The chain lengths of the closing run's layout (layout run 24) are given in
the following table. The shift bench (``make fdb-check-scan``) shifted a
random pattern through all nine chains of runs 9, 11, 16, 19, 22 and 24,
from the final netlists of both levels.

=============  ============================  ==================================
Chains         Flops per chain               Run
=============  ============================  ==================================
0 to 6         5,485                         top, run 24
7              5,480                         top, run 24
8              88                            top, run 24
Partition's    3,262                         partition, closing run
=============  ============================  ==================================

9 Known limitations
===================

Both levels are signed off. The items that integration should know of are
the following:

* The top's setup slack is thin: +1.4 ps at SS in sign-off, and 0.0 ps
  over the flat design at SS on the layout tool's extraction (section 7.2).
  The ECO stage repaired the last setup ends of the closing layout
  (runs record of the ECO stage, section 4).
* Equivalence of the final netlist with the RTL and with the synthesized
  netlist is proved with ``scan_en`` low only, and ``scan_out`` is not
  compared. Three compare points of the merge's error counters rest on
  20,000 random cycles rather than a proof.
* Sign-off's drc check samples 857 of the top's 4,284 windows of 10 um.
* Several of sign-off's surviving mutants have neither a test nor a proof
  (runs record of the mutants).
* The power and drop figures that include the partitions rest on estimates
  of the SRAM power (section 6.3), and the SRAMs have no layout in the kit,
  so the hand-off GDS holds them as empty cells (section 7).
* Sign-off's drop analysis takes each partition's current in at the middle
  of its M6 supply pins. The top's drop figure is that model's, and the
  partitions' pins are at M6's widest width for it (section 6.1).

9.1 Sign-off of the closing run
-------------------------------

The verdicts of sign-off's whole runs in the closing ``make signoff``
(commit ``3638e98``) are given in the following table.

=================================================  ===========  ======================================
Checks                                             Verdict      Note
=================================================  ===========  ======================================
``fdb_way``: every check                           SIGNOFF      28 passed; frozen, antenna, rebuilt,
                                                   PASS         levels, faults and record N/A
``fdb``: every check                               SIGNOFF      29 passed; equivalence with
                                                   PASS         ``scan_en`` low only, and LVS traced
                                                                to the cells' pins (the kit has no
                                                                LVS deck); rebuilt, frozen, antenna,
                                                                faults and record N/A
``fdb_way``: release run (``--release``), commit   SIGNOFF      29 passed, the record check included
``bfc128e``                                        PASS
``fdb``: release run (``--release``), commit       SIGNOFF      30 passed, the record check included
``bfc128e``                                        PASS
=================================================  ===========  ======================================

Release 1.0 is commit ``bfc128e`` (runs record of the release).

