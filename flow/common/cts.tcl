# ============================================================================
# cts.tcl : clock tree of a placed level
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Without a buffer the driver outside reached a port register 1,000 um away
# (0.4 pF, 1.5 ns slew). buffer_ports skips the inputs held by case analysis,
# so those get their buffer from insert_buffer. The buffers start as
# sg13g2_buf_2 to spare the crowded pin column, and the repairs size up those
# that need it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port [get_ports -filter "direction == input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0 || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq "sg13g2_buf_2"} {
    continue
  }
  # A bus index inside an instance name (port_buffer_snp_rsp_data[46]19122)
  # left sign-off's parasitics check without the parasitics of 552 nets in
  # top-10; the same database with those names written without brackets
  # passed it
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name port_buffer_[string map {[ _ ] _} [$bterm getName]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own, which reached them
# 1.5 ns ahead of the registers. Their clock pins are taken off the clock net
# here and joined to the register tree once it is built.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] in $srams} {
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::report "[llength $sram_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Liberty allows a fanout of 8 on every net, the clock included, so leaf
# clusters hold 8 sinks at most. Buffers 250 um apart keep the tree at about
# eight levels across the partition.
set cluster_size      8
set cluster_diameter  60
set buffer_distance   250
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -repair_clock_nets \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Root buffer at each clock pin
# ----------------------------------------------------------------------------

# The tree's first buffer sits at the centre of its sinks, so the port's
# driving cell alone drove the trunk from the pin (0.44 ns at the slow
# corner). A strong buffer at the pin takes about 0.07 ns off every sink.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 20 * $dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 20 * $dbu)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_16 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_pin_[$bterm getName]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net that still has room under
# the fanout limit, so it is clocked with the registers around it.
set leaf_loads [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict incr leaf_loads $net
  }
}
foreach item $sram_clock_pins {
  lassign $item iterm root_net
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e12
  dict for {net loads} $leaf_loads {
    if {$loads >= $cluster_size || $net eq $root_net} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no leaf net for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  dict incr leaf_loads $best
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.0f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
}

# ----------------------------------------------------------------------------
# Legalization and constraints of the built tree
# ----------------------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

check_supplies
check_endpoints

save_stage
