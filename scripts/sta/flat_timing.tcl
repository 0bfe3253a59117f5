# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

set leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
result session mode=$mode corner=$corner top=$top partition=$partition \
  copies=[llength $copies] cells=$leaves
foreach copy $copies {
  set count [llength [get_cells -quiet -filter "is_hierarchical == 0" $copy/*]]
  result copy name=$copy cells=$count
}

# ----------------------------------------------------------------------------
# Parasitics, the partition's once for each copy
# ----------------------------------------------------------------------------
proc read_parasitics {level file args} {
  if {$file eq ""} {
    result parasitics level=$level file=none
    return
  }
  read_spef {*}$args $file
  result parasitics level=$level file=$file
}

read_parasitics $top $::env(STA_TOP_SPEF)
foreach copy $copies {
  read_parasitics $copy $::env(STA_PARTITION_SPEF) -path $copy
}

set annotation [sta::redirect_string_begin]
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    result annotation unannotated_drivers=$count
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    result annotation partial_drivers=$count
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode, with the clock trees propagated
# ----------------------------------------------------------------------------
# A constraint that matches nothing only warns, so the warnings are counted.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(STA_SDC)
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -line {^Warning (349|351|361|363|366|471|472|473):} $messages]
result constraints sdc=$::env(STA_SDC) unmatched=$unmatched

# ============================================================================
# Setup and hold by path group
# ============================================================================

# Recovery and removal have their own group, which is judged further below.
set skipped {asynchronous unconstrained}
foreach group [sta::path_group_names] {
  if {$group in $skipped} {
    continue
  }
  set label [string map {{ } _} $group]
  foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -sort_by_slack \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      result group name=$label check=$check endpoints=0
      continue
    }
    # Each search frees the paths of the one before, so the worst path is
    # read out first.
    set wns [get_property [lindex $worst 0] slack]
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    result group name=$label check=$check wns=[ns $wns] tns=[ns $tns] failing=[llength $failing] \
      worst=$endpoint
  }
}

set report $out_dir/$mode.$corner.paths.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
sta::redirect_file_end

# ============================================================================
# Recovery and removal at every asynchronous pin
# ============================================================================

# A pin held at a constant (a flop without reset, its pin tied high) is no
# reset endpoint. Slack at the pin is the worst of its checks, so recovery
# (or the set_max_delay bound that replaces it) on the max side and removal
# on the min side.
set tied 0
set endpoints 0
set recovery_missing {}
set removal_missing 0
set worst [dict create recovery {1e30 none} removal {1e30 none}]
set failing [dict create recovery 0 removal 0]
foreach pin [all_registers -async_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  incr endpoints
  set name [get_full_name $pin]
  foreach {check property} {recovery slack_max removal slack_min} {
    set slack [get_property $pin $property]
    if {abs($slack) > 1e20} {
      if {$check eq "recovery"} {
        lappend recovery_missing $name
      } else {
        incr removal_missing
      }
      continue
    }
    if {$slack < 0} {
      dict incr failing $check
    }
    if {$slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name]
    }
  }
}
result async endpoints=$endpoints tied=$tied \
  recovery_wns=[ns [lindex [dict get $worst recovery] 0]] recovery_pin=[lindex [dict get $worst recovery] 1] \
  recovery_failing=[dict get $failing recovery] recovery_unchecked=[llength $recovery_missing] \
  removal_wns=[ns [lindex [dict get $worst removal] 0]] removal_pin=[lindex [dict get $worst removal] 1] \
  removal_failing=[dict get $failing removal] removal_unchecked=$removal_missing
foreach name [lrange $recovery_missing 0 9] {
  result unchecked pin=$name
}

set report $out_dir/$mode.$corner.async.rpt
sta::redirect_file_begin $report
foreach {check side} {recovery max removal min} {
  set pin [lindex [dict get $worst $check] 1]
  if {$pin ne "none"} {
    report_checks -to [get_pins $pin] -path_delay $side -format full_clock_expanded -digits 3
  }
}
report_check_types -recovery -removal -violators -digits 3
sta::redirect_file_end

# ============================================================================
# Clock insertion and skew at the sinks
# ============================================================================

# A register that divides a clock is the root of the generated clock's tree,
# not a sink of its master. It is found by walking back from the generated
# clock's source through single-input cells to a register output.
set roots {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set pin [get_pins -quiet [get_full_name $source]]
    for {set step 0} {$step < 8 && [llength $pin] > 0} {incr step} {
      set inst [get_cells -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]] > 0} {
        lappend roots [get_full_name $inst]
        break
      }
      set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] \
                     -filter "direction == output"]
      set pin [lindex $drivers 0]
    }
  }
}
result roots count=[llength $roots] names=[join $roots ,]

# Latency is the arrival less the clock's edge, so a divided clock counts
# from its master's port. Latches open on the falling edge of GATE_N. Skew is
# the spread of the late arrivals, so the 5% early derate is not counted in.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise_edge [sta::time_sta_ui [$clock time rise]]
  set fall_edge [sta::time_sta_ui [$clock time fall]]
  set late {}
  set early {}
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_full_name $inst] in $roots || [get_property $inst is_clock_gate]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "GATE_N"} {
      set max [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
      set min [expr {[get_property $pin arrival_min_fall] - $fall_edge}]
    } else {
      set max [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
      set min [expr {[get_property $pin arrival_min_rise] - $rise_edge}]
    }
    if {abs($max) > 1e20 || abs($min) > 1e20} {
      incr unreached
      continue
    }
    lappend late [list $max [get_full_name $pin]]
    lappend early [list $min [get_full_name $pin]]
  }
  if {[llength $late] == 0} {
    result clock name=$name sinks=0 unreached=$unreached
    continue
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late end] insertion latest
  lassign [lindex $late 0] first earliest
  lassign [lindex $early 0] insertion_early -
  result clock name=$name sinks=[llength $late] unreached=$unreached insertion=[ns $insertion] first=[ns $first] \
    skew=[ns [expr {$insertion - $first}]] early=[ns $insertion_early] latest=$latest earliest=$earliest
}

# ============================================================================
# Crossing registers on both sides of each partition's inputs
# ============================================================================

# The specification's clock latency budget has the top's registers that
# drive a partition's inputs and the partition's port registers that take
# them lie within 0.3 ns of each other at the slow corner. From each input
# pin of a partition copy, the netlist is followed through buffers and
# inverters: outward to the register that drives the pin, inward to the
# registers whose data pin it reaches. (A search of timing paths through the
# pins did not end within 40 minutes on the top.) Both clocks rise at time 0,
# so the rising arrival is the latency.
proc is_register {inst} {
  return [expr {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]] > 0}]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [get_property $inst ref_name]]
}
proc clock_arrival {inst} {
  set clock_pin [lindex [get_pins -of_objects $inst -filter "is_register_clock == 1"] 0]
  return [get_property $clock_pin arrival_max_rise]
}
# Leaf pins on a net, with their direction
proc leaf_pins {net direction} {
  set found {}
  if {[llength $net] != 1 || [catch {get_pins -quiet -of_objects $net} pins]} {
    return $found
  }
  foreach pin $pins {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} {
      continue
    }
    lappend found $pin
  }
  return $found
}
proc registers_ahead {net depth} {
  set found {}
  foreach pin [leaf_pins $net input] {
    set inst [get_cells -of_objects $pin]
    if {[is_register $inst]} {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend found $inst
      }
    } elseif {[is_repeater $inst] && $depth < 8} {
      set out [get_pins -of_objects $inst -filter "direction == output"]
      lappend found {*}[registers_ahead [get_nets -of_objects $out] [expr {$depth + 1}]]
    }
  }
  return $found
}
proc register_behind {net depth} {
  foreach pin [leaf_pins $net output] {
    set inst [get_cells -of_objects $pin]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst] && $depth < 8} {
      set in [get_pins -of_objects $inst -filter "direction == input"]
      return [register_behind [get_nets -of_objects $in] [expr {$depth + 1}]]
    }
  }
  return ""
}
foreach copy $copies {
  set launch [dict create]
  set capture [dict create]
  foreach pin [get_pins -quiet $copy/*] {
    # Clock, reset and test inputs carry no data across
    if {[get_property $pin direction] ne "input"
        || [regexp {(clk|rst_n|scan_\w+|test_mode)(\[|$)} [file tail [get_full_name $pin]]]} {
      continue
    }
    # A bus bit's net inside the copy is found with ? for its brackets
    set port [file tail [get_full_name $pin]]
    set inside {}
    foreach net [get_nets -quiet $copy/[string map {[ ? ] ?} $port]] {
      if {[get_full_name $net] eq "$copy/$port"} {
        lappend inside $net
      }
    }
    set outside [get_nets -quiet -of_objects $pin]
    if {[llength $inside] != 1 || [llength $outside] == 0} {
      continue
    }
    set ends [registers_ahead $inside 0]
    if {[llength $ends] == 0} {
      continue
    }
    set start ""
    foreach net $outside {
      if {$net ne $inside && $start eq ""} {
        set start [register_behind $net 0]
      }
    }
    if {$start eq "" || [string match $copy/* [get_full_name $start]]} {
      continue
    }
    dict set launch [get_full_name $start] $start
    foreach end $ends {
      dict set capture [get_full_name $end] $end
    }
  }
  if {[dict size $launch] == 0 || [dict size $capture] == 0} {
    result crossing copy=$copy launch=[dict size $launch] capture=[dict size $capture]
    continue
  }
  set launch_times {}
  dict for {name inst} $launch {
    lappend launch_times [list [clock_arrival $inst] $name]
  }
  set capture_times {}
  dict for {name inst} $capture {
    lappend capture_times [list [clock_arrival $inst] $name]
  }
  set launch_times [lsort -real -index 0 $launch_times]
  set capture_times [lsort -real -index 0 $capture_times]
  set all_times [lsort -real -index 0 [concat $launch_times $capture_times]]
  result crossing copy=$copy launch=[llength $launch_times] capture=[llength $capture_times] \
    launch_first=[ns [lindex $launch_times 0 0]] launch_last=[ns [lindex $launch_times end 0]] \
    capture_first=[ns [lindex $capture_times 0 0]] capture_last=[ns [lindex $capture_times end 0]] \
    spread=[ns [expr {[lindex $all_times end 0] - [lindex $all_times 0 0]}]] \
    earliest=[lindex $all_times 0 1] latest=[lindex $all_times end 1]
}

set report $out_dir/$mode.$corner.clocks.rpt
sta::redirect_file_begin $report
report_clock_properties
report_clock_latency -digits 3
sta::redirect_file_end

result end status=complete
close $results
