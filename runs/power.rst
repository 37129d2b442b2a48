.. ----------------------------------------------------------------------------
.. power.rst    Power of release 1.2 and of the gated SRAM clocks
.. ----------------------------------------------------------------------------

=================================================
Power of release 1.2 and of the gated SRAM clocks
=================================================

Release 1.2 was signed off at 986.5 mW (TT, the bench's workload run): eight
partitions at 115.8 mW and 60.3 mW of the top's own cells. A partition's
figure is the sum over its instances (81.3 mW) and the specification's fixed
SRAM estimates (34.5 mW, 2.5 mW per ``fakeram_256x128`` and 1.5 mW per
``fakeram_256x64``). The RTL of commit d2f5a7a clocks every SRAM macro
through a clock gate enabled by its bank's chip enable (Astrakhan-FDB
specification, section 6.1). This record breaks release 1.2 down by cell
class and projects the gated design from the enable counts of the workload
run, before any layout of it exists.

1 Release 1.2 by cell class
===========================

The figures in this section come from sign-off's per-instance power
(``power/instances.tsv``) and final netlist (``layout/final.v``) of the
``fdb_way_eco`` and ``fdb_eco`` configurations in release 1.2's make
signoff of commit 618fcc1, whose flow and RTL equal those of ba98b03. They
were printed by the following commands, in which ``<fdb_way_eco>`` and
``<fdb_eco>`` stand for sign-off's output folders of the two configurations.

::

   python3 scripts/power_banks.py <fdb_way_eco>/power/instances.tsv \
       --netlist <fdb_way_eco>/layout/final.v --level fdb_way \
       --limits signoff/fdb_way.limits.toml
   python3 scripts/power_banks.py <fdb_eco>/power/instances.tsv \
       --netlist <fdb_eco>/layout/final.v --level fdb

The clock tree is every buffer, inverter and clock gate reached from ``clk``
and ``reg_clk`` through the final netlist. These are 115 cells in the
partition and 998 at the top, exactly the instances that sign-off's power
analysis groups as clock. Flip-flops are the ``DFF`` and ``SDF`` cells, and
fill and tap are the filler, decap and tap cells. Every other standard cell
is combinational. The script stops with an error on a missing file, a line
that it cannot parse, a cell that fits no class, a macro outside the known
banks or a flip-flop outside the register groups. It was seen to fail on a
missing file, on a truncated line and on an SRAM cell of an unknown name.

1.1 Partition
-------------

The partition's instances add up to the sign-off figure as the following
table shows (mW).

==============  ======  ========  =========  =======  =====
Class           Cells   Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  =====
SRAM macros         17     64.07       0.10     2.19  66.36
Flip-flops       3,263      5.72       0.19     0.00   5.92
Clock tree         115      0.85       1.95     0.00   2.80
Combinational   21,069      1.80       4.30     0.10   6.20
Fill and tap    67,230      0.00       0.00     0.00   0.00
Sum             91,694     72.44       6.54     2.29  81.28
==============  ======  ========  =========  =======  =====

With the fixed estimates of 34.50 mW the partition comes to 115.78 mW. The
SRAM macros' internal power is almost all on the clock pin: 3.768 mW per
macro, 64.06 mW for the 17, which is 55% of the partition's figure. The data
pins add 0.02 mW in all. The macros split into banks as follows (mW).

================  ======  ========  =========  =======  =====  ========
Bank              Macros  Internal  Switching  Leakage  Total  Estimate
================  ======  ========  =========  =======  =====  ========
Replica s bank 0       2      7.54       0.02     0.26   7.82      4.00
Replica s bank 1       2      7.54       0.01     0.26   7.81      4.00
Replica s bank 2       2      7.54       0.02     0.26   7.81      4.00
Replica s bank 3       2      7.54       0.02     0.26   7.82      4.00
Replica d bank 0       2      7.54       0.01     0.26   7.80      4.00
Replica d bank 1       2      7.54       0.00     0.26   7.80      4.00
Replica d bank 2       2      7.54       0.00     0.26   7.80      4.00
Replica d bank 3       2      7.54       0.01     0.26   7.80      4.00
Journal                1      3.77       0.00     0.13   3.90      2.50
Sum                   17     64.07       0.10     2.19  66.36     34.50
================  ======  ========  =========  =======  =====  ========

