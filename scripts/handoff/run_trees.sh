#!/usr/bin/env bash
# ============================================================================
# run_trees.sh : clock and reset tree sessions, then the reports
# ============================================================================

set -u
session_dir=$1
out_dir=$2

sta=${STA:-sta}
python=${PYTHON:-python3}
jobs=${TREE_JOBS:-3}
limit_seconds=${TREE_TIMEOUT:-3600}
script_dir=$(dirname "$0")

fail() {
  echo "clock-trees: FAIL $*"
  exit 1
}

mkdir -p "$session_dir" "$out_dir" || fail "cannot create $session_dir"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
inputs=("$TREE_TOP_NETLIST" "$TREE_PARTITION_NETLIST" "$TREE_TOP_SPEF_slow" "$TREE_TOP_SPEF_fast"
        "$TREE_PARTITION_SPEF_slow" "$TREE_PARTITION_SPEF_fast")
for mode in $TREE_MODES; do
  sdc=TREE_SDC_$mode
  [ -n "${!sdc:-}" ] || fail "no constraints given for mode $mode"
  inputs+=("${!sdc}")
done
for file in "${inputs[@]}"; do
  [ -n "$file" ] || fail "an input variable is empty"
  [ -f "$file" ] || fail "missing input $file"
done

key=$( { for file in "${inputs[@]}"; do stat -c '%n %s %Y' "$file"; done
         cat "$script_dir/../sta/flat_session.tcl" "$script_dir/trees.tcl"
         echo "$TREE_TOP $TREE_PARTITION $TREE_MODES $TREE_RESETS"; } | sha256sum | cut -d' ' -f1)

# ----------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ----------------------------------------------------------------------------
results=()
for mode in $TREE_MODES; do
  for corner in slow fast; do
    results+=("$session_dir/$mode.$corner.txt")
  done
done

if [ "$(cat "$session_dir/key" 2>/dev/null)" = "$key" ]; then
  echo "tree sessions: up to date in $session_dir"
else
  rm -f "$session_dir/key"
  running=0
  for mode in $TREE_MODES; do
    for corner in slow fast; do
      sdc=TREE_SDC_$mode
      top_spef=TREE_TOP_SPEF_$corner
      partition_spef=TREE_PARTITION_SPEF_$corner
      echo "tree sessions: $mode $corner"
      rm -f "$session_dir/$mode.$corner.txt"
      STA_MODE=$mode STA_CORNER=$corner STA_OUT=$session_dir \
      STA_TOP=$TREE_TOP STA_PARTITION=$TREE_PARTITION STA_SDC=${!sdc} \
      STA_TOP_NETLIST=$TREE_TOP_NETLIST STA_PARTITION_NETLIST=$TREE_PARTITION_NETLIST \
      STA_TOP_SPEF=${!top_spef} STA_PARTITION_SPEF=${!partition_spef} TREE_RESETS="$TREE_RESETS" \
        timeout "$limit_seconds" "$sta" -no_init -exit "$script_dir/trees.tcl" \
        > "$session_dir/$mode.$corner.log" 2>&1 &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait
  complete=1
  for result in "${results[@]}"; do
    if ! tail -1 "$result" 2>/dev/null | grep -qx "end status=complete"; then
      complete=0
      log=${result%.txt}.log
      echo "tree sessions: $(basename "$result" .txt) did not finish, see $log"
      grep -E "^Error|Segmentation|Killed" "$log" 2>/dev/null | head -5
    fi
  done
  [ "$complete" -eq 1 ] && echo "$key" > "$session_dir/key"
fi

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
"$python" "$script_dir/tree_reports.py" --out "$out_dir" --clocks $TREE_CLOCKS --resets $TREE_RESETS \
  --run "$TREE_RUN" "${results[@]}"
