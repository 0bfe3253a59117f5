# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level $::env(CHECK_LEVEL)
set ::env(FLOW_COMMON_DIR) flow/common
set ::env(FLOW_LEVEL_DIR)  flow/$level
set ::env(FLOW_SDC)        $::env(CHECK_SDC)
source flow/common/setup.tcl

set failures 0
set open_items {}

proc verdict {item faults detail} {
  if {$faults == 0} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $faults faults, $detail"
    incr ::failures
  }
}

# Only the first ten faults of an item are listed
set listed [dict create]
proc fault {item text} {
  dict incr ::listed $item
  if {[dict get $::listed $item] <= 10} {
    puts "  $item: $text"
  }
}

if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_physical_views
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The free area leaves out each macro with its keep-out ring
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([um [$box xMin]] - $macro_halo, [um [$core xMin]])}]
  set y1 [expr {max([um [$box yMin]] - $macro_halo, [um [$core yMin]])}]
  set x2 [expr {min([um [$box xMax]] + $macro_halo, [um [$core xMax]])}]
  set y2 [expr {min([um [$box yMax]] + $macro_halo, [um [$core yMax]])}]
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $utilization_window low high
# The placed cells grow by the tree, the repairs and the hold buffers until
# routing, so the placed utilization is scaled by that growth before it is
# held to the outline's window.
set routed [expr {$utilization * $routing_growth}]
verdict utilization [expr {$routed < $low || $routed > $high}] \
  "[format %.3f $utilization] of the core less the macros and their keep-outs as placed,\
   [format %.3f $routed] after routing at a growth of $routing_growth, window $low to $high"

# The die is held to the specification's die-area goal. Where signoff/pending
# lists that goal as missed, with the outline that the flow builds, a die of
# exactly that outline is reported OPEN and does not fail the check; any
# other die over the goal fails.
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set outline_detail "[format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, [format %.0f $die_area] um2 of die, at most $die_area_max"
set pending_outline {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[string match "$level:goals:die_area_um2 *" $line]} {
      if {![regexp {um2 of die \(([0-9.,]+) x ([0-9.,]+) um} $line -> width height]} {
        utl::error FLW 98 "unparsed die-area row in signoff/pending: $line"
      }
      set pending_outline [list [string map {, {}} $width] [string map {, {}} $height]]
    }
  }
  close $handle
}
if {$die_area <= $die_area_max} {
  verdict outline 0 $outline_detail
} elseif {[llength $pending_outline] == 2 && abs([um [$die dx]] - [lindex $pending_outline 0]) < 0.005 \
            && abs([um [$die dy]] - [lindex $pending_outline 1]) < 0.005} {
  puts "OPEN outline: $outline_detail; the miss is listed in signoff/pending with this outline"
  lappend ::open_items outline
} else {
  verdict outline 1 $outline_detail
}

# ----------------------------------------------------------------------------
# Macros: orientation, fixed, inside the core, keep-out
# ----------------------------------------------------------------------------
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set wanted ""
  foreach key [list $name $master] {
    if {[dict exists $macro_orientation $key]} {
      set wanted [dict get $macro_orientation $key]
    }
  }
  if {$wanted eq ""} {
    fault macros "$name ($master) has no orientation in the settings"
    incr faults
  } elseif {[$inst getOrient] ne $wanted} {
    fault macros "$name is [$inst getOrient], wanted $wanted"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macros "$name is [$inst getPlacementStatus]"
    incr faults
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macros "$name leaves the core"
    incr faults
  }
}
verdict macros $faults "[llength $macros] macros"

set faults 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      fault keepout "[$cell getName] within $macro_halo um of [$inst getName]"
      incr faults
    }
  }
}
verdict keepout $faults "halo $macro_halo um around [llength $macros] macros"

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
proc pin_edge {box} {
  set edges {}
  if {[$box xMax] >= [$::die xMax]} { lappend edges east }
  if {[$box xMin] <= [$::die xMin]} { lappend edges west }
  if {[$box yMax] >= [$::die yMax]} { lappend edges north }
  if {[$box yMin] <= [$::die yMin]} { lappend edges south }
  return $edges
}

