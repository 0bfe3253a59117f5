# ============================================================================
# hold_repair.tcl : hold repair with the fast corner alone loaded
# ============================================================================

# With both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too. At the top, hold repair then saw the
# crossbar's requests into the partitions miss by 1.57 ns at the fast corner
# where the fast corner alone reads 0.72 ns (run top-07's clock roots stage),
# and inserted 6,938 hold buffers, up to seven on a bit, which sign-off then
# read as 1.0 ns of spare hold and 1.3 ns of lost setup. A level whose
# settings ask for it repairs hold here, in a session of its own.
#
# A level may name its scan shift constraints (hold_shift_sdc in its
# settings): the stage then runs a second pass on its own result with
# them, since in shift mode every domain runs on scan_clk, and registers on
# the short cfg_clk and dma_clk trees launched into ports and synchronizers
# timed against the longer core tree (run top-08's sign-off: hold -0.26 ns
# on 36 outputs and 16 synchronizer inputs).
set ::flow_corners fast
set shift_pass [expr {[info exists ::env(FLOW_HOLD_PASS)] && $::env(FLOW_HOLD_PASS) eq "shift"}]
source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement

report_worst_slack -min -digits 3
report_tns -min -digits 3

# In the functional pass the scan enable is released, so that the shift
# paths into registers that are clocked late get their hold repaired as well
if {!$shift_pass} {
  unset_case_analysis [get_ports $scan_enable_port]
}
# A level may repair hold on crossings into its partitions against a larger
# uncertainty (partition_hold_uncertainty in its settings), in the
# functional pass, where the partitions' clocks exist
if {!$shift_pass && [llength [info procs ::apply_partition_hold_uncertainty]]} {
  apply_partition_hold_uncertainty
}
# Running out of the buffer allowance is reported, and the stage goes on
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  utl::warn FLW 45 "hold repair stopped: $message"
}
if {!$shift_pass} {
  set_case_analysis 0 [get_ports $scan_enable_port]
}

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

check_supplies
check_endpoints

if {$shift_pass || ![info exists hold_shift_sdc]} {
  save_stage_mirrored
} else {
  set func_db [file rootname $::env(FLOW_OUT)]_func.odb
  write_db $func_db
  utl::report "shift pass with $hold_shift_sdc"
  exec env FLOW_IN=$func_db FLOW_SDC=$hold_shift_sdc FLOW_HOLD_PASS=shift \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/hold_repair.tcl >@ stdout 2>@ stderr
  file delete $func_db
}
