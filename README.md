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

**Status: release 1.2 is signed off: release 1.1's layouts at outline 1.1
(a die of 906 by 451.5 um, 2.007 to 1) with ECO 1, which adds the per-way
entry counts WAY_COUNT[0..7] at 0x00A0 (interface datasheet, section 7.5) as
a functional ECO on the routed databases. In a clean clone of commit
`ba98b03`, `make signoff SIGNOFF_FLAGS=--release` built release 1.1's
databases, applied the ECO stage and ended both ECO configurations' whole
runs with SIGNOFF PASS (`fdb_way_eco` 30 and `fdb_eco` 31 checks, frozen,
goals, levels and record included), and every one of the project's own
checks passed on the same layouts. Its first make was killed in the top's
run when the machine ran out of memory; the make run again in the same
clone built nothing and passed whole (runs/release.rst, section 7).
Separate release runs of both ECO configurations in that clone passed
again (30 and 31 checks). `signoff/pending` is empty.**

**Releases.**

| Release | Commit | What | Build |
|---|---|---|---|
| 1.2 | `ba98b03` | release 1.1 with ECO 1 (WAY_COUNT, 12-bit way counts) | `make signoff` (the default `FDB_RELEASE=1.2`) |
| 1.1 | `7bfe3e0` | outline 1.1: 906 by 451.5 um, partition 216.7 by 170.64 um | `make signoff` at that commit, or `FDB_RELEASE=1.1` at later ones |
| 1.0 | `bfc128e` | 840 by 500 um, partition 200.5 by 185.8 um | `make signoff` at that commit; `FDB_OUTLINE=1.0 FDB_RELEASE=1.1` at later commits builds the same floorplans, but their sign-off record (runs/signoff.csv) holds 1.1's figures |

Release 1.1's databases are rebuilt unchanged at later commits: its RTL is
locked, ECO 1's RTL, testbench and model changes are patches in eco/
applied to a copy, and the ECO is a stage of its own (`8_eco1`). Runs and
what went unchecked are in runs/release.rst and runs/eco1.rst.

**RTL freeze: commit `b0bd1bd`.** From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

![fdb final layout](runs/fdb_8_eco1.png)

*The top level's final layout of release 1.2 (layout run 26 with the ECO 1
stage, from the make signoff of commit `6f7dba8`, whose layout the closing
run of `ba98b03` builds again, 906 by 451.5 um):
eight way partitions in two rows, the spine between them with the front
end, merge and engine at its west end, and the station channels between
the columns. ECO 1's 121 cells at the top lie in the west block.*

## Targets and measured results

