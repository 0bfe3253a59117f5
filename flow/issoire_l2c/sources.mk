# ============================================================================
# sources.mk : RTL files of the top level
# ============================================================================

# The partition's files give its ports; synthesis keeps it a black box.
ISSOIRE_L2C_SOURCES = $(RTL_DIR)/l2c_pkg.sv \
                      $(filter-out $(RTL_DIR)/l2c_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
