# ============================================================================
# write_netlist.tcl : structural netlist of a placed database
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
