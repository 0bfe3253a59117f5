# ============================================================================
# config.mk : synthesis settings of the bank partition
# ============================================================================

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = l2c_bank

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_DIR ?= $(PROJECT_ROOT)/rtl
include $(PROJECT_ROOT)/flow/l2c_bank/sources.mk
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(L2C_BANK_SOURCES)
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/l2c_bank_func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNERS               = slow fast
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export ABC_CLOCK_PERIOD_IN_PS = 11428

# The thread count comes from the flow's make rule. Yosys sizes its thread
# pool from the machine's cores unless YOSYS_MAX_THREADS is set.
ifeq ($(strip $(FLOW_THREADS)),)
  $(error FLOW_THREADS is not set; the flow's make rules set it)
endif
export NUM_CORES             = $(FLOW_THREADS)
export YOSYS_MAX_THREADS     = $(FLOW_THREADS)
