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

**Status: the way partition `fdb_way` is signed off (SIGNOFF PASS); the
top level `fdb` is not, because sign-off's static IR drop at the
partitions' supply nodes is over the top's share (VDD 3.06%, VSS 2.63%,
against 2.5%).** Both verdicts come from the closing `make signoff` of
commit `505d77d` (runs/signoff_fdb.rst, section 6; runs/signoff_fdb_way.rst,
section 6). The top passed every other check of that whole run, drc, lvs
and levels included. Every miss stands in `signoff/pending` with its
figure. **RTL freeze: commit `b0bd1bd`.** From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit.
No release has been made: a release run fails on any open item.

![fdb final layout](runs/fdb_final.png)

*The top level's final layout from the closing `make signoff` (commit
`505d77d`, layout run 22; 840 by 500 um): eight way
partitions in two rows, the spine between them with the front end, merge
and engine at its west end, and the station channels between the columns.*

## Targets and measured results

The figures come from the closing `make signoff` of commit `505d77d`
(layout run 22): sign-off's whole runs of both levels (runs/signoff_fdb.rst
and runs/signoff_fdb_way.rst, section 6) and the project's own checks on
the same layout (runs/fdb_layout.rst, section 3).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +27.5 ps; `fdb` +1.7 ps (sign-off); flat, every bus segment at least +4.2 ps, and -0.9 ps on one input path of the front end on the router's extraction | closing run |
| Hold at FF | 8 ps uncertainty | `fdb_way` +8.5 ps; `fdb` +9.6 ps, flat +9.9 ps | closing run |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.28 ns; `fdb` +1.49 ns | closing run |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | bench test=workload; throughput.rst |
| Lookups delayed | 0 | 0 | bench test=workload |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways, RTL and both netlists | bench and gatesim test=latency |
| Through-bus latency | 3 cycles | 3; its four segments meet at SS and FF in flat timing | test=latency; busplan.rst |
| Partition utilization | 62% | 60.8% | closing run |
| Plain channels | at most 12 um | 5.18 um widest | closing run |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | closing run |
| SLVT share per level | at most 32% | `fdb_way` 17.0%, `fdb` 12.0% | closing run |
| Clock tree | slew 80 ps (SDC), 60 ps at TT (sign-off) | top registers 633 to 666 ps at SS (skew 32.5 ps), clock-pin slew at most 64.7 ps SS, 54.9 ps TT | closing run |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` 0.36%; `fdb` VDD 3.06%, VSS 2.63% (sign-off, at the partitions' supply nodes; the top's own cells at most 1.08%); sum VDD 3.42%, VSS 2.98% | closing run |
| Cells | 58,000 / 70,000 ceilings; planned 18,054 / 63,369, estimated 29,000 / 35,000 | `fdb_way` 18,054; `fdb` 63,369 synthesized (63,377 with the eight partitions) | closing run; specification, 1.1 |
| Outline | at most 37,300 / 420,000 um2 | `fdb_way` 37,245 um2; `fdb` 420,000 um2 (840 by 500 um) | closing run |
| Coverage | 90% lines and branches | `fdb_way` 98.8% / 97.3%; `fdb` 99.2% / 98.6% | closing run |
| Mutants | 85% all, 70% control | partition 90% / 90%; top 90% / 100% | closing run; runs/mutants.rst |

SRAM timing and power are estimates, since the kit's SRAM views are
typical only.

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size and its freeze, all twelve bench runs, coverage
and mutants at both levels, the partition signed off whole (SIGNOFF PASS in
the closing run, and in a release run at commit `502d233`), the top routed
clean with timing met at every corner and mode in sign-off, every sign-off
check of the top but ir (drc, lvs and levels included), flat timing of
every bus segment, equivalence and gate-level simulation of both levels'
netlists, scan shift through all nine chains and the four-state reset
simulation on the final netlists, an ECO stage on sign-off's parasitics
(no violation left to repair), the hand-off views (`make handoff`), the
cells per unit (`make fdb-units`, `make fdb_way-units`), the final bus plan,
and CI.

Open: the top's static drop in sign-off (VDD 3.06% and VSS 2.63% against
2.5%, so the sum of both levels is 3.42% on VDD against 3%). The worst
points are the eight nodes at which the check sinks each partition's
114 mW, one per partition on its middle M6 supply pin; the top's own cells
stay within 1.1%. A denser M7, M8 and M9 grid and bumps of both rails in
shared rows took the figure from 8.15% to 3.06%, and halving M6's
resistance in the same analysis, which at the top touches only the
partitions' pins, gives 2.19% (runs/fdb_layout.rst, section 2.7). Flat
timing of the whole design reads -0.9 ps on one input path of the front
end (`learn_attr[1]` to the learn queue) on the router's extraction, where
sign-off's timing meets. Several surviving mutants have neither a test nor
a proof (runs/mutants.rst). Release 1.0 is not made, since the top is not
signed off.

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
LEVEL-synth`, `LEVEL-place`, `LEVEL-route`, `LEVEL-final`, `LEVEL-eco`,
`LEVEL-views` and `LEVEL-units` for `fdb_way` and `fdb`, `make signoff` for
the whole sign-off of both levels with the ECO stage and the project's own
checks, and `make handoff` for the hand-off views of both levels
(doc/integration.rst, section 7).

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
