# ============================================================================
# route.mk : clock tree to GDS and views, one target per stage
# ============================================================================

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------
.PHONY: bank-cts bank-repair bank-global-route bank-detail-route bank-eco bank-finish \
        bank-views bank-final bank-route-check

bank-cts:          $(BANK)/4_1_cts.odb
bank-repair:       $(BANK)/4_2_repair.odb
bank-global-route: $(BANK)/5_1_global_route.odb
bank-detail-route: $(BANK)/5_2_detail_route.odb
bank-eco:          $(BANK)/5_3_eco.odb
bank-finish:       $(BANK)/final.odb
bank-views:        $(BANK)/l2c_bank.lef $(BANK)/l2c_bank_slow.lib $(BANK)/l2c_bank_typ.lib $(BANK)/l2c_bank_fast.lib \
                   $(BANK)/l2c_bank.spef
bank-final:        bank-finish bank-views

$(BANK)/4_1_cts.odb: $(BANK_PLACED_ODB) flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/cts.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/4_2_repair.odb: $(BANK)/4_1_cts.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/post_cts_repair.tcl,$<,$@,$(BANK_SDC) $(FLOW_COMMON)/eco_procs.tcl $(FLOW_COMMON)/mirror.tcl,$(BANK_ENV))

$(BANK)/5_1_global_route.odb: $(BANK)/4_2_repair.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/route.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV) FLOW_ROUTE_STEP=global)

$(BANK)/5_2_detail_route.odb: $(BANK)/5_1_global_route.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/route.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV) FLOW_ROUTE_STEP=detail)

# Hold is repaired again on the extracted wires of the routed partition
$(BANK)/5_3_eco.odb: $(BANK)/5_2_detail_route.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/eco.tcl,$<,$@,$(BANK_SDC) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(BANK_ENV))

# A second pass repairs what the first pass's new buffers and routes left
$(BANK)/5_4_eco.odb: $(BANK)/5_3_eco.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/eco.tcl,$<,$@,$(BANK_SDC) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(BANK_ENV))

# Slew and capacitance are judged on the extracted wires against tightened
# limits, and the drivers of the pins over them are sized up or buffered
$(BANK)/5_5_electrical.odb: $(BANK)/5_4_eco.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/electrical.tcl,$<,$@,$(BANK_SDC) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(BANK_ENV))

# The finish stage also writes final.def and final.gds beside its database.
$(BANK)/6_final.odb: $(BANK)/5_5_electrical.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/finish.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/final.odb: $(BANK)/6_final.odb
	cp $< $@

$(BANK)/final.gds: $(BANK)/final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Views for the top, each timing view in a session of its own
# ----------------------------------------------------------------------------

# Abstract of the routed partition, for sign-off of the top. The top itself is
# placed over the placed partition's abstract, whose outline and pins are the
# same, and blocks the partitions' layers by its own obstructions.
$(BANK)/l2c_bank.lef: $(BANK)/final.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/views.tcl,$<,$@,$(BANK_SDC),FLOW_VIEW=lef)

$(BANK)/l2c_bank_%.lib: $(BANK)/final.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/views.tcl,$<,$@,$(BANK_SDC) $(FLOW_COMMON)/extract.tcl,$(BANK_ENV) FLOW_VIEW=$*)

# Parasitics of the routed partition, nominal and for the slow and fast corners
$(BANK)/l2c_bank.spef: $(BANK)/final.odb flow/common/extract.tcl
	FLOW_IN=$< FLOW_SPEF=$@ $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/common/extract.tcl > $(BANK)/l2c_bank_spef.log 2>&1

# ----------------------------------------------------------------------------
# Layout and timing checks of the routed partition
# ----------------------------------------------------------------------------
bank-route-check: $(BANK)/final.odb
	$(SIGNOFF) run signoff/l2c_bank.toml --only placement,macros,grid,routing,antenna,timing \
	  --out $(BUILD)/signoff/route-l2c_bank -j $(JOBS)

# ----------------------------------------------------------------------------
# Top level, from the placed top and the routed partition's views
# ----------------------------------------------------------------------------
.PHONY: top-cts top-repair top-hold top-global-route top-detail-route top-eco top-trim top-setup \
        top-channel top-hold-slow top-trade top-hold-shift top-finish top-final

TOP_VIEWS     = $(BANK)/l2c_bank_slow.lib $(BANK)/l2c_bank_fast.lib
TOP_SHIFT_SDC = $(FLOW_DIR)/sdc/issoire_l2c_shift.sdc
# The top goes on to detailed routing after ten rounds of overflow removal,
# leaves antennas to the rounds of repair on its detailed routes, and its
# detailed router stops after eight passes, so that a run with the column's
# overflow left ends within a working session (top-10 left 10 markers after
# four; top-12 had 145 after four and none after seven). Antenna repair on the top's global routes (top-10's first global
# route stage, with the diodes at the partitions' edges already placed)
# found 437 nets, put in 11 jumpers and 700 diodes, and stopped after 25
# minutes with GRT-0232, routing congestion too high.
TOP_ROUTE_ENV = $(TOP_ENV) FLOW_EXTRA_LIBS="slow $(BANK)/l2c_bank_slow.lib fast $(BANK)/l2c_bank_fast.lib" \
                FLOW_ALLOW_CONGESTION=10 FLOW_DROUTE_ITER=8 FLOW_SKIP_ANTENNAS=1

