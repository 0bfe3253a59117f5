#!/usr/bin/env bash
# ============================================================================
# run_sdc_check.sh : committed and written constraints time alike
# ============================================================================

set -u
label=$1
committed=$2
written=$3
out_dir=$4

sta=${STA:-sta}
script_dir=$(dirname "$0")

fail() {
  echo "sdc-check: FAIL $label: $*"
  exit 1
}

for file in "$committed" "$written" "$CHECK_SPEF" $CHECK_NETLISTS $CHECK_LIBS; do
  [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ----------------------------------------------------------------------------
# One session for each file
# ----------------------------------------------------------------------------
for kind in committed written; do
  rm -f "$out_dir/$kind.txt"
  CHECK_SDC=${!kind} CHECK_OUT=$out_dir/$kind.txt \
    timeout "${CHECK_TIMEOUT:-1800}" "$sta" -no_init -exit "$script_dir/sdc_check.tcl" > "$out_dir/$kind.log" 2>&1 &
done
wait
for kind in committed written; do
  [ -s "$out_dir/$kind.txt" ] || fail "the $kind session did not finish, see $out_dir/$kind.log"
  grep -qE "^setup -?[0-9]" "$out_dir/$kind.txt" || fail "no setup slack with the $kind file"
  grep -qE "^hold -?[0-9]" "$out_dir/$kind.txt" || fail "no hold slack with the $kind file"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The written file holds every figure to 0.1 ps, so the slacks must agree
# within 1 ps.
verdict=$(awk '
  FNR == NR { first[$1] = $2; next }
  { second[$1] = $2 }
  END {
    status = "PASS"
    for (key in first) {
      if (key == "clocks") { if (first[key] != second[key]) { status = "FAIL"; printf "clocks %s against %s; ", first[key], second[key] } continue }
      difference = first[key] - second[key]
      if (difference < 0) difference = -difference
      if (difference > 0.001) { status = "FAIL"; printf "%s %+.4f against %+.4f; ", key, first[key], second[key] }
    }
    printf "%s setup %+.4f, hold %+.4f", status, first["setup"], first["hold"]
  }' "$out_dir/committed.txt" "$out_dir/written.txt")

case $verdict in
  *PASS*) echo "sdc-check: PASS $label: the written file times as the committed one, ${verdict#*PASS }" ;;
  *) echo "sdc-check: FAIL $label: ${verdict%FAIL*}(committed against written)"; exit 1 ;;
esac
