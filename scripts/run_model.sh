#!/usr/bin/env bash
# ============================================================================
# run_model.sh : build and check the Murphi protocol models
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/model}
# all, or bad for the runs with one rule changed, which must fail
runs=${2:-all}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (Debian package rumur provides the checker)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass, or fail:PATTERN for a run with one contract rule changed,
# which must stop on an error whose report matches the extended PATTERN.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  if [ "$runs" = bad ] && [ "$expect" = pass ]; then
    return
  fi
  local dir=$out/$name
  mkdir -p "$dir"
  cp "$root/model/$model" "$dir/$name.m"

  local pair key value
  for pair in "$@"; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -Eq "^\s*$key\s*:" "$dir/$name.m"; then
      echo "FAIL: $name: constant $key not found in $model"
      failed=$((failed + 1))
      return
    fi
    sed -Ei "s/^(\s*$key\s*:\s*)[^;]+;/\1$value;/" "$dir/$name.m"
  done

  # Two threads at most, fixed when the verifier is generated.
  if ! rumur --threads 2 --deadlock-detection stuck --pack-state off \
       --output "$dir/$name.c" "$dir/$name.m" > "$dir/rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not translate the model (see $dir/rumur.log)"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread \
       > "$dir/gcc.log" 2>&1; then
    echo "FAIL: $name: verifier did not compile (see $dir/gcc.log)"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS status
  timeout 300 "$dir/$name" > "$dir/check.log" 2>&1
  status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '^\s*[0-9]+ states' "$dir/check.log" | tail -1 | grep -Eo '[0-9]+')
  local found
  found=$(grep -A2 'error trace for the error' "$dir/check.log" | grep -v '^\s*$' | sed -n 2p | sed 's/^\s*//')
  if [ -z "$found" ]; then
    found=$(grep -Eo 'liveness property ".*" violated' "$dir/check.log" | head -1)
  fi

  if [ $status -eq 124 ]; then
    echo "FAIL: $name: ran past 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q 'No error found' "$dir/check.log"; then
    echo "PASS: $name: no error, $states states, ${took} s"
    passed=$((passed + 1))
  elif [ "${expect%%:*}" = fail ] && grep -q 'error(s) found' "$dir/check.log" \
       && grep -qE "${expect#fail:}" "$dir/check.log"; then
    echo "PASS: $name: caught as expected ($found), $states states, ${took} s"
    passed=$((passed + 1))
  else
    echo "FAIL: $name: expected $expect, exit $status ${found:+($found)}, see $dir/check.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Message model, one line a run
# ----------------------------------------------------------------------------
check message_sram  l2c_message.m pass
check message_cache l2c_message.m pass FIRST_LINE=1 LAST_LINE=1

for rule in SNOOP_WAITS_FOR_L1D_READ L1D_READ_WAITS_FOR_DMA BUSY_FROM_HISTORY_LOOKUP \
            BUSY_UNTIL_WRITE_BACK ACCEPT_CLEARS_RECORD NO_RECORD_AFTER_ACCEPT \
            WRITE_BACK_ON_ITS_OWN DMA_WAITS_FOR_WMB L1D_READ_WAITS_FOR_WMB \
            WMB_WAITS_FOR_SNOOP; do
  check "message_without_${rule,,}" l2c_message.m fail: "$rule=false"
done
check message_without_hold_read_behind_victim l2c_message.m fail: \
  HOLD_READ_BEHIND_VICTIM=false FIRST_LINE=1 LAST_LINE=1

# ----------------------------------------------------------------------------
# Pipeline model of the DMA snoop path
# ----------------------------------------------------------------------------
# All inputs at once run past five minutes, so each run takes the inputs that
# its rules need: L1D reads of other lines for the lines in flight, write beats
# that cross late for the snoop stage's wait, L1D stores for the buffer checks
# and dirty snoop data, and the DMA reset. Write beats that cross late with
# the DMA reset are checked with one tracker entry.
lines="L1D_OPS=4 BEAT_STALL=0 SNOOP_STALL=1 DMA_RESET=0"
beats="L1D_LINES=3 L1D_OPS=4 BEAT_STALL=1 SNOOP_STALL=1 DMA_RESET=0"
stores="L1D_LINES=1 L1D_OPS=5 BEAT_STALL=0 SNOOP_STALL=0 DMA_RESET=1"
reset="L1D_LINES=1 L1D_OPS=5 BEAT_STALL=1 SNOOP_STALL=0 DMA_RESET=1 TRACK_DEPTH=1"

