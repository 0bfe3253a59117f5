# ============================================================================
# cut_link.sed : cut one scan link in a partition netlist
# ============================================================================

# The second stage of the reset synchronizer loses its scan input
/u_reset_sync\.u_stage2 /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
