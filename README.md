<!-- ------------------------------------------------------------------------
     README.md    Astrakhan-FDB block: status, targets and how to build
     ------------------------------------------------------------------------ -->

# Astrakhan-FDB

Astrakhan-FDB is the MAC learning table of an 800G carrier aggregation
switch: 16,384 entries in an eight-way bucketized cuckoo hash with two-slot
buckets of 96-bit SEC-DED entries, automatic insertion of learn events by a
displacement engine with a victim register and a 16-entry stash, and a change
journal per way that the host replays over a request and acknowledge register
port on its own clock. Two lookups per cycle return exactly 13 cycles after
their keys, and the buffer manager's 576-bit write bus passes through in
three cycles. It is built on ASAP7 at 1.40 GHz (714 ps) as a top level `fdb`
holding eight copies of the hardened way partition `fdb_way` (17 SRAM
macros each, 136 in all).

**Status: the way partition `fdb_way` is signed off (SIGNOFF PASS,
commit `846133f`); the top level `fdb` is not, because of its static IR
drop.** The partition passes all 28 checks of a whole sign-off run. The top
level routes with no violation on an 840 by 500 um die and meets setup and
hold at every corner in both modes; its last whole sign-off run (layout run
19, commit `4e74dac`, whose flow and RTL equal the freeze's) passed every
check but ir (VSS 2.81% against 2.5%); drc, run on its own on that layout,
passed. Every miss stands in `signoff/pending` with
its figure. **RTL freeze: commit `b0bd1bd`.** From there on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

![fdb final layout](runs/fdb_final.png)

*The top level's final layout from the closing `make signoff` (clean clone
of commit `502d233`, the flow of layout run 21; 840 by 500 um): eight way
partitions in two rows, the spine between them with the front end, merge
and engine at its west end, and the station channels between the columns.*

## Targets and measured results

The partition's figures come from its whole sign-off run
(runs/signoff_fdb_way.rst, clean clone of commit `846133f`); the top's from
the whole sign-off run on its layout run 19 (runs/signoff_fdb.rst, clean
clone of commit `4e74dac`) and the project's own checks on that layout
(runs/fdb_layout.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +27.5 ps; `fdb` +14.9 ps (sign-off), flat +13.7 ps | signoff_fdb_way.rst; top run 19 |
| Hold at FF | 8 ps uncertainty | `fdb_way` +8.5 ps; `fdb` +9.7 ps, flat +10.0 ps | same |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.28 ns; `fdb` +1.54 ns | same |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | bench test=workload; throughput.rst |
| Lookups delayed | 0 | 0 | bench test=workload |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways, RTL and both netlists | bench and gatesim test=latency |
| Through-bus latency | 3 cycles | 3; its four segments meet at SS and FF in flat timing | test=latency; busplan.rst |
| Partition utilization | 62% | 60.8% | signoff_fdb_way.rst |
| Plain channels | at most 12 um | 5.18 um widest | top run 19 |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | both records |
| SLVT share per level | at most 32% | `fdb_way` 17.0%, `fdb` 12.7% | top run 19 |
| Clock tree | slew 80 ps (SDC), 60 ps at TT (sign-off) | top registers 660 to 687 ps at SS (skew 27 ps), clock-pin slew at most 63.5 ps SS, 51.8 ps TT | top run 19 |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` 0.36%; `fdb` VDD 0.91%, VSS 2.81% (sign-off) | signoff_fdb_way.rst; top run 19 |
| Cells | 58,000 / 70,000 ceilings; planned 18,054 / 63,369, estimated 29,000 / 35,000 | `fdb_way` 18,054; `fdb` 63,369 synthesized (63,377 with the eight partitions) | signoff records; specification, 1.1 |
| Coverage | 90% lines and branches | `fdb_way` 98.8% / 97.3%; `fdb` 99.2% / 98.6% | top run 19 |
| Mutants | 85% all, 70% control | partition 86.7% / 85%; top 90% (27 of 30) | signoff records |

SRAM timing and power are estimates, since the kit's SRAM views are
typical only.

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size and its freeze, all twelve bench runs, coverage
and mutants at both levels, the partition signed off whole (SIGNOFF PASS at
commit `846133f`), the top routed clean with timing met at every corner and
mode, flat timing of every bus segment, equivalence and gate-level
simulation of both levels' netlists, scan shift through all nine chains and
the four-state reset simulation on the final netlists, the final bus plan,
and CI.

Open: the top's static IR drop on VSS (2.81% against 2.5%, at the
through-bus input buffers in the 5 um west edge channel, which reach the
grid through their rails and one M5 strap pair), so the sum of both levels
is over 3% too, and the project's own drop script, which reads 7.55% because
it sinks each partition's current at the centres of its supply pins. The top's drc
check samples 857 windows and takes about an hour on its own, so it ran
apart from the other checks (runs/signoff_fdb.rst); levels, goals and
faults were not run at the top in that run.

Deviation: the die is 840 by 500 um (1.68 to 1), where the requirements ask
for an outline about twice as wide as it is tall, as the plan's 840 by
430 um (1.95 to 1) was. The added height goes to the spine between the
partition rows, 118 um instead of 48 um. In layout run 19, 1,673 wires cross
the spine at x = 260 um, 40% of its about 4,150 M4 and M6 tracks (bus
plan), and would take 98% of the about 1,700 tracks of a 48 um spine. Run 4,
on the 430 um die, found the spine up to 2.5 times over capacity in global
routing. The west block's standard cells (8,713 um2 in run 19) fill 36.8% of
its 200 by 118 um and would fill 91% of 200 by 48 um, against a placement
density of 0.55. The integration datasheet (section 2.3) gives the figures
and their runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
design and bench checks at both levels, the model's tests, both levels' flow
at full size through detailed routing, sign-off's early checks, the
floorplan and scan target check, and the equivalence checks, and prints one
line per step.

Other targets: `make model` (the Murphi models, outside CI), `make
LEVEL-synth`, `LEVEL-place`, `LEVEL-route`, `LEVEL-final`, `LEVEL-views`
for `fdb_way` and `fdb`, and `make signoff` for the whole sign-off of both
levels.

The project needs the machine's `signoff` command (sign-off is only its
SIGNOFF PASS), synthesis, place-and-route, simulation and equivalence tools
(tools/README.rst names them, their versions and the step each runs),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout,
Python 3 and rumur (for `make model` only).

## Contents

| Folder | What it holds |
|---|---|
| doc/ | specification, interface datasheet, design review, bus plan, model checking record |
| rtl/ | SystemVerilog of the top; rtl/way/ the partition |
| tb/ | the self-checking top-level testbench and the SRAM simulation models |
| model/ | Python reference and throughput models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan generators, power grid, scan and layout hooks by level |
| scripts/ | the project's own checks (utilization, channels, SLVT, clocks, flat timing, scan, reset, IR sum) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | unit benches, test cases the project writes (cases/) and outside files (fixtures/) |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