The partition's flip-flops fall into the following register groups (mW).

======================  =====  ========  =========  =====
Group                   Flops  Internal  Switching  Total
======================  =====  ========  =========  =====
Lane s                    873      1.67       0.12   1.79
Lane d                    873      1.57       0.05   1.63
Job store               1,148      1.83       0.02   1.85
Writes                    140      0.24       0.00   0.24
Journal pointers           66      0.11       0.00   0.11
Replica bank registers      4      0.01       0.00   0.01
CSRs and way number       147      0.27       0.00   0.27
Bucket clearing            10      0.02       0.00   0.02
Reset synchronizer          2      0.00       0.00   0.00
Sum                     3,263      5.72       0.19   5.92
======================  =====  ========  =========  =====

1.2 Top
-------

The top's own cells add up as follows (mW). The eight partitions are
instances without power of their own in this file, and sign-off adds
8 x 115.78 mW for them, which gives 986.5 mW.

==============  =======  ========  =========  =======  =====
Class           Cells    Internal  Switching  Leakage  Total
==============  =======  ========  =========  =======  =====
Flip-flops       17,955     33.08       1.55     0.01  34.64
Clock tree          998      3.22       9.11     0.00  12.34
Combinational    71,687      3.73       9.36     0.22  13.31
Fill and tap    424,552      0.00       0.00     0.00   0.00
Partitions            8      0.00       0.00     0.00   0.00
Sum             515,200     40.04      20.02     0.23  60.29
==============  =======  ========  =========  =======  =====

The top's flip-flops are grouped by unit in the following table (mW, leakage
below 0.01 mW in every group).

============================  ======  ========  =========  =====
Group                          Flops  Internal  Switching  Total
============================  ======  ========  =========  =====
Engine side (stash, victims)   2,648      4.55       0.08   4.63
Engine job store               2,344      3.85       0.05   3.91
Engine history                   536      0.89       0.01   0.90
Engine core                    2,523      4.33       0.13   4.46
Merge                          2,392      5.11       0.58   5.69
Register file                  1,282      2.17       0.00   2.17
Register port                    190      0.18       0.00   0.18
CSR stages                       452      0.77       0.00   0.77
Through-bus stations           1,728      4.31       0.52   4.83
Broadcast stages               1,288      2.39       0.10   2.50
Return stages                  1,536      2.66       0.04   2.70
Front end                        978      1.77       0.04   1.81
Reset synchronizers               58      0.10       0.00   0.10
Sum                           17,955     33.08       1.55  34.64
============================  ======  ========  =========  =====

2 Projection of the gated SRAM clocks
=====================================

2.1 Enable counts
-----------------

``tests/power/run.sh`` builds the top's bench from the files that the design
description lists, with the simulator options of sign-off's bench, and runs
``+test=workload`` with seed 1 at 714 ps on the RTL of commit d2f5a7a. The
module ``power_gate_count`` is bound into every ``fdb_clock_gate`` and counts
the rising ``clk`` edges, those at which the gate's enable is set, those at which
its test enable is set, and the rising edges of the gated clock. A
behavioural model of ``ICGx2_ASAP7_75t_L`` (a latch open while ``CLK`` is low
and an AND) stands in for the kit cell. The bench passed with release 1.2's
figures (insert interval 12.27 cycles, no lookup delayed, 90.0% occupancy,
97,669 cycles). In all 136 gates the gated edges equal the enabled cycles,
the test enable was never set, and the two gates of a bank counted the same.

The enabled cycles of each bank in the 97,669 cycles of the run are given in
the following table.

================  =====  =====  =====  =====  =====  =====  =====  =====  =======  =====
Bank              Way 0  Way 1  Way 2  Way 3  Way 4  Way 5  Way 6  Way 7  Mean     Share
================  =====  =====  =====  =====  =====  =====  =====  =====  =======  =====
Replica s bank 0   5473   5562   5650   5589   5577   5544   5451   5215   5507.6  5.64%
Replica s bank 1   5583   5595   5566   5527   5610   5532   5736   5540   5586.1  5.72%
Replica s bank 2   5579   5609   5648   5496   5553   5582   5354   5534   5544.4  5.68%
Replica s bank 3   5717   5585   5480   5712   5567   5535   5447   5368   5551.4  5.68%
Replica d bank 0   1906   1864   1904   1862   1904   1813   1764   1701   1839.8  1.88%
Replica d bank 1   1826   1898   1830   1828   1861   1851   1822   1671   1823.4  1.87%
Replica d bank 2   1877   1874   1917   1946   1850   1857   1784   1795   1862.5  1.91%
Replica d bank 3   1929   1901   1879   1874   1878   1858   1804   1676   1849.9  1.89%
Journal             512    512    512    512    512    512    512    512    512.0  0.52%
================  =====  =====  =====  =====  =====  =====  =====  =====  =======  =====

