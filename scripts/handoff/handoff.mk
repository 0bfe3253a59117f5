# ============================================================================
# handoff.mk : views for chip integration, both levels
# ============================================================================

BUILD    ?= build
OPENROAD ?= openroad

HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_BANK    ?= $(BUILD)/flow/l2c_bank
HANDOFF_TOP     ?= $(BUILD)/flow/issoire_l2c
HANDOFF_SDC     ?= flow/sdc

BANK_OUT     := $(HANDOFF)/l2c_bank
TOP_OUT      := $(HANDOFF)/issoire_l2c
TOP_WORK     := $(HANDOFF)/work/issoire_l2c
HANDOFF_LOGS := $(HANDOFF)/work/logs

.PHONY: handoff handoff-bank handoff-top handoff-top-copies handoff-top-spef handoff-top-lef \
        handoff-top-lib handoff-top-sdc handoff-manifest

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------

# The final databases are read as they stand and never rebuilt here, so a
# missing one fails the target. make signoff builds them first.
#   $(1) source  $(2) copy
define handoff_copy
	@mkdir -p $(dir $(2))
	@if [ ! -f $(1) ]; then echo "handoff: FAIL missing $(1)"; exit 1; fi; \
	if cmp -s $(1) $(2); then \
	  echo "$(notdir $(2)): up to date"; \
	else \
	  cp $(1) $(2).part && mv $(2).part $(2) && echo "$(notdir $(2)): copied from $(1)"; \
	fi
endef

