# ============================================================================
# eco.tcl : repair and antennas on extracted parasitics
# ============================================================================

# A level may run the stage with one corner loaded (FLOW_CORNERS from its
# make rule): at the top, both corners loaded mix the divided clocks'
# latencies, so its ECO loads the slow corner alone, repairs setup and
# leaves hold to the hold stage.
if {[info exists ::env(FLOW_CORNERS)]} {
  set ::flow_corners $::env(FLOW_CORNERS)
}
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# The placement and global-route estimates put the partition's clock tree at
# 1.5 to 2.4 ns, the extracted wires at 0.84 to 0.93 ns. The slow and fast
# corners read the extraction with 12% more and less capacitance. With the shorter
# data paths the SRAMs' data inputs, whose hold time is 1.0 ns at the slow
# corner, missed hold by 0.6 ns, so hold is repaired again here.
read_extracted_wires $::env(FLOW_IN) [file rootname $::env(FLOW_OUT)]_routed.spef
report_corner_slack {max min}

# An instance name that ends in a bus index, such as the input diodes'
# antenna_req_wdata[100], reads as a net in SPEF coupling entries, and the
# power analysis then rejects the parasitics.
foreach inst [$block getInsts] {
  if {[regexp {\]$} [$inst getName]]} {
    $inst rename [string map {[ _ ] {}} [$inst getName]]
  }
}

set places [cell_places]

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------
# The scan enable is released for the electrical repair, as after the tree
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
# A level may repair to margins below the slew and capacitance limits
# (eco_slew_margin and eco_cap_margin in its settings, in percent): route-07's
# ECO stage left a 2.84 ns slew that sign-off's extraction read over the limit
# of 2.507
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
set cap_margin  [expr {[info exists eco_cap_margin] ? $eco_cap_margin : 0}]

# A level may keep weak buffers out of this repair (eco_repair_dont_use in
# its settings). The repair sizes the buffers that it inserts on estimated
# wires, and the routes that follow can be much longer.
if {[info exists eco_repair_dont_use]} {
  set_dont_use [get_lib_cells $eco_repair_dont_use]
}
repair_design -match_cell_footprint -slew_margin $slew_margin -cap_margin $cap_margin
if {[info exists eco_repair_dont_use]} {
  unset_dont_use [get_lib_cells $eco_repair_dont_use]
}
set_case_analysis 0 [get_ports $scan_enable_port]

# Nets that repair_design leaves over the fanout limit of 8, such as a tag
# macro's ten bit-mask pins on one net, are split in two
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] > 8} {
    set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    insert_buffer -net [$net getName] -load_pins [get_pins $half] -buffer_cell sg13g2_buf_4 \
      -buffer_name fanout_split_buffer -net_name fanout_split_net
  }
}

# A leaf of the clock tree that took an SRAM clock pin beside eight sinks
# loses the tree builder's dummy load
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= 9} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]] && [llength [$net getITerms]] > 9} {
      odb::dbInst_destroy $inst
    }
  }
}

# The SRAMs' data outputs allow 64 fF at the typical and fast corners, which
# the flow does not load, so each output with a long net gets a buffer just
# below its pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] - load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < 150 * $dbu} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set below [expr {[[$inst getBBox] yMin] < [[$block getCoreArea] yMin] + 100 * $dbu ? 15 : -15}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $below}]] \
      -buffer_name sram_out_buffer -net_name sram_out_net
  }
}
if {"fast" in $::flow_corners} {
  set routed_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0.03}]
  repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 10
  repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 10
}
# A level may keep a setup margin here (eco_setup_margin in its settings):
# sign-off's extraction read the partition's input ports 30 ps worse than
# this stage's own (route-07: -0.005 against +0.026 ns)
set eco_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.0}]

# A hold delay cell on a path that misses setup at the slow corner is made
# one step shorter while the fast corner keeps more than eco_hold_keep (in
# the level's settings) of hold slack (route-07: a sg13g2_dlygate4sd3_1 of 0.84 ns on an input port path
# that missed setup by 5 ps kept 0.35 ns of hold)
if {[info exists eco_hold_keep]} {
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set shortened 0
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate4sd*" *] {
    if {![dict exists $shorter [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins [get_full_name $cell]/X]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup < $eco_margin && $hold > $eco_hold_keep} {
      set lib_cell [lindex [get_lib_cells */[dict get $shorter [get_property $cell ref_name]]] 0]
      replace_cell $cell $lib_cell
      if {[get_property $pin slack_min] < 0.05} {
        utl::warn FLW 91 "[get_full_name $cell]: hold slack [get_property $pin slack_min] after shortening"
      }
      incr shortened
    }
  }
  utl::report "$shortened hold delay cells shortened"
}

# A level may repair every failing endpoint here, with its passes capped
# (eco_setup_tns and eco_setup_passes in its settings); by default only the
# worst path of each group is repaired
set setup_options [list -repair_tns [expr {[info exists eco_setup_tns] ? $eco_setup_tns : 0}]]
if {[info exists eco_setup_passes]} {
  lappend setup_options -max_passes $eco_setup_passes
}
repair_timing -setup -setup_margin $eco_margin -sequence "unbuffer,sizeup,swap,buffer" {*}$setup_options
detailed_placement
global_connect

# Every net of a new or moved cell loses its wires and is routed again
set touched [changed_cell_nets $places [dict create]]
destroy_wires $touched
utl::report "[dict size $touched] nets routed again"

# The new routes may crowd the old ones where the cells moved, which the
# detailed router resolves. No diode is added between this incremental route
# and the detailed route: there they left the guides congested (DRT-0352).
# Diodes added and routed in a later session left 320 port nets without
# connected parasitics. Nets that the new routes leave over the antenna
# ratio get diodes on their detailed routes, and the router then mends only
# the nets that changed, for as many rounds as the level's settings give
# (antenna_eco_rounds; route-07 left 11 nets over the ratio without them,
# route-07b none after two).
route_changed_nets 40 [expr {[info exists antenna_eco_rounds] ? $antenna_eco_rounds : 0}] \
  [expr {[info exists antenna_ratio_margin] ? $antenna_ratio_margin : 10}]

# The slack is read from an extraction in a session of its own (an
# extraction in this session does not reach the report: see route.tcl).
save_stage
read_extracted_wires $::env(FLOW_OUT) [file rootname $::env(FLOW_OUT)]_final.spef
report_corner_slack {max min}
