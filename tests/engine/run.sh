#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Build and run the engine unit bench in Verilator
# ----------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/engine_rtl/tb}
SEED=${SEED:-3}

mkdir -p "$OUT"
verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME \
  --x-initial unique --x-assign unique \
  -Mdir "$OUT" --top-module tb_fdb_engine \
  "$ROOT"/tests/engine/tb_fdb_engine.sv "$ROOT"/rtl/fdb_engine*.sv \
  "$ROOT"/rtl/way/fdb_clock_gate.sv "$ROOT"/tests/models/icg_cell.sv > "$OUT"/build.log

verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME \
  -Mdir "$OUT"/decide --top-module tb_fdb_engine_decide \
  "$ROOT"/tests/engine/tb_fdb_engine_decide.sv "$ROOT"/rtl/fdb_engine_decide.sv > "$OUT"/build_decide.log
"$OUT"/decide/Vtb_fdb_engine_decide +verilator+seed+"$SEED" | tee "$OUT"/run_decide.log
grep -q "^PASS tb_fdb_engine_decide" "$OUT"/run_decide.log

# idle ingress, then lanes busy about half of the cycles
for LOAD in 0 50; do
  "$OUT"/Vtb_fdb_engine +verilator+rand+reset+2 +verilator+seed+"$SEED" +load="$LOAD" \
    | tee "$OUT"/run_$LOAD.log
  grep -q "^PASS tb_fdb_engine" "$OUT"/run_$LOAD.log
done

# Fill of the whole top to 99.8%, with chains, parks and overflows (a few
# minutes); run with FILL=1.
if [ "${FILL:-0}" = 1 ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$OUT"/fill --top-module tb_fdb_engine_fill \
    "$ROOT"/rtl/fdb_top_pkg.sv "$ROOT"/rtl/way/*.sv $(ls "$ROOT"/rtl/fdb*.sv | grep -v _pkg) \
    "$ROOT"/tb/models/fakeram_256x128.v "$ROOT"/tb/models/fakeram_256x64.v "$ROOT"/tests/models/icg_cell.sv \
    "$ROOT"/tests/engine/tb_fdb_engine_fill.sv > "$OUT"/build_fill.log
  "$OUT"/fill/Vtb_fdb_engine_fill +verilator+seed+"$SEED" | tee "$OUT"/run_fill.log
  grep -q "^PASS tb_fdb_engine_fill" "$OUT"/run_fill.log
fi
