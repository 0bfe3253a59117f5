# ============================================================================
# global_place.tcl : global placement of the cells
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Port registers at their pins
# ----------------------------------------------------------------------------

# A port register has only the partition's share of the cycle, but the placer
# pulled many towards their wide fanout, up to 1,300 um from the pin, and
# their wires then crossed the data macros on Metal5. Each register fed by an
# input (directly or through its only gate) or driving an output (directly or
# through one buffer) is set down next to its pin and held while the rest is
# placed around it. Gaps are left between them for their buffers and hold
# cells, which were otherwise legalized up to 170 um away.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength [$net getITerms]] > 2} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict lappend found [$bterm getName] $inst
          }
          continue
        }
        if {[llength [$net getITerms]] > 1} {
          continue
        }
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
          }
          set flops {}
          foreach load [[$out getNet] getITerms] {
            if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
              lappend flops [$load getInst]
            }
          }
          if {[llength $flops] == 1} {
            dict lappend found [$bterm getName] {*}$flops
          }
        }
      }
    } else {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      if {![is_register $driver] && [llength [$driver getITerms]] <= 4} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach source [[$iterm getNet] getITerms] {
              if {[$source isOutputSignal]} {
                set driver [$source getInst]
              }
            }
          }
        }
      }
      if {[is_register $driver]} {
        dict lappend found [$bterm getName] $driver
      }
    }
  }
  return $found
}

set held {}
if {[info exists port_register_margin]} {
  set dbu      [$block getDbUnitsPerMicron]
  set core     [$block getCoreArea]
  set row      [expr {round(3.78 * $dbu)}]
  set site     [expr {round(0.48 * $dbu)}]
  set x_start  [expr {[$core xMax] - round($port_register_margin * $dbu)}]
  set gap      [expr {round($port_register_gap * $dbu)}]
  set rows     [expr {([$core yMax] - [$core yMin]) / $row}]
  set orients  [dict create]
  foreach db_row [$block getRows] {
    dict set orients [expr {([lindex [$db_row getOrigin] 1] - [$core yMin]) / $row}] [$db_row getOrient]
  }
  set used     [dict create]
  set placed   [dict create]
  foreach {port flops} [port_registers $block] {
    set pin_y [[[lindex [[$block findBTerm $port] getBPins] 0] getBBox] yCenter]
    foreach inst $flops {
      if {[dict exists $placed [$inst getName]]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set home  [expr {min(max(($pin_y - [$core yMin]) / $row, 0), $rows - 1)}]
      foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set r [expr {$home + $offset}]
        if {$r < 0 || $r >= $rows} {
          continue
        }
        set left [expr {[dict exists $used $r] ? [dict get $used $r] : $x_start}]
        if {$x_start - $left + $width + $gap <= round($port_register_depth * $dbu)} {
          break
        }
      }
      set x [expr {(($left - $width - [$core xMin]) / $site) * $site + [$core xMin]}]
      dict set used $r [expr {$x - $gap}]
      $inst setOrient [dict get $orients $r]
      $inst setLocation $x [expr {[$core yMin] + $r * $row}]
      $inst setPlacementStatus FIRM
      dict set placed [$inst getName] 1
      lappend held $inst
    }
  }
  utl::report "[llength $held] port registers set down at their pins"
}

# With -skip_io the placer ignores the pins' nets and also drops its
# timing-driven and routability-driven modes without a message: top-11's
# placement came out the same to the last digit of its wire length with and
# without -timing_driven, and no timing or routability iteration ran (top-12
# trial). A level may place timing driven, with its pins (place_timing_driven
# in its settings). The placer's own repair then works to about the Liberty
# limit (2.5 ns, default_max_transition of the slow corner's cells), since
# the repair after placement builds the trees to the level's tighter slew.
# The partition keeps its placement without the pins' nets.
if {[info exists place_timing_driven] && $place_timing_driven} {
  if {[info exists ::repair_max_transition]} {
    set_max_transition 2.5 [current_design]
  }
  global_placement -density $place_density -routability_driven -timing_driven -timing_driven_net_reweight_overflow {79 64 49 29 21 15} -timing_driven_net_weight_max 5
  # The placer's repair adds buffers, which join the supplies here
  global_connect
  if {[info exists ::repair_max_transition]} {
    set_max_transition $::repair_max_transition [current_design]
  }
} else {
  global_placement -density $place_density -routability_driven -skip_io
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}

check_macros
check_supplies
check_endpoints

save_stage
