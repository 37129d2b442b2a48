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

**Status: release 1.4 is signed off. It mends five defects of release 1.3
at the ports and times the top's gated flip-flops in shift mode in every
timer, in one new layout of both levels from the RTL at outline 1.1 (a die
of 906 by 451.5 um, 2.007 to 1): an acknowledge taken just before `rst_n`
fell is held until `rp_req` falls, a CMD_GO pending over `rst_n` runs on
the command fields that the host wrote (they have no reset), READ_SLOT
completes while only lane `s` is busy and reports the corrected flag of the
slot that it read, every journal record follows from the records numbered
before it, and the shift constraints hold `scan_en` at the scan
flip-flops' SE pins (interface datasheet, sections 2.1 and 7; specification,
sections 4.2, 4.4 and 6.1). In a clean clone of commit `af1ff89`, `make
signoff SIGNOFF_FLAGS=--record` built both levels from the RTL and ended
both configurations' whole runs with SIGNOFF PASS (power goals and levels
included), and every one of the project's own checks passed on the same
layouts (runs/release.rst, section 9). `tb/pending` is empty. The commits
after `af1ff89` change documents, records, the developer tests and CI's
units step only (STATUS's access time, the scan_en budget and the scan
section of the datasheets, pairs of learn events for parked keys and a
one-line fault that they catch); the block and its figures are those of
`af1ff89`.**

**Releases.**

| Release | Commit | What | Build |
|---|---|---|---|
| 1.4 | `af1ff89` | five port defects mended, shift timing of the gated flops | `make signoff` |
| 1.3 | `fe959d0` | clock gating of the SRAMs and the top's register banks, ECO 1 folded into the sources | `make signoff` at that commit |
| 1.2 | `ba98b03` | release 1.1 with ECO 1 (WAY_COUNT, 12-bit way counts) | `make signoff` at that commit |
| 1.1 | `7bfe3e0` | outline 1.1: 906 by 451.5 um, partition 216.7 by 170.64 um | `make signoff` at that commit |
| 1.0 | `bfc128e` | 840 by 500 um, partition 200.5 by 185.8 um | `make signoff` at that commit |

Each release is built by `make signoff` in a clone of its own commit. No
ECO or metal change was made for release 1.4, so no such script or patch
stands in the tree. `FDB_OUTLINE=1.0` still builds release 1.0's
floorplans from the current sources. Runs and what went unchecked are in
runs/release.rst and runs/README.rst.

**RTL freeze: commit `b0bd1bd`.** From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit;
release 1.3's gating cites release 1.2's sign-off power report, and release
1.4's mends cite the failing cases of the developer tests.

![fdb final layout](runs/fdb_7_eco.png)

*The top level's final layout of release 1.4 (layout run 39, which the
closing run of `af1ff89` builds again, 906 by 451.5 um): eight way
partitions in two rows, the spine between them with the front end, merge
and engine at its west end, and the station channels between the
columns.*

## Targets and measured results

The figures come from the partition of layout run 37 and the top of layout
run 39, which the closing `make signoff` of release 1.4 (commit `af1ff89`)
builds again: sign-off's whole runs of both levels and the project's own
checks on the same layouts (runs/release.rst, section 9). Release 1.3's
figures stand beside them.

| Target | Specification | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Power at the workload, TT | `fdb_way` at most 75 mW, `fdb` at most 650 mW | `fdb_way` 53.4 mW; `fdb` 477.8 mW | 53.2 mW; 476.2 mW |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 714 ps, 21 ps uncertainty | `fdb_way` +27.6 ps; `fdb` +5.0 ps (sign-off); flat, whole design +0.7 ps | +36.6 ps; +7.7 ps; flat +1.7 ps |
| Hold at FF | 8 ps uncertainty | `fdb_way` +8.1 ps; `fdb` +9.2 ps; flat +9.4 ps | +9.8 ps; +9.9 ps; flat +10.0 ps |
| Register port clock, scan shift at 200 MHz | 5 ns | `fdb_way` shift setup +2.19 ns; `fdb` +249 ps, on `scan_en` to a clock gate's test enable, which shift now times | +2.28 ns; +1.43 ns (the gates' test enables untimed) |
| Register access time | datasheet, section 3.4 | at most 3 `reg_clk` cycles to `rp_ack` for a top register, 4 for STATUS and a way's (developer test) | not given as a bound |
| Learn rate at 90% occupancy, lanes busy 7 of 8 | at most 16 cycles per insert | 12.27 cycles (bench), 11.41 (model) | the same |
| Lookups delayed | 0 | 0 | 0 |
| Lookup latency, every way | 13 cycles | 13 on both lanes from all eight ways, RTL and both netlists | the same |
| Through-bus latency | 3 cycles | 3; its four segments meet at SS and FF in flat timing | the same |
| Way counts | 0 to 2,048 per way at WAY_COUNT | a full way reads 2,048, and 2,047 after a DELETE | the same |
| Outline | about twice as wide as tall; at most 37,300 / 420,000 um2 | 906 by 451.5 um, 2.007 to 1, 409,059 um2; `fdb_way` 216.702 by 170.64 um, 36,978 um2 | the same |
| Partition utilization | 62% | 61.5% | 61.5% |
| Plain channels | at most 12 um | 5.18 um widest at the top; the partition's logic channels 11.88 um | the same |
| Routing layers | M6 partition, M7 top, M8 and M9 power | as specified, router clean at both levels | the same |
| SLVT share per level | at most 32% | `fdb_way` 28.2%, `fdb` 12.6% | 28.1%, 14.0% |
| Clock tree | slew 80 ps at every pin (SDC, both levels), 60 ps at TT (sign-off) | top registers 742 to 773 ps at SS (31.0 ps, the gated banks latest), partition registers 230 to 242 ps and SRAM clocks 292 to 303 ps; clock-pin slew at most 61.2 ps (top) and 63.2 ps (partition, gates included) at SS | top 703 to 754 ps (51.1 ps), 74.3 ps and 58.7 ps |
| Static IR drop | 0.5% partition, 2.5% top, 3% sum | `fdb_way` VDD 0.23%, VSS 0.22%; `fdb` VDD 1.05%, VSS 1.08%; sum VDD 1.28%, VSS 1.30% | 0.33%; 1.04%; 1.37% (VDD) |
| Cells | 58,000 / 70,000 ceilings | synthesis 18,163 / 64,463; placed 25,057 / 97,015 | 18,050 / 63,606 |
| Coverage | 90% lines and branches | `fdb_way` 99.2% / 98.0%; `fdb` 99.3% / 95.0% | the same |
| Mutants | 85% all, 70% control | partition 93.3% / 90%; top 90% / 95% | 93.3% / 90%; 93.3% / 95% |