# One openroad session for one view, run again when the content of its
# script or inputs changes. Logs and input hashes stay in the work folder.
#   $(1) script  $(2) inputs  $(3) output  $(4) environment
define handoff_session
	@mkdir -p $(dir $(3)) $(HANDOFF_LOGS)
	@for file in $(2); do \
	  [ -f $$file ] || { echo "handoff: FAIL missing $$file"; exit 1; }; \
	done; \
	log=$(HANDOFF_LOGS)/$(notdir $(3)).log; \
	sum=$$(cat $(1) $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(HANDOFF_LOGS)/$(notdir $(3)).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(notdir $(3)): up to date"; \
	else \
	  echo "$(notdir $(3)): running $(notdir $(1))"; \
	  rm -f $(3) $(HANDOFF_LOGS)/$(notdir $(3)).sha256; \
	  if env $(4) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(1) > $$log 2>&1 && [ -s $(3) ]; then \
	    echo $$sum > $(HANDOFF_LOGS)/$(notdir $(3)).sha256; \
	  else \
	    grep -E "ERROR|Error" $$log | head -20; \
	    echo "$(notdir $(3)): FAIL see $$log"; \
	    rm -f $(3); \
	    exit 1; \
	  fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty, netlist and parasitics are the flow's own views of the
# final database and are copied as they are.
handoff-bank:
	$(call handoff_copy,$(HANDOFF_BANK)/final.gds,$(BANK_OUT)/l2c_bank.gds)
	$(call handoff_copy,$(HANDOFF_BANK)/l2c_bank.lef,$(BANK_OUT)/l2c_bank.lef)
	$(call handoff_copy,$(HANDOFF_BANK)/l2c_bank_slow.lib,$(BANK_OUT)/l2c_bank_slow.lib)
	$(call handoff_copy,$(HANDOFF_BANK)/l2c_bank_typ.lib,$(BANK_OUT)/l2c_bank_typ.lib)
	$(call handoff_copy,$(HANDOFF_BANK)/l2c_bank_fast.lib,$(BANK_OUT)/l2c_bank_fast.lib)
	$(call handoff_copy,$(HANDOFF_BANK)/final.v,$(BANK_OUT)/l2c_bank.v)
	$(call handoff_copy,$(HANDOFF_BANK)/l2c_bank_slow.spef,$(BANK_OUT)/l2c_bank_slow.spef)
	$(call handoff_copy,$(HANDOFF_BANK)/l2c_bank_fast.spef,$(BANK_OUT)/l2c_bank_fast.spef)
	$(call handoff_session,scripts/handoff/sdc.tcl,$(HANDOFF_BANK)/final.odb $(BANK_OUT)/l2c_bank_slow.spef $(HANDOFF_SDC)/l2c_bank_func.sdc,$(BANK_OUT)/l2c_bank_func.sdc,\
	  HANDOFF_DB=$(HANDOFF_BANK)/final.odb HANDOFF_SPEF=$(BANK_OUT)/l2c_bank_slow.spef HANDOFF_SDC=$(HANDOFF_SDC)/l2c_bank_func.sdc HANDOFF_OUT=$(BANK_OUT)/l2c_bank_func.sdc)
	$(call handoff_session,scripts/handoff/sdc.tcl,$(HANDOFF_BANK)/final.odb $(BANK_OUT)/l2c_bank_slow.spef $(HANDOFF_SDC)/l2c_bank_shift.sdc,$(BANK_OUT)/l2c_bank_shift.sdc,\
	  HANDOFF_DB=$(HANDOFF_BANK)/final.odb HANDOFF_SPEF=$(BANK_OUT)/l2c_bank_slow.spef HANDOFF_SDC=$(HANDOFF_SDC)/l2c_bank_shift.sdc HANDOFF_OUT=$(BANK_OUT)/l2c_bank_shift.sdc)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
handoff-top-copies:
	$(call handoff_copy,$(HANDOFF_TOP)/final.gds,$(TOP_OUT)/issoire_l2c.gds)
	$(call handoff_copy,$(HANDOFF_TOP)/final.v,$(TOP_OUT)/issoire_l2c.v)

# The flow writes no parasitics of the top's final database, so it is
# extracted here by the flow's own script, as the partition's were.
handoff-top-spef:
	$(call handoff_session,flow/common/extract.tcl,$(HANDOFF_TOP)/final.odb,$(TOP_WORK)/issoire_l2c_fast.spef,\
	  FLOW_IN=$(HANDOFF_TOP)/final.odb FLOW_SPEF=$(TOP_WORK)/issoire_l2c.spef)
	$(call handoff_copy,$(TOP_WORK)/issoire_l2c_slow.spef,$(TOP_OUT)/issoire_l2c_slow.spef)
	$(call handoff_copy,$(TOP_WORK)/issoire_l2c_fast.spef,$(TOP_OUT)/issoire_l2c_fast.spef)

handoff-top-lef:
	$(call handoff_session,flow/common/views.tcl,$(HANDOFF_TOP)/final.odb,$(TOP_OUT)/issoire_l2c.lef,\
	  FLOW_LEVEL_DIR=flow/issoire_l2c FLOW_IN=$(HANDOFF_TOP)/final.odb FLOW_OUT=$(TOP_OUT)/issoire_l2c.lef FLOW_VIEW=lef)

# Each corner in a session of its own, over the partition's view of the
# same corner
TOP_LIB_INPUTS = $(HANDOFF_TOP)/final.odb $(HANDOFF_SDC)/issoire_l2c_func.sdc $(BANK_OUT)/l2c_bank_$(1).lib \
                 $(TOP_WORK)/issoire_l2c$(subst _typ,,_$(1)).spef

handoff-top-lib-%: handoff-top-spef handoff-bank
	$(call handoff_session,scripts/handoff/liberty.tcl,$(call TOP_LIB_INPUTS,$*),$(TOP_OUT)/issoire_l2c_$*.lib,\
	  HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP)/final.odb HANDOFF_SDC=$(HANDOFF_SDC)/issoire_l2c_func.sdc \
	  HANDOFF_EXTRA_LIBS=$(BANK_OUT)/l2c_bank_$*.lib HANDOFF_SPEF=$(TOP_WORK)/issoire_l2c$(subst _typ,,_$*).spef \
	  HANDOFF_VIEW_SDC=$(TOP_WORK)/issoire_l2c_$*_view.sdc HANDOFF_OUT=$(TOP_OUT)/issoire_l2c_$*.lib)

handoff-top-lib: handoff-top-lib-slow handoff-top-lib-typ handoff-top-lib-fast

handoff-top-sdc-%: handoff-top-spef handoff-bank
	$(call handoff_session,scripts/handoff/sdc.tcl,$(HANDOFF_TOP)/final.odb $(TOP_OUT)/issoire_l2c_slow.spef $(BANK_OUT)/l2c_bank_slow.lib $(HANDOFF_SDC)/issoire_l2c_$*.sdc,$(TOP_OUT)/issoire_l2c_$*.sdc,\
	  HANDOFF_DB=$(HANDOFF_TOP)/final.odb HANDOFF_SPEF=$(TOP_OUT)/issoire_l2c_slow.spef HANDOFF_EXTRA_LIBS=$(BANK_OUT)/l2c_bank_slow.lib \
	  HANDOFF_SDC=$(HANDOFF_SDC)/issoire_l2c_$*.sdc HANDOFF_OUT=$(TOP_OUT)/issoire_l2c_$*.sdc)

