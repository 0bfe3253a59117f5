# ============================================================================
# tag_init_skipped.sed : the bank leaves reset with its tags as they were
# ============================================================================

s/^      init_count_q <= '0;$/      init_count_q <= 7'd64;/
