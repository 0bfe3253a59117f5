# ============================================================================
# sources.mk : RTL files of the bank partition
# ============================================================================

L2C_BANK_SOURCES = $(RTL_DIR)/l2c_pkg.sv \
                   $(sort $(wildcard $(RTL_DIR)/l2c_bank*.sv)) \
                   $(RTL_DIR)/l2c_data_sram.sv \
                   $(RTL_DIR)/l2c_tag_sram.sv \
                   $(RTL_DIR)/l2c_reset_sync.sv
