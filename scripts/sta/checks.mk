# ============================================================================
# checks.mk : own timing and layout checks beside sign-off
# ============================================================================

BUILD    ?= build
OPENROAD ?= openroad
STA      ?= sta
PYTHON   ?= python3

STA_CHECKS    := $(BUILD)/checks
STA_CHECK_ENV  = OPENROAD=$(OPENROAD) STA=$(STA) PYTHON=$(PYTHON)

.PHONY: flat-timing recovery-removal clock-insertion-skew crossing-skew hold-buffer-share utilization \
        flat-timing-test recovery-removal-test clock-insertion-skew-test crossing-skew-test \
        hold-buffer-share-test utilization-test flat-inputs

# ----------------------------------------------------------------------------
# Flat timing inputs
# ----------------------------------------------------------------------------

# The netlists and parasitics of a whole sign-off run are read by default.
# With FLAT_FROM=flow they are written by flat-inputs from the flow's own
# final databases instead.
FLAT_FROM          ?= signoff
FLAT_TOP           ?= issoire_l2c
FLAT_PARTITION     ?= l2c_bank
FLAT_MODES         ?= func shift
FLAT_SDC_func      ?= flow/sdc/issoire_l2c_func.sdc
FLAT_SDC_shift     ?= flow/sdc/issoire_l2c_shift.sdc
FLAT_TOP_ODB       ?= $(BUILD)/flow/$(FLAT_TOP)/final.odb
FLAT_PARTITION_ODB ?= $(BUILD)/flow/$(FLAT_PARTITION)/final.odb
FLAT_INPUTS        := $(STA_CHECKS)/flat-inputs

ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST         ?= $(FLAT_INPUTS)/$(FLAT_TOP)/final.v
FLAT_PARTITION_NETLIST   ?= $(FLAT_INPUTS)/$(FLAT_PARTITION)/final.v
FLAT_TOP_SPEF_slow       ?= $(FLAT_INPUTS)/$(FLAT_TOP)/slow.spef
FLAT_TOP_SPEF_fast       ?= $(FLAT_INPUTS)/$(FLAT_TOP)/fast.spef
FLAT_PARTITION_SPEF_slow ?= $(FLAT_INPUTS)/$(FLAT_PARTITION)/slow.spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_INPUTS)/$(FLAT_PARTITION)/fast.spef
FLAT_PREPARE              = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-inputs
else
FLAT_TOP_NETLIST         ?= $(BUILD)/signoff/$(FLAT_TOP)/layout/final.v
FLAT_PARTITION_NETLIST   ?= $(BUILD)/signoff/$(FLAT_PARTITION)/layout/final.v
FLAT_TOP_SPEF_slow       ?= $(BUILD)/signoff/$(FLAT_TOP)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast       ?= $(BUILD)/signoff/$(FLAT_TOP)/parasitics/fast_1p32V_m40C.spef
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/signoff/$(FLAT_PARTITION)/parasitics/slow_1p08V_125C.spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/signoff/$(FLAT_PARTITION)/parasitics/fast_1p32V_m40C.spef
FLAT_PREPARE              = true
endif

