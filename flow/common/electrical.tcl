# ============================================================================
# electrical.tcl : routed ECO of the slew and capacitance limits
# ============================================================================

# The ECO stages repair slew and capacitance with repair_design, which judges
# the nets that it changes on its own wire estimates, and their setup repair
# that follows can take a buffer out of a long net. Route-09f left one
# sg13g2_nand2_1 driving 355 um (2.85 ns of slew at the slow corner against
# 2.507, 304.5 fF) and an sg13g2_buf_1 at 357.6 fF, both read by sign-off's
# extraction and not by this flow's. This stage reads the extracted wires,
# finds each pin over a tightened limit (electrical_slew_margin and
# electrical_cap_margin in the level's settings, in percent), sizes the
# driver up while a stronger cell of its kind exists and otherwise puts a
# strong buffer next to the driver, and routes the changed nets again. Only
# new and resized cells move in legalization.
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage

# Liberty's default limits of the cell library (ns, pF)
set max_slew_limit 2.5074
set max_cap_limit  0.3
# The margins (percent) cover the spread between this flow's extraction and
# sign-off's seen on route-09f. A level may set its own (electrical_slew_margin
# and electrical_cap_margin in its settings).
set slew_margin [expr {[info exists electrical_slew_margin] ? $electrical_slew_margin : 25}]
set cap_margin  [expr {[info exists electrical_cap_margin] ? $electrical_cap_margin : 20}]
set slew_limit  [expr {$max_slew_limit * (1.0 - $slew_margin / 100.0)}]
set cap_limit   [expr {$max_cap_limit * (1.0 - $cap_margin / 100.0)}]
utl::report [format "limits for this repair: slew %.3f ns, capacitance %.1f fF" $slew_limit [expr {$cap_limit * 1000}]]

# Cells that are never chosen as a stronger size
set never {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Pins over the given limits at any loaded corner, from the check report.
# A line of the report that names a violation and does not parse stops the
# stage, so that no miss is lost.
proc electrical_violators {slew_limit cap_limit} {
  set_max_transition $slew_limit [current_design]
  set_max_capacitance $cap_limit [current_design]
  set report [file rootname $::env(FLOW_OUT)]_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins [dict create]
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      utl::error FLW 95 "unparsed line in $report: $line"
    }
    dict set pins $pin $slack
  }
  return $pins
}

# The driving instance terminal of the net of a pin
proc driver_iterm {pin_name} {
  if {[string first / $pin_name] < 0} {
    set bterm [$::block findBTerm $pin_name]
    set db_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set db_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$db_net eq "NULL"} {
    return ""
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The next stronger cell of the same kind, or "" if none
proc stronger_cell {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    set name [get_property $lib_cell name]
    if {![regexp "^${base}_(\\d+)\$" $name -> other] || $name in $::never} {
      continue
    }
    if {$other > $size && $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Distance from a driver to its farthest load (um), and the loads' centre
proc net_reach {driver} {
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$driver getAvgXY] - x0 y0
  set reach 0
  set xs {}
  set ys {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {[llength $xs] == 0} {
    return [list 0 $x0 $y0]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list [expr {double($reach) / $dbu}] $cx $cy]
}

# Repeaters every repeater_reach um on the straight way from the driver to
# the loads' centre, the last one at that centre: each is inserted on the
# driver's net, so it takes the net's loads and the driver then drives it.
# A net shorter than that gets one buffer at the loads' centre. The number
# of buffers is returned. At 450 um the detailed router of route-13 stopped
# on this stage's new routes (vector<bool>::_M_fill_insert, 15 GB) twice in
# the same place, as route-10b's had stopped at 450 and routed clean at 500.
set repeater_reach 500.0
proc add_repeaters {driver reach cx cy} {
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$driver getAvgXY] - x0 y0
  set count [expr {max(1, int(ceil($reach / $::repeater_reach)) - 1)}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set fraction [expr {double($k) / $count}]
    set x [expr {($x0 + ($cx - $x0) * $fraction) / double($dbu)}]
    set y [expr {($y0 + ($cy - $y0) * $fraction) / double($dbu)}]
    insert_buffer -net [[$driver getNet] getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name electrical_buffer -net_name electrical_net
  }
  utl::report [format "%s: %d repeaters over %.0f um" [[$driver getInst] getName] $count $reach]
  return $count
}

read_extracted_wires $::env(FLOW_IN) [file rootname $::env(FLOW_OUT)]_routed.spef
report_corner_slack {max min}
set places [cell_places]
global_route -start_incremental

set resized 0
set buffered 0
set buffered_drivers [dict create]
set skipped {}
for {set round 1} {$round <= 4} {incr round} {
  set pins [electrical_violators $slew_limit $cap_limit]
  utl::report "round $round: [dict size $pins] pins over the tightened limits"
  if {[dict size $pins] == 0} {
    break
  }
  set drivers [dict create]
  dict for {pin slack} $pins {
    set iterm [driver_iterm $pin]
    if {$iterm eq ""} {
      lappend skipped $pin
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend skipped $pin
      continue
    }
    dict set drivers [[$iterm getInst] getName] $iterm
  }
  dict for {name iterm} $drivers {
    if {[dict exists $buffered_drivers $name]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    lassign [net_reach $iterm] reach load_x load_y
    if {$reach > $repeater_reach} {
      # A long net gets repeaters on the way from its driver to its loads.
      # The net keeps its extracted wire in this session, so its pins still
      # read over the limit until the next extraction: each driver is
      # buffered once (the stage's first run put four buffers in a row
      # behind each such driver).
      dict set buffered_drivers $name 1
      incr buffered [add_repeaters $iterm $reach $load_x $load_y]
    } elseif {$stronger ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
      utl::report "$name: $master to $stronger"
      incr resized
    } else {
      dict set buffered_drivers $name 1
      incr buffered [add_repeaters $iterm $reach $load_x $load_y]
    }
  }
}
utl::report "$resized cells sized up, $buffered buffers inserted"
if {[llength $skipped] > 0} {
  utl::warn FLW 96 "[llength $skipped] pins over the tightened limits on clock or driverless nets left: [lrange $skipped 0 9]"
}

# Only new and resized cells move: every other cell is locked through
# legalization and placed again after it
set locked {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] \
        && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched [changed_cell_nets $places [dict create]]
destroy_wires $touched
utl::report "[dict size $touched] nets routed again"
# The detailed router of route-13 stopped on this stage's routes in three
# runs (vector<bool>::_M_fill_insert, at repeater spacings of 450 and 500 um).
# The stage then passes its routed input on unrepaired, with a warning, and
# sign-off's electrical check judges that database.
if {[catch {route_changed_nets 40 [expr {[info exists antenna_eco_rounds] ? $antenna_eco_rounds : 0}] \
              [expr {[info exists antenna_ratio_margin] ? $antenna_ratio_margin : 10}]} message]} {
  utl::warn FLW 99 "the detailed router stopped ($message): the routed input is passed on without the repair"
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
  exit 0
}

save_stage
read_extracted_wires $::env(FLOW_OUT) [file rootname $::env(FLOW_OUT)]_final.spef
report_corner_slack {max min}
set left [electrical_violators $slew_limit $cap_limit]
utl::report "[dict size $left] pins over the tightened limits after the repair"
set over [electrical_violators $max_slew_limit $max_cap_limit]
if {[dict size $over] > 0} {
  utl::warn FLW 97 "[dict size $over] pins over the slew or capacitance limits: [lrange [dict keys $over] 0 9]"
}
