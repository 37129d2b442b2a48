.. ----------------------------------------------------------------------------
.. fdb_layout.rst    Layout runs of the top level and their findings
.. ----------------------------------------------------------------------------

=============================
Layout runs of the top level
=============================

1 Runs
======

Each run of ``fdb`` is listed in the following table. Slack is the worst
setup slack at the slow corner (SS, functional mode, committed SDC), timed
after placement with ideal clocks and after the clock tree with propagated
clocks, both on the router's wire estimates. Edge cells are the standard
cells placed in the 5 um plain channels along the die edges. Congested cells
are the routing cells that global routing found over capacity.

=====  ===============  ===========================================  ==========  =========  ==========  ===========
Run    Partition views  Change                                       Placed ps   Tree ps    Edge cells  Congested
=====  ===============  ===========================================  ==========  =========  ==========  ===========
1      planned          front-end fence 175 um                       not done    not done   not done    not done
2      planned          front-end fence 450 um, density 0.5          -3,000      not done   64,113      not done
3      planned          no front-end fence                           -1,875      not done   17,512      not done
4      partition's own  density 0.7, north and south edges blocked   -1,008      -310       3,695       10,447
5      partition's own  front-end fence 375 um again                 not kept    -4,700     16,326      not done
6      partition's own  as 4, die 840 by 500 um (study)              not kept    -650       not kept    12,660
7      partition's own  as 6, repair cells join regions              not kept    -639       not kept    11,883
8      partition's own  as 7, density 0.55                           not kept    -1,515     not kept    14,292
9      partition's own  as 8, middle channel 14 um, sides 7 um       not kept    -1,372     not kept    2,767
10     partition's own  as 9, front end fenced with its logic cones  not kept    -1,687     not kept    not done
11     partition's own  as 9, newer RTL, scan inputs buffered        not kept    -464       not kept    not counted
12     partition's own  as 11 on the RTL of the CSR column stages    not kept    -985       not kept    not counted
13     partition's own  west region with its logic cones             not kept    -1,119     not kept    not counted
14     partition's own  as 13, regions dropped after global place    -419        -31        0           not counted
15     partition's own  as 14, port pins on the track grid           not kept    -35        0           6 edges
16     partition's own  as 15, routed repair, engine RTL ee6f743     not kept    -35        0           6 edges
17     partition's own  as 16, engine RTL da504c8, M9 under bumps    not kept    -105       0           not counted
18     partition's own  as 17, learn queue RTL b0bd1bd               not kept    -55        0           not counted
19     partition's own  as 18, M8 and M9 straps 2 um wide            not kept    -70        0           2 edges
20     partition's own  as 19, M8 every 6 um per rail (study)        not kept    not kept   0           not counted
21     partition's own  as 19, M5 from x = 0.9 um, bumps symmetric   not kept    -56        0           1 edge
22     partition's own  as 21, M7 every 3.6 um, M8 every 6 um, M9    not kept    -38        0           not counted
       (closing run)    three a pad, bumps in shared rows
23     partition's own  as 22, partition's M6 supply pins 0.544 um   -453        -79        0           not counted
24     partition's own  as 23, scan outputs buffered, ECO timed on   -454        -80        0           not counted
       (closing run)    sign-off's parasitics first
=====  ===============  ===========================================  ==========  =========  ==========  ===========

Run 1 stopped in global placement, whose overflow did not fall below 9%.
Runs 5 to 7 were stopped after the clock tree. Run 8 was routed in detail
as a study, with global routing allowed to leave congestion and detailed
routing bounded to six iterations (``FDB_ROUTE_ARGS``); it ended with 49,151
violations (12,737 shorts on M7, 6,838 on M5), most where the register port
stands at the north end of the middle channel::

    226 at ( 417.61 433.78 ) - ( 419.02 436.52 ): more nets than tracks

and the flow stopped on unrouted nets.

Run 9 is the only one routed to the end: detailed routing (bounded to 20
iterations, with global routing allowed to leave its 2,767 congested cells)
reached no violations, with 1,838,754 um of wire, and the flow wrote the
final database, netlist, parasitics and a merged GDS
(``build/fdb/results/asap7/fdb/base/6_final.gds``). It is a study on a die of
840 by 500 um and not the specification's floorplan. Run 10 fenced the
front end again, now with every logic cell whose registered neighbours all
lie in it (37,258 cells joined), and was slower after the tree than run 9,
so the front end stays unfenced. Run 11 repeated run 9 on the RTL as it
stood then (front end and engine registers renamed, more reset
synchronizers) and with the scan inputs left free in layout, which had kept
their nets unbuffered; it routed to the end as well (1,897,298 um of wire)
and is the layout in ``build/fdb/results/asap7/fdb/base``; run 9's final
files are kept in ``build/fdb/keep/run9``.

