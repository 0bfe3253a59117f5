#!/bin/sh
# ============================================================================
# run.sh : clock and reset unit testbench in Verilator and Icarus
# ============================================================================
set -e
cd "$(dirname "$0")/../.."

out=build/cru/tb
mkdir -p $out
rtl="rtl/l2c_pkg.sv rtl/l2c_clock_gate.sv rtl/l2c_clock_mux.sv rtl/l2c_clock_buf.sv
     rtl/l2c_bit_sync.sv rtl/l2c_reset_sync.sv rtl/l2c_reset_sync_clocked.sv rtl/l2c_reset_catch.sv rtl/l2c_cru.sv"
bench="scripts/sim/kit_cells.v tests/cru/l2c_cru_tb.sv"

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module l2c_cru_tb \
  -Mdir $out/verilator $rtl $bench > $out/verilator_build.log 2>&1
$out/verilator/Vl2c_cru_tb > $out/verilator.log
grep -q "^CRU TB PASS" $out/verilator.log || { cat $out/verilator.log; exit 1; }
echo "verilator: CRU TB PASS"

# ----------------------------------------------------------------------------
# Icarus, four-state
# ----------------------------------------------------------------------------
iverilog -g2012 -o $out/icarus.vvp $rtl $bench
vvp -n $out/icarus.vvp > $out/icarus.log
grep -q "^CRU TB PASS" $out/icarus.log || { cat $out/icarus.log; exit 1; }
echo "icarus: CRU TB PASS"

# ----------------------------------------------------------------------------
# Bench against a broken unit
# ----------------------------------------------------------------------------
# The stop count is cut by one bank cycle in a copy, and the bench must fail.
broken=$out/broken
mkdir -p $broken
cp rtl/*.sv $broken/
sed -i 's/IDLE_STOP_CYCLES - 1/IDLE_STOP_CYCLES - 2/' $broken/l2c_cru.sv
iverilog -g2012 -o $broken/icarus.vvp $(echo $rtl | sed "s#rtl/#$broken/#g") $bench
vvp -n $broken/icarus.vvp > $broken/icarus.log
if grep -q "^CRU TB PASS" $broken/icarus.log; then
  echo "broken unit passed the bench"
  exit 1
fi
echo "broken unit: $(grep '^CRU TB' $broken/icarus.log)"
