#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Workload run of the top bench with the gate counters
# ----------------------------------------------------------------------------
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/power/bench}
SEED=${SEED:-1}
PERIOD_NS=0.714
REF=$ROOT/tests/power/gate_counts.ref
MUTANT=${MUTANT:-}
MODE=count

usage() {
  echo "usage: run.sh                             count the edges of every clock gate" >&2
  echo "       run.sh --check                     compare the counts with gate_counts.ref" >&2
  echo "       run.sh --write-ref                 write gate_counts.ref from this run" >&2
  echo "       MUTANT=NAME run.sh --expect-fail   check a mutant copy, pass if it is caught" >&2
  echo "mutants: top_stuck_enable cell_stuck_open" >&2
  exit 2
}

[ $# -le 1 ] || usage
case "${1-}" in
  "")            ;;
  --check)       MODE=check ;;
  --write-ref)   MODE=write ;;
  --expect-fail) MODE=expect ;;
  *)             usage ;;
esac
[ "$MODE" != expect ] || [ -n "$MUTANT" ] || usage
[ -z "$MUTANT" ] || [ "$MODE" = check ] || [ "$MODE" = expect ] || usage

# ============================================================================
# Design files, or a mutant copy of them
# ============================================================================

RTL=rtl

if [ -n "$MUTANT" ]; then
  case $MUTANT in
    top_stuck_enable)
      FILE=fdb_engine.sv
      GATE=u_engine.u_gate_sum_d
      EDIT="/u_gate_sum_d (/,/gated_clk/s/\.enable  *(tag_d_valid\[RSP_DELAY-2\])/.enable      (1'b1)/" ;;
    way_test_enable)
      FILE=way/fdb_way_replica.sv
      GATE="u_way0.u_replica_d.g_bank[0].u_gate_high"
      EDIT="/u_gate_high (/,/gated_clk/s/\.test_enable (scan_en)/.test_enable (1'b1)/" ;;
    cell_stuck_open)
      FILE=way/fdb_clock_gate.sv
      GATE=u_engine.u_gate_sum_d
      EDIT="s/\.ENA  *(enable)/.ENA  (1'b1)/" ;;
    *)
      echo "ERROR unknown mutant $MUTANT" >&2
      usage ;;
  esac

  OUT=$ROOT/build/power/mutant/$MUTANT
  RTL=$OUT/rtl
  rm -rf "$RTL"
  mkdir -p "$OUT"
  cp -r "$ROOT"/rtl "$RTL"
  sed -i "$EDIT" "$RTL/$FILE"
  if cmp -s "$ROOT/rtl/$FILE" "$RTL/$FILE"; then
    echo "ERROR mutant $MUTANT: the edit of $FILE matched nothing"
    exit 2
  fi
  echo "Mutant $MUTANT: the gate counts of an edited copy of $FILE are expected to differ at $GATE"
  diff "$ROOT/rtl/$FILE" "$RTL/$FILE"
fi

FILES=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2]
files = [rtl + name[3:] if name.startswith('rtl/') else name for name in design['files']]
print(' '.join(files + design['bench']['files']))
" "$ROOT"/designs/fdb.json "$RTL") || exit 2

# ============================================================================
# Build and workload run
# ============================================================================

mkdir -p "$OUT"
cd "$ROOT"
start=$(date +%s)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --cc --main --exe --build --build-jobs 4 -O1 \
  -Mdir "$OUT"/obj --prefix Vbench --top-module fdb_tb -o bench \
  -I"$RTL" -I"$RTL"/way -Itb \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tests/models/icg_cell.sv \
  $FILES tests/power/power_gate_count.sv > "$OUT"/build.log 2>&1 \
  || { tail -20 "$OUT"/build.log; echo "ERROR build failed, see $OUT/build.log"; exit 2; }
built=$(date +%s)

# same seed and period as the sign-off workload run
"$OUT"/obj/bench +verilator+seed+"$SEED" +test=workload +period_ns=$PERIOD_NS > "$OUT"/run.log 2>&1 \
  || { tail -20 "$OUT"/run.log; echo "ERROR workload run failed, see $OUT/run.log"; exit 2; }
done_at=$(date +%s)
echo "seed $SEED, build $((built - start)) s, run $((done_at - built)) s"

grep -q "^BENCH PASS" "$OUT"/run.log || { echo "ERROR no BENCH PASS in $OUT/run.log"; exit 2; }

# the power projection reads the partition's gates alone
PARTITION=$(grep -c "^POWER gate fdb_tb\.dut\.u_way[0-7]\." "$OUT"/run.log)
[ "$PARTITION" = 136 ] || { echo "ERROR $PARTITION partition gate counts, 136 expected (8 ways of 17)"; exit 2; }
grep "^POWER gate fdb_tb\.dut\.u_way[0-7]\.\|^FIGURE cycles" "$OUT"/run.log > "$OUT"/gates.txt

# ============================================================================
# Gate counts against the reference
# ============================================================================

# Exit 1 is a difference in the counts and exit 2 a run or file that cannot
# be judged. A mutant counts as caught only when its own gate differs.
python3 - "$OUT"/run.log "$OUT"/counts.txt "$REF" "$MODE" "$SEED" "$PERIOD_NS" "${GATE-}" <<'EOF'
import re
import sys
from pathlib import Path