Per cycle, the source replica accesses one of its banks in 22.7% of the
cycles and the destination replica in 7.6%. A partition's 17 macros see
0.611 clock edges per cycle in all, against 17 before, which is 3.6% of
release 1.2's edges. The counts include the init sweep, which enables every
gate for 256 cycles. The journal's 512 are that sweep and 256 records, after
which the journal is full, because the workload never drains it, and the
later records are dropped without a macro access. A separate count of the
journal's clear, record and read cycles in the same run gave 256, 256 and
0 in every way.

2.2 Formula
-----------

The projected power of way *w* is

.. math::

   P_w = f \sum_m E_{clk}\,\frac{n_m}{N} + P_{data} + \sum_m P_{leak,m}
         + \sum_m P_{fixed,m} + P_{flop} + P_{tree} + P_{comb}
         + \sum_g \Big[ f\,(E_{open} + C_g V^2)\,\frac{n_g}{N}
         + f\,E_{closed}\,\big(1 - \frac{n_g}{N}\big) + P_{leak,g} \Big]

where *m* runs over the 17 macros and *g* over the 17 gates, *n* is the
enabled cycles of the gate that clocks the macro, *N* = 97,669 the cycles of
the run and *f* = 1 / 714 ps. The terms are taken as follows.

* *E*\ :sub:`clk` = 2.690 pJ per clock cycle, the rise and fall energies
  (1.345 pJ each) of the ``clk`` pin's internal power in the kit's
  ``fakeram_256x128`` and ``fakeram_256x64`` Liberty. The tables are flat in
  slew and carry no condition on the chip enable.
* *P*\ :sub:`data` = 0.12 mW, release 1.2's SRAM internal power less the
  clock pin's, plus the macros' switching power, kept as it was because the
  data pins toggle as before.
* *P*\ :sub:`leak,m` = 128.9 uW per macro from the same Liberty (2.19 mW).
* *P*\ :sub:`fixed,m`, the specification's estimates (34.50 mW).
* *P*\ :sub:`flop`, *P*\ :sub:`tree` and *P*\ :sub:`comb`, release 1.2's
  classes unchanged (5.92, 2.80 and 6.20 mW).
* *E*\ :sub:`open` = 1.907 fJ and *E*\ :sub:`closed` = 0.475 fJ per cycle,
  from ``ICGx2_ASAP7_75t_L`` in the kit's SEQ LVT TT Liberty at a 40 ps clock
  slew, with both supply pins' tables added. An enabled cycle takes the
  ``GCLK`` fall energy at the macro's load and the ``CLK`` pin's fall energy
  when enabled. A closed cycle takes the ``CLK`` pin's rise and fall energies
  when closed.
* *C*\ :sub:`g` *V*\ :sup:`2` = 12.25 fJ per enabled cycle, the gated net's
  switching at the macro's 25 fF ``clk`` pin and 0.7 V. The wire is not
  included.
* *P*\ :sub:`leak,g` = 3.6 nW per gate.

A top figure is the sum over the eight ways and the top's own cells, kept at
release 1.2's 60.29 mW. The top's own gated banks (section 3) come after
this projection and lower that part further.

2.3 Projected figures
---------------------

``python3 scripts/power_projection.py`` with the enable counts of section
2.1, release 1.2's files of section 1, ``signoff/fdb_way.limits.toml``,
``designs/fdb.json`` and the kit's platform directory gave the following
partition figures (mW).

