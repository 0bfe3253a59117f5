# ============================================================================
# mirror.tcl : cell mirroring on a database read afresh
# ============================================================================

read_db $::env(FLOW_IN)
optimize_mirroring
check_placement -verbose
write_db $::env(FLOW_OUT)
