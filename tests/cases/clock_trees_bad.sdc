# ============================================================================
# clock_trees_bad.sdc : clock and reset trees bad case, one mode
# ============================================================================

create_clock -name core_clk -period 2.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.060 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# A clock on a data input, which reaches no register
create_clock -name dma_clk -period 10.0 [get_ports din]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_input_delay  -clock core_clk -max 0.400 [get_ports rst_n]
set_input_delay  -clock core_clk -min 0.000 [get_ports rst_n]
set_output_delay -clock core_clk -max 0.400 [get_ports dout]
set_output_delay -clock core_clk -min 0.000 [get_ports dout]
