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
# Port registers off the tree
# ----------------------------------------------------------------------------
# The clock latency budget puts the port registers on the tree's first
# branch, and the far flops and the SRAM clock pins later. The tree builder
# hangs every sink at its leaves: the partition's slow view of route-07d gave
# its clock tree path as 1.22 to 1.45 ns, and flat timing of top-17 put the
# partitions' port registers 1.21 to 1.27 ns after the crossbar's registers
# that feed them, against 0.3 ns (design review I3). A level that asks for it
# (port_register_branch in its settings) takes the registers whose D pin an
# input port reaches through buffers or inverters off the clock net ahead of
# the tree, and clocks them from a branch of their own on the net of the
# pin's root buffer once it is built. The output registers stay on the tree:
# clocked early, they missed hold against the output budget, which counts
# from the mean arrival with no negative minimum delay allowed (0.66 ns at
# the fast corner in this stage's second trial), and the hold cells that
# this took crowded the pin column until global routing overflowed.
proc port_registers {block clock_ports} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] $inst
            }
          } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

# Groups items {name x y} in order of y, each group at most size items within
# a box of diameter um, and returns the groups
proc branch_groups {items size diameter dbu} {
  set groups {}
  set group {}
  foreach item [lsort -integer -index 2 [lsort -integer -index 1 $items]] {
    lassign $item - x y
    if {[llength $group]} {
      set xs [lmap i $group {lindex $i 1}]
      set ys [lmap i $group {lindex $i 2}]
      set width  [expr {max([tcl::mathfunc::max {*}$xs], $x) - min([tcl::mathfunc::min {*}$xs], $x)}]
      set height [expr {max([tcl::mathfunc::max {*}$ys], $y) - min([tcl::mathfunc::min {*}$ys], $y)}]
      if {[llength $group] >= $size || $width + $height > $diameter * $dbu} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

set branch_regs {}
if {[info exists port_register_branch] && $port_register_branch} {
  set branch_regs [port_registers $block $clock_ports]
  foreach inst $branch_regs {
    [$inst findITerm CLK] disconnect
  }
  utl::report "[llength $branch_regs] port registers taken off the tree"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Liberty allows a fanout of 8 on every net, the clock included, so leaf
# clusters hold 8 sinks at most. Buffers 250 um apart, unless a level sets
# its own spacing, keep the tree at about eight levels across the partition.
set cluster_size      8
set cluster_diameter  60
set buffer_distance   [expr {[info exists tree_buffer_distance] ? $tree_buffer_distance : 250}]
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
# Port register branch
# ----------------------------------------------------------------------------
# Leaf buffers over at most 8 registers lying close together, and buffers
# over at most 8 of those, until the root net keeps within the fanout limit
if {[llength $branch_regs]} {
  set clock_bterm [$block findBTerm [lindex $clock_ports 0]]
  set root_buffer ""
  foreach iterm [[$clock_bterm getNet] getITerms] {
    if {[string match clkbuf_pin_* [[$iterm getInst] getName]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq ""} {
    utl::error FLW 46 "no root buffer at the pin [$clock_bterm getName]"
  }
  set root_net [[$root_buffer findITerm X] getNet]
  set items {}
  foreach inst $branch_regs {
    set clk [$inst findITerm CLK]
    $clk connect $root_net
    lassign [$clk getAvgXY] - x y
    lappend items [list [$inst getName]/CLK $x $y]
  }
  # The branch is built up to a single top buffer, so that the buffers
  # ahead of it drive one load: with six first-level buffers on the root
  # net, their arrivals after routing spread over 0.22 ns
  set level 0
  while {[llength $items] > 1} {
    set cell     [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set diameter [expr {$level == 0 ? 200 : 700}]
    set next {}
    set index 0
    foreach group [branch_groups $items $cluster_size $diameter $dbu] {
      set xs [lmap i $group {lindex $i 1}]
      set ys [lmap i $group {lindex $i 2}]
      set x [expr {double([tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]) / $dbu}]
      set y [expr {double([tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]) / $dbu}]
      set pins [lmap i $group {get_pins [lindex $i 0]}]
      if {[llength [concat {*}$pins]] != [llength $group]} {
        utl::error FLW 47 "[llength [concat {*}$pins]] of [llength $group] pins found: [lmap i $group {lindex $i 0}]"
      }
      insert_buffer -net [$root_net getName] -load_pins $pins -buffer_cell $cell \
        -location [list $x $y] -buffer_name portclk_${level}_$index -net_name portclk_${level}_$index
      # The new buffer drives the group's first pin
      lassign [split [lindex [lindex $group 0] 0] /] inst_name pin_name
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      $net setSigType CLOCK
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$net eq $root_net || $driver eq ""} {
        utl::error FLW 48 "no branch buffer in front of [lindex [lindex $group 0] 0]"
      }
      lassign [[$driver findITerm A] getAvgXY] - bx by
      lappend next [list [$driver getName]/A $bx $by]
      incr index
    }
    utl::report "port register branch level $level: $index $cell buffers"
    set items $next
    incr level
  }
  set branch_top [lmap item $items {lindex $item 0}]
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

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------
# The tree builder hangs some leaves 500 um from the branch that drives
# them, and the SRAM clock pins join such a leaf when the ones near them
# are full: the data and tag macros and the O-stage registers at their pins
# came 0.3 ns after the other registers on estimates. Each leaf whose sinks
# arrive after the tree's bulk is driven instead from the tree net with room
# under the fanout limit that brings its sinks nearest the bulk's median.
if {[info exists late_leaf_margin]} {
  proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }
  set leaf_arrivals [dict create]
  set sink_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [pin_arrival $pin]
    lappend sink_arrivals $arrival
    if {[string match clknet_leaf_* [$net getName]]} {
      dict lappend leaf_arrivals [$net getName] $arrival
    }
  }
  set sink_arrivals [lsort -real $sink_arrivals]
  set count [llength $sink_arrivals]
  set median [lindex $sink_arrivals [expr {$count / 2}]]
  set bulk   [lindex $sink_arrivals [expr {int($count * 0.98)}]]
  utl::report [format "late leaves: sinks at median %.3f ns, 98%% by %.3f ns, latest %.3f ns" $median $bulk [lindex $sink_arrivals end]]
  set moved 0
  dict for {leaf arrivals} $leaf_arrivals {
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest <= $bulk + $late_leaf_margin} {
      continue
    }
    set leaf_net [$block findNet $leaf]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set leaf_input [$leaf_buffer findITerm A]
    set old_net [$leaf_input getNet]
    set input_arrival [pin_arrival [get_pins [$leaf_buffer getName]/A]]
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set best ""
    set best_error 1e9
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $old_net || $net eq $leaf_net
          || ![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]
          || [llength [$net getITerms]] > $cluster_size} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      set driver_arrival [pin_arrival [get_pins [$driver getName]/X]]
      # Wire and leaf delay as the old input showed them
      set expected [expr {$latest - $input_arrival + $driver_arrival + $distance * $late_leaf_ns_per_um}]
      set error [expr {abs($expected - $median)}]
      if {$expected < $latest - 0.05 && $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    disconnect_pin [$old_net getName] [$leaf_buffer getName]/A
    connect_pin [$best getName] [$leaf_buffer getName]/A
    incr moved
    utl::report [format "late leaf %s, sinks up to %.3f ns: driven from %s" $leaf $latest [$best getName]]
  }
  if {$moved} {
    estimate_parasitics -placement
    set sink_arrivals [lsort -real [lmap pin [all_registers -clock_pins] {pin_arrival $pin}]]
    utl::report [format "late leaves: %d moved, sinks now up to %.3f ns" $moved [lindex $sink_arrivals end]]
  }
}

# ----------------------------------------------------------------------------
# Delay at the top of the port register branch
# ----------------------------------------------------------------------------
# Straight off the root buffer the branch clocked its registers 1.86 ns ahead
# of the latest leaf at the slow corner on placement estimates (0.23 against
# 2.08 ns, run route-08), against the partition's skew limit of 0.7 ns.
# Buffers are put in one by one between the root net and the branch until
# its earliest register lies within port_register_skew of the latest other
# clock pin.
proc latest_arrival {pins} {
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $earliest $latest]
}
if {[llength $branch_regs]} {
  set branch_names [dict create]
  foreach inst $branch_regs {
    dict set branch_names [$inst getName] 1
  }
  set branch_pins {}
  set other_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $branch_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend branch_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
  if {[llength $branch_pins] != [llength $branch_regs]} {
    utl::error FLW 49 "[llength $branch_pins] of [llength $branch_regs] branch registers found"
  }
  # Each first-level group of the branch whose registers the branch reaches
  # early gets delay cells in front of its buffer, so that the branch's own
  # spread stays within branch_balance_step. Unbalanced, the branch spread
  # its registers over 0.27 ns.
  set balance_delays {
    sg13g2_dlygate4sd1_1 0.30
    sg13g2_buf_2         0.10
  }
  set group_nets {}
  foreach net [$block getNets] {
    if {[string match portclk_0_* [$net getName]]} {
      lappend group_nets $net
    }
  }
  set balanced 0
  for {set round 0} {$round < 8} {incr round} {
    lassign [latest_arrival $branch_pins] branch_earliest branch_latest
    set added 0
    foreach net $group_nets {
      set pins {}
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lassign [latest_arrival $pins] - group_latest
      set deficit [expr {$branch_latest - $group_latest}]
      if {$deficit < $branch_balance_step} {
        continue
      }
      set cell ""
      foreach {master delay} $balance_delays {
        if {$deficit >= $delay} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} {
        continue
      }
      set input [$driver findITerm A]
      lassign [$input getAvgXY] - x y
      insert_buffer -net [[$input getNet] getName] -load_pins [get_pins [$driver getName]/A] -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]] \
        -buffer_name portclk_balance_${round}_[$driver getName] -net_name portclk_balance_${round}_[$driver getName]
      [[$driver findITerm A] getNet] setSigType CLOCK
      incr added
    }
    utl::report [format "port register branch balance round %d: registers at %.3f to %.3f ns, %d groups delayed" \
      $round $branch_earliest $branch_latest $added]
    incr balanced $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }

  set chain 0
  lassign [$root_buffer getLocation] root_x root_y
  while 1 {
    lassign [latest_arrival $other_pins] - other_latest
    lassign [latest_arrival $branch_pins] branch_earliest branch_latest
    utl::report [format "port register branch: registers at %.3f to %.3f ns, other clock pins up to %.3f ns, %d delay buffers" \
      $branch_earliest $branch_latest $other_latest $chain]
    if {($chain > 0 && $branch_earliest >= $other_latest - $port_register_skew) || $chain >= 16} {
      break
    }
    # The first buffer parts the branch from the root net, whose load it had
    # slowed the rest of the tree with (0.32 ns on estimates). It is strong,
    # because a sg13g2_buf_4 here drove the branch's top wires in 0.49 ns
    # after routing against 0.30 ns on estimates.
    set pins [lmap name $branch_top {get_pins $name}]
    insert_buffer -net [$root_net getName] -load_pins $pins -buffer_cell [expr {$chain == 0 ? "sg13g2_buf_16" : "sg13g2_buf_4"}] \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 8.0 * ($chain + 1)}]] \
      -buffer_name portclk_delay_$chain -net_name portclk_delay_$chain
    lassign [split [lindex $branch_top 0] /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch_top [list [[$iterm getInst] getName]/A]
      }
    }
    incr chain
    estimate_parasitics -placement
  }

  lassign [latest_arrival $other_pins] other_earliest other_latest
  lassign [latest_arrival $branch_pins] branch_earliest branch_latest
  utl::report [format "port register branch: registers at %.3f to %.3f ns, other clock pins at %.3f to %.3f ns" \
    $branch_earliest $branch_latest $other_earliest $other_latest]
  if {$chain > 0 || $balanced > 0} {
    global_connect
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
  }
}

report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

check_supplies
check_endpoints

save_stage
