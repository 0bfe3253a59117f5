# ============================================================================
# config.mk : synthesis settings of the top level
# ============================================================================

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = issoire_l2c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_DIR ?= $(PROJECT_ROOT)/rtl
include $(PROJECT_ROOT)/flow/issoire_l2c/sources.mk
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(ISSOIRE_L2C_SOURCES)
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/issoire_l2c_func.sdc

# The partition stays a black box until its Liberty views exist. Its SRAM
# views are still read, so that the partition's source elaborates.
export SYNTH_BLACKBOXES = l2c_bank
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNERS                = slow fast
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 5714

# The thread count comes from the flow's make rule. Yosys sizes its thread
# pool from the machine's cores unless YOSYS_MAX_THREADS is set.
ifeq ($(strip $(FLOW_THREADS)),)
  $(error FLOW_THREADS is not set; the flow's make rules set it)
endif
export NUM_CORES              = $(FLOW_THREADS)
export YOSYS_MAX_THREADS      = $(FLOW_THREADS)