============================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Part                          Way 0  Way 1  Way 2  Way 3  Way 4  Way 5  Way 6  Way 7  Mean
============================  =====  =====  =====  =====  =====  =====  =====  =====  =====
SRAM clock, gated              2.33   2.33   2.32   2.32   2.32   2.30   2.27   2.22   2.30
SRAM data pins and switching   0.12   0.12   0.12   0.12   0.12   0.12   0.12   0.12   0.12
SRAM leakage                   2.19   2.19   2.19   2.19   2.19   2.19   2.19   2.19   2.19
Fixed SRAM estimates          34.50  34.50  34.50  34.50  34.50  34.50  34.50  34.50  34.50
Flip-flops                     5.92   5.92   5.92   5.92   5.92   5.92   5.92   5.92   5.92
Clock tree                     2.80   2.80   2.80   2.80   2.80   2.80   2.80   2.80   2.80
Combinational                  6.20   6.20   6.20   6.20   6.20   6.20   6.20   6.20   6.20
Clock gates (17)               0.02   0.02   0.02   0.02   0.02   0.02   0.02   0.02   0.02
Sum                           54.08  54.08  54.08  54.07  54.07  54.05  54.02  53.97  54.05
============================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The projections against the goals are given in the following table.

=========  ===========  ===========  ======  ===========
Level      Release 1.2  Projected    Goal    Projection
=========  ===========  ===========  ======  ===========
fdb_way    115.8 mW     54.1 mW      75 mW   met
fdb        986.5 mW     492.7 mW     650 mW  met
=========  ===========  ===========  ======  ===========

The partition's figure is taken as the mean of the eight ways, because
sign-off's activity run for the partition samples all eight instances. The
worst way (way 0) comes to 54.08 mW. The
fixed estimates are now 64% of the partition's figure.

2.4 Limits of the projection
----------------------------

The kit's SRAM model charges its internal power on every clock edge,
whatever the chip enable, so clocking a macro only in the cycles that
access it removes 61.8 of its 64.1 mW in the model. A compiled SRAM draws
most of its power per access, and an idle edge costs it little, so the
saving on silicon would be smaller than the model's.

The other classes are release 1.2's. The layout will add 17 gates per
partition, feed them from the register tree and rebuild the tree. Two effects that were
not taken are known in size. The tree no longer drives the macros' 25 fF
clock pins but the gates' 2.3 fF ones, which would lower the tree's
switching by about 0.27 mW per partition. The workload drains no journal,
so its journal sees 256 records, where a host that drains it would see one
record for each learn of the way (about 1,900 in this run, 0.07 mW more).

The SRAM and gate terms were checked once against the static timing tool
(OpenSTA, ``sta``) on a netlist of one gate and one ``fakeram_256x128``
with the same clock and user activities on the gated net. The macro's
internal power scaled exactly with the gated edges (0.2125 mW at 5.64%),
and the gate's switching matched (17.16 uW at every edge). The gate's
internal power there was 1.33 fJ per enabled and 0.69 fJ per closed cycle,
against 1.91 and 0.48 fJ here, because that tool weights the tables of each
state by its probability. The difference is below 0.01 mW per partition.

3 Register banks of the top
===========================

The top's flip-flops draw 34.6 mW and its clock tree 12.3 mW in release 1.2
(section 1.2), and most of the engine's and the register file's registers
load only under an enable. Each such bank was weighed with the following
figures.

* Flip-flops and power: release 1.2's instances file of the top, whose
  flip-flop names carry the RTL registers.
* Duty: the cycles in which the bank's load condition is set, counted by a
  module bound into the units over the same workload run (97,562 cycles
  after reset).
* Saving: the bank's flip-flop internal power, almost all of it on the
  clock pin, times the share of cycles without a load, plus 0.56 uW per
  flip-flop for the leaf buffers and 0.13 uW for the upper tree, taken from
  the tree's power in release 1.2 over its 17,857 sinks.
* Cost: the gate cell (0.55 uW closed, 2.45 uW open, from the kit's TT
  Liberty) and 8.2 uW for a clock buffer of its own with its share of the
  upper tree.

The banks and their balance are given in the following table (uW). Where a
bank is replicated the flip-flops and gates are totals.