Runs 12 to 16 carry the tree's figure after the repair that follows it.
Run 14 was routed in detail to the end but left 1,493 violations on the
port pins (section 2.5). Runs 15 and 16 routed with no violation, and run 16
is the layout of the top's second whole sign-off run (runs/signoff_fdb.rst).
Run 17 took the engine's last retiming (synthesis of the top with ideal
clocks: worst engine path -27 ps, 63,370 cells) and the grid whose M9
straps stand under the bumps; after the routed repair it missed setup by
27.6 ps on learn_valid to the learn queue's ready register (290 ps of input
delay, then 185 ps of logic), the only failing paths. Run 18 took the
learn queue's RTL change that followed (both outcomes of a push from
registers, learn_valid picking one) and routed with the router's own
extraction reading setup +20.3 ps and hold +4.3 ps.

Run 19 took the grid with 2 um M8 and M9 straps and is the layout of the
top's last whole sign-off run (runs/signoff_fdb.rst, section 4): every
check passed but the static drop, VDD 0.91% and VSS 2.81% against 2.5%,
and drc, which was run on its own. Its placement read -70 ps after the tree
on the placer's wire estimates, and routed it met setup and hold at every
corner, so the placement figure of run 16 (-35 ps) stands for the placed
goal. Run 20 laid M8 every 6 um per rail to shorten the sideways path from
the worst VSS points; its partial sign-off (grid, power, ir, slack,
electrical) read VSS 2.78% at the same cells and setup +7.5 ps, so the
change was taken back (section 2.6). Run 21 restored the ground straps of
the west edge channel and moved the bump columns (section 2.6); the router's
extraction read setup +15.0 ps and hold +10.2 ps, with no violation, and
sign-off's ir read VDD 1.12% and VSS 1.03%, figures that left out the
partitions' power (section 2.7). The first closing sign-off run rebuilt its
flow (runs/signoff_fdb.rst, section 5). Run 22 is the layout of the second
closing run: the grid of section 2.7 (M7 pairs every 3.6 um, M8 every
6 um, three M9 straps a pad). The denser M7 left the top's signal wiring
10% less M7 (87.0 mm against 96.8 mm) and cost setup slack: after the
tree -38 ps on the placer's estimates, and once routed the router's
extraction read -9.3 ps on one path and hold +9.8 ps, with no violation,
while sign-off's own extraction met setup with +1.7 ps and hold with
+9.6 ps (runs/signoff_fdb.rst, section 6).

Run 15's sign-off timing group (``--only slack,clocks,electrical``) passed
every item: setup +1.5 ps at SS, hold +9.4 ps at FF, clock pins and port
registers within their limits, no slew or capacitance over. Its RTL lay
between commits, so its figures are not recorded as sign-off's.

2 Findings
==========

2.1 Fences push logic out
-------------------------

After flat synthesis only registers keep their module's name, so a fence
chosen by name holds the front end's 10,000 registers but none of its
35,000 logic cells or the repair buffers. The legalizer keeps every cell
that is not a member out of a fence's area, so the logic and buffers of the
fenced registers ended in the nearest free rows, the 5 um plain channels
along the die edges (run 2: 64,113 cells there; run 5: 16,326). A path of
the engine then ran from the spine to the north edge and back several times
(run 3: 2.5 ns for a path of 40 cells). Until run 12 the front end was
therefore not fenced, while the column stages, stations and register port
were, and from run 6 to run 13 the buffers and inverters that repair adds
joined the region of their neighbours before each legalization. Section 2.4
gives the scheme that replaced this.

======================================  ==========  ==========
Figure                                  Run 2       Run 4
======================================  ==========  ==========
Cells in the edge channels              64,113      3,695
Buffers added by placement repair       35,679      5,658
Worst setup slack after placement, ps   -3,000      -1,008
======================================  ==========  ==========

2.2 The spine is short of tracks
--------------------------------

Global routing of run 4 (``global_route -allow_congestion``) found 10,447
routing cells of the spine over capacity, up to 2.5 times it around column
2, where the buses to columns 2 and 3 and the engine's own wiring cross. The
bus plan derives the demand (1,271 long wires against about 1,450 tracks).
The router reported::

    6% of the die asks for more than detailed routing can fill, up to 575%
    near (542.6, 239.4) um

