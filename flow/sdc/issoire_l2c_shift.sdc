# ============================================================================
# issoire_l2c_shift.sdc : top level constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift: every domain and every bank clock multiplexer selects scan_clk,
# and every reset synchronizer passes its raw reset input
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

# Every port except the clocks gets 20% of the scan_clk period. The resets
# are among them, so recovery and removal are timed at every reset endpoint
# while the synchronizers are bypassed.
set outside [at_mean_arrival scan_clk]
set clocks  "name != core_clk && name != cfg_clk && name != dma_clk && name != scan_clk"
set inputs  [get_ports -filter "direction == input && $clocks" *]
set outputs [get_ports -filter "direction == output" *]

set_input_delay  {*}$outside -max 8.000 $inputs
set_input_delay  {*}$outside -min 0.000 $inputs
set_output_delay {*}$outside -max 8.000 $outputs
set_output_delay {*}$outside -min 0.000 $outputs
