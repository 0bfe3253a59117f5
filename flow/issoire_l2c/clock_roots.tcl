# ============================================================================
# clock_roots.tcl : bank clock divider taken early from the core trunk
# ============================================================================

# The stage measures the bank clocks at the slow corner alone: with both
# corners loaded, a divided clock's latency up to its divider is taken from
# the other corner (0.41 ns for the slow corner's 0.85 ns at the core clock
# multiplexer, in this stage's first trial).
set ::flow_corners slow
source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider and its clock multiplexer
# ----------------------------------------------------------------------------

# The divider's clock pin is the root of the bank trees. Its own clock
# multiplexer takes core_clk from the pin's buffer in functional mode, so the
# divider is clocked ahead of the core tree, and in test mode a leaf of the
# core tree, which then carries scan_clk. Hung on the trunk in both modes,
# the divider lay 1.52 ns before the scan_clk registers' mean in shift mode
# (top-19 sign-off, against 1.2 ns).
set divided [lindex [get_property [get_clocks bank_clk_div] sources] 0]
set buffer  [[sta::sta_to_db_pin $divided] getInst]
set divider ""
foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [$iterm getInst]
  }
}
if {$divider eq "" || [$divider findITerm CLK] eq "NULL"} {
  utl::error FLW 70 "no divider register behind [get_full_name $divided]"
}
set divider_mux [$block findInst u_cru.u_divider_clk_mux.u_mux]
if {$divider_mux eq "NULL" || [[$divider findITerm CLK] getNet] ne [[$divider_mux findITerm X] getNet]} {
  utl::error FLW 71 "the divider [$divider getName] is not clocked by u_cru.u_divider_clk_mux.u_mux"
}
utl::report "divider [$divider getName] behind [$divider_mux getName]: A0 on [[[$divider_mux findITerm A0] getNet] getName],\
  A1 on [[[$divider_mux findITerm A1] getNet] getName]"