Run 4 was not routed in detail. Run 6 raised the die to 500 um as a study:
the spine's congested cells fell to about 2,250, and the station channels
became the bottleneck, because the repair buffers of the station registers
had been moved out of their fenced channel to its ends. That led to the
adoption of repair cells into regions (section 2.1). With it (runs 7 and
8), 1% of the die stayed over capacity, around the register port in the
9.3 um middle channel, where the register port's pins, its bus to the
register file and the station's wires meet.

2.3 Timing after the clock tree (runs 4 to 12)
----------------------------------------------

Run 4's clock tree reached the top's registers between 408 and 790 ps and
the partitions' clock pins about 245 ps earlier (the partition's own tree),
with 382 ps of skew among the top's registers; the station registers in the
channels were the latest, and their clock pins had 211 ps of slew against
the SDC's 80 ps. After repair the worst setup slack was -310 ps, on paths of
the engine that cross 350 um of the spine twice, and 3,147 endpoints failed.
The placement goal (within 36 ps of the period at the slow corner) was not
reached.

2.4 Regions serve global placement only
---------------------------------------

Run 12 put the current RTL through the floorplan of run 11. The engine and
front end lay around the die's middle (median x of the engine's registers
423 um, of the front end's 350 um), pulled there by the register port and
the four columns alike, and the ingress ports' paths ran 350 um. Run 13 gave
them a region at the spine's west end (x from 5 to 205 um) with column 0's
stages, and joined each logic cell to the region whose registers its cones
reach (``cones.tcl``, 35,710 of 43,810 logic cells). The registers moved
there (engine median x 110 um), but the tree got worse, because its new
buffers belong to no region and the legalizer kept them out of every
region's area, so the registers of the west block and of the stations had
unbuffered leaf wires. The clock analysis of a trial tree on run 13's
placement gave the following figures (slow corner, estimates).

==========================  ===========================  ===========================
Figure                      Regions kept (run 13)        Regions dropped (run 14)
==========================  ===========================  ===========================
Top registers' clock        721 to 1,131 ps              711 to 721 ps
Worst clock-pin slew        261 ps (west block)          54 ps
Station registers' slew     up to 383 ps (run 12)        at most 49 ps
Worst setup after repair    -1,119 ps                    -31 ps (two port paths)
==========================  ===========================  ===========================

From run 14 on, every region is dropped once global placement is done
(``post_global_place.tcl``), the stations are not fenced at all, and the
tree is built with ``-max_skew 40 -max_slew 55``. The partitions' clock
pins are reached about 265 ps before the top's registers, which is their
own tree's latency, so the top's registers and the partitions' inner ones
see the same edge.

2.5 Port pins on the track grid
-------------------------------

Run 14's detailed routing reached no violation in its ninth round, and its
last check then found 1,493 RightWayOnGridOnly violations (1,152 on M6,
236 on M4, 105 on M5), one on the wire into every port pin. The pins had
been snapped to their layer's pitch without the tracks' offset (M4 and M5
0.012 um, M6 0.016 um); run 11 had ended with the same count. Run 15 puts
every pin on a track and routes with none.

2.6 Static drop of the top
--------------------------

Sign-off's ir check feeds the top at the bump list's points and adds each
partition's power from its own run (114 mW). On run 19 (170 VDD and 144 VSS
bumps on a 50 um pitch per rail) VDD dropped 0.91% at most and VSS 2.81%
(19.7 mV), against the specification's 2.5% for the top::

    fail drop/VSS: 2.8149 % (at most 2.5), 19.7 mV at input515 (4.158, 49.68)

The drop map of each rail, binned by 4 um along the west edge, shows the
cause. VSS rose along the 5 um edge channel from both of its ends, from
2.5 mV at y = 0 um to 19.7 mV at y = 48 um and back to 0.2 mV at y = 112 um,
while VDD stayed between 0.7 and 1.4 mV on the same cells, and every VSS
point over 8 mV lay in that channel below y = 90 um. So the channel's cells
reached ground only at its two ends. The floorplan database confirmed it:
between y = 6 and 86 um, where the port pins stand on M6 at the west edge,
the channel had every VDD M6 strap (x = 0.43 to 2.36 um) and no VSS M6
strap. The ground strap of the channel's M5 pair stood at x = 0.3 um, so
each VSS M6 strap had to reach the die edge to meet it, ran onto the M6
pins there, and was dropped by the grid generator. The distance to the
bump columns (25 um for VDD and 50 um for VSS) and the M8 path were not the
cause, as run 20's denser M8 had shown.

