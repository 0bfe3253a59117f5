# ============================================================================
# eco_trim.tcl : routed top, rebuffer chains out, hold cells in
# ============================================================================

# The stage loads the fast corner alone (FLOW_CORNERS from its make rule):
# with both corners loaded the divided clocks take the slow corner's latency
# at the fast one too, and hold would be repaired where sign-off sees none.
set ::flow_corners $::env(FLOW_CORNERS)
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/rebuffer_chains.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]
set stage      [file rootname [file tail $::env(FLOW_OUT)]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.05

proc report_hold {} {
  foreach corner $::flow_corners {
    set path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1]
    utl::report [format "%-4s min worst slack %7.3f ns" $corner [get_property [lindex $path 0] slack]]
  }
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
set spef [file rootname $::env(FLOW_OUT)]_routed.spef
exec env FLOW_IN=$::env(FLOW_IN) FLOW_SPEF=$spef \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner $::flow_corners {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
report_hold

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

# The repairs can leave chains on setup paths (top-16: six in a row, 0.6
# ns, on its worst path, from the repair after the tree). They are taken out before the
# incremental route starts, since the router stops on the removed pins
# (GRT-0703). The merged nets lose their wires, and after the start a cell
# on each is set down in its place again, which marks the net for routing.
set chain_nets {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend chain_nets [$net getName]
    }
  }
}
set removed [remove_chained_rebuffers]
set merged {}
foreach name [lsort -unique $chain_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend merged $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -start_incremental
foreach net $merged {
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set inst [[lindex $iterms 0] getInst]
    $inst setLocation {*}[$inst getLocation]
  }
}

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# Sign-off of top-16 found one miss (scan_in[0] to u_bank0/scan_in[0],
# -0.054 ns) behind a hold cell that the hold stage had put in at placement
# Crossings into the partitions repair against the larger uncertainty of the
# level's settings, as in the hold stage
apply_partition_hold_uncertainty
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1
report_hold

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched [dict create]
foreach net $merged {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "[llength $removed] cells removed, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt

detailed_route \
  -output_drc $report_dir/${stage}_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
antenna_rounds 2 10 $report_dir/${stage}_drc.rpt 20

check_antennas -report_file $report_dir/${stage}_antennas.rpt
set markers [regexp -all -line {^violation type} [exec cat $report_dir/${stage}_drc.rpt]]
utl::report "$markers routing markers"
if {$markers > 0} {
  utl::warn FLW 44 "$markers routing markers remain, see ${stage}_drc.rpt"
}
check_supplies
check_endpoints
save_stage
