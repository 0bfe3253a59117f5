# ============================================================================
# issoire_l2c_func.sdc : top level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# Synthesis may flatten the clock and reset unit or keep its hierarchy, so a
# clock pin inside it is looked up under both spellings of its path.
proc cru_pin {path} {
  set pins [get_pins -quiet $path]
  if {[llength $pins] == 0} {
    set flat [string map {/ .} [file dirname $path]]
    set pins [get_pins -quiet $flat/[file tail $path]]
  }
  if {[llength $pins] == 0} {
    error "clock pin $path not found"
  }
  return $pins
}

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 5.714 [get_ports core_clk]
set_clock_uncertainty -setup 0.172 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------
set divider_out [cru_pin u_cru/u_bank_div_buf/u_buf/X]

# Divided clock defined on the buffer after the divider register, because the
# tree builder fails on a generated clock at a register output
create_generated_clock -name bank_clk_div -source [get_ports core_clk] -divide_by 2 $divider_out

foreach bank {0 1 2 3} {
  set mux_out [cru_pin u_cru/u_bank${bank}_clk_mux/u_mux/X]
  # Each bank clock is defined at its scan multiplexer, ahead of its stop
  # gate. It is -combinational so that its latency is traced from the
  # divider's buffer through the multiplexer alone, never through a register.
  create_generated_clock -name bank_clk$bank -source $divider_out -combinational $mux_out
}

set_clock_uncertainty -setup 0.343 [get_clocks {bank_clk_div bank_clk0 bank_clk1 bank_clk2 bank_clk3}]

# ----------------------------------------------------------------------------
# cfg_clk
# ----------------------------------------------------------------------------
# The chip divides cfg_clk from core_clk, so its rising edges fall on every
# other core_clk rising edge and the two are timed together.
create_clock -name cfg_clk -period 11.428 -waveform {0.0 5.714} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.343 [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# dma_clk
# ----------------------------------------------------------------------------
create_clock -name dma_clk -period 10.0 [get_ports dma_clk]
set_clock_uncertainty -setup 0.300 [get_clocks dma_clk]

# ----------------------------------------------------------------------------
# Every clock
# ----------------------------------------------------------------------------
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: every domain on its own clock, synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Interfaces
# ============================================================================

# ----------------------------------------------------------------------------
# L1 program, L1 data and L1 snoop ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set l1_in   [get_ports -filter "direction == input"  {l1p_* l1d_* snp_*}]
set l1_out  [get_ports -filter "direction == output" {l1p_* l1d_* snp_*}]

set_input_delay  {*}$outside -max 2.300 $l1_in
set_input_delay  {*}$outside -min 0.000 $l1_in
set_output_delay {*}$outside -max 2.300 $l1_out
set_output_delay {*}$outside -min 0.000 $l1_out

# ----------------------------------------------------------------------------
# Memory-side port
# ----------------------------------------------------------------------------
set mem_in  [get_ports -filter "direction == input"  mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]

set_input_delay  {*}$outside -max 2.600 $mem_in
set_input_delay  {*}$outside -min 0.000 $mem_in
set_output_delay {*}$outside -max 2.600 $mem_out
set_output_delay {*}$outside -min 0.000 $mem_out

# ----------------------------------------------------------------------------
# DMA port
# ----------------------------------------------------------------------------
set outside [at_mean_arrival dma_clk]
set dma_in  [get_ports -filter "direction == input && name != dma_clk && name != dma_rst_n" dma_*]
set dma_out [get_ports -filter "direction == output" dma_*]

set_input_delay  {*}$outside -max 5.500 $dma_in
set_input_delay  {*}$outside -min 0.000 $dma_in
set_output_delay {*}$outside -max 5.500 $dma_out
set_output_delay {*}$outside -min 0.000 $dma_out

# ----------------------------------------------------------------------------
# Configuration port
# ----------------------------------------------------------------------------
set outside [at_mean_arrival cfg_clk]
set cfg_in  [get_ports -filter "direction == input && name != cfg_clk && name != cfg_rst_n" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]

set_input_delay  {*}$outside -max 5.700 $cfg_in
set_input_delay  {*}$outside -min 0.000 $cfg_in
set_output_delay {*}$outside -max 5.700 $cfg_out
set_output_delay {*}$outside -min 0.000 $cfg_out

# ----------------------------------------------------------------------------
# Test pins and scan chains
# ----------------------------------------------------------------------------
# Test pins get 20% of the period of the clock they are timed against.
set outside [at_mean_arrival core_clk]
set test_in [get_ports {test_mode scan_en}]

set_input_delay {*}$outside -max 1.143 $test_in
set_input_delay {*}$outside -min 0.000 $test_in

# Scan chains by domain, each with 20% of its clock period. Chains 0 to 7
# run through the partitions, two for each bank, and 8 to 11 are the top's.
set chains {
  0   bank_clk0  2.286
  1   bank_clk0  2.286
  2   bank_clk1  2.286
  3   bank_clk1  2.286
  4   bank_clk2  2.286
  5   bank_clk2  2.286
  6   bank_clk3  2.286
  7   bank_clk3  2.286
  8   core_clk   1.143
  9   core_clk   1.143
  10  cfg_clk    2.286
  11  dma_clk    2.000
}

foreach {chain clock budget} $chains {
  set outside  [at_mean_arrival $clock]
  set scan_in  [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]

  set_input_delay  {*}$outside -max $budget $scan_in
  set_input_delay  {*}$outside -min 0.000   $scan_in
  set_output_delay {*}$outside -max $budget $scan_out
  set_output_delay {*}$outside -min 0.000   $scan_out
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports {core_rst_n cfg_rst_n dma_rst_n}]

# Resets are asynchronous and released through their synchronizers, whose
# outputs carry the recovery and removal checks. The raw inputs must still
# reach every synchronizer and partition pin within one core period.
set_max_delay 5.714 -ignore_clock_latency -from $resets
# No hold relation exists between an asynchronous reset and any clock.
set_false_path -hold -from $resets

# ============================================================================
# Crossings
# ============================================================================

# dma_clk is asynchronous to every other clock. Its crossings with core_clk
# (Gray pointers and the words they guard) are bounded to one core period,
# the shorter of the two, so that a pointer settles within one cycle of
# either side and a word is stable before its pointer is seen.
set_max_delay 5.714 -ignore_clock_latency -from [get_clocks dma_clk] -to [get_clocks core_clk]
# Reverse direction of the same crossings, bounded alike
set_max_delay 5.714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dma_clk]
# Synchronizers resolve these crossings, so they have no hold relation.
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks core_clk]
# Same, in the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dma_clk]
