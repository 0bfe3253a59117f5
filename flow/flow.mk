# ============================================================================
# flow.mk : synthesis to placement, one target per stage
# ============================================================================

BUILD    ?= build
OPENROAD ?= openroad
YOSYS    ?= yosys
RTL_DIR  ?= rtl

# Every flow session runs on this many threads, and the count is hashed into
# each stage, since placement and routing results change with it. It is set
# here and not taken from the environment, so that a clean clone runs every
# stage at the count of the working runs.
FLOW_THREADS := 8

FLOW_DIR    := flow
FLOW_BUILD  := $(BUILD)/flow
FLOW_COMMON := $(FLOW_DIR)/common

include $(FLOW_DIR)/l2c_bank/sources.mk
include $(FLOW_DIR)/issoire_l2c/sources.mk

.PHONY: flow-force

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. The hash of the
# input database, scripts, settings and constraints is kept beside the output.
#   $(1) level  $(2) script  $(3) input  $(4) output  $(5) further inputs  $(6) environment
define flow_stage
	@mkdir -p $(dir $(4))
	@sum=$$( (echo threads $(FLOW_THREADS); cat $(3) $(2) $(FLOW_COMMON)/setup.tcl $(FLOW_DIR)/$(1)/settings.tcl $(5)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$(cat $(4).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(notdir $(4)): up to date"; \
	else \
	  echo "$(notdir $(4)): running $(notdir $(2))"; \
	  rm -f $(4) $(4).sha256; \
	  if env FLOW_COMMON_DIR=$(FLOW_COMMON) FLOW_LEVEL_DIR=$(FLOW_DIR)/$(1) \
	       FLOW_IN=$(3) FLOW_OUT=$(4) FLOW_THREADS=$(FLOW_THREADS) $(6) \
	       $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(2) > $(basename $(4)).log 2>&1; then \
	    echo $$sum > $(4).sha256; \
	  else \
	    grep -E "ERROR|Error" $(basename $(4)).log | head -20; \
	    echo "$(notdir $(4)): failed, see $(basename $(4)).log"; \
	    rm -f $(4); \
	    exit 1; \
	  fi; \
	fi
endef

# ORFS synthesis, rerun when the sources, settings or constraints change.
# OpenSTA cannot read parameters on a black box instance, so they are dropped
# from the netlist.
#   $(1) level  $(2) sources  $(3) SDC  $(4) output netlist  $(5) ORFS arguments  $(6) black boxes
define flow_synth
	@mkdir -p $(dir $(4))
	@sum=$$( (echo threads $(FLOW_THREADS); cat $(2) $(3) $(FLOW_DIR)/$(1)/config.mk) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$(cat $(4).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(notdir $(4)): up to date"; \
	else \
	  echo "$(notdir $(4)): running ORFS synthesis"; \
	  rm -f $(4) $(4).sha256; \
	  if env TMPDIR=/tmp $(MAKE) --no-print-directory -B -f $$FLOW_HOME/Makefile \
	       DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) WORK_HOME=$(abspath $(dir $(4)))/orfs \
	       VERILOG_FILES="$(abspath $(2))" SDC_FILE=$(abspath $(3)) \
	       YOSYS_EXE=$$(command -v $(YOSYS)) OPENROAD_EXE=$$(command -v $(OPENROAD)) FLOW_THREADS=$(FLOW_THREADS) $(5) \
	       $(abspath $(dir $(4)))/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > $(basename $(4)).log 2>&1; then \
	    cp $(abspath $(dir $(4)))/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(4); \
	    for box in $(6); do \
	      sed -z -E -i "s/(\n *)$$box #\(\n( *\.\w+\([^)]*\),?\n)* *\) /\1$$box /g" $(4); \
	    done; \
	    echo $$sum > $(4).sha256; \
	  else \
	    grep -iE "error" $(basename $(4)).log | head -20; \
	    echo "$(notdir $(4)): failed, see $(basename $(4)).log"; \
	    exit 1; \
	  fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------
BANK       := $(FLOW_BUILD)/l2c_bank
BANK_SDC   ?= $(FLOW_DIR)/sdc/l2c_bank_func.sdc
BANK_RTL   ?= $(L2C_BANK_SOURCES)
BANK_ENV    = FLOW_SDC=$(BANK_SDC)

.PHONY: bank-synth bank-floorplan bank-scan bank-pdn bank-global-place \
        bank-stitch bank-detail-place bank-timing bank-abstract bank-place

bank-synth:        $(BANK)/1_synth.v
bank-floorplan:    $(BANK)/2_1_floorplan.odb
bank-scan:         $(BANK)/2_2_scan.odb
bank-pdn:          $(BANK)/2_3_pdn.odb
bank-global-place: $(BANK)/3_1_global_place.odb
bank-stitch:       $(BANK)/3_2_stitch.odb
bank-detail-place: $(BANK)/3_3_detail_place.odb
bank-timing:       $(BANK)/timing.rpt
bank-abstract:     $(BANK)/l2c_bank_placed.lef
bank-place:             bank-timing

BANK_PLACED_ODB := $(BANK)/3_3_detail_place.odb

$(BANK)/1_synth.v: flow-force
	$(call flow_synth,l2c_bank,$(BANK_RTL),$(BANK_SDC),$@)

$(BANK)/2_1_floorplan.odb: $(BANK)/1_synth.v flow-force
	$(call flow_stage,l2c_bank,$(FLOW_DIR)/l2c_bank/floorplan.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

# Scan replacement runs ahead of the grid (scan_replace crashes on IHP once the grid is built)
$(BANK)/2_2_scan.odb: $(BANK)/2_1_floorplan.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/scan_replace.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/2_3_pdn.odb: $(BANK)/2_2_scan.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_DIR)/l2c_bank/pdn.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/3_1_global_place.odb: $(BANK)/2_3_pdn.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/global_place.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/3_2_stitch.odb: $(BANK)/3_1_global_place.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/scan_stitch.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/3_3_detail_place.odb: $(BANK)/3_2_stitch.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/detail_place.tcl,$<,$@,$(BANK_SDC) $(FLOW_COMMON)/mirror.tcl,$(BANK_ENV))

$(BANK)/timing.rpt: $(BANK)/3_3_detail_place.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/timing.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV) FLOW_REPORT=$@)
	@sed -n '1,8p' $@

# Abstract for the top's floorplan and placement, from the placed partition
$(BANK)/l2c_bank_placed.lef: $(BANK)/3_3_detail_place.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/abstract.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))


