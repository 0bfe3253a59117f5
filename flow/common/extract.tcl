# ============================================================================
# extract.tcl : parasitics of a routed database into SPEF
# ============================================================================

# Extraction runs in a session of its own, because afterwards the detailed
# router rejected the database's wires at the SRAM pins as non-orthogonal.
read_db $::env(FLOW_IN)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