handoff-top-sdc: handoff-top-sdc-func handoff-top-sdc-shift

handoff-top: handoff-top-copies handoff-top-spef handoff-top-lef handoff-top-lib handoff-top-sdc

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
handoff-manifest: handoff-bank handoff-top
	@cd $(HANDOFF) && find l2c_bank issoire_l2c -type f \( -name '*.gds' -o -name '*.lef' -o -name '*.lib' \
	  -o -name '*.v' -o -name '*.spef' -o -name '*.sdc' \) | sort | xargs sha256sum > MANIFEST.sha256
	@count=$$(wc -l < $(HANDOFF)/MANIFEST.sha256); \
	if [ $$count -ne 20 ]; then echo "handoff: FAIL $$count views, 20 expected"; exit 1; fi; \
	echo "handoff: 20 views in $(HANDOFF), checksums in $(HANDOFF)/MANIFEST.sha256"

handoff: handoff-manifest clock-trees sdc-check

# ----------------------------------------------------------------------------
# Clock and reset tree reports
# ----------------------------------------------------------------------------

# Both levels' hand-off netlists and parasitics are read flat in sta, one
# session for each mode and corner.
TREE_RUN    ?= the final databases in $(HANDOFF_TOP) and $(HANDOFF_BANK)
TREE_JOBS   ?= $(HANDOFF_THREADS)
TREE_OUT    := $(HANDOFF)/trees
TREE_CLOCKS ?= func:core_clk func:bank_clk_div func:bank_clk0 func:bank_clk1 func:bank_clk2 func:bank_clk3 \
               func:cfg_clk func:dma_clk shift:scan_clk
TREE_RESETS ?= core_rst_n cfg_rst_n dma_rst_n

TREE_ENV = STA=$(STA) PYTHON=$(PYTHON) TREE_JOBS=$(TREE_JOBS) TREE_RUN="$(TREE_RUN)" \
  TREE_TOP=issoire_l2c TREE_PARTITION=l2c_bank TREE_MODES="func shift" \
  TREE_CLOCKS="$(TREE_CLOCKS)" TREE_RESETS="$(TREE_RESETS)" \
  TREE_SDC_func=$(HANDOFF_SDC)/issoire_l2c_func.sdc TREE_SDC_shift=$(HANDOFF_SDC)/issoire_l2c_shift.sdc \
  TREE_TOP_NETLIST=$(TOP_OUT)/issoire_l2c.v TREE_PARTITION_NETLIST=$(BANK_OUT)/l2c_bank.v \
  TREE_TOP_SPEF_slow=$(TOP_OUT)/issoire_l2c_slow.spef TREE_TOP_SPEF_fast=$(TOP_OUT)/issoire_l2c_fast.spef \
  TREE_PARTITION_SPEF_slow=$(BANK_OUT)/l2c_bank_slow.spef TREE_PARTITION_SPEF_fast=$(BANK_OUT)/l2c_bank_fast.spef

.PHONY: clock-trees clock-trees-test

clock-trees: clock-trees-test handoff-bank handoff-top
	@$(TREE_ENV) bash scripts/handoff/run_trees.sh $(HANDOFF)/work/trees $(TREE_OUT)

# ----------------------------------------------------------------------------
# Bad case of the tree reports
# ----------------------------------------------------------------------------

# The flat timing bad case's small design, under constraints that define
# core_clk and a dma_clk on a data input alone. The other clocks and the
# three resets are missing, and dma_clk has no tree, so the reports must fail.
TREE_BAD     := $(BUILD)/checks/clock-trees-test
TREE_BAD_ENV  = STA=$(STA) PYTHON=$(PYTHON) TREE_JOBS=1 TREE_RUN="bad case" \
  TREE_TOP=flat_bad_top TREE_PARTITION=flat_bad_bank TREE_MODES=func \
  TREE_CLOCKS="$(TREE_CLOCKS)" TREE_RESETS="$(TREE_RESETS)" TREE_SDC_func=tests/cases/clock_trees_bad.sdc \
  TREE_TOP_NETLIST=tests/sta/flat_bad_top.v TREE_PARTITION_NETLIST=tests/sta/flat_bad_partition.v \
  TREE_TOP_SPEF_slow=tests/sta/flat_bad_top.spef TREE_TOP_SPEF_fast=tests/sta/flat_bad_top.spef \
  TREE_PARTITION_SPEF_slow=tests/sta/flat_bad_partition.spef TREE_PARTITION_SPEF_fast=tests/sta/flat_bad_partition.spef