The figures come from the closing `make signoff` of release 1.2 (commit
`ba98b03`, layout run 26 with ECO 1): sign-off's whole runs of both ECO
configurations with the release bars (runs/eco1.rst, section 4; runs/signoff_fdb.rst and
runs/signoff_fdb_way.rst, section 9) and the project's own checks on the
same layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +22.2 ps; `fdb` +14.7 ps (sign-off); flat, every bus segment at least +26.4 ps, whole design +3.2 ps (ECO 1's new register-file cones) | release 1.2 |
| Hold at FF | 8 ps uncertainty | `fdb_way` +9.7 ps; `fdb` +8.0 ps, flat +7.8 ps | release 1.2 |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.28 ns; `fdb` +1.34 ns | release 1.2 |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | bench test=workload; throughput.rst |
| Lookups delayed | 0 | 0 | bench test=workload |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways, RTL and both ECO netlists | bench and gatesim test=latency |
| Through-bus latency | 3 cycles | 3; its four segments meet at SS and FF in flat timing | test=latency; busplan.rst |
| Way counts (ECO 1) | 0 to 2,048 per way at WAY_COUNT | a full way reads 2,048, and 2,047 after a DELETE; the census equals ENTRY_COUNT with the engine idle | bench test=core_reset, workload, replay |
| Outline | about twice as wide as tall; at most 37,300 / 420,000 um2 | 906 by 451.5 um, 2.007 to 1, 409,059 um2; `fdb_way` 216.702 by 170.64 um, 36,978 um2 | release 1.2 |
| Partition utilization | 62% | 61.5% | release 1.2 |
| Plain channels | at most 12 um | 5.18 um widest at the top; the partition's logic channels 11.88 um | release 1.2 |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | release 1.2 |
| SLVT share per level | at most 32% | `fdb_way` 27.3%, `fdb` 14.5% | release 1.2 |
| Clock tree | slew 80 ps (SDC), 60 ps at TT (sign-off) | top registers 677 to 704 ps at SS (skew 26.5 ps), clock-pin slew at most 77.6 ps SS, 70.0 ps TT at the tree's root; sign-off's clock check passes | release 1.2 |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` VDD 0.33%, VSS 0.36%; `fdb` VDD 2.27%, VSS 2.34%; sum VDD 2.60%, VSS 2.70% | release 1.2 |
| Cells | 58,000 / 70,000 ceilings; planned 18,054 / 63,369, estimated 29,000 / 35,000 | ECO 1 added 93 and removed 6 cells in `fdb_way` (24,447 placed), added 121 and removed 72 in `fdb` (90,640 placed); the patched synthesis has 18,023 / 63,286 | release 1.2; specification, 1.1 |
| Coverage | 90% lines and branches | `fdb_way` 99.2% / 98.0%; `fdb` 99.3% / 98.7% | release 1.2 |
| Mutants | 85% all, 70% control | partition 93.3% / 90%; top 93.3% / 100% | release 1.2; runs/mutants.rst |

SRAM timing and power are estimates, since the kit's SRAM views are
typical only.

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size and its freeze, all twelve bench runs, coverage
and mutants at both levels, both levels signed off whole at outline 1.1
(release 1.1) and with ECO 1 (release 1.2) in one `make signoff` each from a
clean clone with the release bars (SIGNOFF PASS, drc, lvs, ir, levels,
frozen, goals and record included), the outline of about 2 to 1
(runs/outline.rst), ECO 1: WAY_COUNT specified, patched in eco/ (RTL,
testbench, model), applied as a stage on release 1.1's routed databases
with its frozen and goal checks, and proved equivalent to the patched RTL
(runs/eco1.rst), flat timing of every bus segment, equivalence and
gate-level simulation of both levels' netlists, scan shift through all nine
chains and the four-state reset simulation on the final netlists, the drop
sum of both levels, the hand-off views (`make handoff`, from the ECO 1
databases in runs/handoff.rst), the cells per unit (`make fdb-units`,
`make fdb_way-units`), the final bus plan, and CI.

Open: several surviving mutants have neither a test nor a proof
(runs/mutants.rst): in the ECO configurations' draws the top's 14 and 31
and the partition's 0, 14, 90 and 106; the partition's mutant 13 is set
aside by sign-off's rule. Release 1.1's top mutant 13 is not in the ECO
draw. After a scrub clears a slot that is uncorrectable in both replicas,
the way counts and STASH_COUNT can differ from ENTRY_COUNT by one, and no
test reaches that case (design review, section 8, E4). ECO 1's new
register-file cones meet flat timing by 3.2 ps only. Equivalence is proved
with `scan_en` low only. The SRAM views are typical only, so every figure
that includes the SRAMs is an estimate. The partition's feedthrough budget
(180 ps) does not by itself bound the top's segment from `bm_wr_in` to
station 0, which the top's sign-off and the flat timing check hold on the
measured feedthrough (119 ps; bus plan, section 5.6). The top's drop is
2.27% and 2.34% against 2.5%, within the sum of 3% by 0.40 and 0.30
points. Sign-off's drc judged 838 of the top's 4,186 windows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
design and bench checks at both levels, the model's tests, both levels' flow
at full size through detailed routing, sign-off's early checks, the
floorplan and scan target check, and the equivalence checks, then ECO 1's
benches, patched model, stage (with sign-off's frozen and layout checks)
and equivalence, and prints one line per step.

Other targets: `make model` (the Murphi models, outside CI), `make
LEVEL-synth`, `LEVEL-place`, `LEVEL-route`, `LEVEL-final`, `LEVEL-eco`,
`LEVEL-views` and `LEVEL-units` for `fdb_way` and `fdb`, `make eco-src`,
`eco-synth`, `fdb_way-eco1`, `fdb-eco1` and `LEVEL-eco1-eqcheck` for ECO 1,
`make signoff` for the whole sign-off of both levels with the ECO stages and
the project's own checks (release 1.2; `FDB_RELEASE=1.1` signs off release
1.1's stage instead), `make handoff` for the hand-off views of both levels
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
| eco/ | ECO 1's patches to the RTL, testbench and model, and the registers whose cones it copies |
| rtl/ | SystemVerilog of the top; rtl/way/ the partition |
| tb/ | the self-checking top-level testbench and the SRAM simulation models |
| model/ | Python reference and throughput models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan generators, power grid, scan and layout hooks by level; flow/eco/ the ECO 1 stage |
| scripts/ | the project's own checks (utilization, channels, SLVT, clocks, flat timing, scan, reset, IR sum) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | unit benches, test cases the project writes (cases/) and outside files (fixtures/) |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
