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

**Status: release 1.3 is signed off: a new implementation from RTL at
outline 1.1 (a die of 906 by 451.5 um, 2.007 to 1) with clock gating, which
brings the design's power at the workload from 986.5 mW (release 1.2) to
476.2 mW. Every SRAM macro of the partition is clocked only in the cycles
that access it, and 25 register banks of the top's engine and register file
are clocked only when they load (specification, section 6.1; power record,
runs/power.rst). The function, ports, register map, latencies and bench
figures are release 1.2's. In a clean clone of commit `fe959d0`, `make
signoff SIGNOFF_FLAGS=--release` built both levels from the RTL and ended
both configurations' whole runs with SIGNOFF PASS (power goals, levels,
record and lock included), and every one of the project's own checks passed
on the same layouts (runs/release.rst, section 8). Separate release runs
of both levels in that clone passed again (29 and 30 checks). `tb/pending`
is empty.**

**Releases.**

| Release | Commit | What | Build |
|---|---|---|---|
| 1.3 | `fe959d0` | clock gating of the SRAMs and the top's register banks, ECO 1 folded into the sources | `make signoff` |
| 1.2 | `ba98b03` | release 1.1 with ECO 1 (WAY_COUNT, 12-bit way counts) | `make signoff` at that commit |
| 1.1 | `7bfe3e0` | outline 1.1: 906 by 451.5 um, partition 216.7 by 170.64 um | `make signoff` at that commit |
| 1.0 | `bfc128e` | 840 by 500 um, partition 200.5 by 185.8 um | `make signoff` at that commit |

Each release is built by `make signoff` in a clone of its own commit. The
sources no longer carry ECO 1's patches and stage, so the variable that
chose release 1.1 or 1.2 at later commits is gone; `FDB_OUTLINE=1.0` still
builds release 1.0's floorplans from the current sources. Runs and what
went unchecked are in runs/release.rst and runs/power.rst.

**RTL freeze: commit `b0bd1bd`.** From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit;
release 1.3's gating cites release 1.2's sign-off power report.

![fdb final layout](runs/fdb_7_eco.png)

*The top level's final layout of release 1.3 (layout run 35, which the
closing run of `fe959d0` builds again, 906 by 451.5 um): eight way
partitions in two rows, the spine between them with the front end, merge
and engine at its west end, and the station channels between the
columns.*

## Targets and measured results

The figures come from layout run 35, which the closing `make signoff` of
release 1.3 (commit `fe959d0`) builds again: sign-off's whole runs of both
levels with the release bars and the project's own checks on the same
layouts (runs/release.rst, section 8). Release 1.2's figures stand beside
those that the gating moved.

| Target | Specification | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Power at the workload, TT | `fdb_way` at most 75 mW, `fdb` at most 650 mW (release 1.3 goals) | `fdb_way` 53.2 mW; `fdb` 476.2 mW (projected 54.1 and 492.7) | 115.8 mW; 986.5 mW |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +36.6 ps; `fdb` +7.7 ps (sign-off); flat, whole design +1.7 ps (broadcast IN to BC3) | +22.2 ps; +14.7 ps; flat +3.2 ps |
| Hold at FF | 8 ps uncertainty | `fdb_way` +9.8 ps; `fdb` +9.9 ps; flat +10.0 ps | +9.7 ps; +8.0 ps; flat +7.8 ps |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.28 ns; `fdb` +1.43 ns | +2.28 ns; +1.34 ns |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | the same |
| Lookups delayed | 0 | 0 | 0 |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways, RTL and both netlists | the same |
| Through-bus latency | 3 cycles | 3; its four segments meet at SS and FF in flat timing | the same |
| Way counts | 0 to 2,048 per way at WAY_COUNT | a full way reads 2,048, and 2,047 after a DELETE | the same |
| Outline | about twice as wide as tall; at most 37,300 / 420,000 um2 | 906 by 451.5 um, 2.007 to 1, 409,059 um2; `fdb_way` 216.702 by 170.64 um, 36,978 um2 | the same |
| Partition utilization | 62% | 61.5% | 61.5% |
| Plain channels | at most 12 um | 5.18 um widest at the top; the partition's logic channels 11.88 um | the same |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | the same |
| SLVT share per level | at most 32% | `fdb_way` 28.1%, `fdb` 14.0% | 27.3%, 14.5% |
| Clock tree | slew 80 ps at every pin (SDC, both levels), 60 ps at TT (sign-off) | top registers 703 to 754 ps at SS (51.1 ps, the gated banks latest), partition registers 218 to 234 ps and SRAM clocks 287 to 296 ps; clock-pin slew at most 74.3 ps (top) and 58.7 ps (partition, gates included) at SS | top 677 to 704 ps (26.5 ps), 77.6 ps |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` VDD 0.33%, VSS 0.34%; `fdb` VDD 1.04%, VSS 1.08%; sum VDD 1.37%, VSS 1.42% | 0.36%; 2.34%; 2.70% (VSS) |
| Cells | 58,000 / 70,000 ceilings | synthesis 18,050 / 63,606; placed 24,908 / 98,481 | 18,023 / 63,286 |
| Coverage | 90% lines and branches | `fdb_way` 99.2% / 98.0%; `fdb` 99.3% / 95.0% | 99.2% / 98.0%; 99.3% / 98.7% |
| Mutants | 85% all, 70% control | partition 93.3% / 90%; top 93.3% / 95% | 93.3% / 90%; 93.3% / 100% |

