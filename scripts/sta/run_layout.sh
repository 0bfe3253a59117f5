#!/usr/bin/env bash
# ============================================================================
# run_layout.sh : layout figures of each level, then one check's verdict
# ============================================================================

set -u
check=$1
out_dir=$2
shift 2

openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
script_dir=$(dirname "$0")

fail() {
  echo "$check: FAIL $*"
  exit 1
}

mkdir -p "$out_dir" || fail "cannot create $out_dir"

# A database after -- is measured for information when it exists.
required=1
results=()
for database in "$@"; do
  if [ "$database" = "--" ]; then
    required=0
    continue
  fi
  if [ ! -f "$database" ]; then
    [ "$required" -eq 1 ] && fail "missing input $database"
    echo "not measured, missing $database"
    continue
  fi
  name=$(basename "$(dirname "$database")")_$(basename "$database")
  result=$out_dir/${name%.*}.txt
  rm -f "$result"
  if ! STA_DB=$database STA_OUT=$result STA_HOLD_PATTERN=${HOLD_PATTERN:-^hold[0-9]+$} \
       timeout 1800 "$openroad" -exit -no_init -threads 1 "$script_dir/layout_figures.tcl" \
       > "${result%.txt}.log" 2>&1; then
    grep -E "ERROR|Error" "${result%.txt}.log" | head -5
    fail "could not measure $database, see ${result%.txt}.log"
  fi
  results+=("$result")
done
[ "${#results[@]}" -gt 0 ] || fail "no database measured"

"$python" "$script_dir/judge.py" "$check" --limits "$script_dir/limits.txt" "${results[@]}" \
  | tee "$out_dir/summary.txt"
exit "${PIPESTATUS[0]}"
