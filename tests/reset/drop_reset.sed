# ============================================================================
# drop_reset.sed : memory-side request valid loses its reset
# ============================================================================

# Only the first assignment is the one in the reset branch
0,/mem_req_valid <= 1'b0;/{/mem_req_valid <= 1'b0;/d}
