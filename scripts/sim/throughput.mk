# ============================================================================
# throughput.mk : bank rate and bank bubbles by cause on the RTL
# ============================================================================

BUILD           ?= build
PYTHON          ?= python3
THROUGHPUT_JOBS ?= 2

.PHONY: throughput throughput-test bubbles

# The workload at seeds 1 to 4, its window's bank cycles by cause, and the
# probe's row accesses against the design's counters
throughput:
	@$(PYTHON) scripts/sim/throughput.py --run workload --threads $(THROUGHPUT_JOBS) --out $(BUILD)/throughput

# Directed streams of the bench's run bubbles, each bank cycle without a row
# with its cause
bubbles:
	@$(PYTHON) scripts/sim/throughput.py --run bubbles --threads $(THROUGHPUT_JOBS) --out $(BUILD)/bubbles

# ----------------------------------------------------------------------------
# Bad case: the data macros read in every idle bank cycle in a copy of the RTL
# ----------------------------------------------------------------------------
THROUGHPUT_TEST := $(BUILD)/throughput-test

throughput-test:
	@rm -rf $(THROUGHPUT_TEST) && mkdir -p $(THROUGHPUT_TEST)/rtl
	@cp rtl/*.sv $(THROUGHPUT_TEST)/rtl/
	@sed -i -f tests/cases/idle_read_enable.sed $(THROUGHPUT_TEST)/rtl/l2c_bank.sv
	@! cmp -s rtl/l2c_bank.sv $(THROUGHPUT_TEST)/rtl/l2c_bank.sv || { echo "throughput-test: FAIL the recipe changed nothing"; exit 1; }
	@$(PYTHON) scripts/sim/throughput.py --run workload --rtl $(THROUGHPUT_TEST)/rtl --threads $(THROUGHPUT_JOBS) \
	  --out $(THROUGHPUT_TEST)/out > $(THROUGHPUT_TEST)/check.log 2>&1 || true
	$(call sim_expect_failure,throughput,$(THROUGHPUT_TEST)/check.log,seed [0-9]: bank [0-3]: the probe counted [0-9]+ row accesses in the window, the counters [0-9]+)
