#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Build and run the clock gating benches in Verilator
# ----------------------------------------------------------------------------
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/gating_tb}
SEED=${SEED:-11}
MUTANT=${MUTANT:-}
MUTANTS="stuck_enable stuck_bank open_bank journal_drop scan_off"
EXPECT_FAIL=0

usage() {
  echo "usage: run.sh                             run the benches on rtl/way" >&2
  echo "       MUTANT=NAME run.sh --expect-fail   run them on a mutant copy, pass if it is caught" >&2
  echo "       MUTANT=all run.sh --expect-fail    every mutant: $MUTANTS" >&2
  exit 2
}

[ $# -le 1 ] || usage
case "${1-}" in
  "")            ;;
  --expect-fail) EXPECT_FAIL=1 ;;
  *)             usage ;;
esac
[ "$EXPECT_FAIL" = 0 ] || [ -n "$MUTANT" ] || usage

# ============================================================================
# Every mutant in turn
# ============================================================================

if [ "$MUTANT" = all ]; then
  [ "$EXPECT_FAIL" = 1 ] || usage
  missed=""
  for name in $MUTANTS; do
    MUTANT=$name OUT=$OUT "$0" --expect-fail || missed="$missed $name"
    echo
  done
  if [ -n "$missed" ]; then
    echo "FAIL gating mutants: not caught:$missed"
    exit 1
  fi
  echo "PASS gating mutants: every mutant caught ($MUTANTS)"
  exit 0
fi

# ============================================================================
# Mutant copy of the RTL
# ============================================================================

RTL=$ROOT/rtl/way

if [ -n "$MUTANT" ]; then
  case $MUTANT in
    stuck_enable)
      FILE=fdb_clock_gate.sv
      EDIT="s/\.ENA  *(enable)/.ENA  (1'b1)/" ;;
    scan_off)
      FILE=fdb_clock_gate.sv
      EDIT="s/\.SE  *(test_enable)/.SE   (1'b0)/" ;;
    stuck_bank)
      FILE=fdb_way_replica.sv
      EDIT="s/rd_hash\[9:8\] == 2'(b)/rd_hash[8:7] == 2'(b)/" ;;
    open_bank)
      FILE=fdb_way_replica.sv
      EDIT="/u_gate_high/,/gated_clk/s/\.enable  *(ce)/.enable      (ce || rd_en)/" ;;
    journal_drop)
      FILE=fdb_way_journal.sv
      EDIT="s/\.enable  *(ce)/.enable      (ce || rec_valid)/" ;;
    *)
      echo "ERROR unknown mutant $MUTANT" >&2
      usage ;;
  esac

  OUT=$OUT/mutant_$MUTANT
  RTL=$OUT/rtl
  rm -rf "$RTL"
  mkdir -p "$RTL"
  cp "$ROOT"/rtl/way/*.sv "$RTL"/
  sed -i "$EDIT" "$RTL/$FILE"
  if cmp -s "$ROOT/rtl/way/$FILE" "$RTL/$FILE"; then
    echo "ERROR mutant $MUTANT: the edit of $FILE matched nothing"
    exit 2
  fi
  echo "Mutant $MUTANT: the benches run on an edited copy of $FILE and are expected to fail"
  diff "$ROOT/rtl/way/$FILE" "$RTL/$FILE"
fi

# ============================================================================
# Benches
# ============================================================================

PASSED=""
FAILED=""
BROKEN=""

bench() {
  name=$1
  shift
  dir=$OUT/$name
  mkdir -p "$dir"

  start=$(date +%s)
  if ! verilator --binary --timing --sched-zero-delay -j 2 -Wall \
       -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --x-initial unique --x-assign unique \
       -Mdir "$dir" --top-module "$name" \
       "$ROOT/tests/gating/$name.sv" "$ROOT/tests/models/icg_cell.sv" "$@" \
       > "$dir/build.log" 2>&1; then
    echo "ERROR $name: build failed, see $dir/build.log"
    BROKEN="$BROKEN $name"
    return
  fi
  built=$(date +%s)

  "$dir/V$name" +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$dir/run.log" 2>&1
  status=$?
  done_at=$(date +%s)

  grep "^ERROR" "$dir/run.log" | head -3
  line=$(grep -E "^(PASS|FAIL) $name" "$dir/run.log" | head -1)
  if [ -z "$line" ]; then
    echo "ERROR $name: no result line (exit $status), see $dir/run.log"
    BROKEN="$BROKEN $name"
    return
  fi
  echo "$line"
  echo "  seed $SEED, build $((built - start)) s, run $((done_at - built)) s"

  case $line in
    *watchdog*) BROKEN="$BROKEN $name" ;;
    PASS*)      [ "$status" = 0 ] && PASSED="$PASSED $name" || BROKEN="$BROKEN $name" ;;
    *)          FAILED="$FAILED $name" ;;
  esac
}

bench tb_fdb_clock_gate \
  "$RTL/fdb_clock_gate.sv"

bench tb_fdb_way_replica \
  "$RTL/fdb_clock_gate.sv" "$RTL/fdb_way_replica.sv" \
  "$RTL/fdb_sram_256x128.sv" "$RTL/fdb_sram_256x64.sv" \
  "$ROOT/tb/models/fakeram_256x128.v" "$ROOT/tb/models/fakeram_256x64.v"

bench tb_fdb_way_journal \
  "$RTL/fdb_clock_gate.sv" "$RTL/fdb_way_journal.sv" "$RTL/fdb_sram_256x128.sv" \
  "$ROOT/tb/models/fakeram_256x128.v"

# ============================================================================
# Verdict
# ============================================================================

if [ -n "$MUTANT" ]; then
  if [ -n "$BROKEN" ]; then
    echo "ERROR mutant $MUTANT not judged: no verdict from$BROKEN"
    exit 2
  fi
  if [ -z "$FAILED" ]; then
    echo "SURVIVED mutant $MUTANT: every bench passed"
    exit 1
  fi
  echo "CAUGHT mutant $MUTANT by$FAILED (passed:${PASSED:- none})"
  [ "$EXPECT_FAIL" = 1 ] && exit 0
  exit 1
fi

if [ -n "$FAILED$BROKEN" ]; then
  echo "FAIL gating benches:$FAILED$BROKEN"
  exit 1
fi
echo "PASS gating benches:$PASSED"