SRAM timing and power are estimates, since the kit's SRAM views are
typical only.

## Closed and open

Closed: the specification and interface datasheet (doc/), the Python
reference and throughput models, both Murphi models (`make model`), the RTL
of every unit at full size, all twelve bench runs, coverage and mutants at
both levels, releases 1.1 to 1.3 signed off at their commits, and release
1.4: the five defects at the ports mended (an acknowledge over `rst_n`, a
CMD_GO pending over `rst_n`, READ_SLOT under a busy source lane and its
corrected flag, records numbered after changes that their decisions did
not see), each with a case of the top-level developer tests (`make -C
tests/top cases` and `order`) that failed on release 1.3's RTL and passes
now; the interface datasheet's rules that a reader had to guess; the shift
constraints and the hand-off's shift SDC, under which every timer times the
chain links of the gated flip-flops and `scan_en` to every gate's test
enable; the review of the changes (design review, section 10) and its
finding R1 fixed, with a four-state check that failed before the fix; both
levels signed off whole in one `make signoff` from a clean clone; the top's
registers within the tree builder's 40 ps of spread; flat timing of every
bus segment; equivalence of both levels' netlists with the RTL; scan shift
through all nine chains and the four-state reset simulation on the final
netlists; the clock-pin slew of both trees, gates included; the hand-off
views (`make handoff`, runs/handoff.rst, section 7) and the integration
datasheet of release 1.4; and CI with the unit benches and developer tests,
which passed whole on a clean checkout of commit `804a396` (release 1.4
with its records) in 85 minutes; the later commits change documents and
the developer tests, whose benches passed again (runs/ci.rst, section 9);
a one-line fault of the engine's stash update flag that passed every CI
test now fails the journal order bench's case `parked_relearn`, and CI
runs that fault (runs/mutants.rst, section 7); the whole CI passed on a
clean checkout of commit `9d1b113` in 80 minutes (runs/ci.rst, section
9).

Open: several surviving mutants of sign-off's draws have neither a test
nor a proof (runs/mutants.rst, sections 5 and 6): the partition's 0, 90
and 106 and the top's 14 and 22. The partition's 5 and the top's 100 change
only when a gate opens, and the gate edge counts catch both. The top's 0
breaks the record key of the second write of a slot, which no bench run
compares; the journal order bench catches a stronger copy of it, and the
draw's own mutant was not run there. 98 of the top's 135 gates open only
during `rst_n` or never in the workload, so a gate stuck closed there is
seen only by the bench runs that load those banks. The top meets setup by
5.0 ps in sign-off and the whole design by 0.7 ps in flat timing. A slot
read waits for a write slot with lane `s` idle and no write taken, and
nothing bounds that wait under a load that writes in every write slot
(design review, section 10, R2; 91 cycles at most in the review's run).
After a scrub clears a slot that is uncorrectable in both replicas, the way
counts and STASH_COUNT can differ from ENTRY_COUNT by one, and no test
reaches that case (design review, section 8, E4). Equivalence is proved
with `scan_en` low only, and the scan flip-flops' enables are held, not
timed, in shift. The SRAM views are typical only, and the kit's SRAM model
charges power on every clock edge whatever the chip enable, so every figure
that includes the SRAMs is an estimate. The partition's feedthrough budget
(180 ps) does not by itself bound the top's segment from `bm_wr_in` to
station 0, which the top's sign-off and the flat timing check hold (bus
plan, section 5.6); it has +4.1 ps in flat timing.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's
design and bench checks at both levels, the model's tests, the unit benches
of the partition and the engine and the top-level developer tests with
their one-line faults, the
clock gates' own benches with their gate mutants and every gate's edge
counts over the workload, both levels' flow at full size through detailed
routing, sign-off's early checks, the floorplan and scan target check, and
the equivalence checks, and prints one line per step.

Other targets: `make model` (the Murphi models, outside CI), `make
LEVEL-synth`, `LEVEL-place`, `LEVEL-route`, `LEVEL-final`, `LEVEL-eco`,
`LEVEL-views` and `LEVEL-units` for `fdb_way` and `fdb`, `make signoff` for
the whole sign-off of both levels and the project's own checks, `make
handoff` for the hand-off views of both levels (doc/integration.rst,
section 7), and `make fdb-study` for the top's spine, west block and flat
timing at global routing. The top-level developer tests are `make -C
tests/top run` (through-bus, register port and its access times), `cases`
(the register port over `rst_n`, READ_SLOT under a busy source lane and its
corrected flag) and `order` (journal records against concurrent changes,
and pairs of learn events for parked keys), each with `CASE=name` for one
case; `make -C tests/top mutants` runs the cases against the one-line
faults of the RTL that they must catch (runs/mutants.rst, section 7). Every target builds the outline that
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
