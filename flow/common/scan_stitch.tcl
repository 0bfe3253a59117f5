# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a net and now drive nothing (the tie behind an
# unstitched scan output).
proc remove_dead_driver {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  if {$driver eq "" || [$driver isInputSignal]} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# ----------------------------------------------------------------------------
# Flops of each chain's clock
# ----------------------------------------------------------------------------
set chain_flops [dict create]
set owner [dict create]
foreach chain $scan_chains {
  lassign $chain name clocks
  set flops {}
  foreach clock $clocks {
    foreach cell [all_registers -edge_triggered -clock [get_clocks $clock]] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL"} {
        continue
      }
      if {![dict exists $owner [$inst getName]]} {
        dict set owner [$inst getName] $clocks
        lappend flops $inst
      }
    }
  }
  dict lappend chain_flops $clocks {*}$flops
}

set missing 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $owner [$inst getName]]} {
    incr missing
    utl::warn FLW 31 "[$inst getName] has no chain clock"
  }
}
if {$missing > 0} {
  utl::error FLW 32 "$missing scan flops belong to no chain"
}

# ----------------------------------------------------------------------------
# Order by location and stitch
# ----------------------------------------------------------------------------
set scan_enable [port_net $scan_enable_port]
set band [expr {int($scan_band * [$block getDbUnitsPerMicron])}]

dict for {clocks flops} $chain_flops {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 1] eq $clocks} {
      lappend chains $chain
    }
  }

  # Serpentine through horizontal bands, east to west on even bands
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set count [llength $chains]
  set total [llength $ordered]
  if {$total < $count} {
    utl::error FLW 33 "$total flops on $clocks for $count chains"
  }
  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] name - scan_in scan_out
    set first [expr {$c * $total / $count}]
    set last  [expr {($c + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Never end on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [sync_first_stage [lindex $members $end] $owner]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set tail [lrange $members $end+1 end]
      set members [concat [lrange $members 0 $end-1] $tail [list [lindex $members $end]]]
    }

    set previous [port_net $scan_in]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [output_net $inst Q]
    }

    set out [$block findBTerm $scan_out]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dead_driver $old
    }
    $out connect $previous
    utl::report "chain $name: [llength $members] flops on $clocks, $scan_in to $scan_out"
  }
}

save_stage