top-cts:          $(TOP)/4_1_cts.odb
top-repair:       $(TOP)/4_2_repair.odb
top-hold:         $(TOP)/4_3_hold.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-detail-route: $(TOP)/5_2_detail_route.odb
top-eco:          $(TOP)/5_3_eco.odb
top-trim:         $(TOP)/5_3_trim.odb
top-setup:        $(TOP)/5_4_setup.odb
top-channel:      $(TOP)/5_5_channel.odb
top-hold-slow:    $(TOP)/5_6_hold_slow.odb
top-trade:        $(TOP)/5_7_trade.odb
top-hold-shift:   $(TOP)/5_8_hold_shift.odb
top-finish:       $(TOP)/final.odb
top-final:        top-finish

# The top's clock tree stage keeps the divider's clock multiplexer out of the
# tree builder's way and then runs the common stage
$(TOP)/4_1_cts.odb: $(TOP_PLACED_ODB) $(TOP_VIEWS) flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/cts.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/cts.tcl,$(TOP_ROUTE_ENV))

$(TOP)/4_1_roots.odb: $(TOP)/4_1_cts.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/clock_roots.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS),$(TOP_ROUTE_ENV))

$(TOP)/4_2_repair.odb: $(TOP)/4_1_roots.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/post_cts_repair.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/eco_procs.tcl $(FLOW_COMMON)/mirror.tcl,$(TOP_ROUTE_ENV))

# Hold is repaired with the fast corner alone loaded, in both modes (the
# shift constraints are named in the level's settings)
$(TOP)/4_3_hold.odb: $(TOP)/4_2_repair.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/hold_repair.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(TOP_SHIFT_SDC) $(FLOW_COMMON)/mirror.tcl,$(TOP_ROUTE_ENV))

$(TOP)/5_1_global_route.odb: $(TOP)/4_3_hold.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/route.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS),$(TOP_ROUTE_ENV) FLOW_ROUTE_STEP=global)

$(TOP)/5_2_detail_route.odb: $(TOP)/5_1_global_route.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/route.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS),$(TOP_ROUTE_ENV) FLOW_ROUTE_STEP=detail)

# Electrical and setup repair on the extracted wires of the routed top, with
# the slow corner alone loaded (both corners mix the divided clocks'
# latencies), then an incremental route and antenna rounds. A trial stage:
# top-final does not take it yet (run record top-12, ECO trial)
$(TOP)/5_3_eco.odb: $(TOP)/5_2_detail_route.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/eco.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=slow)

# Chained rebuffer cells out and hold cells in on the routed wires, with the
# fast corner alone loaded, then an incremental route
$(TOP)/5_3_trim.odb: $(TOP)/5_2_detail_route.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/eco_trim.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=fast)

# Single-pin buffers on the failing paths out and setup repaired by sizing
# on the routed wires, with the slow corner alone loaded, then an
# incremental route of the changed nets. A trial stage: top-final does not
# take it, since on top-24 and top-25 it left setup worse than it found it
# (run record top-25, section 5)
$(TOP)/5_4_setup.odb: $(TOP)/5_3_trim.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/eco_setup.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=slow)

# Cells out of the channels between partitions, own branches for output
# ports at the end of buffer chains and buffers for weak drivers on the routed wires, with the slow
# corner alone loaded, then an incremental route of the changed nets. A trial
# stage: top-final no longer takes it, since on top-30 its incremental route
# took setup from -0.351 to -2.583 ns and left 48 pins over 1.5 ns of slew,
# where the hold trim's database had none (run record top-30, section 2)
$(TOP)/5_5_channel.odb: $(TOP)/5_3_trim.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/eco_channel.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=slow)

# Hold cells in at the slow corner alone on the routed wires, then an
# incremental route of the changed nets
$(TOP)/5_6_hold_slow.odb: $(TOP)/5_3_trim.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/eco_hold_slow.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=slow)

# Hold cells on paths that miss setup made plain buffers where hold allows
# it in each corner and mode, with the slow corner alone loaded here and one
# session for each corner and mode, then an incremental route of the changed
# nets
$(TOP)/5_7_trade.odb: $(TOP)/5_6_hold_slow.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/eco_trade.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(TOP_SHIFT_SDC) $(FLOW_DIR)/issoire_l2c/trade_check.tcl $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=slow)

# Hold cells in at the slow corner alone in the shift mode on the routed
# wires, then an incremental route of the changed nets. A trial stage:
# top-final does not take it. On top-30 no routed stage repaired shift-mode
# hold, and sign-off found the DMA write beat FIFO into the DMA issue stage
# -0.928 ns short at the slow corner, the DMA tree reached from scan_clk
# 1.5 ns before the core tree (run record top-30, section 3)
$(TOP)/5_8_hold_shift.odb: $(TOP)/5_7_trade.odb flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_DIR)/issoire_l2c/eco_hold_shift.tcl,$<,$@,$(TOP_SHIFT_SDC) $(TOP_VIEWS) $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_procs.tcl,$(TOP_ROUTE_ENV) FLOW_CORNERS=slow FLOW_SDC=$(TOP_SHIFT_SDC))

# The partition's GDS is merged into the top's
$(TOP)/6_final.odb: $(TOP)/5_7_trade.odb $(BANK)/final.gds flow-force
	$(call flow_stage,issoire_l2c,$(FLOW_COMMON)/finish.tcl,$<,$@,$(TOP_SDC) $(TOP_VIEWS) $(BANK)/final.gds,$(TOP_ROUTE_ENV) FLOW_EXTRA_GDS=$(BANK)/final.gds)

$(TOP)/final.odb: $(TOP)/6_final.odb
	cp $< $@