# ----------------------------------------------------------------------------
# Top level, placed over the partition's abstract
# ----------------------------------------------------------------------------
TOP       := $(FLOW_BUILD)/issoire_l2c
TOP_SDC   ?= $(FLOW_DIR)/sdc/issoire_l2c_func.sdc
TOP_RTL   ?= $(ISSOIRE_L2C_SOURCES)
TOP_ENV    = FLOW_SDC=$(TOP_SDC) FLOW_EXTRA_LEFS=$(BANK)/l2c_bank_placed.lef

TOP_SYNTH_V      := $(TOP)/1_synth.v
TOP_PLACED_ODB   := $(TOP)/3_3_detail_place.odb

.PHONY: top-synth top-floorplan top-scan top-pdn top-global-place top-stitch top-detail-place top-timing top-place

top-synth:        $(TOP)/1_synth.v
top-floorplan:    $(TOP)/2_1_floorplan.odb
top-scan:         $(TOP)/2_2_scan.odb
top-pdn:          $(TOP)/2_3_pdn.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-stitch:       $(TOP)/3_2_stitch.odb
top-detail-place: $(TOP)/3_3_detail_place.odb
top-timing:       $(TOP)/timing.rpt
top-place:        top-timing

$(TOP)/1_synth.v: flow-force
	$(call flow_synth,issoire_l2c,$(TOP_RTL),$(TOP_SDC),$@,,l2c_bank)

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(BANK)/l2c_bank_placed.lef flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/floorplan.tcl,$<,$@,$(TOP_SDC) $(BANK)/l2c_bank_placed.lef,$(TOP_ENV))

$(TOP)/2_2_scan.odb: $(TOP)/2_1_floorplan.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/scan_replace.tcl,$<,$@,$(TOP_SDC),$(TOP_ENV))

$(TOP)/2_3_pdn.odb: $(TOP)/2_2_scan.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/pdn.tcl,$<,$@,$(TOP_SDC),$(TOP_ENV))

