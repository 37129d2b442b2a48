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

**Status: both levels are signed off at outline 1.1, a die of 906 by
451.5 um (2.007 to 1). The closing `make signoff` of commit `7bfe3e0`, from
a clean clone and with the release bars (`SIGNOFF_FLAGS=--release`), ended
both levels' whole runs with SIGNOFF PASS (`fdb_way` 29 and `fdb` 30
checks, the record check included; runs/signoff_fdb.rst and
runs/signoff_fdb_way.rst, section 8), and every one of the project's own
checks passed on the same layouts. `signoff/pending` is empty.**

**Releases.**

| Release | Commit | Outline | Build |
|---|---|---|---|
| 1.1 | `7bfe3e0` | 906 by 451.5 um, partition 216.7 by 170.64 um | `make signoff` (the default `FDB_OUTLINE=1.1`) |
| 1.0 | `bfc128e` | 840 by 500 um, partition 200.5 by 185.8 um | `make signoff` at that commit; `FDB_OUTLINE=1.0` at later commits builds the same floorplans, but their sign-off record (runs/signoff.csv) holds 1.1's figures |

Release 1.1 is the closing run's commit. After its `make signoff`, release
runs (`--release`) of both levels in the same clone passed again (SIGNOFF
PASS, 29 and 30 checks, the record check included). Runs and what went
unchecked are in runs/release.rst.

**RTL freeze: commit `b0bd1bd`.** From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

![fdb final layout](runs/fdb_outline11.png)

*The top level's final layout of outline 1.1 from the closing `make
signoff` of commit `7bfe3e0` (layout run 26, 906 by 451.5 um): eight way
partitions in two rows, the spine between them with the front end, merge
and engine at its west end, and the station channels between the columns.*

## Targets and measured results

The figures come from the closing `make signoff` of commit `7bfe3e0`
(layout run 26, outline 1.1): sign-off's whole runs of both levels with the
release bars (runs/signoff_fdb.rst and runs/signoff_fdb_way.rst, section 8)
and the project's own checks on the same layouts (runs/outline.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +22.2 ps; `fdb` +14.5 ps (sign-off); flat, every bus segment at least +26.4 ps, whole design +15.4 ps | closing run |
| Hold at FF | 8 ps uncertainty | `fdb_way` +9.7 ps; `fdb` +8.4 ps, flat +8.0 ps | closing run |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.28 ns; `fdb` +1.34 ns | closing run |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | bench test=workload; throughput.rst |
| Lookups delayed | 0 | 0 | bench test=workload |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways, RTL and both netlists | bench and gatesim test=latency |
| Through-bus latency | 3 cycles | 3; its four segments meet at SS and FF in flat timing | test=latency; busplan.rst |
| Outline | about twice as wide as tall; at most 37,300 / 420,000 um2 | 906 by 451.5 um, 2.007 to 1, 409,059 um2; `fdb_way` 216.702 by 170.64 um, 36,978 um2 | closing run |
| Partition utilization | 62% | 61.5% | closing run |
| Plain channels | at most 12 um | 5.18 um widest at the top; the partition's logic channels 11.88 um | closing run |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | closing run |
| SLVT share per level | at most 32% | `fdb_way` 27.0%, `fdb` 14.4% | closing run |
| Clock tree | slew 80 ps (SDC), 60 ps at TT (sign-off) | top registers 677 to 703 ps at SS (skew 26.0 ps), clock-pin slew at most 77.5 ps SS, 69.9 ps TT at the tree's root; sign-off's clock check passes | closing run |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` VDD 0.33%, VSS 0.36%; `fdb` VDD 2.26%, VSS 2.34%; sum VDD 2.60%, VSS 2.70% | closing run |
| Cells | 58,000 / 70,000 ceilings; planned 18,054 / 63,369, estimated 29,000 / 35,000 | `fdb_way` 18,054; `fdb` 63,485 synthesized in the closing run (63,369 in the specification's table, before the partition's views changed) | closing run; specification, 1.1 |
| Coverage | 90% lines and branches | `fdb_way` 98.8% / 97.3%; `fdb` 99.2% / 98.6% | closing run |
| Mutants | 85% all, 70% control | partition 90% / 90%; top 90% / 100% | closing run; runs/mutants.rst |

SRAM timing and power are estimates, since the kit's SRAM views are
typical only.

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size and its freeze, all twelve bench runs, coverage
and mutants at both levels, both levels signed off whole in one
`make signoff` from a clean clone at outline 1.1 with the release bars
(SIGNOFF PASS, drc, lvs, ir, levels, goals and record included), the
outline of about 2 to 1 (outline 1.1: study, review, layout and the
outline's ratio in the targets check; runs/outline.rst), the ECO stage on
sign-off's parasitics (no edit needed at outline 1.1), flat timing of every bus
segment, equivalence and gate-level simulation of both levels' netlists,
scan shift through all nine chains and the four-state reset simulation on
the final netlists, the drop sum of both levels, the hand-off views
(`make handoff`, rebuilt for outline 1.1 in runs/handoff.rst), the cells per unit (`make fdb-units`,
`make fdb_way-units`), the final bus plan, and CI.

Open: several surviving mutants have neither a test nor a proof
(runs/mutants.rst): top 13, 14 and 31, partition 0, 14, 21, 90 and 106; the
partition's mutant 13 is set aside by sign-off's rule. Equivalence is
proved with `scan_en` low only. The SRAM views are typical only, so every
figure that includes the SRAMs is an estimate. The partition's feedthrough
budget (180 ps) does not by itself bound the top's segment from `bm_wr_in`
to station 0, which the top's sign-off and the flat timing check hold on
the measured feedthrough (119 ps; bus plan, section 5.6). The top's drop is
2.26% and 2.34% against 2.5%, within the sum of 3% by 0.40 and 0.30 points.
Sign-off's drc judged 838 of the top's 4,186 windows.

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
checks, `make handoff` for the hand-off views of both levels
(doc/integration.rst, section 7), and `make fdb-study` for the top's spine,
west block and flat timing at global routing. Every target builds the
outline that `FDB_OUTLINE` names: 1.1 by default, 1.0 for release 1.0's.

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