# A buffer is taken out by joining its loads to its input net. remove_buffers
# is not used: given names that get_cells does not match, it removed all
# 14,598 buffers of the top, the clock trees' too (this stage's fourth trial).
proc bypass_buffer {inst} {
  if {$inst eq "NULL"} {
    utl::error FLW 76 "buffer to take out not found"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    utl::error FLW 77 "[$inst getName] drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc buffer_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set buffers_at_start [buffer_count]

# ----------------------------------------------------------------------------
# Clock multiplexers at the roots
# ----------------------------------------------------------------------------

# The core clock's test multiplexer took 0.58 ns at the slow corner as a
# sg13g2_mux2_1, behind which every core_clk register hangs (run top-07's
# sign-off). The multiplexers of every clock get the stronger cell.
set db [ord::get_db]
set strong_mux [$db findMaster sg13g2_mux2_2]
foreach inst [$block getInsts] {
  if {[string match u_cru.*_clk_mux.u_mux [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
    $inst swapMaster $strong_mux
    utl::report "[$inst getName] is now sg13g2_mux2_2"
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock control at the die centre
# ----------------------------------------------------------------------------

# The specification places the divider, the stop gates and the bank clock
# multiplexers together at the die centre, with equal routes to the four
# partition clock pins; the core clock multiplexer that feeds the trunk and
# the divider joins them. The placer had put them where their logic pulled
# them. They are set down in a small cluster at the centre, and the detailed
# placement at the end of the stage legalizes them.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cluster {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_cru.u_core_clk_mux.u_mux $name] || [string match u_cru.u_bank_div_buf.u_buf $name] \
        || [string match u_cru.u_bank*_clk_mux.u_mux $name] || [string match u_cru.u_bank*_gate.u_gate $name] \
        || [string match clkbuf_*_u_cru.bank_clk_div* $name] || $name eq [$divider getName] \
        || $name eq [$divider_mux getName]} {
    lappend cluster $inst
  }
}
set column 0
set row 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cluster] {
  $inst setLocation [expr {$centre_x + ($column - 2) * 12 * $dbu}] [expr {$centre_y + ($row - 1) * 4 * $dbu}]
  $inst setPlacementStatus PLACED
  incr column
  if {$column == 5} {
    set column 0
    incr row
  }
}
utl::report [format "%d clock control cells set down at the die centre (%.1f, %.1f um)" [llength $cluster] \
               [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
estimate_parasitics -placement

# The multiplexer's test input joins the nearest leaf net of the core tree
# that drives registers and still has room under the fanout limit of 8. A
# leaf net is a tree net whose loads are all register clock pins: the tree
# builder names its nets clknet_<level>_<index>_core_clk_int_regs and
# clknet_leaf_<index>_core_clk_int_regs, so the name
# alone does not tell a leaf from a net that drives further tree buffers.
set test_pin [$divider_mux findITerm A1]
lassign [$divider_mux getLocation] mux_x mux_y
set best ""
set best_distance 1e12
foreach net [$block getNets] {
  if {![string match clknet_*core_clk_int* [$net getName]] || $net eq [$test_pin getNet]} {
    continue
  }
  set loads 0
  set leaf 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
      }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || !$leaf || $loads >= 8} {
    continue
  }
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 78 "no leaf net of core_clk_int for [$divider_mux getName]/A1"
}
set old_net [$test_pin getNet]
$test_pin disconnect
$test_pin connect $best
utl::report [format "%s/A1 from %s to %s, %.0f um from its driver" [$divider_mux getName] [$old_net getName] \
               [$best getName] [expr {double($best_distance) / $dbu}]]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider output and core clock feed
# ----------------------------------------------------------------------------

# The divider's output also feeds the crossbar's load enables (the core edges
# where bank_clk_div falls), and with that load its clock-to-output took
# 1.0 ns at the slow corner in this stage's first trial. A buffer beside it
# takes every load but the clock buffer, so the bank clocks see a short net.
set divider_q [$divider findITerm Q]
set data_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$divider getName]/Q]]] {
  if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ne [$buffer findITerm A]} {
    lappend data_loads $pin
  }
}
if {[llength $data_loads] > 0} {
  lassign [$divider_q getAvgXY] - x y
  insert_buffer -net [[$divider_q getNet] getName] -load_pins $data_loads \
    -buffer_cell sg13g2_buf_4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4}]] \
    -buffer_name divider_data_buffer -net_name divider_data_net
  utl::report "[llength $data_loads] data loads of the divider moved behind a buffer"
}

