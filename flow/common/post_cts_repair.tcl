# ============================================================================
# post_cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

# A level may repair setup here with the slow corner alone loaded
# (repair_corners in its settings), and hold in a stage of its own
source $::env(FLOW_LEVEL_DIR)/settings.tcl
if {[info exists repair_corners]} {
  set ::flow_corners $repair_corners
}
source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The constraints hold the scan enable by case analysis, so repair_design
# skipped it and left one buffer driving every scan flop (3,911 loads). It is
# released for the electrical repair and held again for timing.
# A level may release more held ports for this repair (repair_release_ports
# in its settings): top-10's sign-off found 22 slews of up to 4.05 ns on the
# test_mode net, which no repair had buffered.
unset_case_analysis [get_ports $scan_enable_port]
if {[info exists repair_release_ports]} {
  unset_case_analysis [get_ports $repair_release_ports]
}
repair_design -match_cell_footprint
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast corner
# ----------------------------------------------------------------------------

# repair_timing can string a dozen or more rebuffer cells in a row on a
# path: the top's worst path at placement ran through sixteen (1.5 ns, run
# top-07), and top-16's repair here put 22 in a row (2.4 ns) in front of
# u_dma_port.u_issue.read_set_q[6] right after taking out the placement's 27.
# A level whose settings ask for it has such chains taken out before the
# repair and again after it.
proc remove_chained_rebuffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    set in  [[$inst findITerm A] getNet]
    set linked 0
    if {$out ne "NULL" && [llength [$out getITerms]] == 2 && [llength [$out getBTerms]] == 0} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set linked 1
        }
      }
    }
    if {$in ne "NULL" && [llength [$in getITerms]] == 2} {
      foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set linked 1
        }
      }
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  utl::report "[llength $chained] chained rebuffer cells removed"
  # remove_buffers takes its instances as separate arguments; with none, or
  # with a list in one argument, it strips every buffer, the tree's too
  # (17,590 buffers in this stage's first trial on the top)
  set buffers_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  set buffers_after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
  set removed [expr {$buffers_before - $buffers_after}]
  if {$removed > [llength $chained]} {
    utl::error FLW 78 "$removed buffers removed, [llength $chained] rebuffer cells were meant"
  } elseif {$removed < [llength $chained]} {
    utl::warn FLW 80 "$removed of [llength $chained] chained rebuffer cells removed"
  }
  estimate_parasitics -placement
}

set remove_chains [expr {[info exists remove_rebuffer_chains] && $remove_rebuffer_chains}]
if {$remove_chains} {
  remove_chained_rebuffers
}

# Both corners are loaded, so each repair sees the other's slack. The
# margins cover the change from placement estimates to routed parasitics, and
# hold buffers are capped at 10% of the instances. A level may cap the passes
# of a full repair, and may repair hold in a stage of its own with the fast
# corner alone loaded (hold_repair.tcl).
set mode $setup_repair
if {[info exists post_cts_setup_repair]} {
  set mode $post_cts_setup_repair
}
if {$mode == 1} {
  set passes {}
  if {[info exists setup_repair_passes]} {
    set passes [list -max_passes $setup_repair_passes]
  }
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 {*}$passes
} else {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 0
}
if {$remove_chains} {
  remove_chained_rebuffers
}
if {![info exists hold_session] || $hold_session ne "fast"} {
  # Running out of the buffer allowance is reported, and the stage goes on
  if {[catch {repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10} message]} {
    utl::warn FLW 45 "hold repair stopped: $message"
  }
}

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner $::flow_corners {
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
    utl::report [format "%-4s %-3s worst slack %7.3f ns" $corner $side [get_property [lindex $path 0] slack]]
  }
}
report_tns -digits 3
report_clock_latency -digits 3
report_design_area

check_supplies
check_endpoints

save_stage
