# ============================================================================
# timing.tcl : slow-corner timing of the placed design
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Repeated here so that the report holds 5% OCV whatever the SDC sets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report $::env(FLOW_REPORT)
set file [open $report w]
puts $file "corner slow, placement parasitics, scan flops, 5% OCV"
puts $file ""
puts $file [format "%-14s %10s %10s %10s" clock period_ns wns_ns tns_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1 -corner slow]
  set wns ""
  if {[llength $paths] > 0} {
    set wns [format %.3f [get_property [lindex $paths 0] slack]]
  }
  set all [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -corner slow]
  set tns 0.0
  foreach path $all {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  puts $file [format "%-14s %10.3f %10s %10.3f" $name [get_property $clock period] $wns $tns]
}
puts $file ""
set hold [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1]
puts $file [format "worst hold, fast corner: %.3f ns" [get_property [lindex $hold 0] slack]]
close $file

sta::redirect_file_append_begin $report
foreach clock [all_clocks] {
  report_checks -path_delay max -corner slow -group_path_count 5 -path_group [get_name $clock] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
utl::report [exec head -20 $report]
