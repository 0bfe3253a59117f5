# ============================================================================
# Makefile : build, test and sign-off targets of Issoire-L2C
# ============================================================================

BUILD   ?= build
SIGNOFF ?= signoff

# Sign-off's parallel checks, set here rather than taken from the environment
JOBS    := 8

.PHONY: all ci lock model model-bad sim-top sim-bank early signoff clean own-check-tests

all: place

# ----------------------------------------------------------------------------
# Flow stages (synthesis, floorplan, grid, scan, placement, views)
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/route.mk

# ----------------------------------------------------------------------------
# Own checks beside sign-off: scan shift, reset, restart latency, workload
# breakdown, flat timing, recovery and removal, clock insertion and skew, hold
# buffers, utilization
# ----------------------------------------------------------------------------
include scripts/sim/checks.mk
include scripts/sim/throughput.mk
include scripts/sta/checks.mk

# ----------------------------------------------------------------------------
# Views for chip integration, clock and reset tree reports
# ----------------------------------------------------------------------------
include scripts/handoff/handoff.mk

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	bash scripts/run_model.sh $(BUILD)/model

# Only the runs with one rule changed, each of which must fail
model-bad:
	bash scripts/run_model.sh $(BUILD)/model bad

# ----------------------------------------------------------------------------
# Table of cells, flip-flops and area by unit, for the specification
# ----------------------------------------------------------------------------
.PHONY: unit-table

UNIT_TABLE_JOBS ?= 2

unit-table:
	python3 scripts/unit_table.py --build $(BUILD)/unit_table --out doc/unit_table.rst --threads $(UNIT_TABLE_JOBS)

# ----------------------------------------------------------------------------
# Function checks of both levels (lock, design, bench, mutants)
# ----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-bank:
	$(SIGNOFF) run signoff/l2c_bank.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function-l2c_bank

function-top:
	$(SIGNOFF) run signoff/issoire_l2c.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function-issoire_l2c

# ----------------------------------------------------------------------------
# Early constraint checks: placed partition, synthesized top
# ----------------------------------------------------------------------------
early-bank: $(BANK_PLACED_ODB)
	$(SIGNOFF) run signoff/l2c_bank.toml -j $(JOBS) --early $(BANK_PLACED_ODB) --out $(BUILD)/signoff/early-l2c_bank

early-top: $(TOP_SYNTH_V)
	$(SIGNOFF) run signoff/issoire_l2c.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out $(BUILD)/signoff/early-issoire_l2c

early: early-bank early-top

# ----------------------------------------------------------------------------
# CI: function checks, partition flow to global placement, early checks,
# floorplan and scan targets
# ----------------------------------------------------------------------------
CI_STEPS = lock function-bank function-top bank-global-place early-bank early-top check-floorplan \
           own-check-tests

# The bad case of every own check, each of which must fail. The scan check's
# runs on the placed partition, which check-floorplan builds.
own-check-tests:
	$(MAKE) --no-print-directory reset-sim-test restart-latency-test tag-parity-test tag-init-test \
	  cfg-ack-proof-test flat-timing-test \
	  recovery-removal-test clock-insertion-skew-test crossing-skew-test hold-buffer-share-test utilization-test \
	  throughput-test streams-test clock-trees-test sdc-check-test
	$(MAKE) --no-print-directory scan-shift-bank-test SCAN_STAGE=placed

lock:
	$(SIGNOFF) lock

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== make $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Full sign-off of every level, the own checks and the hand-off views,
# outside CI
# ----------------------------------------------------------------------------
OWN_CHECKS = scan-shift reset-sim reset-crossings restart-latency restart-latency-netlist tag-parity tag-init cfg-ack-proof \
             throughput bubbles streams flat-timing recovery-removal \
             clock-insertion-skew crossing-skew hold-buffer-share utilization

# The build runs one stage at a time, whatever -j make was given, so that
# each stage has its FLOW_THREADS to itself as in the working runs. Every
# level and check then runs even when an earlier one fails, and the target
# fails at the end if any did.
signoff:
	$(MAKE) --no-print-directory -j 1 bank-final top-final
	@failed=0; \
	for level in l2c_bank issoire_l2c; do \
	  echo "=== signoff run $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "=== make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "=== make handoff"; \
	$(MAKE) --no-print-directory handoff || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/*
