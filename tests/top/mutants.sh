#!/bin/sh
# ----------------------------------------------------------------------------
# mutants.sh    One-line faults of the RTL that a developer case must catch
# ----------------------------------------------------------------------------
#
# Each mutant changes one line of one RTL file, in a copy of rtl/, and names
# the bench and case that must fail on it. A mutant is caught when its edit
# matched the line exactly and the bench printed that case's FAIL line; an
# edit that matches nothing, a build that fails or a case that passes or
# does not run is not caught. Passes when every mutant is caught.
#
#   BUILD=dir THREADS=n mutants.sh [NAME ...]

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_rtl/test/mutants}
THREADS=${THREADS:-2}

# name|file|line|text of the line|text of the mutant line|bench|case
MUTANTS='upd_pend_clear|rtl/fdb_engine_side.sv|299|        else if (upd_apply[n])|        else if (!(upd_apply[n]))|order|parked_relearn'

names=$(printf '%s\n' "$MUTANTS" | cut -d'|' -f1)
[ $# -gt 0 ] && names="$*"

missed=""
for name in $names; do
  line=$(printf '%s\n' "$MUTANTS" | grep "^$name|")
  if [ -z "$line" ]; then
    echo "ERROR unknown mutant $name (known: $(echo $(printf '%s\n' "$MUTANTS" | cut -d'|' -f1)))"
    missed="$missed $name"
    continue
  fi
  file=$(printf '%s' "$line" | cut -d'|' -f2)
  at=$(printf '%s' "$line" | cut -d'|' -f3)
  old=$(printf '%s' "$line" | cut -d'|' -f4)
  new=$(printf '%s' "$line" | cut -d'|' -f5)
  bench=$(printf '%s' "$line" | cut -d'|' -f6)
  case=$(printf '%s' "$line" | cut -d'|' -f7)
  out=$BUILD/$name
  rm -rf "$out"
  mkdir -p "$out"
  cp -r "$ROOT/rtl" "$out/rtl"

  # the edit, on the copy, only where the line reads exactly as given
  if ! OLD="$old" NEW="$new" AT="$at" python3 - "$out/$file" <<'EOF'
import os, sys
path = sys.argv[1]
at = int(os.environ["AT"])
lines = open(path).read().split("\n")
if len(lines) < at or lines[at - 1] != os.environ["OLD"]:
    sys.exit(f"line {at} of {path} does not read: {os.environ['OLD']}")
lines[at - 1] = os.environ["NEW"]
open(path, "w").write("\n".join(lines))
EOF
  then
    echo "NOT CAUGHT $name: the edit of $file matched nothing"
    missed="$missed $name"
    continue
  fi
  echo "Mutant $name: $file line $at"
  echo "  was: $(echo "$old" | sed 's/^ *//')"
  echo "  now: $(echo "$new" | sed 's/^ *//')"

  make --no-print-directory -C "$ROOT/tests/top" "$bench" RTL="$out/rtl" BUILD="$out" THREADS="$THREADS" \
    CASE="$case" > "$out/make.log" 2>&1
  status=$?
  if grep -q "^CASE $case FAIL" "$out/make.log"; then
    echo "CAUGHT $name: $(grep "^CASE $case FAIL" "$out/make.log" | cut -c1-300)"
  elif [ $status -ne 0 ] && ! grep -q "^CASE $case " "$out/make.log"; then
    echo "NOT CAUGHT $name: the build or run failed before case $case reported (see $out/make.log)"
    tail -5 "$out/make.log" | sed 's/^/    /'
    missed="$missed $name"
  else
    echo "NOT CAUGHT $name: case $case of the $bench bench passed on the mutant"
    missed="$missed $name"
  fi
done

if [ -n "$missed" ]; then
  echo "FAIL top mutants: not caught:$missed"
  exit 1
fi
echo "PASS top mutants: every mutant caught ($(echo $names))"