=========================  ======  =====  ======  ======  ======  ====  ======  ===========
Bank                       Flops   Gates  Duty    Power   Saving  Cost  Net     Gated
=========================  ======  =====  ======  ======  ======  ====  ======  ===========
Side stash entries         1,136   16     0.00%   1,922   2,706   141   2,566   yes
Side stash data            272     16     0.00%   460     648     141   507     yes
Side stash hold times      128     16     0.00%   217     305     141   164     yes
Side victim entries        170     2      0.04%   282     400     18    382     yes
Side victim hold times     16      2      0.04%   26      38      18    20      yes
Side updates               82      2      0.00%   139     195     18    178     yes
Side update rows           32      2      0.00%   54      76      18    59      yes
Job captured read          836     4      3.90%   1,356   1,841   35    1,806   yes
Job key and data           308     4      12.83%  500     610     36    574     yes
Job place                  56      4      12.81%  95      116     36    80      yes
Job scrub                  56      4      3.90%   91      124     35    88      yes
Summary, lane s            214     1      15.37%  380     429     9     420     yes
Summary, lane d            214     1      0.22%   343     489     9     480     yes
Write offers               498     2      53.10%  873     562     20    542     yes
Host command results       83      4      0.00%   140     198     35    163     yes
Sequence numbers           64      1      15.43%  105     126     9     117     yes
History slots              336     8      1.94%   545     759     71    689     yes
History pointer            48      1      15.43%  83      97      9     88      yes
Staged seeds               512     16     0.00%   866     1,220   141   1,079   yes
Counters, bits [15:5]      121     11     0.04%   203     287     97    190     yes
Counters, bits [31:16]     176     11     0.00%   299     421     97    324     yes
Host command result        83      1      0.00%   140     198     9     189     yes
CSR request                45      1      0.02%   76      107     9     98      yes
Register read data         32      1      0.04%   54      76      9     67      yes
Host command fields        91      4      0.00%   154     217     35    182     yes
Read slots (rd0, rd1)      205     2      90.55%  397     50      21    29      no
Staging fields             99      1      69.09%  178     73      10    63      no
Host command copies        94      1      100%    159     0       11    -11     no
=========================  ======  =====  ======  ======  ======  ====  ======  ===========

The last three banks follow their inputs until they are held, so that a
start pulse drives no wide load, and their net is below 65 uW. The merge
has no bank: all of its 2,392 flip-flops load in every cycle. Its key
pipeline would become one if it loaded only behind a lookup (about 4 mW),
but that changes what the registers hold in idle cycles, and it was left
out of this release. The stations, broadcast and return stages and the
front end load in every cycle.

The 25 gated banks hold 5,609 flip-flops behind 135 gates, for an expected
net saving of 11.05 mW (8.65 mW of flip-flop clock power and 3.59 mW of
tree, less 1.19 mW for the gates and their buffers). Every enable is a
register or up to four gates on registers, except the counters' carries,
and all of them meet timing in the layout (section 4). The write offers,
summaries and job fields load more often under a heavier learn rate, and
the side entries and register file stay near zero without parks or host
accesses, so the saving holds for this workload only.

4 Measured power of release 1.3
===============================

The figures in this section are sign-off's power checks on layout run 35
(commit ``8018e5c``), the layout that the closing ``make signoff`` of
release 1.3 builds again: the partition's whole run and the top's run of
its figure checks, each at TT over the whole workload run with no window,
summed by ``scripts/power_banks.py``. The partition's classes before and
after the gates are given in the following table (mW).

==============  =============  =============  ======
Class           Release 1.2    Release 1.3    Change
==============  =============  =============  ======
SRAM macros     66.36          4.63           -61.73
Flip-flops      5.92           6.04           +0.12
Clock tree      2.80 (115)     2.24 (153)     -0.56
Combinational   6.20           5.81           -0.39
Instances       81.28          18.72          -62.56
Fixed SRAM      34.50          34.50
estimates
``power_mw``    115.8          53.2           -62.6
==============  =============  =============  ======

The clock tree of release 1.3 counts the 17 gates and the buffers in front
of and behind them. The SRAM banks now take 0.71 to 0.72 mW each in the
source replica, 0.40 to 0.42 mW in the destination replica and 0.15 mW in
the journal, 2.19 mW of it leakage. The top's own cells are given in the
following table (mW).

==============  =============  =============  ======
Class           Release 1.2    Release 1.3    Change
==============  =============  =============  ======
Flip-flops      34.64          26.13          -8.51
Clock tree      12.34 (998)    10.96 (1,217)  -1.38
Combinational   13.31          13.34          +0.03
Own cells       60.29          50.43          -9.86
``power_mw``    986.5          476.2          -510.3
==============  =============  =============  ======

