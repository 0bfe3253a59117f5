#!/usr/bin/env bash
# ============================================================================
# run_flat.sh : flat timing sessions, then one check's verdict
# ============================================================================

set -u
check=$1
session_dir=$2
out_dir=$3

sta=${STA:-sta}
python=${PYTHON:-python3}
jobs=${FLAT_JOBS:-4}
limit_seconds=${FLAT_TIMEOUT:-3600}
script_dir=$(dirname "$0")

fail() {
  echo "$check: FAIL $*"
  exit 1
}

mkdir -p "$session_dir" "$out_dir" || fail "cannot create $session_dir"

# ----------------------------------------------------------------------------
# Inputs of every session
# ----------------------------------------------------------------------------
inputs=("$FLAT_TOP_NETLIST" "$FLAT_PARTITION_NETLIST")
for corner in slow fast; do
  top_spef=FLAT_TOP_SPEF_$corner
  partition_spef=FLAT_PARTITION_SPEF_$corner
  inputs+=("${!top_spef:-}" "${!partition_spef:-}")
done
constraints=()
for mode in $FLAT_MODES; do
  sdc=FLAT_SDC_$mode
  [ -n "${!sdc:-}" ] || fail "no constraints given for mode $mode"
  constraints+=("${!sdc}")
done
inputs+=("${constraints[@]}")
# Parasitics given as "none" are left out, and the verdict then fails.
for file in "${inputs[@]}"; do
  [ -n "$file" ] || fail "an input variable is empty"
  [ "$file" = "none" ] || [ -f "$file" ] || fail "missing input $file"
done

# ----------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ----------------------------------------------------------------------------

# Checks that share the sessions may run at once, so the sessions are run
# under a lock and reused while their inputs stay the same.
exec 9> "$session_dir/.lock"
flock 9

key=$( { for file in "${inputs[@]}"; do stat -c '%n %s %Y' "$file" 2>/dev/null || echo "$file"; done
         cat "$script_dir/flat_session.tcl" "$script_dir/flat_timing.tcl" "${constraints[@]}"
         echo "$FLAT_TOP $FLAT_PARTITION $FLAT_MODES"; } | sha256sum | cut -d' ' -f1)

results=()
for mode in $FLAT_MODES; do
  for corner in slow fast; do
    results+=("$session_dir/$mode.$corner.txt")
  done
done

if [ "$(cat "$session_dir/key" 2>/dev/null)" = "$key" ]; then
  echo "flat sessions: up to date in $session_dir"
else
  rm -f "$session_dir/key"
  running=0
  for mode in $FLAT_MODES; do
    for corner in slow fast; do
      sdc=FLAT_SDC_$mode
      top_spef=FLAT_TOP_SPEF_$corner
      partition_spef=FLAT_PARTITION_SPEF_$corner
      top_spef=${!top_spef}
      partition_spef=${!partition_spef}
      [ "$top_spef" = "none" ] && top_spef=""
      [ "$partition_spef" = "none" ] && partition_spef=""
      echo "flat sessions: $mode $corner"
      rm -f "$session_dir/$mode.$corner.txt"
      STA_MODE=$mode STA_CORNER=$corner STA_OUT=$session_dir \
      STA_TOP=$FLAT_TOP STA_PARTITION=$FLAT_PARTITION STA_SDC=${!sdc} \
      STA_TOP_NETLIST=$FLAT_TOP_NETLIST STA_PARTITION_NETLIST=$FLAT_PARTITION_NETLIST \
      STA_TOP_SPEF=$top_spef STA_PARTITION_SPEF=$partition_spef \
        timeout "$limit_seconds" "$sta" -no_init -exit "$script_dir/flat_timing.tcl" \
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
      echo "flat sessions: $(basename "$result" .txt) did not finish, see $log"
      grep -E "^Error|Segmentation|Killed" "$log" 2>/dev/null | head -5
    fi
  done
  [ "$complete" -eq 1 ] && echo "$key" > "$session_dir/key"
fi
flock -u 9

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
"$python" "$script_dir/judge.py" "$check" --limits "$script_dir/limits.txt" "${results[@]}" \
  | tee "$out_dir/summary.txt"
exit "${PIPESTATUS[0]}"
