# ============================================================================
# checks.mk : simulation and proof checks beside sign-off
# ============================================================================

BUILD        ?= build
PYTHON       ?= python3
OPENROAD     ?= openroad
CHECK_JOBS   ?= 4
CHECKS_BUILD := $(BUILD)/checks

.PHONY: sim-checks sim-checks-test scan-shift scan-shift-test scan-shift-bank scan-shift-bank-test \
        scan-netlists scan-netlist-l2c_bank scan-netlist-issoire_l2c reset-sim reset-sim-test reset-crossings restart-latency restart-latency-test \
        tag-parity tag-parity-test final-netlists final-netlist-l2c_bank final-netlist-issoire_l2c \
        restart-latency-netlist cfg-ack-proof cfg-ack-proof-test cfg-ack-proof-run tag-init tag-init-test

sim-checks: scan-shift reset-sim restart-latency restart-latency-netlist tag-parity tag-init cfg-ack-proof

sim-checks-test: scan-shift-test reset-sim-test restart-latency-test tag-parity-test tag-init-test cfg-ack-proof-test

# A bad case must fail, and for the expected reason.
#   $(1) check name  $(2) log  $(3) expected reason (extended regular expression)
define sim_expect_failure
	@if grep -Eq "^$(1): PASS" $(2); then \
	  echo "$(1)-test: FAIL the bad case passed"; exit 1; \
	elif grep -Eq "^$(1): FAIL $(3)" $(2); then \
	  echo "$(1)-test: PASS bad case failed with: $$(grep -E '^$(1): FAIL' $(2) | cut -d' ' -f3-)"; \
	else \
	  echo "$(1)-test: FAIL the bad case did not fail as expected, see $(2)"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain, on gate-level netlists
# ----------------------------------------------------------------------------
# SCAN_STAGE=placed takes netlists written from the placed, stitched databases
# instead of the final ones, while no final netlist exists.
SCAN_STAGE    ?= final
SCAN_LEVEL    ?= issoire_l2c
SCAN_PLACED   := $(CHECKS_BUILD)/scan-netlists
ifeq ($(SCAN_STAGE),placed)
SCAN_TOP_V    ?= $(SCAN_PLACED)/issoire_l2c.v
SCAN_BANK_V   ?= $(SCAN_PLACED)/l2c_bank.v
else
SCAN_TOP_V    ?= $(BUILD)/flow/issoire_l2c/final.v
SCAN_BANK_V   ?= $(BUILD)/flow/l2c_bank/final.v
endif
SCAN_TOP_LOG  ?= $(BUILD)/flow/issoire_l2c/3_2_stitch.log
SCAN_BANK_LOG ?= $(BUILD)/flow/l2c_bank/3_2_stitch.log

# Check of one level against a partition netlist
#   $(1) level  $(2) partition netlist  $(3) output folder
scan_top_netlist = $(if $(filter issoire_l2c,$(1)),--top $(SCAN_TOP_V) --log $(SCAN_TOP_LOG),--log $(SCAN_BANK_LOG))
scan_check = $(PYTHON) scripts/sim/scan_shift.py --level $(1) $(call scan_top_netlist,$(1)) \
  --bank $(2) --bank-log $(SCAN_BANK_LOG) --threads $(CHECK_JOBS) --out $(3)

# Written again whenever the database is newer. The databases are no
# prerequisites, so that these targets never start a flow stage.
#   $(1) level
define write_placed_netlist
	@mkdir -p $(SCAN_PLACED)
	@odb=$(BUILD)/flow/$(1)/3_3_detail_place.odb; out=$(SCAN_PLACED)/$(1).v; \
	if [ ! -f $$odb ]; then echo "scan-shift: FAIL no $$odb"; exit 1; fi; \
	if [ ! -f $$out ] || [ $$odb -nt $$out ]; then \
	  NETLIST_ODB=$$odb NETLIST_OUT=$$out $(OPENROAD) -exit -no_init -threads $(CHECK_JOBS) \
	    scripts/sim/write_netlist.tcl > $(SCAN_PLACED)/$(1).log 2>&1 || { echo "scan-shift: FAIL netlist of $(1) not written"; rm -f $$out; exit 1; }; \
	fi; \
	echo "scan-netlists: $$out from $$odb"
endef

scan-netlist-l2c_bank:
	$(call write_placed_netlist,l2c_bank)

