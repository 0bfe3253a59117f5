# ============================================================================
# l2c_bank_func.sdc : bank partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# bank_clk
# ----------------------------------------------------------------------------
create_clock -name bank_clk -period 11.428 [get_ports bank_clk]
set_clock_uncertainty -setup 0.343 [get_clocks bank_clk]
set_clock_uncertainty -hold  0.050 [get_clocks bank_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the reset synchronizer is in use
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
# Crossbar ports
# ----------------------------------------------------------------------------
# The top drives these inputs and samples these outputs only on core_clk
# edges where the bank clock falls, so each crossing gets one core period of
# 5.714 ns although the bank period is 11.428 ns. Of that core period the
# partition keeps 2.0 ns between pin and port register, setup uncertainty
# included, because a port such as req_fill_valid enables a whole 128-bit
# register. The top takes the other 3.714 ns for its register and the route
# from the central column. The 0.1 ns between its crossing registers (2.6 ns)
# and the port registers (2.7 ns) in the clock latency budget lies within it.
# Seen from the bank clock, the outside part starts half a bank period early:
#   input and output delay = 11.428 - 5.714 + 3.714 = 9.428 ns
set outside  [at_mean_arrival bank_clk]
set xbar_in  [get_ports -filter "direction == input"  {req_* ctl_*}]
set xbar_out [get_ports -filter "direction == output" {rsp_* ctl_*}]

set_input_delay  {*}$outside -max 9.428 $xbar_in
set_input_delay  {*}$outside -min 0.000 $xbar_in
set_output_delay {*}$outside -max 9.428 $xbar_out
set_output_delay {*}$outside -min 0.000 $xbar_out

# ----------------------------------------------------------------------------
# Test pins and scan chains
# ----------------------------------------------------------------------------
set test_in  [get_ports {test_mode scan_en scan_in*}]
set test_out [get_ports scan_out*]

set_input_delay  {*}$outside -max 2.286 $test_in
set_input_delay  {*}$outside -min 0.000 $test_in
set_output_delay {*}$outside -max 2.286 $test_out
set_output_delay {*}$outside -min 0.000 $test_out

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# bank_rst_n is the raw core reset, released through the partition's own
# synchronizer, whose output carries the recovery and removal checks. The raw
# input must still reach the synchronizer within one core period.
set_max_delay 5.714 -ignore_clock_latency -from [get_ports bank_rst_n]
# No hold relation exists between an asynchronous reset and the bank clock.
set_false_path -hold -from [get_ports bank_rst_n]
