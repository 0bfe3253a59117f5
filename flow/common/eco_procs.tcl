# ============================================================================
# eco_procs.tcl : procedures of the repair and routed ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Routed stage opening
# ----------------------------------------------------------------------------
proc open_routed_stage {} {
  set ::clock_tree_built 1
  open_stage

  set ::block      [ord::get_db_block]
  set ::report_dir [file dirname $::env(FLOW_OUT)]
  set ::stage      [file rootname [file tail $::env(FLOW_OUT)]]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::max_routing_layer 0.05
}

# Worst slack of each loaded corner, for the sides given (max, min), and the
# total negative slack when setup is among them
proc report_corner_slack {sides} {
  foreach corner $::flow_corners {
    foreach side $sides {
      set path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
      utl::report [format "%-4s %-3s worst slack %7.3f ns" $corner $side [get_property [lindex $path 0] slack]]
    }
  }
  if {"max" in $sides} {
    report_tns -digits 3
  }
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# The extraction runs in a session of its own, and each loaded corner reads
# its scaled copy. With estimate set, the wires are first estimated from the
# placement, so that a net changed later is estimated again from its pins
# instead of falling back to wire-load models.
proc read_extracted_wires {database spef {estimate 0}} {
  exec env FLOW_IN=$database FLOW_SPEF=$spef \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/extract.tcl >@ stdout 2>@ stderr
  if {$estimate} {
    estimate_parasitics -placement
  }
  foreach corner $::flow_corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Buffer removal
# ----------------------------------------------------------------------------

# remove_buffers takes its instances as separate arguments. With none, or
# with a list in one argument, it strips every buffer, the clock tree's too
# (17,590 buffers in the first trial of the chain removal on the top). The
# number of buffers that went is returned for the caller to judge.
proc remove_named_buffers {names} {
  set before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  set after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
  return [expr {$before - $after}]
}

# repair_timing can string a dozen or more rebuffer cells in a row on a
# path: the top's worst path at placement ran through sixteen (1.5 ns, run
# top-07), and top-16's repair after the tree put 22 in a row (2.4 ns) in
# front of u_dma_port.u_issue.read_set_q[6] right after taking out the
# placement's 27. A cell counts when it drives or is driven by another
# rebuffer cell alone. The names of the removed cells are returned.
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

  set removed [remove_named_buffers $chained]
  if {$removed > [llength $chained]} {
    utl::error FLW 78 "$removed buffers removed, [llength $chained] rebuffer cells were meant"
  } elseif {$removed < [llength $chained]} {
    utl::warn FLW 80 "$removed of [llength $chained] chained rebuffer cells removed"
  }
  return $chained
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Place, size and master of every cell, to find the changed ones later
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# The nets of every cell that is new, moved or resized since cell_places,
# added to the dictionary given (net name to net)
proc changed_cell_nets {places touched} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc destroy_wires {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# A net whose wires went after global_route -start_incremental is not seen
# as changed. Setting a cell on it down in its own place marks it.
proc mark_for_routing {nets} {
  foreach net $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set inst [[lindex $iterms 0] getInst]
      $inst setLocation {*}[$inst getLocation]
    }
  }
}

# The incremental route ends, the detailed router mends the nets without
# wires, antennas get the given rounds of repair, and the markers left are
# counted and reported
proc route_changed_nets {iterations rounds margin} {
  set drc_report $::report_dir/${::stage}_drc.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/${::stage}_congestion.rpt

  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $iterations \
    -verbose 1
  antenna_rounds $rounds $margin $drc_report $iterations

  check_antennas -report_file $::report_dir/${::stage}_antennas.rpt
  set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
  utl::report "$markers routing markers"
  if {$markers > 0} {
    utl::warn FLW 44 "$markers routing markers remain, see ${::stage}_drc.rpt"
  }
  check_supplies
  check_endpoints
}
