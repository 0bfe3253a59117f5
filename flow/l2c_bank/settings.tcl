# ============================================================================
# settings.tcl : floorplan and scan targets of the bank partition
# ============================================================================

set design             l2c_bank

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The growth is the placed cell area after the tree and repair over the
# synthesized area with scan flops, measured on the partition
set target_utilization 0.54
set utilization_window {0.44 0.56}
set placement_growth   1.25
set column_width       240.0
set core_margin        {7.68 7.56}
set macro_halo         10.0
set min_channel        40.0
set min_band           60.0
set pin_layers         {Metal3}
set pin_region_top     560.0

# Die edge of the signal pins, first matching pattern wins
set pin_sides {
  * east
}

# Orientation of each macro kind, by master
set macro_orientation {
  RM_IHPSG13_1P_2048x64_c2_bm_bist R0
  RM_IHPSG13_1P_64x64_c2_bm_bist   MX
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set supply_pin_layers  {TopMetal1}
set grid_layers        {Metal1 Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Scan chains: name, clocks, scan in, scan out
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set scan_chains {
  {bank0 bank_clk scan_in[0] scan_out[0]}
  {bank1 bank_clk scan_in[1] scan_out[1]}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.58
set scan_band          40.0
set port_register_margin 12.0
set port_register_depth  150.0
set port_register_gap    12.0
set setup_repair       1


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set check_unconstrained 1

# ----------------------------------------------------------------------------
# Wire estimates, antennas and the ECO stages
# ----------------------------------------------------------------------------
# Sign-off's extraction read long nets about 1.3 times the platform's
# estimate at the typical corner, and the slow corner adds 12% (top-08's and
# route-05's routed nets whose global-route estimate exceeded 80 fF). At
# route-05 the repairs, working on the estimates, left 11 outputs over 300 fF
# and 2 slews over 2.507 ns, and 20 nets over the antenna ratio of 200 after
# repair with a margin of 10 at global route.
set wire_cap_scale         {slow 1.4 fast 1.0}
set antenna_ratio_margin   30
# The ECO stages' new routes left 11 nets over the antenna ratio (route-07):
# each ECO stage repairs antennas on its detailed routes
set antenna_eco_rounds     3
# route-07's ECO stages read setup +0.026 ns where sign-off read -0.005 ns
# on an input port, behind a hold delay cell that kept 0.35 ns of hold; and
# left a slew of 2.84 ns that their own extraction read under the limit.
# Slew and capacitance margins are in percent. A capacitance margin of 20%
# made the worst pin worse on route-07d's detailed route (327 fF against
# 288 fF at 10%, by the stage's own extraction), so it stays at 10%. The
# worst pin of route-07d and of its clean rebuild was an sg13g2_buf_1 that
# this repair had put on about 700 um of wire (300 fF limit), so the repair
# uses sg13g2_buf_2 (600 fF) and up.
set eco_setup_margin       0.05
set eco_hold_margin        0.03
set eco_hold_keep          0.2
set eco_slew_margin        10
set eco_cap_margin         10
set eco_repair_dont_use   {sg13g2_buf_1}