log, counts_path, ref_path, mode, seed, period, mutated = sys.argv[1:]
ref_name = "tests/power/gate_counts.ref"

GATE_LINE = re.compile(r"POWER gate fdb_tb\.dut\.(\S+)\.u_power_count "
                       r"cycles (\d+) enabled (\d+) test (\d+) gated_edges (\d+)")
OPEN_LINE = re.compile(r"POWER open fdb_tb\.dut\.(\S+)\.u_power_count opened (\d+)")
REF_LINE = re.compile(r"(\S+) +(\d+) +(\d+)")


def order(gate):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", gate)]


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


# counts of the run
gates = {}
opened = {}
cycles = None
for number, line in enumerate(Path(log).read_text().splitlines(), start=1):
    if line.startswith("FIGURE cycles "):
        cycles = int(line.split()[2])
    if not line.startswith("POWER "):
        continue
    if match := GATE_LINE.fullmatch(line):
        gates[match[1]] = (int(match[3]), int(match[5]))
    elif match := OPEN_LINE.fullmatch(line):
        opened[match[1]] = int(match[2])
    else:
        stop(f"{log}:{number}: unparsed line {line!r}")
if not gates:
    stop(f"{log}: no gate counts")
if cycles is None:
    stop(f"{log}: no FIGURE cycles line")
if set(gates) != set(opened):
    stop(f"{log}: gate and open lines name different gates")
workload = f"workload seed {seed} period_ns {period} cycles {cycles}"

# every gated edge needs the enable or the test enable at its clock edge
failed = []
for gate in sorted(gates, key=order):
    edges = gates[gate][1]
    if edges != opened[gate]:
        print(f"FAIL {gate}: {edges} gated edges for {opened[gate]} "
              f"enabled or test enabled cycles")
        failed.append(gate)

width = max(len(gate) for gate in gates)
rows = [f"{gate:<{width}}  {gates[gate][0]:>7}  {gates[gate][1]:>11}" for gate in sorted(gates, key=order)]
Path(counts_path).write_text(workload + "\n" + "\n".join(rows) + "\n")

if mode == "count":
    if failed:
        print(f"FAIL gate counts: gated edges differ from the open cycles at {' '.join(failed)}")
        sys.exit(1)
    print(f"PASS gate counts: {len(gates)} gates, {counts_path}")
    sys.exit(0)

# reference
if mode == "write":
    if failed:
        stop(f"{ref_name} not written: gated edges differ from the open cycles")
    header = [
        "# " + "-" * 76,
        "# gate_counts.ref    Enabled cycles and gated edges of every clock gate",
        "# " + "-" * 76,
        "# Generated by tests/power/run.sh --write-ref from the workload run of the",
        "# top bench. A change of a gate's enable or of the workload needs this file",
        "# written again, with the reason in the commit message.",
        "",
        workload,
        "",
        f"# {'gate':<{width - 2}}  {'enabled':>7}  {'gated_edges':>11}",
    ]
    Path(ref_path).write_text("\n".join(header + rows) + "\n")
    print(f"WROTE {ref_name}: {len(gates)} gates, {workload}")
    sys.exit(0)

try:
    ref_lines = Path(ref_path).read_text().splitlines()
except OSError as error:
    stop(f"cannot read {ref_name}: {error.strerror}")

reference = {}
ref_workload = None
for number, line in enumerate(ref_lines, start=1):
    if not line.strip() or line.startswith("#"):
        continue
    if line.startswith("workload "):
        ref_workload = line.strip()
    elif match := REF_LINE.fullmatch(line.strip()):
        if match[1] in reference:
            stop(f"{ref_name}:{number}: gate {match[1]} listed twice")
        reference[match[1]] = (int(match[2]), int(match[3]))
    else:
        stop(f"{ref_name}:{number}: unparsed line {line!r}")
if ref_workload is None or not reference:
    stop(f"{ref_name}: no workload line or no gates")

if ref_workload != workload:
    print(f"FAIL workload: {workload}, reference {ref_workload.removeprefix('workload ')}")
for gate in sorted(set(gates) | set(reference), key=order):
    if gate not in gates:
        print(f"FAIL {gate}: missing from the run")
    elif gate not in reference:
        print(f"FAIL {gate}: not in the reference")
    elif gates[gate] != reference[gate]:
        print(f"FAIL {gate}: enabled {gates[gate][0]} gated_edges {gates[gate][1]}, "
              f"reference {reference[gate][0]} {reference[gate][1]}")
    else:
        continue
    if gate not in failed:
        failed.append(gate)

named = " ".join(failed[:10]) + (f" and {len(failed) - 10} more" if len(failed) > 10 else "")

if mutated:
    if not failed:
        print(f"SURVIVED mutant: {len(gates)} gates equal {ref_name}")
        sys.exit(1)
    if mutated not in failed:
        print(f"ERROR mutant not judged: counts differ at {named} but not at {mutated}")
        sys.exit(2)
    print(f"CAUGHT mutant at {mutated} ({len(failed)} of {len(gates)} gates differ: {named})")
    sys.exit(0 if mode == "expect" else 1)

if failed or ref_workload != workload:
    print(f"FAIL gate counts: {len(failed)} of {len(gates)} gates differ from {ref_name}: "
          f"{named or 'none, the workload differs'}")
    sys.exit(1)
print(f"PASS gate counts: {len(gates)} gates equal {ref_name}")
EOF
