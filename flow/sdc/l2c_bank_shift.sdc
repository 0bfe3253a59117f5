# ============================================================================
# l2c_bank_shift.sdc : bank partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# The top's bank clock multiplexer delivers scan_clk on the bank_clk pin.
create_clock -name scan_clk -period 40.0 [get_ports bank_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift: the reset synchronizer passes bank_rst_n straight through
set_case_analysis 1 [get_ports test_mode]
# Scan shift: flip-flops take their scan input
set_case_analysis 1 [get_ports scan_en]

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

# Every port except the clock gets 20% of the scan_clk period. bank_rst_n is
# among them, so recovery and removal are timed at every reset endpoint
# while the synchronizer is bypassed.
set outside [at_mean_arrival scan_clk]
set inputs  [get_ports -filter "direction == input && name != bank_clk" *]
set outputs [get_ports -filter "direction == output" *]

set_input_delay  {*}$outside -max 8.000 $inputs
set_input_delay  {*}$outside -min 0.000 $inputs
set_output_delay {*}$outside -max 8.000 $outputs
set_output_delay {*}$outside -min 0.000 $outputs
