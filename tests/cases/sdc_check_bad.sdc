# ============================================================================
# sdc_check_bad.sdc : written constraints with a wrong setup uncertainty
# ============================================================================

create_clock -name core_clk -period 2.0 [get_ports core_clk]
# The setup uncertainty reads 0.160 ns where the committed file has 0.060
set_clock_uncertainty -setup 0.160 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_input_delay  -clock core_clk -max 0.400 [get_ports {din rst_n}]
set_input_delay  -clock core_clk -min 0.000 [get_ports {din rst_n}]
set_output_delay -clock core_clk -max 0.400 [get_ports dout]
set_output_delay -clock core_clk -min 0.000 [get_ports dout]
