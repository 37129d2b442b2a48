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
commit `846133f`); the top level `fdb` is not.** The partition passes all
28 checks of a whole sign-off run. The top level routed to GDS only on a
die of 840 by 500 um (the plan's 430 um spine does not route) and on RTL
older than the current one, where it missed setup by 313 ps at the slow
corner; on the current RTL its detailed routing does not close. Every miss
stands in `signoff/pending` with its figure.

![fdb routed](runs/fdb_5_route.png)

*The top level after detailed routing (run 11, 840 by 500 um): eight way
partitions in two rows, the spine between them, the station channels
between the columns.*

## Targets and measured results

The partition's figures come from its whole sign-off run (runs/signoff_fdb_way.rst,
clean clone of commit `16785e2`); the top's from run 11 (runs/fdb_layout.rst);
and the bench figures from the bench check of that same whole run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +27.5 ps; `fdb` -313 ps (sign-off), flat -296 ps | signoff_fdb_way.rst; fdb_layout.rst run 11 |
| Hold at FF | 8 ps uncertainty | `fdb_way` +8.5 ps; `fdb` +0.5 ps | same |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.28 ns | signoff_fdb_way.rst |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | bench test=workload; throughput.rst |
| Lookups delayed | 0 | 0 | bench test=workload |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways (RTL) | bench test=latency |
| Through-bus latency | 3 cycles | 3 (RTL); its end segments miss 20 to 57 ps in layout | bench test=latency; fdb_layout.rst |
| Partition utilization | 62% | 60.8% | signoff_fdb_way.rst |
| Plain channels | at most 12 um | 5.18 um widest | fdb_layout.rst run 11 |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | both records |
| SLVT share per level | at most 32% | `fdb_way` 17.0%, `fdb` 12.6% | runs/README.rst; fdb_layout.rst |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` 0.36%; top not measured credibly | signoff_fdb_way.rst |
| Cells | 58,000 / 70,000 ceilings (29,000 / 35,000 planned) | `fdb_way` 18,054 synthesized; `fdb` about 59,800 | signoff_fdb_way.rst; fdb_layout.rst |
| Coverage | 90% lines and branches | 98.8% / 97.3% | signoff_fdb_way.rst |
| Mutants | 85% all, 70% control | partition 86.7% / 85%; top 80% / 80% | signoff_fdb_way.rst; pending |

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size, all twelve bench runs on the RTL, coverage, the
partition, signed off whole by the command (SIGNOFF PASS at commit
`846133f`), equivalence of each level's
netlist with its RTL, scan shift through all nine chains and the
four-state reset simulation on the final netlists, and CI.

Open: the top level's routing on the current RTL, its timing (register port, engine, broadcast and return
segments, recovery of the reset synchronizers), its clock tree (skew and
clock-pin slew), its die (500 um tall where the plan has 430), the top's
IR drop, gate-level simulation at the top, the mutant bar at the top, and RTL freeze.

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