Run 21 moves the first M5 pair to x = 0.9 um, so that both rails' M6 straps
end on it clear of the pins (VSS M6 now at x = 0.73 to 1.27 um every
5.4 um). It also moves the bump columns so that both rails lie alike about
the die's middle line: VSS at x = 20 + 50i (17 columns, rows at
y = 25 + 50j) and VDD at x = 45 + 50i (16 columns, rows at y = 50 + 50j),
so that each edge has a VSS column 20 um in. The bump list is generated
from the grid script and the outline as before. The results of sign-off's
ir alone (``--only ir``, out folder of its own, 18 minutes) are given in
the following table.

=================================  ===========================  ===========================
Figure                             Run 19                       Run 21
=================================  ===========================  ===========================
Bumps, VDD and VSS                 170 and 144                  144 and 170
VDD worst drop                     0.91%                        1.12% (7.86 mV, clock
                                                                buffer at x = 8 um,
                                                                y = 236 um)
VSS worst drop                     2.81% (19.7 mV, west edge    1.03% (7.19 mV, clock
                                   channel)                     buffer at x = 208 um,
                                                                y = 42 um)
VSS worst in the west edge         19.7 mV                      1.44 mV
channel below y = 100 um
Verdict                            FAIL (limit 2.5%)            PASS
=================================  ===========================  ===========================

The VDD figure rose because that rail now has 144 bumps instead of 170. With
the partition's own 0.36% and 0.35%, the drop sum is 1.48% (VDD) and 1.38%
(VSS) against 3%.

These figures, like run 19's, drew only the top's own cells (60 mW): the
clones that judged them held no sign-off run of the partition, so sign-off
had no power for the partitions. Section 2.7 gives the drop with it.

The project's own drop script, which sank each partition's current at the
centres of its supply pins and read 7.55%, was removed. The drop sum now
adds sign-off's own figures from both levels' reports (``ir_sum.py``).

2.7 The partitions' current
---------------------------

The first closing sign-off run (commit ``502d233``, the grid of run 21)
held the partition's own run, so its ir check drew each partition's
114.1 mW, 973 mW in all, and read ``VDD`` 8.15% and ``VSS`` 7.50%::

    fail drop/VDD: 8.1544 % (at most 2.5), 57.1 mV at u_way2 (527.259, 94.641)
    fail drop/VSS: 7.4953 % (at most 2.5), 52.5 mV at u_way0 (105.291, 94.257)

The check sinks each partition's current at one node, the centre of the
bounding box of its supply pins, and the worst drops are those eight nodes.
The top's own cells in the plain channels at the partitions' outer edges
read up to 29.7 mV on ``VDD``, so the grid over the partitions sags as well:
each partition draws about 160 mA a rail through the M7 straps that cross
its M6 supply pins, and M7, M8 and M9 have 0.4 ohm a square in sign-off's
resistances.

Grids were compared in a study with the analysis that sign-off runs, on the
closing run's database with a new grid laid over it, the partitions at
114 mW each and the top's cells left out (``VDD``, 144 bumps), and with the
router's own analysis on run 21's placement for a quicker ranking. The
results are given in the following table.

=========================================================  ===========  ==========
Grid                                                       Sign-off's   Router's
                                                           analysis     analysis
=========================================================  ===========  ==========
run 21: M7 pair every 10.8 um, M8 every 10 um, one M9      8.14%        3.06%
M7 every 5.4 um                                            not run      2.08%
M8 every 6 um                                              not run      2.68%
M7 every 5.4 um, M8 every 6 um                             4.80%        1.72%
M7 every 3.6 um, M8 every 6 um                             not run      1.39%
M7 every 5.4 um, M8 every 6 um, three M9 straps a pad      not run      1.09%
M7 every 3.6 um, M8 every 6 um, three M9 straps a pad      3.22%        0.93%
M7 every 2.4 um, M8 every 6 um, three M9 straps a pad      2.81%        0.80%
M7 every 3.6 um, M8 every 6 um, three M9 straps a pad,     3.05%        0.51%
both rails' bumps in shared rows (160 VDD bumps)
=========================================================  ===========  ==========