clock-trees-test:
	@mkdir -p $(TREE_BAD)
	@$(TREE_BAD_ENV) bash scripts/handoff/run_trees.sh $(TREE_BAD)/sessions $(TREE_BAD) > $(TREE_BAD)/check.log 2>&1; \
	status=$$?; \
	grep -E "^(  |clock-trees: )" $(TREE_BAD)/check.log | sed 's/^ */  bad case: /'; \
	if [ $$status -eq 0 ] || ! grep -q "^clock-trees: FAIL" $(TREE_BAD)/check.log; then \
	  echo "clock-trees-test: FAIL the bad case was not failed"; exit 1; \
	fi; \
	for item in "clock bank_clk_div (func): not defined" "clock dma_clk (func): no buffers section" \
	            "clock scan_clk (shift): no shift session" "reset core_rst_n: not found"; do \
	  grep -qF "$$item" $(TREE_BAD)/check.log || { echo "clock-trees-test: FAIL the bad case failed without '$$item'"; exit 1; }; \
	done; \
	echo "clock-trees-test: PASS the bad case fails on its missing clocks, tree and resets"

# ----------------------------------------------------------------------------
# Written constraints against the committed ones
# ----------------------------------------------------------------------------

# Each level and mode is timed at the slow corner twice, under the committed
# file and under the one written for hand-off, and the worst setup and hold
# slacks must agree.
SDC_CHECK := $(BUILD)/checks/sdc-check

.PHONY: sdc-check sdc-check-test

sdc-check: sdc-check-test handoff-bank handoff-top
	@for mode in func shift; do \
	  STA=$(STA) CHECK_TOP=l2c_bank CHECK_NETLISTS=$(BANK_OUT)/l2c_bank.v CHECK_LIBS= \
	    CHECK_SPEF=$(BANK_OUT)/l2c_bank_slow.spef bash scripts/handoff/run_sdc_check.sh "l2c_bank $$mode" \
	    $(HANDOFF_SDC)/l2c_bank_$$mode.sdc $(BANK_OUT)/l2c_bank_$$mode.sdc $(SDC_CHECK)/l2c_bank_$$mode || exit 1; \
	  STA=$(STA) CHECK_TOP=issoire_l2c CHECK_NETLISTS=$(TOP_OUT)/issoire_l2c.v CHECK_LIBS=$(BANK_OUT)/l2c_bank_slow.lib \
	    CHECK_SPEF=$(TOP_OUT)/issoire_l2c_slow.spef bash scripts/handoff/run_sdc_check.sh "issoire_l2c $$mode" \
	    $(HANDOFF_SDC)/issoire_l2c_$$mode.sdc $(TOP_OUT)/issoire_l2c_$$mode.sdc $(SDC_CHECK)/issoire_l2c_$$mode || exit 1; \
	done

# The flat timing bad case's design, against a written file whose setup
# uncertainty differs from the committed one by 0.1 ns
sdc-check-test:
	@mkdir -p $(SDC_CHECK)-test
	@STA=$(STA) CHECK_TOP=flat_bad_top CHECK_NETLISTS="tests/sta/flat_bad_partition.v tests/sta/flat_bad_top.v" \
	  CHECK_LIBS= CHECK_SPEF=tests/sta/flat_bad_top.spef bash scripts/handoff/run_sdc_check.sh "bad case" \
	  tests/sta/flat_bad.sdc tests/cases/sdc_check_bad.sdc $(SDC_CHECK)-test > $(SDC_CHECK)-test/check.log 2>&1; \
	status=$$?; \
	sed 's/^/  bad case: /' $(SDC_CHECK)-test/check.log; \
	if [ $$status -eq 0 ] || ! grep -q "^sdc-check: FAIL bad case: setup" $(SDC_CHECK)-test/check.log; then \
	  echo "sdc-check-test: FAIL the bad case was not failed on its setup slack"; exit 1; \
	fi; \
	echo "sdc-check-test: PASS the bad case fails on its setup slack"