scan-netlist-issoire_l2c:
	$(call write_placed_netlist,issoire_l2c)

scan-netlists: scan-netlist-l2c_bank scan-netlist-issoire_l2c

ifeq ($(SCAN_STAGE),placed)
SCAN_NEEDS = scan-netlist-l2c_bank $(if $(filter issoire_l2c,$(SCAN_LEVEL)),scan-netlist-issoire_l2c)
endif

scan-shift: $(SCAN_NEEDS)
	@$(call scan_check,$(SCAN_LEVEL),$(SCAN_BANK_V),$(CHECKS_BUILD)/scan-shift/$(SCAN_LEVEL))

scan-shift-bank: $(if $(SCAN_NEEDS),scan-netlist-l2c_bank)
	@$(call scan_check,l2c_bank,$(SCAN_BANK_V),$(CHECKS_BUILD)/scan-shift/l2c_bank)

# One scan link of the partition is cut in a copy of its netlist
#   $(1) level
define scan_test
	@mkdir -p $(CHECKS_BUILD)/scan-shift-test/$(1)
	@test -f $(SCAN_BANK_V) || { echo "scan-shift-test: FAIL no $(SCAN_BANK_V)"; exit 1; }
	@sed -f tests/scan/cut_link.sed $(SCAN_BANK_V) > $(CHECKS_BUILD)/scan-shift-test/$(1)/l2c_bank_cut.v
	@! cmp -s $(SCAN_BANK_V) $(CHECKS_BUILD)/scan-shift-test/$(1)/l2c_bank_cut.v || { echo "scan-shift-test: FAIL the recipe changed nothing"; exit 1; }
	@$(call scan_check,$(1),$(CHECKS_BUILD)/scan-shift-test/$(1)/l2c_bank_cut.v,$(CHECKS_BUILD)/scan-shift-test/$(1)) \
	  > $(CHECKS_BUILD)/scan-shift-test/$(1)/check.log 2>&1 || true
	$(call sim_expect_failure,scan-shift,$(CHECKS_BUILD)/scan-shift-test/$(1)/check.log,chain [0-9]+: pattern not reproduced)
endef

scan-shift-test: $(SCAN_NEEDS)
	$(call scan_test,$(SCAN_LEVEL))

scan-shift-bank-test: $(if $(SCAN_NEEDS),scan-netlist-l2c_bank)
	$(call scan_test,l2c_bank)

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
reset-sim:
	@$(PYTHON) scripts/sim/reset_sim.py --out $(CHECKS_BUILD)/reset-sim

# The memory-side request valid loses its reset in a copy of the RTL
RESET_TEST := $(CHECKS_BUILD)/reset-sim-test

