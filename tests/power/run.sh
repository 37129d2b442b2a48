#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Workload run of the top bench with the gate counters
# ----------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/power/bench}
SEED=${SEED:-1}

# design and bench files as the design description lists them
FILES=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(design['files'] + design['bench']['files']))
" "$ROOT"/designs/fdb.json)

mkdir -p "$OUT"
cd "$ROOT"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --cc --main --exe --build --build-jobs 4 -O1 \
  -Mdir "$OUT"/obj --prefix Vbench --top-module fdb_tb -o bench \
  -Irtl -Irtl/way -Itb \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tests/models/icg_cell.sv \
  $FILES tests/power/power_gate_count.sv > "$OUT"/build.log 2>&1 \
  || { tail -20 "$OUT"/build.log; exit 1; }

# same seed and period as the sign-off workload run
"$OUT"/obj/bench +verilator+seed+"$SEED" +test=workload +period_ns=0.714 > "$OUT"/run.log 2>&1 \
  || { tail -20 "$OUT"/run.log; exit 1; }

grep -q "^BENCH PASS" "$OUT"/run.log || { echo "run.sh: FAIL no BENCH PASS in $OUT/run.log"; exit 1; }
GATES=$(grep -c "^POWER gate " "$OUT"/run.log || true)
[ "$GATES" = 136 ] || { echo "run.sh: FAIL $GATES gate counts, 136 expected (8 ways of 17)"; exit 1; }
grep "^POWER gate \|^FIGURE cycles" "$OUT"/run.log > "$OUT"/gates.txt
echo "run.sh: $GATES gates counted, $OUT/gates.txt"