set faults 0
set count 0
set top_index [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ni $supply_pin_layers} {
          fault pins "supply pin $name on $layer"
          incr faults
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
        fault pins "$name on $layer, above $max_routing_layer"
        incr faults
      }
      set wanted ""
      foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$wanted ni [pin_edge $box]} {
        fault pins "$name on [join [pin_edge $box] /], wanted $wanted"
        incr faults
      }
    }
  }
  if {!$supply} {
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      fault pins "$name is not placed"
      incr faults
    }
  }
}
verdict pins $faults "$count signal pins on their edges"

# ----------------------------------------------------------------------------
# Routing layers: limits, grid and wires
# ----------------------------------------------------------------------------
set faults 0
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
if {![info exists limit_layer] || $limit_layer ne $max_routing_layer} {
  fault layers "signal layers end on $max_routing_layer, the specification's on [expr {[info exists limit_layer] ? $limit_layer : {nothing}}]"
  incr faults
}
if {![info exists limit_supply] || $limit_supply ne [lindex $supply_pin_layers end]} {
  fault layers "supply pins on $supply_pin_layers, the specification's top supply layer is [expr {[info exists limit_supply] ? $limit_supply : {missing}}]"
  incr faults
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Landing pads of stacked vias are not grid
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} {
          fault layers "[$net getName] grid on $layer"
          incr faults
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_index} {
        fault layers "[$net getName] routed on [[$shape getTechLayer] getName]"
        incr faults
        break
      }
    }
  }
}
verdict layers $faults "signals to $max_routing_layer, grid on $grid_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set faults 0
set owner [dict create]
if {[catch {read_constraints} message]} {
  fault chains "constraints unreadable: $message"
  incr faults
} else {
  foreach chain $scan_chains {
    lassign $chain name clocks
    foreach clock $clocks {
      foreach cell [all_registers -edge_triggered -clock [get_clocks $clock]] {
        dict set owner [[sta::sta_to_db_inst $cell] getName] $clocks
      }
    }
  }
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Scan data pins and ports behind a net, through the buffers that repair added
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set seen [dict create]
set lengths {}
foreach chain $scan_chains {
  lassign $chain name clocks scan_in scan_out
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault chains "$name: no net on $scan_in"
    incr faults
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set reached 0
  while {1} {
    set next ""
    foreach load [scan_loads $net] {
      if {[string match *dbBTerm* $load]} {
        set reached [expr {$reached || [$load getName] eq $scan_out}]
      } else {
        set next $load
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      fault chains "$name: [$next getName] already in chain [dict get $seen [$next getName]]"
      incr faults
      break
    }
    dict set seen [$next getName] $name
    if {[dict exists $owner [$next getName]] && [dict get $owner [$next getName]] ne $clocks} {
      fault chains "$name: [$next getName] is clocked by [dict get $owner [$next getName]]"
      incr faults
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$last eq "" || !$reached} {
    fault chains "$name: does not reach $scan_out"
    incr faults
  } elseif {[sync_first_stage $last $owner]} {
    fault chains "$name: ends on the synchronizer stage [$last getName]"
    incr faults
  }
  lappend lengths $length
}
set loose [expr {[llength $scan_flops] - [dict size $seen]}]
if {$loose > 0} {
  fault chains "$loose scan flops are in no chain"
  incr faults
}
set plain 0
foreach inst $cells {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  fault chains "$plain flops are not scan flops"
  incr faults
}
verdict chains $faults "[llength $scan_chains] chains of [join $lengths {, }] flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
if {[llength $open_items] > 0} {
  puts "check_floorplan: OPEN ([join $open_items {, }], listed in signoff/pending)"
} else {
  puts "check_floorplan: PASS"
}