reset-sim-test:
	@rm -rf $(RESET_TEST) && mkdir -p $(RESET_TEST)/rtl
	@cp rtl/*.sv $(RESET_TEST)/rtl/
	@sed -i -f tests/reset/drop_reset.sed $(RESET_TEST)/rtl/l2c_mem_port.sv
	@! cmp -s rtl/l2c_mem_port.sv $(RESET_TEST)/rtl/l2c_mem_port.sv || { echo "reset-sim-test: FAIL the recipe changed nothing"; exit 1; }
	@$(PYTHON) scripts/sim/reset_sim.py --rtl $(RESET_TEST)/rtl --out $(RESET_TEST)/out > $(RESET_TEST)/check.log 2>&1 || true
	$(call sim_expect_failure,reset-sim,$(RESET_TEST)/check.log,all: control output unknown after release at cycle [0-9]+:.* mem_req_valid)

# ----------------------------------------------------------------------------
# Reset assertions against running readers, kit-flop netlist of the top
# ----------------------------------------------------------------------------
RESET_CROSSINGS_JOBS ?= 2

reset-crossings:
	@$(PYTHON) scripts/sim/reset_crossings.py --threads $(RESET_CROSSINGS_JOBS) --out $(CHECKS_BUILD)/reset-crossings

# ----------------------------------------------------------------------------
# Restart latency of a stopped bank at the tag macro pins
# ----------------------------------------------------------------------------
restart-latency:
	@$(PYTHON) scripts/sim/restart_latency.py --threads $(CHECK_JOBS) --out $(CHECKS_BUILD)/restart-latency

# The same runs on the final netlists, written from the final databases
FINAL_NETLISTS := $(CHECKS_BUILD)/final-netlists

#   $(1) level
define write_final_netlist
	@mkdir -p $(FINAL_NETLISTS)
	@odb=$(BUILD)/flow/$(1)/final.odb; out=$(FINAL_NETLISTS)/$(1).v; \
	if [ ! -f $$odb ]; then echo "final-netlists: FAIL no $$odb"; exit 1; fi; \
	if [ ! -f $$out ] || [ $$odb -nt $$out ]; then \
	  NETLIST_ODB=$$odb NETLIST_OUT=$$out $(OPENROAD) -exit -no_init -threads $(CHECK_JOBS) \
	    scripts/sim/write_netlist.tcl > $(FINAL_NETLISTS)/$(1).log 2>&1 || { echo "final-netlists: FAIL netlist of $(1) not written"; rm -f $$out; exit 1; }; \
	fi; \
	echo "final-netlists: $$out from $$odb"
endef

final-netlist-l2c_bank:
	$(call write_final_netlist,l2c_bank)

final-netlist-issoire_l2c:
	$(call write_final_netlist,issoire_l2c)

final-netlists: final-netlist-l2c_bank final-netlist-issoire_l2c

restart-latency-netlist: final-netlists
	@$(PYTHON) scripts/sim/restart_latency.py --top-netlist $(FINAL_NETLISTS)/issoire_l2c.v \
	  --bank-netlist $(FINAL_NETLISTS)/l2c_bank.v --threads $(CHECK_JOBS) --out $(CHECKS_BUILD)/restart-latency-netlist

# The bank clock gate enables rise two bank cycles late in a copy of the RTL
RESTART_TEST := $(CHECKS_BUILD)/restart-latency-test

restart-latency-test:
	@rm -rf $(RESTART_TEST) && mkdir -p $(RESTART_TEST)/rtl
	@cp rtl/*.sv $(RESTART_TEST)/rtl/
	@sed -i -f tests/restart/late_enable.sed $(RESTART_TEST)/rtl/l2c_cru.sv
	@! cmp -s rtl/l2c_cru.sv $(RESTART_TEST)/rtl/l2c_cru.sv || { echo "restart-latency-test: FAIL the recipe changed nothing"; exit 1; }
	@$(PYTHON) scripts/sim/restart_latency.py --rtl $(RESTART_TEST)/rtl --threads $(CHECK_JOBS) \
	  --out $(RESTART_TEST)/out > $(RESTART_TEST)/check.log 2>&1 || true
	$(call sim_expect_failure,restart-latency,$(RESTART_TEST)/check.log,bank [0-3] (rise|fall) phase.*(no tag read within|first tag read after))

# ----------------------------------------------------------------------------
# Tag parity error by fault injection, RTL bench
# ----------------------------------------------------------------------------
tag-parity:
	@$(PYTHON) scripts/sim/tag_parity.py --threads $(CHECK_JOBS) --out $(CHECKS_BUILD)/tag-parity

# The bank never raises a parity error in a copy of the RTL
PARITY_TEST := $(CHECKS_BUILD)/tag-parity-test

tag-parity-test:
	@rm -rf $(PARITY_TEST) && mkdir -p $(PARITY_TEST)/rtl
	@cp rtl/*.sv $(PARITY_TEST)/rtl/
	@sed -i -f tests/cases/parity_ignored.sed $(PARITY_TEST)/rtl/l2c_bank.sv
	@! cmp -s rtl/l2c_bank.sv $(PARITY_TEST)/rtl/l2c_bank.sv || { echo "tag-parity-test: FAIL the recipe changed nothing"; exit 1; }
	@$(PYTHON) scripts/sim/tag_parity.py --rtl $(PARITY_TEST)/rtl --threads $(CHECK_JOBS) \
	  --out $(PARITY_TEST)/out > $(PARITY_TEST)/check.log 2>&1 || true
	$(call sim_expect_failure,tag-parity,$(PARITY_TEST)/check.log,seed [0-9]+: L1D read of [0-9a-f]+ was served where an error response was due)

# ----------------------------------------------------------------------------
# Proof that the configuration slave never starts a transfer under ack
# ----------------------------------------------------------------------------
# The surviving mutant that drops ~ack from the slave's start term changes
# nothing if ack is always low in the idle state with a transfer waiting,
# which the proof shows for both clocks in their 2:1 relation.
#   $(1) folder of the RTL  $(2) output folder
define cfg_ack_proof
	@rm -rf $(2) && mkdir -p $(2)
	@cp tests/proof/cfg_ack_harness.sv $(2)/
	@sed 's#^\.\./\.\./rtl/#$(abspath $(1))/#' tests/proof/cfg_ack.sby > $(2)/cfg_ack.sby
	@cd $(2) && sby -f cfg_ack.sby > sby.log 2>&1; \
	prove=$$(grep -h 'DONE (' cfg_ack_prove/logfile.txt 2>/dev/null | tail -1); \
	cover=$$(grep -h 'DONE (' cfg_ack_cover/logfile.txt 2>/dev/null | tail -1); \
	if echo "$$prove" | grep -q 'DONE (PASS' && echo "$$cover" | grep -q 'DONE (PASS'; then \
	  echo "cfg-ack-proof: PASS proved with abc pdr, an answered request covered, see $(2)"; \
	elif echo "$$prove" | grep -q 'DONE (FAIL'; then \
	  echo "cfg-ack-proof: FAIL counterexample: ack high in the idle state with a transfer waiting, see $(2)"; exit 1; \
	else \
	  echo "cfg-ack-proof: FAIL undecided (prove: $${prove:-no result}, cover: $${cover:-no result}), see $(2)"; exit 1; \
	fi
endef

cfg-ack-proof:
	$(call cfg_ack_proof,rtl,$(CHECKS_BUILD)/cfg-ack-proof)

# ack never falls in a copy of the RTL
CFG_ACK_TEST := $(CHECKS_BUILD)/cfg-ack-proof-test

cfg-ack-proof-test:
	@rm -rf $(CFG_ACK_TEST) && mkdir -p $(CFG_ACK_TEST)/rtl
	@cp rtl/*.sv $(CFG_ACK_TEST)/rtl/
	@sed -i -f tests/cases/cfg_ack_sticky.sed $(CFG_ACK_TEST)/rtl/l2c_cfg_regs.sv
	@! cmp -s rtl/l2c_cfg_regs.sv $(CFG_ACK_TEST)/rtl/l2c_cfg_regs.sv || { echo "cfg-ack-proof-test: FAIL the recipe changed nothing"; exit 1; }
	@$(MAKE) --no-print-directory cfg-ack-proof-run CFG_ACK_RTL=$(CFG_ACK_TEST)/rtl CFG_ACK_OUT=$(CFG_ACK_TEST)/out \
	  > $(CFG_ACK_TEST)/check.log 2>&1 || true
	$(call sim_expect_failure,cfg-ack-proof,$(CFG_ACK_TEST)/check.log,counterexample: ack high)

cfg-ack-proof-run:
	$(call cfg_ack_proof,$(CFG_ACK_RTL),$(CFG_ACK_OUT))

# ----------------------------------------------------------------------------
# Tag initialization whatever the macros held, on the final netlists
# ----------------------------------------------------------------------------
tag-init: final-netlists
	@$(PYTHON) scripts/sim/tag_init.py --top-netlist $(FINAL_NETLISTS)/issoire_l2c.v \
	  --bank-netlist $(FINAL_NETLISTS)/l2c_bank.v --threads $(CHECK_JOBS) --out $(CHECKS_BUILD)/tag-init

# The banks skip their tag initialization in a copy of the RTL
TAG_INIT_TEST := $(CHECKS_BUILD)/tag-init-test

tag-init-test:
	@rm -rf $(TAG_INIT_TEST) && mkdir -p $(TAG_INIT_TEST)/rtl
	@cp rtl/*.sv $(TAG_INIT_TEST)/rtl/
	@sed -i -f tests/cases/tag_init_skipped.sed $(TAG_INIT_TEST)/rtl/l2c_bank.sv
	@! cmp -s rtl/l2c_bank.sv $(TAG_INIT_TEST)/rtl/l2c_bank.sv || { echo "tag-init-test: FAIL the recipe changed nothing"; exit 1; }
	@$(PYTHON) scripts/sim/tag_init.py --rtl $(TAG_INIT_TEST)/rtl --threads $(CHECK_JOBS) \
	  --out $(TAG_INIT_TEST)/out > $(TAG_INIT_TEST)/check.log 2>&1 || true
	$(call sim_expect_failure,tag-init,$(TAG_INIT_TEST)/check.log,(hit_latency|core_reset)\.stale: )