# Netlist and parasitics of each final database. A routed database is
# extracted, a placed one gets the placement estimate.
flat-inputs:
	@for item in $(FLAT_TOP):$(FLAT_TOP_ODB) $(FLAT_PARTITION):$(FLAT_PARTITION_ODB); do \
	  level=$${item%%:*}; database=$${item#*:}; out=$(FLAT_INPUTS)/$$level; \
	  if [ ! -f $$database ]; then echo "flat-inputs: FAIL missing input $$database"; exit 1; fi; \
	  if [ $$out/final.v -nt $$database ] && [ $$out/final.v -nt scripts/sta/write_netlist.tcl ] && [ $$out/final.v -nt flow/common/extract.tcl ] && \
	     grep -qxF "$$level from $$database" $$out/source.txt 2>/dev/null; then \
	    echo "flat-inputs: $$level up to date"; continue; \
	  fi; \
	  mkdir -p $$out; rm -f $$out/final.v; \
	  if ! STA_DB=$$database STA_OUT=$$out $(OPENROAD) -exit -no_init -threads 4 \
	         scripts/sta/write_netlist.tcl > $$out/write_netlist.log 2>&1; then \
	    rm -f $$out/final.v; echo "flat-inputs: FAIL see $$out/write_netlist.log"; exit 1; \
	  fi; \
	  sed -n 2p $$out/source.txt; \
	done

# Each session is one thread and took about 2.3 GB on the placed top.
FLAT_JOBS    ?= 4
FLAT_TIMEOUT ?= 3600

FLAT_ENV = $(STA_CHECK_ENV) FLAT_JOBS=$(FLAT_JOBS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) \
  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_MODES="$(FLAT_MODES)" \
  FLAT_SDC_func=$(FLAT_SDC_func) FLAT_SDC_shift=$(FLAT_SDC_shift) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF_slow=$(FLAT_TOP_SPEF_slow) FLAT_TOP_SPEF_fast=$(FLAT_TOP_SPEF_fast) \
  FLAT_PARTITION_SPEF_slow=$(FLAT_PARTITION_SPEF_slow) FLAT_PARTITION_SPEF_fast=$(FLAT_PARTITION_SPEF_fast)

# ----------------------------------------------------------------------------
# Flat timing, recovery and removal, clock insertion and skew
# ----------------------------------------------------------------------------

# The three checks read the same sessions, one for each mode and corner,
# which run once for a given set of inputs.
#   $(1) check
define sta_flat_check
	@$(FLAT_PREPARE) || { echo "$(1): FAIL flat inputs could not be written"; exit 1; }
	@$(FLAT_ENV) bash scripts/sta/run_flat.sh $(1) $(STA_CHECKS)/flat-timing/sessions $(STA_CHECKS)/$(1)
endef

flat-timing: flat-timing-test
	$(call sta_flat_check,flat-timing)

recovery-removal: recovery-removal-test
	$(call sta_flat_check,recovery-removal)

clock-insertion-skew: clock-insertion-skew-test
	$(call sta_flat_check,clock-insertion-skew)

crossing-skew: crossing-skew-test
	$(call sta_flat_check,crossing-skew)

# ----------------------------------------------------------------------------
# Bad case of the flat checks
# ----------------------------------------------------------------------------

# Two copies of a small partition under a small top, with parasitics on both
# levels. The partition's flops are clocked six buffers late, its reset is
# released four delay cells late, and six delay cells lie between its flops.
FLAT_BAD_ENV = $(STA_CHECK_ENV) FLAT_TOP=flat_bad_top FLAT_PARTITION=flat_bad_bank FLAT_MODES=func \
  FLAT_SDC_func=tests/sta/flat_bad.sdc \
  FLAT_TOP_NETLIST=tests/sta/flat_bad_top.v FLAT_PARTITION_NETLIST=tests/sta/flat_bad_partition.v \
  FLAT_TOP_SPEF_slow=tests/sta/flat_bad_top.spef FLAT_TOP_SPEF_fast=tests/sta/flat_bad_top.spef \
  FLAT_PARTITION_SPEF_slow=tests/sta/flat_bad_partition.spef \
  FLAT_PARTITION_SPEF_fast=tests/sta/flat_bad_partition.spef

# The check must fail, and its report must hold the expected fault.
#   $(1) check  $(2) command  $(3) expected text
define sta_expect_failure
	@mkdir -p $(STA_CHECKS)/$(1)-test
	@$(2) > $(STA_CHECKS)/$(1)-test/check.log 2>&1; \
	status=$$?; \
	grep -E "^(  |$(1): )" $(STA_CHECKS)/$(1)-test/check.log | sed 's/^ */  bad case: /'; \
	if [ $$status -eq 0 ] || ! grep -q "^$(1): FAIL" $(STA_CHECKS)/$(1)-test/check.log; then \
	  echo "$(1)-test: FAIL the bad case was not failed"; exit 1; \
	fi; \
	if ! grep -qF "$(3)" $(STA_CHECKS)/$(1)-test/check.log; then \
	  echo "$(1)-test: FAIL the bad case failed without '$(3)'"; exit 1; \
	fi; \
	echo "$(1)-test: PASS the bad case fails with '$(3)'"
endef

flat-timing-test:
	$(call sta_expect_failure,flat-timing,$(FLAT_BAD_ENV) bash scripts/sta/run_flat.sh flat-timing \
	  $(STA_CHECKS)/flat-timing-test/sessions $(STA_CHECKS)/flat-timing-test,setup func/slow core_clk WNS -)

recovery-removal-test:
	$(call sta_expect_failure,recovery-removal,$(FLAT_BAD_ENV) bash scripts/sta/run_flat.sh recovery-removal \
	  $(STA_CHECKS)/flat-timing-test/sessions $(STA_CHECKS)/recovery-removal-test,recovery func/slow -)

clock-insertion-skew-test:
	$(call sta_expect_failure,clock-insertion-skew,$(FLAT_BAD_ENV) bash scripts/sta/run_flat.sh clock-insertion-skew \
	  $(STA_CHECKS)/flat-timing-test/sessions $(STA_CHECKS)/clock-insertion-skew-test,core_clk skew)

# The bad case's partition port registers are clocked six buffers after the
# top register that drives them
crossing-skew-test:
	$(call sta_expect_failure,crossing-skew,$(FLAT_BAD_ENV) bash scripts/sta/run_flat.sh crossing-skew \
	  $(STA_CHECKS)/flat-timing-test/sessions $(STA_CHECKS)/crossing-skew-test,u_bank0 crossing registers spread)

# ----------------------------------------------------------------------------
# Hold buffer share and utilization
# ----------------------------------------------------------------------------

# repair_timing -hold names its buffers hold1, hold2 and so on.
HOLD_PATTERN      ?= ^hold[0-9]+$$
LAYOUT_TOP_ODB       ?= $(BUILD)/flow/issoire_l2c/final.odb
LAYOUT_PARTITION_ODB ?= $(BUILD)/flow/l2c_bank/final.odb
LAYOUT_ENV            = $(STA_CHECK_ENV) HOLD_PATTERN='$(HOLD_PATTERN)'

hold-buffer-share: hold-buffer-share-test
	@$(LAYOUT_ENV) bash scripts/sta/run_layout.sh hold-buffer-share $(STA_CHECKS)/hold-buffer-share \
	  $(LAYOUT_PARTITION_ODB) $(LAYOUT_TOP_ODB)

# The top's utilization is reported for information only.
utilization: utilization-test
	@$(LAYOUT_ENV) bash scripts/sta/run_layout.sh utilization $(STA_CHECKS)/utilization \
	  $(LAYOUT_PARTITION_ODB) -- $(LAYOUT_TOP_ODB)

# A small placed partition with one tag macro, filled past the limit and with
# a fifth of its cell area in hold buffers
hold-buffer-share-test:
	$(call sta_expect_failure,hold-buffer-share,$(LAYOUT_ENV) bash scripts/sta/run_layout.sh hold-buffer-share \
	  $(STA_CHECKS)/hold-buffer-share-test tests/sta/layout_bad/l2c_bank.def,l2c_bank hold buffers 17.67% of cell area)

utilization-test:
	$(call sta_expect_failure,utilization,$(LAYOUT_ENV) bash scripts/sta/run_layout.sh utilization \
	  $(STA_CHECKS)/utilization-test tests/sta/layout_bad/l2c_bank.def,67.61% with one row more)