# The top's timing-driven placement reweights its critical nets at six
# overflows and up to five times, in place of the placer's two rounds and 1.9.
# Most of the top's failing paths cross the column between units, with a
# third or more of their delay in wire buffers: with the stock weights the
# rtl-08 netlist placed at -1.543 ns (TNS -326 ns), with these at -0.951 ns
# (TNS -28.8 ns) (run record top-29, section 2). The options stand in
# global_place.tcl's timing-driven branch, which only the top takes.
$(TOP)/3_1_global_place.odb: $(TOP)/2_3_pdn.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/global_place.tcl,$<,$@,$(TOP_SDC),$(TOP_ENV))

$(TOP)/3_2_stitch.odb: $(TOP)/3_1_global_place.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/scan_stitch.tcl,$<,$@,$(TOP_SDC),$(TOP_ENV))

$(TOP)/3_3_detail_place.odb: $(TOP)/3_2_stitch.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/detail_place.tcl,$<,$@,$(TOP_SDC) $(FLOW_COMMON)/detail_place.tcl $(FLOW_COMMON)/mirror.tcl,$(TOP_ENV))

$(TOP)/timing.rpt: $(TOP)/3_3_detail_place.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/timing.tcl,$<,$@,$(TOP_SDC),$(TOP_ENV) FLOW_REPORT=$@)
	@sed -n '1,12p' $@

place: bank-place top-place

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-test check-floorplan-top place

CHECK_FLOORPLAN = FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# $(1) level  $(2) database  $(3) constraints  $(4) log
define check_floorplan
	@mkdir -p $(dir $(4))
	@CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=$(3) $(CHECK_FLOORPLAN) > $(4) 2>&1; \
	grep -E "^(PASS|FAIL|OPEN|  |check_floorplan)" $(4)
endef

# The bad case carries a mirrored tag macro, a cell in a keep-out, a pin on
# the wrong edge, a supply pin on Metal5, an unstitched chain and almost no
# cells in its core. Each must be reported, and the check must fail. A copy
# of it with a die taller than the outline allows must fail the outline.
CHECK_FLOORPLAN_TALL = $(FLOW_BUILD)/check_floorplan_tall.def

check-floorplan-test:
	$(call check_floorplan,l2c_bank,tests/cases/check_floorplan_bad.def,tests/cases/check_floorplan_bad.sdc,$(FLOW_BUILD)/check_floorplan_bad.log)
	@! grep -qE "^check_floorplan: (PASS|OPEN)" $(FLOW_BUILD)/check_floorplan_bad.log
	@for item in "macros: tag1 is R0, wanted MX" "keepout: flop1 within" "pins: req_valid on north" \
	             "pins: supply pin VDD on Metal5" "chains: bank1: does not reach" "FAIL utilization"; do \
	  grep -q "$$item" $(FLOW_BUILD)/check_floorplan_bad.log || { echo "missed: $$item"; exit 1; }; \
	done
	@sed 's/^DIEAREA ( 0 0 ) ( 1821600 793800 )/DIEAREA ( 0 0 ) ( 1821600 1100000 )/' \
	  tests/cases/check_floorplan_bad.def > $(CHECK_FLOORPLAN_TALL)
	@grep -q "^DIEAREA ( 0 0 ) ( 1821600 1100000 )" $(CHECK_FLOORPLAN_TALL) || { echo "tall case not made"; exit 1; }
	$(call check_floorplan,l2c_bank,$(CHECK_FLOORPLAN_TALL),tests/cases/check_floorplan_bad.sdc,$(FLOW_BUILD)/check_floorplan_tall.log)
	@grep -q "^FAIL outline" $(FLOW_BUILD)/check_floorplan_tall.log || { echo "missed: FAIL outline"; exit 1; }
	@echo "check-floorplan-test: the bad cases fail as expected"

check-floorplan: check-floorplan-test $(BANK_PLACED_ODB)
	$(call check_floorplan,l2c_bank,$(BANK_PLACED_ODB),$(BANK_SDC),$(BANK)/check_floorplan.log)
	@grep -qE "^check_floorplan: (PASS|OPEN)" $(BANK)/check_floorplan.log

check-floorplan-top: $(TOP_PLACED_ODB)
	$(call check_floorplan,issoire_l2c,$(TOP_PLACED_ODB),$(TOP_SDC),$(TOP)/check_floorplan.log)
	@grep -qE "^check_floorplan: (PASS|OPEN)" $(TOP)/check_floorplan.log