# Repeaters stand along a clock route at most repeater_distance apart. On the
# 1,071 um from the core_clk pin's buffer to the multiplexer at the centre,
# two of them took the divider's clock pin from 0.67 to 0.88 ns at the slow
# corner (this stage's second trial), so that route keeps its pin buffer
# alone, and each stop gate's route of 1,060 to 1,100 um gets one
# sg13g2_buf_16 beside the gate: in top-26's sign-off extraction such a
# buffer drove the last 1,050 um of the route to the partition pin in
# 0.26 ns at a slew of 0.23 ns (slow corner).
set repeater_distance 1200.0
proc add_repeaters {driver_iterm prefix first} {
  set net [$driver_iterm getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    utl::error FLW 72 "[[$driver_iterm getInst] getName] drives [llength $sinks] pins, one was expected"
  }
  set sink [lindex $sinks 0]
  lassign [$driver_iterm getAvgXY] - x0 y0
  lassign [$sink getAvgXY] - x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
  set count [expr {max(1, int(ceil($length / $::repeater_distance)))}]
  # insert_buffer -net keeps the net's name on the sink side: the driver gets
  # the new net and the new buffer drives the old one. Each buffer put on the
  # sink's net therefore stands after all that came before it, so they are
  # put in from the driver towards the sink. With first set, the first buffer
  # stands beside the driver.
  set added 0
  for {set i $first} {$i <= $count - 1 + $first} {incr i} {
    set fraction [expr {double($i - $first) / $count}]
    set x [expr {($x0 + $fraction * ($x1 - $x0)) / $::dbu}]
    set y [expr {($y0 + $fraction * ($y1 - $y0)) / $::dbu}]
    insert_buffer -net [[$sink getNet] getName] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name ${prefix}_$i -net_name ${prefix}_net_$i
    incr added
  }
  # The chain from the driver to the sink must move away from the driver at
  # each buffer; a buffer that sends the route back (top-26: the gate drove
  # 510 um out to the middle buffer, which drove back to the buffer beside
  # the gate) fails the stage
  set iterm $driver_iterm
  set previous -1.0
  for {set step 0} {$step <= $added} {incr step} {
    set next ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        set next $other
      }
    }
    lassign [$next getAvgXY] - x y
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $::dbu}]
    if {$distance < $previous} {
      utl::error FLW 85 [format "%s: %s stands %.0f um from the driver, nearer than the %.0f um of the buffer ahead of it" \
                           [[$driver_iterm getInst] getName] [[$next getInst] getName] $distance $previous]
    }
    set previous $distance
    if {$next eq $sink} {
      break
    }
    set iterm [[$next getInst] findITerm X]
  }
  if {$next ne $sink} {
    utl::error FLW 86 "[[$driver_iterm getInst] getName]: the chain of $added repeaters does not end at [[$sink getInst] getName]"
  }
  utl::report [format "%s: %.0f um to its sink, %d repeaters" [[$driver_iterm getInst] getName] $length $added]
  return $added
}

# The tree builder's two buffers between the divider's buffer and the four
# bank clock multiplexers (0.2 ns) go, since all of them now stand together
set divided_tree {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_u_cru.bank_clk_div* [$inst getName]]} {
    lappend divided_tree [$inst getName]
  }
}
foreach name $divided_tree {
  bypass_buffer [$block findInst $name]
}
utl::report "[llength $divided_tree] tree buffers taken out behind the divider"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clocks from the stop gates to the partition pins
# ----------------------------------------------------------------------------

# The tree builder leaves a net with one sink unbuffered, so each stop gate
# (sg13g2_slgcp_1) drove its route to a partition's clock pin alone: 1.02 ns
# at a slew of 1.42 ns, and a wire buffer put in by the electrical repair
# added 0.5 ns (run top-07). A strong buffer now sits beside each gate, and
# further ones along a route longer than repeater_distance.
set repeaters 0
foreach gate [$block getInsts] {
  if {![string match u_cru.u_bank*_gate.u_gate [$gate getName]]} {
    continue
  }
  # Buffers that the tree builder's net repair put between the gate and the
  # pin (one of 0.31 ns on each, at the slow corner) are taken out first
  set net [[$gate findITerm GCLK] getNet]
  set between {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load_inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$load_inst getMaster] getName]]} {
      break
    }
    lappend between [$load_inst getName]
    set net [[$load_inst findITerm X] getNet]
  }
  if {[llength $between] > 0} {
    utl::report "[$gate getName]: [llength $between] buffers taken out ahead of the partition pin"
    foreach name $between {
      bypass_buffer [$block findInst $name]
    }
    estimate_parasitics -placement
  }
  incr repeaters [add_repeaters [$gate findITerm GCLK] clkrep_[$gate getName] 1]
}
if {$repeaters == 0} {
  utl::error FLW 73 "no stop gate found in u_cru"
}
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins u_bank0/req_valid] -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Crossing registers clocked late
# ----------------------------------------------------------------------------

