# ============================================================================
# floorplan.tcl : partition outline, macros, pins and keep-outs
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
# Cell area, with each flop at the size of its scan twin
# ----------------------------------------------------------------------------
set cell_area  0.0
set scan_extra 0.0
set flops      0
set data_macros {}
set tag_macros  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    switch [$master getName] {
      RM_IHPSG13_1P_2048x64_c2_bm_bist { lappend data_macros $inst }
      RM_IHPSG13_1P_64x64_c2_bm_bist   { lappend tag_macros $inst }
      default { utl::error FLW 10 "unexpected macro [$inst getName] ([$master getName])" }
    }
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set scan_name [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]
  if {$scan_name ne [$master getName]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      incr flops
      set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
      set scan_extra [expr {$scan_extra + $scan_area - $area}]
    }
  }
}
if {[llength $data_macros] != 2 || [llength $tag_macros] != 2} {
  utl::error FLW 11 "expected two data and two tag macros"
}

# West to east in name order
set data_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]
set tag_macros  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_macros]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set data_master  [[lindex $data_macros 0] getMaster]
set tag_master   [[lindex $tag_macros 0] getMaster]
set data_width   [um [$data_master getWidth]]
set data_height  [um [$data_master getHeight]]
set tag_width    [um [$tag_master getWidth]]
set tag_height   [um [$tag_master getHeight]]
# Utilization counts the keep-out ring inside the core as taken. Each pair of
# macros sits flush with the west edge and with the north or south edge, so
# its ring lies inside the core on the other two sides only.
set macro_area   [expr {(2 * $data_width + 3 * $macro_halo) * ($data_height + $macro_halo) \
                      + (2 * $tag_width + 3 * $macro_halo) * ($tag_height + $macro_halo)}]
set macro_gap    [expr {2 * $macro_halo}]
set site_width   0.48
set row_height   3.78

set macro_span   [expr {max(2 * $data_width, 2 * $tag_width) + $macro_gap}]
set core_width   [snap [expr {$macro_span + $macro_halo + $column_width}] $site_width]

set placed_area  [expr {($cell_area + $scan_extra) * $placement_growth}]
set free_area    [expr {$placed_area / $target_utilization}]
set fit_height   [expr {($free_area + $macro_area) / $core_width}]
set min_height   [expr {$data_height + $tag_height + 2 * $macro_halo + $min_band}]
set core_height  [expr {floor(max($fit_height, $min_height) / $row_height + 1e-9) * $row_height}]

utl::report "cells            [format %10.0f $cell_area] um2 synthesized"
utl::report "scan             [format %10.0f $scan_extra] um2 for $flops flops"
utl::report "placed estimate  [format %10.0f $placed_area] um2"
utl::report "core             [format %.2f $core_width] x [format %.2f $core_height] um"
if {$fit_height < $min_height} {
  utl::warn FLW 12 "logic needs [format %.0f $fit_height] um, macros set the height"
}

# The core sits a few rows inside the die, so that only the TopMetal1 straps
# reach the edge and become supply pins.
lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks on the cells' grid
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Data macros along the north edge, pins down; tag macros along the south edge, mirrored so their pins face up.
set core   [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]

set x $core_x
foreach inst $data_macros {
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $data_height}]] \
    -orientation [dict get $macro_orientation [$data_master getName]] -exact
  set x [expr {$x + $data_width + $macro_gap}]
}
set x $core_x
foreach inst $tag_macros {
  place_macro -macro_name [$inst getName] -location [list $x $core_y] \
    -orientation [dict get $macro_orientation [$tag_master getName]] -exact
  set x [expr {$x + $tag_width + $macro_gap}]
}

# Keep-out ring
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockage over every channel between two macros that is too narrow for logic
set macros [concat $data_macros $tag_macros]
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set x1 [expr {max([$box_a xMin], [$box_b xMin])}]
    set x2 [expr {min([$box_a xMax], [$box_b xMax])}]
    set y1 [expr {max([$box_a yMin], [$box_b yMin])}]
    set y2 [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$x1 >= $x2 && $y1 < $y2} {
      set gap [um [expr {$x1 - $x2}]]
      set region [list [um $x2] [um $y1] [um $x1] [um $y2]]
    } elseif {$y1 >= $y2 && $x1 < $x2} {
      set gap [um [expr {$y1 - $y2}]]
      set region [list [um $x1] [um $y2] [um $x2] [um $y1]]
    } else {
      continue
    }
    if {$gap < $min_channel + 2 * $macro_halo} {
      utl::report "soft blockage    [format %.1f $gap] um between [$a getName] and [$b getName]"
      create_blockage -region $region -soft
    }
  }
}

# ----------------------------------------------------------------------------
# Pins, all on the east edge
# ----------------------------------------------------------------------------

# The clock pin sits at the south end of the pin edge. Every copy of the
# partition is mirrored so that this corner lands next to the die centre,
# where the stop gates are placed.
set clock_y 20.16
# The location is the pin centre, so the pin is set half its size inside the edge
place_pin -pin_name bank_clk -layer Metal3 -location [list [expr {$die_width - 0.4}] $clock_y] -pin_size {0.8 0.8}

set pin_groups {
  {bank_rst_n test_mode scan_en scan_in[*] scan_out[*]}
  {ctl_*}
  {req_valid req_op[*] req_sram req_id[*] req_addr[*]}
  {req_wstrb[*]}
  {req_wdata[*]}
  {req_fill_valid req_fill_data[*]}
  {rsp_valid rsp_kind[*] rsp_id[*] rsp_last rsp_err}
  {rsp_data[*]}
}
set pin_list {}
foreach group $pin_groups {
  set ports [get_ports $group]
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  set names [lsort -dictionary $names]
  set_io_pin_constraint -pin_names $names -group -order
  lappend pin_list {*}$names
}
# The pins stay level with the datapath band. Spread over the whole edge, the
# nets from the upper pins crossed the data macros, where Metal5 alone is
# free and the macro grid leaves it no room.
set_io_pin_constraint -pin_names $pin_list -region right:[expr {$clock_y + 10}]-$pin_region_top
place_pins -hor_layers $pin_layers -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 13 "pin [$bterm getName] was not placed"
  }
}

check_macros
save_stage
