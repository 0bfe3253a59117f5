# ============================================================================
# layout_figures.tcl : hold buffer area and utilization of a level
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set database     $::env(STA_DB)
set hold_pattern $::env(STA_HOLD_PATTERN)

if {[file extension $database] eq ".def"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

# The macro keep-out of the level comes from its own floorplan settings.
set settings flow/$level/settings.tcl
if {![file exists $settings]} {
  utl::error STA 1 "no floorplan settings for $level ($settings)"
}
source $settings

set results [open $::env(STA_OUT) w]

proc area {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Standard cells and hold buffers
# ----------------------------------------------------------------------------

# Fill and decap cells (CORE SPACER) are left out. Taps, antenna diodes, clock
# and repair buffers count as standard cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set fill_count 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {[regexp -- $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $size}]
    incr hold_count
  }
}
puts $results [format "hold_buffers level=%s cell_area=%.2f hold_area=%.2f count=%d pattern=%s" \
  $level $cell_area $hold_area $hold_count $hold_pattern]

# ----------------------------------------------------------------------------
# Core, macro footprints and keep-out halos
# ----------------------------------------------------------------------------

# Area of the union of rectangles, clipped to the core, on the grid of
# their own edges
proc union_area {boxes core} {
  set xs {}
  set ys {}
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach box $clipped {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $left && $right <= $x2 && $y1 <= $bottom && $top <= $y2} {
          set total [expr {$total + double($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return [expr {$total / $::dbu / $::dbu}]
}

set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set footprints {}
set grown {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set macro_area [union_area $footprints $core]
set halo_area  [expr {[union_area $grown $core] - $macro_area}]
# Area that one more row would add to the core
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_area   [expr {double([$core dx]) * $row_height / $dbu / $dbu}]
puts $results [format "utilization level=%s cell_area=%.2f core_area=%.2f macro_area=%.2f halo_area=%.2f row_area=%.2f macros=%d halo_um=%s fill=%d unplaced=%d" \
  $level $cell_area [area $core] $macro_area $halo_area $row_area [llength $macros] $macro_halo $fill_count $unplaced]

puts $results "end status=complete"
close $results
utl::report "$level: [format %.0f $cell_area] um2 of cells, $hold_count hold buffers, [llength $macros] macros"