By register group the gated units fell as follows: the engine's side from
4.63 to 1.52 mW, its job store from 3.91 to 2.07 mW, its history from 0.90
to 0.31 mW, its core from 4.46 to 3.23 mW, and the register file from 2.17
to 0.38 mW. The merge (5.68 mW) and the other groups are unchanged. The
measured figures against the projection and the goals are given in the
following table.

=========  ===========  =========  ========  ======  ======
Level      Release 1.2  Projected  Measured  Goal    Result
=========  ===========  =========  ========  ======  ======
fdb_way    115.8 mW     54.1 mW    53.2 mW   75 mW   met
fdb        986.5 mW     492.7 mW   476.2 mW  650 mW  met
=========  ===========  =========  ========  ======  ======

The flip-flops behind each group of the top's gates, after gating, are
given below as ``scripts/power_banks.py`` prints them (mW). Each gate group
is one bank of section 3 (the write offers are ``u_gate_w0`` and
``u_gate_w1``, the host command results ``g_result``), whose power before
is in that table; the flip-flops of every gated bank fell from 9.41 mW to
0.86 mW, of which the write offers keep 0.49 mW. The layout has 5,610
flip-flops behind gates, one more than section 3 counts, because the CSR
request's gate also clocks the status-read flag loaded with it.

::

      Gates                                     Count  Flops  Internal  Switching   Leakage     Total
      u_engine.g_job[*].u_job.u_gate_capture        4    836      0.08       0.02      0.00      0.10
      u_engine.g_job[*].u_job.u_gate_fields         4    308      0.08       0.01      0.00      0.09
      u_engine.g_job[*].u_job.u_gate_scrub          4     56      0.01       0.00      0.00      0.01
      u_engine.g_job[*].u_job.u_gate_where          4     56      0.01       0.00      0.00      0.01
      u_engine.g_result[*].u_gate_result            4     83      0.00       0.00      0.00      0.00
      u_engine.u_gate_seq                           1     64      0.02       0.00      0.00      0.02
      u_engine.u_gate_sum_d                         1    214      0.00       0.00      0.00      0.00
      u_engine.u_gate_sum_s                         1    214      0.08       0.02      0.00      0.10
      u_engine.u_gate_w0                            1    249      0.25       0.02      0.00      0.27
      u_engine.u_gate_w1                            1    249      0.22       0.00      0.00      0.22
      u_engine.u_hist.g_slot[*].u_gate_slot         8    336      0.01       0.00      0.00      0.02
      u_engine.u_hist.u_gate_ptr                    1     48      0.02       0.00      0.00      0.02
      u_engine.u_side.g_stash[*].u_gate_data       16    272      0.00       0.00      0.00      0.00
      u_engine.u_side.g_stash[*].u_gate_park       16   1136      0.00       0.00      0.00      0.00
      u_engine.u_side.g_stash[*].u_gate_until      16    128      0.00       0.00      0.00      0.00
      u_engine.u_side.g_upd[*].u_gate_below         2     32      0.00       0.00      0.00      0.00
      u_engine.u_side.g_upd[*].u_gate_update        2     82      0.00       0.00      0.00      0.00
      u_engine.u_side.g_victim[*].u_gate_place      2    170      0.00       0.00      0.00      0.00
      u_engine.u_side.g_victim[*].u_gate_until      2     16      0.00       0.00      0.00      0.00
      u_regfile.g_count[*].u_gate_high             11    176      0.00       0.00      0.00      0.00
      u_regfile.g_count[*].u_gate_mid              11    121      0.00       0.00      0.00      0.00
      u_regfile.g_field[*].u_gate_field             4     91      0.00       0.00      0.00      0.00
      u_regfile.g_seed[*].u_gate_seed              16    512      0.00       0.00      0.00      0.00
      u_regfile.u_gate_csr                          1     46      0.00       0.00      0.00      0.00
      u_regfile.u_gate_rdata                        1     32      0.00       0.00      0.00      0.00
      u_regfile.u_gate_result                       1     83      0.00       0.00      0.00      0.00

The partition came 0.8 mW under its projection, mostly because its tree no
longer drives the macros' clock pins (0.56 mW less tree, against the 0.27
mW that section 2.4 estimated) and its combinational power fell by
0.39 mW. The top's projection kept release 1.2's own cells; their measured
saving of 9.86 mW is 1.2 mW under the 11.05 mW that section 3 expected,
since the tree added 219 cells (135 gates and their buffers) where the
estimate took one buffer a gate.

