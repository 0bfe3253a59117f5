# ============================================================================
# floorplan.tcl : top outline, partitions, column and pins
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl

read_physical_views
read_verilog $::env(FLOW_IN)
link_design $design
read_constraints
check_endpoints
remove_synthesis_buffers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# ----------------------------------------------------------------------------
# Cell area of the top's own logic, with scan flops
# ----------------------------------------------------------------------------
set cell_area  0.0
set scan_extra 0.0
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set partitions [$inst getName] $inst
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_master ne "NULL" && $scan_master ne $master} {
    set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
  }
}
if {[lsort [dict keys $partitions]] ne [lsort [dict keys $partition_quadrant]]} {
  utl::error FLW 40 "partitions [dict keys $partitions] do not match the floorplan"
}

# ----------------------------------------------------------------------------
# Outline: two partitions on each side of the column
# ----------------------------------------------------------------------------
set bank_master [[dict get $partitions u_bank0] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set site_width  0.48
set row_height  3.78

set core_height  [snap [expr {2 * $bank_height + $channel_width}] $row_height]
set placed_area  [expr {($cell_area + $scan_extra) * $placement_growth}]
set column_fit   [expr {$placed_area / $target_utilization / $core_height}]
set column_width [snap [expr {max($column_min_width, $column_fit)}] $site_width]
set core_width   [expr {2 * $bank_width + $column_width}]

utl::report "cells            [format %10.0f $cell_area] um2 synthesized"
utl::report "scan             [format %10.0f $scan_extra] um2"
utl::report "placed estimate  [format %10.0f $placed_area] um2"
utl::report "column           [format %.2f $column_width] um, [format %.0f $column_fit] um by area"
utl::report "core             [format %.2f $core_width] x [format %.2f $core_height] um"

lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Partitions, pin edges facing the column
# ----------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x  [um [$core xMin]]
set core_y  [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set column_x1 [expr {$core_x + $bank_width}]
set column_x2 [expr {$core_x2 - $bank_width}]

dict for {name quadrant} $partition_quadrant {
  set x [expr {[string match *west $quadrant] ? $core_x : $column_x2}]
  set y [expr {[string match north* $quadrant] ? $core_y2 - $bank_height : $core_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $macro_orientation $name] -exact
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins at the two ends of the column
# ----------------------------------------------------------------------------
set die_box [$block getDieArea]
set die_top [um [$die_box yMax]]
set column_middle [expr {($column_x1 + $column_x2) / 2}]

# The core clock enters at the middle of the column, straight above the die centre
place_pin -pin_name core_clk -layer Metal4 -location [list [snap $column_middle $site_width] $die_top] -pin_size {0.8 0.8}

set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
    continue
  }
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      lappend $edge $name
      break
    }
  }
}
set margin 10.0
set span "[expr {$column_x1 + $margin}]-[expr {$column_x2 - $margin}]"
set_io_pin_constraint -pin_names [lsort -dictionary $north] -region top:$span
set_io_pin_constraint -pin_names [lsort -dictionary $south] -region bottom:$span

# The pins are spread over the column's width. At a least distance of two
# tracks the pin placer packed them as tightly as it could: the south edge's
# 563 pins stood in 300 um of its 1,190, and the north edge's 397 in 200 um
# (top-12, top-13). Global routing overflowed along those stretches and the
# detailed router detoured the port nets there (top-13: dma_awaddr[21] 115 fF,
# dma_clk -0.521 ns). Spread, trial top-14 routed with no overflow and met
# dma_clk (+0.712 ns). The least distance lets the larger edge's pins fill
# pin_fill of the span on the vertical pin layers.
set pin_fill 0.85
set column_span [expr {$column_x2 - $column_x1 - 2 * $margin}]
set most_pins [expr {max([llength $north], [llength $south])}]
set pin_tracks [expr {max(2, int($pin_fill * [llength $pin_layers] * $column_span / ($most_pins * $site_width)))}]
utl::report [format "%d north and %d south pins over %.0f um, at least %d tracks apart" \
               [llength $north] [llength $south] $column_span $pin_tracks]
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance $pin_tracks -min_distance_in_tracks

check_macros
save_stage
