# ============================================================================
# route.tcl : global and detailed routing of a level
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Crowding Metal2 slows detailed routing most, so the lower layers give up
# more of their capacity to the global router. Metal4 and Metal5 keep more,
# because at 0.15 the partition overflowed by one track where its pin column
# meets the datapath band, and Metal5 is the only layer over the macros.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.05

set report_dir [file dirname $::env(FLOW_OUT)]
set stage      [file rootname [file tail $::env(FLOW_OUT)]]

proc report_slack {} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
      utl::report [format "%-4s %-3s worst slack %7.3f ns" $corner $side [get_property [lindex $path 0] slack]]
    }
  }
  report_tns -digits 3
  report_clock_latency -digits 3
}

switch $::env(FLOW_ROUTE_STEP) {
  global {
    # ------------------------------------------------------------------------
    # Antenna diodes at the inputs
    # ------------------------------------------------------------------------

    # The level above sees this block only through its abstract, which has no
    # antenna values, so its wires into the inputs are never checked. A diode
    # beside each input pin protects the gates behind it.
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set core  [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$diode getWidth])}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$diode getHeight])}]
      set inst [odb::dbInst_create $block $diode "antenna_[$bterm getName]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr count
    }
    utl::report "$count input diodes"

    # A partition's abstract has no antenna values either, so the wires that
    # cross its edge are checked against nothing. A level that names its
    # partitions (diode_partitions in its settings) puts a diode beside each
    # of their input pins, outside the edge, and beside each gate that a
    # partition output drives.
    if {[info exists diode_partitions]} {
      set core_box [list [$core xMin] [$core yMin] [expr {[$core xMax] - [$diode getWidth]}] \
        [expr {[$core yMax] - [$diode getHeight]}]]
      set pin_diodes 0
      set load_diodes 0
      set edge_diodes 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $diode_partitions} {
          continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {[$iterm isInputSignal]} {
            # The pin's nearest edge of the partition, stepped out by two rows
            lassign [$iterm getAvgXY] found px py
            set gap [expr {2 * [$diode getHeight]}]
            set edges [list \
              [expr {$px - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$diode getWidth]}] $py] \
              [expr {[$box xMax] - $px}] [list [expr {[$box xMax] + $gap}] $py] \
              [expr {$py - [$box yMin]}] [list $px [expr {[$box yMin] - $gap - [$diode getHeight]}]] \
              [expr {[$box yMax] - $py}] [list $px [expr {[$box yMax] + $gap}]]]
            set best {}
            foreach {distance spot} $edges {
              if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $spot]
              }
            }
            lassign [lindex $best 1] x y
            set prefix antenna_pin
            incr pin_diodes
            set targets [list [list $x $y]]
          } elseif {[$iterm isOutputSignal]} {
            set targets {}
            foreach load [$net getITerms] {
              set other [$load getInst]
              if {$other eq $inst || ![$load isInputSignal] || [[$other getMaster] isBlock]} {
                continue
              }
              lassign [$other getLocation] x y
              lappend targets [list $x $y]
              incr load_diodes
            }
            set prefix antenna_load
          } else {
            continue
          }
          foreach target $targets {
            lassign $target x y
            set x [expr {min(max($x, [lindex $core_box 0]), [lindex $core_box 2])}]
            set y [expr {min(max($y, [lindex $core_box 1]), [lindex $core_box 3])}]
            set diode_inst [odb::dbInst_create $block $diode "${prefix}_[incr edge_diodes]"]
            $diode_inst setLocation $x $y
            $diode_inst setPlacementStatus PLACED
            [$diode_inst findITerm A] connect $net
          }
        }
      }
      utl::report "$pin_diodes partition input diodes, $load_diodes diodes at partition output loads"
    }
    global_connect
    detailed_placement
    check_placement -verbose

    # ------------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------------
    # A level may go on to detailed routing with overflow left, when its
    # environment says so, and the detailed router's markers then tell
    set congestion {}
    if {[info exists ::env(FLOW_ALLOW_CONGESTION)]} {
      set congestion [list -allow_congestion -congestion_iterations $::env(FLOW_ALLOW_CONGESTION)]
    }
    global_route -congestion_report_file $report_dir/${stage}_congestion.rpt -verbose {*}$congestion

    # ------------------------------------------------------------------------
    # Repair on routed parasitics
    # ------------------------------------------------------------------------
    # repair_design legalizes its own buffers, and one that it put on a route
    # over a data macro lay more than 100 rows from the nearest free row
    estimate_parasitics -global_routing
    if {[catch {repair_design -match_cell_footprint} message]} {
      utl::warn FLW 43 "repair_design stopped at legalization ($message), legalizing again with a wider search"
      detailed_placement -max_displacement {1000 200}
    }
    if {$setup_repair == 1} {
      repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
    } else {
      repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 0
    }
    # A level that repairs hold with the fast corner alone does so before
    # global routing (hold_repair.tcl)
    if {![info exists hold_session] || $hold_session ne "fast"} {
      repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10
    }

    global_route -start_incremental
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion_repair.rpt \
      {*}[lrange $congestion 0 0]

    # ------------------------------------------------------------------------
    # Antenna repair on the global routes
    # ------------------------------------------------------------------------
    # A level may leave antennas to be reported, when its environment says
    # so: on the top's congested column one round of repair took over half
    # an hour
    if {![info exists ::env(FLOW_SKIP_ANTENNAS)]} {
      set margin [expr {[info exists antenna_ratio_margin] ? $antenna_ratio_margin : 10}]
      repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $margin
    }
    global_connect
    check_placement -verbose
    check_antennas -report_file $report_dir/${stage}_antennas.rpt

    estimate_parasitics -global_routing
    report_slack
    report_design_area
    check_supplies
    check_endpoints
    save_stage
  }

  detail {
    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------

    # A run that has not converged by the 40th pass is stopped and reported.
    detailed_route \
      -output_drc $report_dir/${stage}_drc.rpt \
      -droute_end_iter [expr {[info exists ::env(FLOW_DROUTE_ITER)] ? $::env(FLOW_DROUTE_ITER) : 40}] \
      -verbose 1

    # A level may repair antennas on its detailed routes (route_antenna_rounds
    # in its settings): each round puts diodes on the nets over the ratio and
    # the router mends the nets that changed. The top's repair on its global
    # routes stopped with GRT-0232 after 700 diodes (top-10), and top-11 left
    # 372 nets over the ratio without it.
    antenna_rounds [expr {[info exists route_antenna_rounds] ? $route_antenna_rounds : 0}] \
      [expr {[info exists antenna_ratio_margin] ? $antenna_ratio_margin : 10}] \
      $report_dir/${stage}_drc.rpt \
      [expr {[info exists ::env(FLOW_DROUTE_ITER)] ? $::env(FLOW_DROUTE_ITER) : 40}]

    set markers [regexp -all -line {^violation type} [exec cat $report_dir/${stage}_drc.rpt]]
    utl::report "$markers routing markers"
    if {$markers > 0} {
      utl::warn FLW 41 "$markers routing markers remain, see ${stage}_drc.rpt"
    }
    check_antennas -report_file $report_dir/${stage}_antennas.rpt
    check_supplies
    check_endpoints

    # The slack is read from an extraction in a session of its own, with
    # each corner's capacitance scaled as sign-off scales it. Extracted in
    # this session, top-12's routes read -0.491 ns at the slow corner, where
    # the same routes read -2.375 ns from the extraction in a session of
    # its own and -2.354 ns at sign-off.
    save_stage
    set spef [file rootname $::env(FLOW_OUT)]_routed.spef
    exec env FLOW_IN=$::env(FLOW_OUT) FLOW_SPEF=$spef \
      openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/extract.tcl >@ stdout 2>@ stderr
    foreach corner $::flow_corners {
      read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    report_slack
  }

  default {
    utl::error FLW 42 "unknown routing step $::env(FLOW_ROUTE_STEP)"
  }
}