The kit's SRAM model charges its internal power on every clock edge,
whatever the chip enable, while a compiled SRAM draws most of its power per
access. The saving of 61.7 mW a partition is the model's, and the saving on
silicon would be smaller. The fixed SRAM estimates (34.5 mW a partition, 65%
of its figure) are the specification's, and the SRAM views are typical
only, so every figure that includes the partitions is an estimate.

5 Runs of the gated layout
==========================

The layout runs of release 1.3 are listed in the runs record (section 5).
The partition's runs decided where its gates stand in the clock tree; their
causes and fixes are given in the following table. Each partition run took
about five minutes to its ECO stage.

=====  ===================================  ==================================  ================================
Run    Gates                                Result                              Cause and next step
=====  ===================================  ==================================  ================================
27     Cut from the tree, hung on the       setup +21.9 ps, 53.8 mW; clock      A gate's clock pin is four times
       nearest leaf's feed net              pins up to 171 ps (74 over 80 ps)   a buffer's, on long feed nets
28     As 27, each behind a buffer of its   24.2% SLVT; clock pins up to        The feed nets themselves are
       own                                  158 ps (49 over)                    long (release 1.2's too)
29     Sinks of the register tree, placed   slew 61.0 ps, whole sign-off        Gate reached a gate and a buffer
       beside their macros                  passed; 36.4% SLVT                  early; repair sped up the hash
31     As 29, power recovery after repair   35.4% SLVT                          Recovery gives back little
32     As 29, bank bits hashed a cycle      33.9% SLVT, setup +16.9 ps          The port-side hash takes the
       earlier (registered)                                                     SLVT instead
33     As 29, one buffer in front of each   30.0% SLVT, setup +25.2 ps          Met; little margin
       gate
34     As 29, two buffers in front of each  28.1% SLVT, setup +27.3 ps,         Kept (commit ``8018e5c``)
       gate                                 slew 58.7 ps
=====  ===================================  ==================================  ================================

At the top, run 30 laid out the gated banks on run 29's partition views
(setup +15.8 ps, hold +9.4 ps, registers within 36.8 ps at SS), and run 35
on run 34's (setup +7.7 ps, hold +9.9 ps in sign-off, registers within
51.1 ps). Run 36 moved each top gate one level up its tree to bring the
gated banks forward, and missed setup by 34 ps, so the spread stays.

6 Not checked
=============

* The workload is one bench run. The duties of the write offers, summaries
  and job fields grow with the learn rate, and the journal's gate opens
  more often under a host that drains the journal.
* 55 of the top's gates never open in the workload (the stash and update
  banks and one summary bank opens 199 times), so the edge-count reference
  (``tests/power``) catches a stuck-open enable on them but not a
  stuck-closed one; the bench's stash run covers the stash banks' loads.
* The merge's key pipeline was not made a gated bank (about 4 mW), since
  that changes what its registers hold in idle cycles.
* No power is measured on a compiled SRAM or in silicon; section 4 says
  why the model's saving is larger than a compiled SRAM's would be.

7 Release 1.4
=============

Release 1.4 keeps the gating of release 1.3. Its changes widen the
corrected flags to one per slot in the return stage, the merge, the
engine's summaries and each job's capture, add the registered row compares
of the write pairing (synthesis gave the top 64,463 cells against 63,606),
take the reset term out
of the four command fields' gate enables, so that those gates no longer open
during ``rst_n`` (the edge-count reference was written again for them), and
change nothing in the partition but two output flops. Sign-off's power
checks of the closing run (TT, the bench's workload) read:

========  ===========  ===========
Level     Release 1.4  Release 1.3
========  ===========  ===========
fdb_way   53.44 mW     53.22 mW
fdb       477.75 mW    476.19 mW
========  ===========  ===========

The top's own cells draw 50.25 mW of the 477.75 mW (sequential 26.40 mW,
clock 11.04 mW, combinational 12.82 mW), and the eight partitions' 427.50
mW is 8 x 53.44 mW. The goals of 75 and 650 mW pass.

98 of the top's 135 gates open only during ``rst_n`` or never in the
workload (``tests/power/gate_counts.ref``), against the 55 that section 6
counted as never open: that count left out the gates that open only
during the reset. A gate stuck closed there is seen only by the bench runs
that load its bank.