Halving one layer's resistance in the router's analysis of the fourth grid
took its 0.93% to 0.73% (M7), 0.77% (M9) and 0.79% (M8), and any via layer
to 0.91% or more, so no single layer limits it. The fourth grid (M7 pairs
every 3.6 um, which leaves 40% of M7 to the top's 96.8 mm of M7 wiring; M8
pairs at the least pitch that the 1 um wide-metal spacing allows; three M9
straps of each rail, 6 um apart, under each 16 um pad) is the flow's since
commit ``c83d080``, and the bump list feeds each of the three straps under a
pad at five points. Four or five M9 straps under a pad lost straps in the
grid generator and left feed points on no metal.

With the staggered rows, ``VDD`` had three bump rows over each row of
partitions and ``VSS`` four. Since commit ``505d77d`` both rails share the
rows at y = 25 + 50j and alternate by column, 25 um apart, so that each
rail has four rows over each row of partitions and ``VDD`` 160 bumps. The
router's analysis nearly halved with it (0.93% to 0.51%), and sign-off's
analysis moved only from 3.22% to 3.05%. Both analyses report each
partition at the same single node, and differ by a factor of three to six
on these grids. Sign-off's responds far less to the bumps and the upper
straps than to the M7 contacts (2.81% at M7 pairs every 2.4 um), which
points to the surroundings of that node as what sets its figure. Section
2.8 gives what the voltage file shows of that node.

2.8 The partitions' supply pins
-------------------------------

The voltage file of the closing run holds one node per partition, at the
mean position of its supply pins (``u_way1`` at 312.747, 94.641 um on
``VDD``), and the analysis joins that node, through a resistance of about
1 milliohm, to the middle of each of the partition's M6 pin shapes. The
partition's whole current (about 160 mA a rail) therefore enters the top's
grid at the middle of its seventeen M6 straps of each rail, about 9.6 mA a
strap, and runs along 0.288 um of M6 (0.38 ohm a square in sign-off's
resistances, 1.3 ohm per um) to the nearest M7 crossing, up to 1.8 um away.
The M7 pairs stand at a different phase to each column's strap middles,
which is why ``u_way1`` read 21.4 mV and ``u_way0`` 18.2 mV on ``VDD``.

The partition's pins were widened in the same study as section 2.7: the
pin shapes of the partition's master grown in the closing run's database,
the top's grid built again over them, and sign-off's analysis run with
sign-off's power and feed points. The worst partition node on ``VDD`` is
given in the following table. The rebuilt grid lost vias at the corners of
the partitions' rows, where the study's worst top cell read 83.5 mV in every
variant, and the ``VSS`` analysis stopped on unconnected cells there, so
only the partitions' nodes on ``VDD`` are compared.

