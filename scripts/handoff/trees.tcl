# ============================================================================
# trees.tcl : clock and reset trees of the flat design
# ============================================================================

source [file join [file dirname [info script]] .. sta flat_session.tcl]

result session mode=$mode corner=$corner top=$top partition=$partition copies=[llength $copies]

read_spef $::env(STA_TOP_SPEF)
result parasitics level=$top file=$::env(STA_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(STA_PARTITION_SPEF)
  result parasitics level=$copy file=$::env(STA_PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(STA_SDC)
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -line {^Warning (349|351|361|363|366|471|472|473):} $messages]
result constraints sdc=$::env(STA_SDC) unmatched=$unmatched

# The walks below read the timing graph, which a first timing update builds.
# Without it, vertex queries crash the session.
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc place_of {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::copies} {
    return $head
  }
  return top
}

proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc ref_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [cell_of $pin] ref_name]
}

proc is_repeater {ref} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $ref]
}

# Out edges of a pin's vertex as {role to_pin} pairs
proc out_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      lappend found [list [$edge role] [$edge to_pin]]
    }
    $edges finish
  }
  return $found
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# The partition pin that a net crossing into a copy passes. A net driven by
# a top port has no net of the driver's to search, so the net inside the
# copy is tried too, which keeps the port's name after the tree is built.
proc partition_pin {driver load copy} {
  set nets {}
  if {[get_property $driver is_port]} {
    lappend nets {*}[get_nets -quiet [get_full_name $driver]]
  } else {
    lappend nets {*}[get_nets -quiet -of_objects $driver]
  }
  lappend nets {*}[get_nets -quiet -of_objects $load]
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] && [string match $copy/* [get_full_name $pin]]} {
        return [get_full_name $pin]
      }
    }
  }
  return $copy/unnamed
}

# Walking back from a pin through repeaters to the register that drives it
proc register_behind {pin} {
  for {set step 0} {$step < 12} {incr step} {
    set driver {}
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach candidate [get_pins -quiet -of_objects $net] {
        if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} {
          set driver $candidate
        }
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [cell_of $driver]
    if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]] > 0} {
      return $inst
    }
    if {![is_repeater [get_property $inst ref_name]]} {
      return ""
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return ""
}

# ============================================================================
# Clock trees
# ============================================================================

# Every clock source, so that a walk can name the generated clock it meets
set sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] [get_name $clock]
  }
}

# A register that divides a clock is the root of the generated clock's tree,
# not a sink of its master.
set roots {}
dict for {source name} $sources {
  set pin [get_pins -quiet $source]
  if {[llength $pin] != 1} {
    continue
  }
  set inputs [get_pins -of_objects [cell_of $pin] -filter "direction == input"]
  if {[llength $inputs] == 1} {
    set root [register_behind $inputs]
    if {$root ne ""} {
      lappend roots [get_full_name $root]
    }
  }
}

# The walk follows the clock's own arrivals from its source, so a
# multiplexer input that case analysis deselects ends it, and it stops where
# a generated clock takes over. Levels count the cells passed.
proc walk_clock {name source_pin} {
  set tree [dict create]
  set sinks {}
  set crossings [dict create]
  set frontier [list [list $source_pin 0]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item driver depth
      foreach edge [out_edges $driver] {
        lassign $edge role load
        if {$role ne "wire"} {
          continue
        }
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        set ref [ref_of $load]
        if {$ref eq "sg13g2_antennanp"} {
          continue
        }
        if {$name ni [pin_clocks $load]} {
          continue
        }
        set place [place_of $load_name]
        set from [place_of [get_full_name $driver]]
        if {$place ne $from && $place ne "top"} {
          dict set crossings [partition_pin $driver $load $place] [list $load $depth]
        }
        if {[get_property $load is_port]} {
          lappend sinks [list port $load $depth $place]
          continue
        }
        set inst [cell_of $load]
        if {[get_property $load is_register_clock]} {
          if {[get_full_name $inst] in $::roots} {
            set kind divider
          } elseif {[string match RM_IHPSG13_* $ref]} {
            set kind macro
          } else {
            set kind flop
          }
          lappend sinks [list $kind $load $depth $place]
          continue
        }
        set outputs {}
        foreach arc [out_edges $load] {
          lassign $arc arc_role output
          if {$arc_role eq "combinational"} {
            lappend outputs $output
          }
        }

        # A clock that reaches a pin with no path through its cell is data there
        if {[llength $outputs] == 0} {
          lappend sinks [list data $load $depth $place]
          continue
        }
        if {[get_property $inst is_clock_gate]} {
          lappend sinks [list gate $load $depth $place]
        }
        dict set tree [get_full_name $inst] [list $ref $place [expr {$depth + 1}]]
        foreach output $outputs {
          set output_name [get_full_name $output]
          if {$name in [pin_clocks $output]} {
            lappend next [list $output [expr {$depth + 1}]]
          } elseif {[dict exists $::sources $output_name]} {
            lappend sinks [list generated $output [expr {$depth + 1}] $place [dict get $::sources $output_name]]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $tree $sinks $crossings]
}

proc is_latch_gate {pin} {
  return [expr {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "GATE_N"}]
}

proc arrival {pin side} {
  if {[is_latch_gate $pin]} {
    return [get_property $pin arrival_${side}_fall]
  }
  return [get_property $pin arrival_${side}_rise]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set source_name [get_full_name $source]
  set edge [sta::time_sta_ui [$clock time rise]]
  set fall [sta::time_sta_ui [$clock time fall]]
  result clock name=$name source=$source_name generated=[get_property $clock is_generated] \
    period=[ns [get_property $clock period]] source_arrival=[ns [expr {[arrival $source max] - $edge}]]

  lassign [walk_clock $name $source] tree sinks crossings

  # Tree cells by place and master
  set masters [dict create]
  dict for {inst info} $tree {
    lassign $info ref place depth
    dict incr masters "$place $ref"
  }
  dict for {key count} $masters {
    lassign $key place ref
    result tree_cells clock=$name place=$place master=$ref count=$count
  }
  result tree clock=$name cells=[dict size $tree]

  # Sinks by kind and place, with their levels and arrivals
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink kind pin depth place
    dict lappend groups "$kind $place" [list $pin $depth]
  }
  dict for {key members} $groups {
    lassign $key kind place
    set depths [lsort -integer [lmap member $members {lindex $member 1}]]
    set late {}
    set early {}
    foreach member $members {
      set pin [lindex $member 0]
      set edge_time [expr {[is_latch_gate $pin] ? $fall : $edge}]
      lappend late [expr {[arrival $pin max] - $edge_time}]
      lappend early [expr {[arrival $pin min] - $edge_time}]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    result sinks clock=$name type=$kind place=$place count=[llength $members] \
      levels_min=[lindex $depths 0] levels_max=[lindex $depths end] \
      early_min=[ns [lindex $early 0]] late_max=[ns [lindex $late end]] late_min=[ns [lindex $late 0]]
  }
  foreach sink $sinks {
    lassign $sink kind pin depth place target
    if {$kind eq "generated"} {
      result generated clock=$name pin=[get_full_name $pin] clock_there=$target levels=$depth
    }
  }
  dict for {pin_name info} $crossings {
    lassign $info load depth
    result partition_pin clock=$name pin=$pin_name levels=$depth \
      arrival_late=[ns [expr {[arrival $load max] - $edge}]] arrival_early=[ns [expr {[arrival $load min] - $edge}]]
  }

  # Insertion and skew over every register the clock reaches, generated
  # clocks included, as the flat clock check measures them. Skew is the
  # spread of the late arrivals, so the early derate is not counted in.
  set late {}
  set early {}
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [cell_of $pin]
    if {[get_full_name $inst] in $roots || [get_property $inst is_clock_gate]} {
      continue
    }
    set edge_time [expr {[is_latch_gate $pin] ? $fall : $edge}]
    set max [expr {[arrival $pin max] - $edge_time}]
    set min [expr {[arrival $pin min] - $edge_time}]
    if {abs($max) > 1e20 || abs($min) > 1e20} {
      incr unreached
      continue
    }
    lappend late [list $max [get_full_name $pin]]
    lappend early [list $min [get_full_name $pin]]
  }
  if {[llength $late] == 0} {
    result insertion clock=$name sinks=0 unreached=$unreached
    continue
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  result insertion clock=$name sinks=[llength $late] unreached=$unreached \
    minimum=[ns [lindex $early 0 0]] maximum=[ns [lindex $late end 0]] \
    skew=[ns [expr {[lindex $late end 0] - [lindex $late 0 0]}]] \
    earliest=[lindex $early 0 1] latest=[lindex $late end 1]
}

# ============================================================================
# Reset trees
# ============================================================================

# The raw reset is followed through repeaters alone, whatever the mode
# selects, so that both modes show the same structure. Its loads are the
# synchronizers' flops and bypass multiplexers and the partition pins. A
# synchronizer's output is also followed through AND and NAND gates, which
# join two released resets (the DMA port's core side takes core_rst_n and
# dma_rst_n).
proc walk_repeaters {start {joins 0}} {
  set cells [dict create]
  set loads {}
  set crossings [dict create]
  set frontier [list [list $start 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item driver depth
      foreach edge [out_edges $driver] {
        lassign $edge role load
        if {$role ne "wire"} {
          continue
        }
        set ref [ref_of $load]
        if {$ref eq "sg13g2_antennanp"} {
          continue
        }
        set load_name [get_full_name $load]
        set place [place_of $load_name]
        if {$place ne [place_of [get_full_name $driver]] && $place ne "top"} {
          dict set crossings [partition_pin $driver $load $place] $depth
        }
        if {![get_property $load is_port] && ([is_repeater $ref] || ($joins && [regexp {^sg13g2_n?and[234]_} $ref]))} {
          set inst [cell_of $load]
          dict set cells [get_full_name $inst] [list $ref $place]
          lappend next [list [get_pins -of_objects $inst -filter "direction == output"] [expr {$depth + 1}]]
          continue
        }
        lappend loads [list $load $depth]
      }
    }
    set frontier $next
  }
  return [list $cells $loads $crossings]
}

proc is_async_pin {pin} {
  return [expr {![get_property $pin is_port] && [get_property $pin lib_pin_name] in {RESET_B SET_B}}]
}

proc register_clock_names {pin} {
  set clock_pin [get_pins -quiet -of_objects [cell_of $pin] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 0} {
    return none
  }
  set names [pin_clocks [lindex $clock_pin 0]]
  if {[llength $names] == 0} {
    return none
  }
  return [join [lsort $names] ,]
}

proc report_tree_cells {kind owner cells} {
  set masters [dict create]
  dict for {inst info} $cells {
    lassign $info ref place
    dict incr masters "$place $ref"
  }
  dict for {key count} $masters {
    lassign $key place ref
    result ${kind}_cells owner=$owner place=$place master=$ref count=$count
  }
}

foreach port $::env(TREE_RESETS) {
  set port_pin [sta::find_pin $port]
  if {$port_pin eq "NULL" || $port_pin eq ""} {
    result reset name=$port found=0
    continue
  }
  lassign [walk_repeaters $port_pin] cells loads crossings
  result reset name=$port found=1 buffers=[dict size $cells]
  report_tree_cells raw $port $cells
  dict for {pin_name depth} $crossings {
    result reset_partition_pin reset=$port pin=$pin_name levels=$depth
  }

  # Synchronizers, by their bypass multiplexers
  set bypasses {}
  set raw_async 0
  set other 0
  foreach item $loads {
    lassign $item load depth
    if {[is_async_pin $load]} {
      incr raw_async
    } elseif {[get_property $load lib_pin_name] eq "A1" && [string match sg13g2_mux2_* [ref_of $load]]} {
      lappend bypasses [cell_of $load]
    } else {
      incr other
    }
  }
  result reset_loads reset=$port synchronizer_flops=$raw_async bypasses=[llength $bypasses] other=$other

  # The synchronizers' own flops take the raw reset, bounded by set_max_delay
  # in the functional mode.
  set late -1e30
  set early 1e30
  set bound 1e30
  foreach item $loads {
    set load [lindex $item 0]
    if {[is_async_pin $load]} {
      set late [expr {max($late, [get_property $load arrival_max_rise])}]
      set early [expr {min($early, [get_property $load arrival_min_rise])}]
      set bound [expr {min($bound, [get_property $load slack_max])}]
    }
  }
  result raw_release reset=$port endpoints=$raw_async arrival_early=[ns $early] arrival_late=[ns $late] \
    slack_max=[ns $bound]

  foreach bypass $bypasses {
    set bypass_name [get_full_name $bypass]
    regsub {[./]u_bypass$} $bypass_name "" sync
    set stage2 [register_behind [get_pins -of_objects $bypass -filter "lib_pin_name == A0"]]
    set stage1 ""
    if {$stage2 ne ""} {
      set stage1 [register_behind [get_pins -of_objects $stage2 -filter "lib_pin_name == D"]]
    }
    set stage_names [lmap stage [list $stage1 $stage2] {expr {$stage eq "" ? "none" : [get_full_name $stage]}}]
    set domain none
    if {$stage2 ne ""} {
      set domain [register_clock_names [get_pins -of_objects $stage2 -filter "lib_pin_name == CLK"]]
    }
    set output [get_pins -of_objects $bypass -filter "direction == output"]
    lassign [walk_repeaters $output 1] out_cells out_loads out_crossings
    report_tree_cells sync $sync $out_cells

    # Endpoints: asynchronous pins not held at a constant, by their domain
    set endpoints [dict create]
    set tied 0
    set logic 0
    set depths {}
    foreach item $out_loads {
      lassign $item load depth
      if {![is_async_pin $load]} {
        incr logic
        continue
      }
      if {[sta::pin_sim_logic_value $load] in {0 1}} {
        incr tied
        continue
      }
      lappend depths $depth
      dict lappend endpoints [register_clock_names $load] $load
    }
    set depths [lsort -integer $depths]
    result synchronizer reset=$port name=$sync domain=$domain stage1=[lindex $stage_names 0] \
      stage2=[lindex $stage_names 1] bypass=$bypass_name buffers=[dict size $out_cells] \
      endpoints=[llength $depths] tied=$tied logic_loads=$logic \
      levels_min=[expr {[llength $depths] ? [lindex $depths 0] : "none"}] \
      levels_max=[expr {[llength $depths] ? [lindex $depths end] : "none"}]

    # Release arrival and slack at the endpoints. Slack at a pin is the
    # worst of its checks, recovery (or the bound that replaces it) on the
    # max side and removal on the min side.
    dict for {clocks pins} $endpoints {
      set late -1e30
      set early 1e30
      set recovery 1e30
      set removal 1e30
      set recovery_pin none
      set removal_pin none
      set failing 0
      set unchecked 0
      foreach pin $pins {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set max_slack [get_property $pin slack_max]
        set min_slack [get_property $pin slack_min]
        if {abs($max_slack) > 1e20 || abs($min_slack) > 1e20} {
          incr unchecked
        }
        if {$max_slack < 0 || $min_slack < 0} {
          incr failing
        }
        if {$max_slack < $recovery} {
          set recovery $max_slack
          set recovery_pin [get_full_name $pin]
        }
        if {$min_slack < $removal} {
          set removal $min_slack
          set removal_pin [get_full_name $pin]
        }
      }
      result release reset=$port synchronizer=$sync domain=$clocks endpoints=[llength $pins] \
        arrival_early=[ns $early] arrival_late=[ns $late] recovery=[ns $recovery] removal=[ns $removal] \
        failing=$failing unchecked=$unchecked recovery_pin=$recovery_pin removal_pin=$removal_pin
    }
  }
}

result end status=complete
close $results
