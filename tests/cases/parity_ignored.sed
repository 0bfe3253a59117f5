# ============================================================================
# parity_ignored.sed : tag parity never raises an error in the bank
# ============================================================================

s/^  assign parity_error = |parity_hot;$/  assign parity_error = 1'b0;/