# The crossbar's registers that drive the partitions' inputs are clocked late,
# towards the partitions' port registers: the bank clock pin's arrival plus
# the partition's port register branch (min_clock_tree_path of its slow
# view), capped by the core_clk limits of the specification's latency
# budget. Each leaf net of the core_clk tree that clocks such registers gets
# a chain on their branch: delay cells first, a buffer to drive them last.
# The placement estimates read the top's clock paths about 1.18 times their
# routed values, so the port latency is scaled by that ratio. In top-19 the
# crossing registers, aimed at 2.65 ns, reached 2.55 to 2.71 ns on estimates
# and 2.12 to 2.36 ns in flat timing, where the core_clk registers start at
# 1.99 ns. In top-26 the cap of 2.8 ns gave 2.72 to 2.86 ns on estimates and
# 2.32 to 2.48 ns in flat timing, about 1.16 times less, with the earliest
# core_clk register at 2.20 ns. The specification's budget puts the
# crossing registers at the late end of 2.2 to 2.6 ns, so the cap is 2.95 ns,
# about 2.6 ns in flat timing: 0.1 ns inside the core_clk insertion limit of
# 2.7 ns and 0.1 ns inside its skew limit of 0.5 ns.
# A leaf is delayed when its registers miss the target by late_step or more,
# with the delay cells below, each taken when the registers still miss by
# its rough delay at the slow corner.
set estimate_ratio         1.18
set crossing_latency_limit 2.95
set partition_port_latency ""
foreach {corner lib} $::env(FLOW_EXTRA_LIBS) {
  if {$corner ne "slow"} {
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> path]} {
    set partition_port_latency [expr {$path * $estimate_ratio}]
    utl::report [format "partition port registers %.3f ns behind the clock pin in %s, %.3f ns on estimates" \
                   $path [file tail $lib] $partition_port_latency]
  }
}
if {$partition_port_latency eq ""} {
  utl::error FLW 79 "no min_clock_tree_path in the partition's slow view"
}
set late_step              0.1
set late_delays {
  sg13g2_dlygate4sd3_1 0.75
  sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2         0.10
}

# Rising arrival at a pin, the worst of the loaded corners (the slow one).
# Register names hold escaped bus indices, which get_pins reads as patterns,
# so the registers' clock pins are looked up by their full names.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] $pin
}
proc sta_pin {pin_name} {
  if {[dict exists $::register_clock_pins $pin_name]} {
    return [dict get $::register_clock_pins $pin_name]
  }
  return [get_pins $pin_name]
}
proc late_arrival {pin_name} {
  return [get_property [sta_pin $pin_name] arrival_max_rise]
}

