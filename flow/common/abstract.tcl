# ============================================================================
# abstract.tcl : LEF abstract of a placed level
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
read_db $::env(FLOW_IN)

# Blocked layers are drawn whole, so the top routes nothing across the partition
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