==============================================  ===============
Partition's M6 supply pins                      Worst node, VDD
==============================================  ===============
0.288 um (closing run, study's grid rebuilt)    21.4 mV (3.06%)
0.544 um, M6's widest width                     15.8 mV (2.26%)
0.800 um (not a legal width, for the trend)     12.8 mV (1.83%)
==============================================  ===============

Since commit ``51507cc`` the partition's straps are 0.544 um wide at the
same 10.8 um pitch, and the feedthrough tracks between them moved from a
pitch of 0.225 um to 0.209 um. On run 23 (a ``make signoff`` in a clean
clone of that commit) the partition passed its whole run, with its own drop
at 0.40% (``VDD``) and 0.45% (``VSS``), and sign-off's ir at the top read::

    VDD  Worstcase IR drop: 1.52e-02 V    (2.17%)
    VSS  Worstcase IR drop: 1.34e-02 V    (1.91%)

and failed only on the pending row that the drop had held, which was then
removed. The same run failed two other checks, described in section 2.9.
Its top run was stopped in drc after 518 of 857 windows; the windows run
held the same classes of the deck's markers as those of the closing run.

2.9 Run 23's timing and port misses
-----------------------------------

Sign-off's electrical check failed on run 23::

    fail port_buffers: 8 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The flow buffers the ports during global placement, before the scan chains
exist. The chains are stitched right after, and each chain's end takes its
port over from the netlist's buffer, which the stitch removes with the old
tie net. In the closing run, hold repair had put a hold buffer on each of
these ports, so the check passed there by chance. Since commit ``fb7ff32``
the stitch puts a ``BUFx2_ASAP7_75t_R`` of its own beside each of the nine
scan output pins.

Its slack check failed at the slow corner::

    fail setup/func/SS: -0.006537 ns (at least 0), sa_valid to
         u_frontend.d_key_w1[1]$_DFF_P_/D; 29 of 38753 endpoints miss

while the ECO stage, timing the same layout on sign-off's parasitics, had
read +3.6 ps and left it unedited. The committed constraints count the
port delays from the register whose clock arrives nearest the mean, and the
ECO session read them before sign-off's parasitics, so that register was
chosen on the flow's wire estimates. With the parasitics read first, the
same session read -6.3 ps at 30 endpoints, where sign-off read -6.5 ps at
29. Since commit ``fb7ff32`` the stage reads the parasitics first, the
top's ECO keeps 5 ps of setup in hand, and hold is repaired after any setup
repair. On run 24 the stage found 50 endpoints under 5 ps (-11.6 ps worst),
resized or added 41 cells and routed 82 nets again, and sign-off's
``--only slack,electrical`` on the edited layout passed with setup +1.4 ps
and hold +9.1 ps, and no port without a buffer.

3 Checks
========

Each of the project's own checks was run once on a bad input and failed, as
given in the following table (logs under ``build/fdb/checks/bad`` and
``build/fdb/sim``).

=====================  ===============================================  ===========================================
Check                  Bad input                                        Result
=====================  ===============================================  ===========================================
utilization            the partition's placement against 55%            60.4%, FAIL, exit 1
channel_widths         run 16's placement with u_way3 moved 10 um       east channel 14.986 um, FAIL, exit 1
                       west (run 2's before the stage test changed)
slvt_share             the netlist with every RVT cell made SLVT        92.4% SLVT, FAIL, exit 1
clock_tree             the partition's SDC, which sets no clock-path    FAIL: no set_max_transition -clock_path
                       limit
ir_sum                 doctored copies of the partition's report:       FAIL, exit 1 on each: no drop for VSS;
                       without the VSS item; with an unreadable         unreadable figure; 3.161% over 3%;
                       figure; with VSS at 2.81%; with another          different contents of the partition GDS
                       partition GDS
reset_x bench          the frontend's reset synchronizer never reset    learn_ready unknown, FAIL, exit 1
scan_chains            run 4's netlist with one station register's      chain 2 breaks at net _005599_, FAIL
                       shift input tied low; again on run 16's final    chain 3 breaks at net _004597_, FAIL,
                       netlist after the trace learned port buffers     exit 1
scan_shift bench       the same netlist, with the good netlist's        chain 2: 2,578 straight and 2,583 inverted
                       chain lengths                                    bits, FAIL, exit 1
flat_timing            run 9, first version of the script               no path for the renamed front-end
                                                                        registers, FAIL, exit 1
=====================  ===============================================  ===========================================

The results on the layout of run 24, the layout of the closing
``make signoff`` (clean clone of commit ``d019ee3``, brought to ``3638e98``
before the top's sign-off; ``make fdb-checks`` is its last step), are given
in the following table. Since commit ``3638e98`` the checks read the ECO
stage's layouts: the ``7_eco`` netlists of both levels, the partition's
``7_eco`` DEF, and the session's extraction of the edited top.

=====================  ==================================================================  ========
Check                  Result (run 24)                                                     Verdict
=====================  ==================================================================  ========
utilization            the partition: 60.7% of the core (limit 62%)                        PASS
channel_widths         widest plain channel 5.184 um (limit 12 um)                         PASS
slvt_share             top 16.0% of 88,661 cells; partition 15.2% of 23,541 (limit 32%)    PASS
scan_chains            chains 0 to 6 of 5,485 flops, chain 7 of 5,480, 8 of 88             PASS
scan_shift bench       all nine chains shift a random pattern through                      PASS
reset_x bench          600 edges after reset, every control output known                   PASS
clock_tree, insertion  clk at the top's registers 699.0 to 728.1 ps (WC, skew 29.0 ps),    reported
                       519.9 to 544.4 ps (TC), 416.4 to 441.1 ps (BC); partitions' clock
                       pins 447.7 to 465.9 ps (WC); reg_clk 141.0 to 142.7 ps (WC)
clock_tree, slew       worst 73.2 ps (WC), 67.5 ps (TC), 65.1 ps (BC), limit 80 ps         PASS
flat_timing            every segment met; least segment setup 4.4 ps (WC, through-bus      PASS
                       port to station 0), least segment hold 13.7 ps (BC); whole
                       design: setup 0.0 ps (WC), hold 9.7 ps (BC); bus plan, section 4
ir_sum                 sign-off's figures: VDD 2.169% + 0.402% = 2.570%, VSS 1.909% +      PASS
                       0.449% = 2.358%, against 3%
=====================  ==================================================================  ========

The results on the final netlist, parasitics and DEF of run 22, the layout
of the closing ``make signoff`` (clone of commit ``505d77d``; the checks
were run with ``make fdb-check-NAME`` in that clone while sign-off ran, since
make signoff stops at a failed sign-off run), with the partition's final
netlist and parasitics from the same run, are given in the following table.
The results of run 19 and of runs 9 and 11 follow it for comparison.

=====================  ==================================================================  ========
Check                  Result (run 22)                                                     Verdict
=====================  ==================================================================  ========
utilization            the partition: 60.8% of the core (limit 62%)                        PASS
channel_widths         widest plain channel 5.184 um (limit 12 um)                         PASS
slvt_share             top 12.0% of 88,547 cells; partition 17.0% (limit 32%)              PASS
scan_chains            chains 0 to 6 of 5,485 flops, chain 7 of 5,480, 8 of 88             PASS
scan_shift bench       all nine chains shift a random pattern through                      PASS
reset_x bench          600 edges after reset, every control output known                   PASS
clock_tree, insertion  clk at the top's registers 633.1 to 665.5 ps (WC, skew 32.5 ps),    reported
                       480.9 to 507.0 ps (TC), 391.5 to 417.1 ps (BC); partitions' clock
                       pins 392.4 to 408.8 ps (WC); reg_clk 106.1 to 108.1 ps (WC)
clock_tree, slew       worst 64.7 ps (WC), 54.9 ps (TC), 52.4 ps (BC), limit 80 ps         PASS
flat_timing            every segment met; least segment setup 4.2 ps (WC), least segment   PASS
                       hold 13.3 ps (BC); whole design: setup -0.9 ps (WC, learn_attr[1]
                       to the learn queue, no segment), hold 9.9 ps (BC); bus plan,
                       section 4
ir_sum                 sign-off's figures: VDD 3.06% + 0.36% = 3.42%, VSS 2.63% + 0.35%    FAIL
                       = 2.98%, against 3%
=====================  ==================================================================  ========

The results of run 19 (``make fdb-checks`` in a clean clone of commit
``4e74dac``) are given in the following table.

=====================  ==================================================================  ========
Check                  Result (run 19)                                                     Verdict
=====================  ==================================================================  ========
utilization            the partition: 60.8% of the core (limit 62%)                        PASS
channel_widths         widest plain channel 5.184 um (limit 12 um)                         PASS
slvt_share             top 12.7% of 88,982 cells; partition 17.0% (limit 32%)              PASS
scan_chains            chains 0 to 6 of 5,485 flops, chain 7 of 5,480, 8 of 88             PASS
scan_shift bench       all nine chains shift a random pattern through                      PASS
reset_x bench          600 edges after reset, every control output known                   PASS
clock_tree, slew       worst 63.5 ps (WC), 51.8 ps (TC), 47.1 ps (BC), limit 80 ps         PASS
flat_timing            setup 13.7 ps worst (WC), hold 10.0 ps worst (BC), every segment    PASS
                       met
ir_drop, ir_sum        the project's own drop analysis (since removed): 7.55% (VDD),       FAIL
                       7.26% (VSS) at the top
=====================  ==================================================================  ========

The results of runs 9 and 11 are given in the following table.

=====================  ==================================================================  ========
Check                  Result                                                              Verdict
=====================  ==================================================================  ========
utilization            the partition: 60.1% of the core (limit 62%)                        PASS
channel_widths         widest plain channel 5.184 um (limit 12 um), runs 9 and 11          PASS
slvt_share             run 9: 13.9% of 83,437 cells; run 11: 12.6% of 85,602 (limit 32%)   PASS
scan_chains            run 11: chains 0 to 6 of 5,291 flops, chain 7 of 5,284, 8 of 88     PASS
scan_shift bench       runs 9 and 11: all nine chains shift a random pattern through       PASS
reset_x bench          runs 9 and 11: 600 edges after reset, every control output known    PASS
clock_tree, insertion  run 11, clk: 396 to 806 ps, skew 410 ps (WC); 302 to 632 ps (TC);   reported
                       248 to 534 ps (BC); reg_clk 62 to 78 ps (WC)
clock_tree, slew       run 11: worst 175.4 ps at station 2's registers, 1,180 pins over    FAIL
                       the SDC's 80 ps (WC), 959 (TC), 892 (BC); run 9: 146.9 ps, 1,077
flat_timing            run 11: setup -295.8 ps worst (WC), 8 segments fail; BC             FAIL
                       passes (hold -13.2 ps inside a partition); run 9: -553 ps (WC)
ir_drop                run 9: top 57.4% (VDD) at the bumps; partition 1.06% (VDD),         FAIL
                       1.10% (VSS)
ir_sum                 run 9: 58.3% (VSS) against 3%                                       FAIL
=====================  ==================================================================  ========

The top's drop of 57% is not a credible figure: the flow's own drop report
read 88% on the same layout. Both give M8 and M9 the extraction rules'
resistance for a wire of least width, which the 1.6 um straps are 40 times
wider than; the check is listed as failed until its model is mended.

The flat timing of each segment of run 11 at the slow corner (WC) is given
in the following table, in ps. The broadcast and return to and from columns
0 and 3 and the through-bus miss; the column 0 stage stands 60 um from the
front end, whose registers the placer spread over the spine's middle.

======================================  ==========================  ============
Segment                                 Setup                       Hold
======================================  ==========================  ============
broadcast IN to BC, columns 0 to 3      -106.6, 27.2, 3.2, -189.5   79 or more
broadcast BC to ways, columns 0 to 3    40.7, 44.8, 28.3, 57.3      127 or more
return ways to RT, columns 0 to 3       147.4, 53.4, 119.2, 156.7   54 or more
return RT to MG0, columns 0 to 3        -59.2, 17.7, -28.5, -93.7   71 or more
engine offers to IN                     200.3                       37.5
MG0 to engine                           111.5                       42.6
through-bus port to station 0           -20.0                       38.3
through-bus station 0 to station 1      -57.3                       133.3
through-bus station 1 to station 2      31.2                        128.4
through-bus station 2 to port           -32.0                       232.5
======================================  ==========================  ============

4 Sign-off
==========

Early sign-off (``--early``) was run twice. On the synthesized netlist with
the planned partition views (``-D way_lef=build/fdb/plan/fdb_way.lef`` and
the planned Liberty per corner) it gave SIGNOFF PARTIAL: lock, constrained,
exceptions and sdc pass. On run 4's placed DEF with the partition's own
views it passed lock, placement (taps), constrained and exceptions, and
failed sdc::

    fail derate/func: u_way0, u_way1, u_way2 and 5 more: derated 5%, with a
    typical view only (at least 10% each way)

because the partition's flow then wrote a slow (WC) and a fast (BC) view but
no typical one, so the slow view was given for the typical corner. Once the
partition's typical view existed, early sign-off on run 11's final DEF gave
SIGNOFF PARTIAL: lock, placement (taps on all 85,602 cells), constrained,
exceptions and sdc pass.

The timing group (``--only slack,clocks,electrical,sdc,constrained,
exceptions,parasitics,corners``, with ``-D way_lib_typical`` at the slow
view) was run on the routed studies, from a clean checkout of the committed
files because the project's two lists of open items (``tb/pending`` and
``signoff/pending``) stop a run in the working tree. Its results are given
in the following table.

===========  ====================================================================  ======================================
Check        Run 9                                                                 Run 11
===========  ====================================================================  ======================================
parasitics   PASS                                                                  PASS
corners      PASS                                                                  PASS
constrained  PASS                                                                  PASS
exceptions   PASS                                                                  PASS
slack        setup -607 ps (SS), CSR write data to way 3, 574 endpoints;           setup -313 ps (SS), register port to
             recovery -148 ps, rst_n to way 3's reset synchronizer;                register file, 600 endpoints;
             hold -2 ps (FF), one endpoint                                         recovery -205 ps; output -11 ps;
                                                                                   hold met (+0.5 ps)
electrical   1,091 pins over the 320 ps slew limit (SS), worst 1.02 ns on the      1,479 pins over (SS), worst 1.19 ns
             CSR write data into way 3 and 0.97 ns on way 7's scan input           on a repair buffer; 62 over load
clocks       station registers' clock slew 150 ps (TT, limit 60); port             clock slew 172 ps (TT); port
             registers up to 92 ps from the mean (limit 36 ps), 544 of 1,677       registers up to 129 ps off, 526
sdc          derate of the partitions: no typical view                             the same (run given the slow view)
===========  ====================================================================  ======================================

Logs: ``build/fdb/checks/signoff_timing.log`` (run 9) and
``signoff_timing_run11.log`` (run 11).