check pipeline_lines3 l2c_dma_pipeline.m pass $lines L1D_LINES=3
check pipeline_lines4 l2c_dma_pipeline.m pass $lines L1D_LINES=4
check pipeline_beats  l2c_dma_pipeline.m pass $beats
check pipeline_stores l2c_dma_pipeline.m pass $stores
check pipeline_reset  l2c_dma_pipeline.m pass $reset

# The snoop response has a fixed length here and its dirty row enters the
# ordered bank queue in the cycle it ends, so BUSY_UNTIL_WRITE_BACK and
# WMB_WAITS_FOR_SNOOP cannot fail in this model; the message model and the
# buffer model cover them. The buffer check at lookup is covered by the one
# before sending.
for rule in BUSY_FROM_LOOKUP RECORD_SEES_ACCEPT TAINT_FROM_LOOKUP L1D_READ_WAITS_FOR_DMA; do
  check "pipeline_without_${rule,,}" l2c_dma_pipeline.m fail:invariant "$rule=false" $lines L1D_LINES=3
done
check pipeline_without_busy_until_last_beat l2c_dma_pipeline.m \
  fail:"history record only for a line L1D does not hold" \
  BUSY_UNTIL_LAST_BEAT=false $lines L1D_LINES=3
check pipeline_without_lookup_sees_accept l2c_dma_pipeline.m \
  fail:"history record only for a line L1D does not hold" \
  LOOKUP_SEES_ACCEPT=false $lines L1D_LINES=3
check pipeline_without_write_waits_for_beats l2c_dma_pipeline.m \
  fail:"no L1D read waits for a DMA write beat" \
  WRITE_WAITS_FOR_BEATS=false $beats
check pipeline_without_send_waits_for_wmb l2c_dma_pipeline.m fail:"invariant|stale data" \
  SEND_WAITS_FOR_WMB=false $stores

# ----------------------------------------------------------------------------
# Cycle model of the write-merge buffer's bank drain and snoop hold
# ----------------------------------------------------------------------------
# One line and one entry for the snoop hold, as the rule was first checked. The
# completion check runs with one value for the stores and the DMA writes,
# because with both values it takes five minutes on its own.
one_line="SECOND_LINE=false WMB_DEPTH=1 L1D_OPS=2 BANK1_GRANTS=0"
check wmb_snoop            l2c_wmb_snoop.m pass $one_line COMPLETION=false
check wmb_snoop_completion l2c_wmb_snoop.m pass $one_line SRAM_LINE_DATA=false

for rule in SNOOP_HOLD HOLD_UNTIL_GRANT ANSWER_AT_FIRST_BEAT; do
  check "wmb_snoop_without_${rule,,}" l2c_wmb_snoop.m fail:"bank holds the latest data" "$rule=false" $one_line
done

# The stronger rule deadlocks, because L1D finishes a write-back of the line
# before it answers and the write-back is longer than the buffer.
check wmb_snoop_hold_from_request l2c_wmb_snoop.m fail:liveness HOLD_FROM_REQUEST=true $one_line \
  SRAM_LINE_DATA=false

check wmb_snoop_without_dma_waits_for_wmb l2c_wmb_snoop.m fail:"stale data" DMA_WAITS_FOR_WMB=false $one_line

# Two lines in two banks and two entries, without the completion check. The
# L1D read run has no DMA, and the snoop run has no L1D read and no DMA read.
banks_read="DMA_ACCESS=false SRAM_LINE_DATA=false COMPLETION=false"
banks_snoop="BEATS=2 ROWS=1 OTHER_READS=false DMA_READS=false SRAM_LINE_DATA=false COMPLETION=false"
check wmb_banks_read  l2c_wmb_snoop.m pass $banks_read
check wmb_banks_snoop l2c_wmb_snoop.m pass $banks_snoop

check wmb_banks_without_bank_order l2c_wmb_snoop.m fail:"older row of its bank" BANK_ORDER=false $banks_read
check wmb_banks_without_l1d_read_waits_for_wmb l2c_wmb_snoop.m fail:"L1D holds the latest data" \
  L1D_READ_WAITS_FOR_WMB=false $banks_read
check wmb_banks_without_snoop_hold l2c_wmb_snoop.m fail:"bank holds the latest data" SNOOP_HOLD=false $banks_snoop

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
