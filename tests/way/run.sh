#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Build and run the way unit bench in Verilator
# ----------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/way_rtl/tb}
SEED=${SEED:-7}

mkdir -p "$OUT"
verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --x-initial unique --x-assign unique \
  -Mdir "$OUT" --top-module tb_fdb_way \
  "$ROOT"/tests/way/tb_fdb_way.sv "$ROOT"/rtl/way/*.sv \
  "$ROOT"/tb/models/fakeram_256x128.v "$ROOT"/tb/models/fakeram_256x64.v "$ROOT"/tests/models/icg_cell.sv
"$OUT"/Vtb_fdb_way +verilator+rand+reset+2 +verilator+seed+"$SEED" | tee "$OUT"/run.log
grep -q "^PASS tb_fdb_way" "$OUT"/run.log