# Registers whose output reaches a partition input through buffers and
# inverters alone, each with the partition it drives
proc crossing_registers {} {
  set registers [dict create]
  foreach bank [$::block getInsts] {
    if {[[$bank getMaster] getName] ne "l2c_bank"} {
      continue
    }
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" \
            || [regexp {^(bank_clk|bank_rst_n|scan_|test_mode)} $name]} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 12} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set registers [$inst getName] [$bank getName]
          break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return $registers
}

set registers [crossing_registers]
utl::report "[dict size $registers] crossing registers drive the partitions' inputs"
if {[dict size $registers] == 0} {
  utl::error FLW 74 "no register drives a partition input"
}

# Target arrival of each partition's crossing registers
set targets [dict create]
foreach bank [lsort -unique [dict values $registers]] {
  set pin_arrival [late_arrival $bank/bank_clk]
  set target [expr {min($pin_arrival + $partition_port_latency, $crossing_latency_limit)}]
  dict set targets $bank $target
  utl::report [format "%s: clock pin's worst rising arrival %.3f ns, port registers %.3f ns, crossing registers aimed at %.3f ns" \
                 $bank $pin_arrival [expr {$pin_arrival + $partition_port_latency}] $target]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 75 "net [$net getName] has no driving cell"
}

# Group the registers by leaf net and partition
set leaves [dict create]
dict for {name bank} $registers {
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  dict lappend leaves [list [$net getName] $bank] "$name/CLK"
}

set chains 0
set added 0
dict for {key pins} $leaves {
  lassign $key net_name bank
  set target [dict get $targets $bank]
  set arrival [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
  if {$target - $arrival < $late_step} {
    continue
  }
  # the driving buffer, beside the registers
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [sta_pin $pin]] getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {double([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}]
  set y [expr {double([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]
  incr chains
  insert_buffer -net $net_name -load_pins [lmap pin $pins {sta_pin $pin}] -buffer_cell sg13g2_buf_4 \
    -location [list $x $y] -buffer_name clklate_$chains -net_name clklate_net_$chains
  incr added
  # delay cells ahead of it until the registers reach their target; each new
  # cell drives the input of the chain's current head
  set first [sta::sta_to_db_pin [sta_pin [lindex $pins 0]]]
  set head [net_driver [$first getNet]]
  set link 0
  while {1} {
    set arrival [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
    set missing [expr {$target - $arrival}]
    set cell ""
    foreach {candidate delay} $late_delays {
      if {$missing >= $delay} {
        set cell $candidate
        break
      }
    }
    if {$cell eq "" || $link >= 8} {
      break
    }
    incr link
    set head_input [$head findITerm A]
    insert_buffer -load_pins [get_pins [$head getName]/A] \
      -buffer_cell $cell -location [list $x $y] \
      -buffer_name clklate_${chains}_$link -net_name clklate_net_${chains}_$link
    set head [net_driver [$head_input getNet]]
    incr added
  }
}
utl::report "$chains leaf branches clocked late with $added cells"
foreach bank [lsort [dict keys $targets]] {
  set worst 1e9
  set latest 0
  dict for {name owner} $registers {
    if {$owner eq $bank} {
      set arrival [late_arrival $name/CLK]
      set worst [expr {min($worst, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  utl::report [format "%s: crossing registers at %.3f to %.3f ns, target %.3f ns" $bank $worst $latest \
                 [dict get $targets $bank]]
}

# ----------------------------------------------------------------------------
# cfg_clk and dma_clk trees delayed towards the core tree
# ----------------------------------------------------------------------------

# The specification's latency budget puts the cfg_clk and dma_clk registers
# at 2.4 ns at the slow corner and the core_clk registers at 2.2 to 2.6 ns,
# but the tree builder gives the two small trees far less (top-12's
# sign-off: 0.94 ns on cfg_clk, 1.33 ns on dma_clk, 2.66 ns on core_clk). In
# shift mode scan_clk clocks all three trees through their test
# multiplexers, so 374 port registers lay more than 1.2 ns from the scan_clk
# mean, and the hold stage's shift pass put 906 hold cells on 488 endpoints.
# Some of them sit on functional paths, which then missed setup: dma_wready
# behind five of them (output setup -0.709 ns) and four dma_clk to core_clk
# maximum-delay paths (-0.814 ns). A chain of buffers right behind each of
# the two multiplexers now delays its whole tree until the registers' mean
# arrival reaches the core_clk registers' mean, and at most the budget's
# 2.4 ns. The ports' budgets are taken at a port register's clock pin, so
# they move with the tree; the crossings between these clocks and core_clk
# are bounded without clock latency.
set small_tree_limit     2.4
set small_tree_cell      sg13g2_buf_4
set small_tree_max_links 24
set small_tree_muxes {
  cfg_clk u_cru.u_cfg_clk_mux.u_mux
  dma_clk u_cru.u_dma_clk_mux.u_mux
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 81 "no register clocked by $clock"
  }
  return [list [expr {$sum / $count}] $count]
}

lassign [mean_register_arrival core_clk] core_mean core_count
set small_tree_target [expr {min($core_mean, $small_tree_limit)}]
utl::report [format "core_clk: %d registers at a mean of %.3f ns; cfg_clk and dma_clk aimed at %.3f ns" \
               $core_count $core_mean $small_tree_target]
# A buffer put right behind the multiplexer drives the previous one, so each
# adds one stage ahead of the whole tree
proc delay_tree_root {mux clock link} {
  lassign [$mux getLocation] x y
  set net [[$mux findITerm X] getNet]
  insert_buffer -net [$net getName] -buffer_cell $::small_tree_cell \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name clkdly_${clock}_$link -net_name clkdly_net_${clock}_$link
  # insert_buffer appends a number to the names it is given, so the new
  # buffer is found as the multiplexer's one load
  set net [[$mux findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkdly_${clock}_${link}* [[lindex $loads 0] getName]]} {
    utl::error FLW 84 "[$mux getName] drives [lmap inst $loads {$inst getName}] after a buffer was put behind it"
  }
  [[[lindex $loads 0] findITerm X] getNet] setSigType CLOCK
}

# Timing the whole top again after each buffer took half a minute, so one
# buffer measures the step, the count that the step gives follows, and one
# more round corrects the count (in this stage's first trial, the count
# from the first buffer's step gave 13 buffers, which took cfg_clk's
# registers from a mean of 0.87 to 2.52 ns).
dict for {clock mux_name} $small_tree_muxes {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 82 "clock multiplexer $mux_name not found"
  }
  lassign [mean_register_arrival $clock] start count
  set links 0
  if {$small_tree_target - $start >= 0.05} {
    delay_tree_root $mux $clock [incr links]
    estimate_parasitics -placement
    lassign [mean_register_arrival $clock] mean count
    set step [expr {$mean - $start}]
    if {$step <= 0.01} {
      utl::error FLW 83 "a buffer behind $mux_name moved $clock by [format %.3f $step] ns"
    }
    for {set round 0} {$round < 2} {incr round} {
      # The first round aims at 80% of the gap and the second closes it by
      # the mean step so far, rounded down, so that the mean stays at or
      # below the target: the first buffer, which drives the tree's root
      # buffer, moves the registers less than those behind it
      set share [expr {$round == 0 ? 0.8 : 1.0}]
      set more [expr {int(floor($share * ($small_tree_target - $mean) / $step))}]
      set more [expr {min($more, $small_tree_max_links - $links)}]
      if {$more <= 0} {
        break
      }
      for {set i 0} {$i < $more} {incr i} {
        delay_tree_root $mux $clock [incr links]
      }
      estimate_parasitics -placement
      lassign [mean_register_arrival $clock] mean count
      set step [expr {($mean - $start) / $links}]
    }
  } else {
    set mean $start
  }
  utl::report [format "%s: %d registers from a mean of %.3f to %.3f ns with %d buffers behind %s" \
                 $clock $count $start $mean $links $mux_name]
}

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, but the tree builder
# gave the root buffer of cfg_clk's tree 16 leaf buffers (top-11's sign-off:
# clkbuf_0_cfg_clk_int at a fanout of 16 at every corner). The loads of a
# clock net over the limit are split by position into equal groups of at
# most eight, each behind a buffer of its own at the group's centre, so every
# sink below the net gets the same one extra stage.
set clock_fanout_limit 8
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $clock_fanout_limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set net_name [$net getName]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set sx 0
    set sy 0
    set pins {}
    foreach load $group {
      lassign $load x y iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set n [llength $group]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
      -buffer_name clksplit_${g}_$net_name -net_name clksplit_net_${g}_$net_name
  }
  utl::report "clock net $net_name: [llength $loads] loads split behind $groups buffers"
  incr split_nets
}
utl::report "$split_nets clock nets over a fanout of $clock_fanout_limit split"

# The stage takes out a handful of buffers and adds some; losing many means a
# removal went wrong
set buffers_at_end [buffer_count]
utl::report "buffers: $buffers_at_start at the start of the stage, $buffers_at_end at its end"
if {$buffers_at_end < $buffers_at_start - 20} {
  utl::error FLW 79 "the stage lost [expr {$buffers_at_start - $buffers_at_end}] buffers"
}

# The cells set down or added here are legalized
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_supplies
check_endpoints
save_stage