SRAM timing and power are estimates, since the kit's SRAM views are
typical only.

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size, all twelve bench runs, coverage and mutants at
both levels, releases 1.1 and 1.2 signed off at their commits, and release
1.3: ECO 1 folded into rtl/, tb/ (the locked testbench) and model/; the
clock gates specified (specification, section 6.1) and reviewed (design
review, section 9); the SRAM gates and 25 register banks of the top gated;
the power record with the projection, the banks weighed and the measured
figures (runs/power.rst); both levels signed off whole in one `make
signoff` from a clean clone with the release bars; the clock gates' own
benches with five gate mutants, and the edge counts of all 271 gates
against a reference, which catch a gate stuck open; flat timing of every
bus segment; equivalence of both levels' netlists with the gated RTL;
scan shift through all nine chains and the four-state reset simulation on
the final netlists; the clock-pin slew of both levels' trees, gates
included; the hand-off views (`make handoff`, runs/handoff.rst, section 6)
and the integration datasheet of release 1.3; and CI.

Open: several surviving mutants of sign-off's draws have neither a test
nor a proof (runs/mutants.rst, section 5): the partition's 0, 90 and 106
and the top's 14 and 22. The partition's 5 and the top's 100 change only
when a gate opens, and the gate edge counts catch the first (the second
was not run). 55 of the top's 135 gates never open in the workload, so a
gate stuck closed there is seen only by the bench runs that load those
banks. The top's registers spread over 51 ps of the clock tree at SS, the
gated banks latest, against the tree builder's 40 ps (a run that moved the
gates up missed setup; specification, section 6). The whole design meets
flat timing by 1.7 ps only, on the broadcast to column 3. After a scrub
clears a slot that is uncorrectable in both replicas, the way counts and
STASH_COUNT can differ from ENTRY_COUNT by one, and no test reaches that
case (design review, section 8, E4). Equivalence is proved with `scan_en`
low only, and `scan_en` reaches the flops' and gates' test enables
untimed. The SRAM views are typical only, and the kit's SRAM model charges
power on every clock edge whatever the chip enable, so every figure that
includes the SRAMs is an estimate and the gates' saving on silicon would be
smaller than the model's. The partition's feedthrough budget (180 ps) does
not by itself bound the top's segment from `bm_wr_in` to station 0, which
the top's sign-off and the flat timing check hold (bus plan, section 5.6).
No whole CI run of the final commit was made: in a clean clone, its
sign-off bench steps of both levels (the top's with mutants) and the
model's passed before that run was stopped to leave the machine's memory
to the release runs, and the partition's flow, early and target steps, the
gating step and both equivalence steps passed in the working tree, but the
top's flow, early and target steps were not run as CI steps on release 1.3
(runs/ci.rst, section 8).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
design and bench checks at both levels, the model's tests, the clock gates'
own benches with their gate mutants and every gate's edge counts over the
workload, both levels' flow at full size through detailed routing,
sign-off's early checks, the floorplan and scan target check, and the
equivalence checks, and prints one line per step.

Other targets: `make model` (the Murphi models, outside CI), `make
LEVEL-synth`, `LEVEL-place`, `LEVEL-route`, `LEVEL-final`, `LEVEL-eco`,
`LEVEL-views` and `LEVEL-units` for `fdb_way` and `fdb`, `make signoff` for
the whole sign-off of both levels and the project's own checks, `make
handoff` for the hand-off views of both levels (doc/integration.rst,
section 7), and `make fdb-study` for the top's spine, west block and flat
timing at global routing. Every target builds the outline that
`FDB_OUTLINE` names: 1.1 by default, 1.0 for release 1.0's. The clock
gates' benches are `tests/gating/run.sh` (with `MUTANT=all ... --expect-fail`
for the gate mutants) and `tests/power/run.sh --check`.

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
| tb/ | the self-checking top-level testbench (locked), the SRAM simulation models and the open-items list (tb/pending) |
| model/ | Python reference and throughput models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan generators, power grid, scan, clock-gate and layout hooks by level |
| scripts/ | the project's own checks (utilization, channels, SLVT, clocks, flat timing, scan, reset, IR sum) and the power breakdown and projection |
| signoff/ | sign-off configurations and locked limits |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | unit benches, the clock gates' benches (gating/) and edge counts (power/), test cases the project writes (cases/) |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
