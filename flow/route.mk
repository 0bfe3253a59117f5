# ============================================================================
# route.mk : clock tree to GDS and views, one target per stage
# ============================================================================

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------
.PHONY: bank-cts bank-repair bank-global-route bank-detail-route bank-finish \
        bank-views bank-final bank-route-check

bank-cts:          $(BANK)/4_1_cts.odb
bank-repair:       $(BANK)/4_2_repair.odb
bank-global-route: $(BANK)/5_1_global_route.odb
bank-detail-route: $(BANK)/5_2_detail_route.odb
bank-finish:       $(BANK)/final.odb
bank-views:        $(BANK)/l2c_bank_routed.lef $(BANK)/l2c_bank_slow.lib $(BANK)/l2c_bank_typ.lib $(BANK)/l2c_bank_fast.lib
bank-final:        bank-finish bank-views

$(BANK)/4_1_cts.odb: $(BANK_PLACED_ODB) flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/cts.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/4_2_repair.odb: $(BANK)/4_1_cts.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/post_cts_repair.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/5_1_global_route.odb: $(BANK)/4_2_repair.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/route.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV) FLOW_ROUTE_STEP=global)

$(BANK)/5_2_detail_route.odb: $(BANK)/5_1_global_route.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/route.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV) FLOW_ROUTE_STEP=detail)

# The finish stage also writes final.def and final.gds beside its database.
$(BANK)/6_final.odb: $(BANK)/5_2_detail_route.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/finish.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV))

$(BANK)/final.odb: $(BANK)/6_final.odb
	cp $< $@

# ----------------------------------------------------------------------------
# Views for the top, each timing view in a session of its own
# ----------------------------------------------------------------------------

# Abstract of the routed partition. Only it blocks Metal2 to Metal4 for the
# top, so it will replace the placed partition's abstract of flow.mk once the
# partition routes.
$(BANK)/l2c_bank_routed.lef: $(BANK)/final.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/views.tcl,$<,$@,$(BANK_SDC),FLOW_VIEW=lef)

$(BANK)/l2c_bank_%.lib: $(BANK)/final.odb flow-force
	$(call flow_stage,l2c_bank,$(FLOW_COMMON)/views.tcl,$<,$@,$(BANK_SDC),$(BANK_ENV) FLOW_VIEW=$*)

# ----------------------------------------------------------------------------
# Layout and timing checks of the routed partition
# ----------------------------------------------------------------------------
bank-route-check: $(BANK)/final.odb
	$(SIGNOFF) run signoff/l2c_bank.toml --only placement,macros,grid,routing,antenna,timing \
	  --out $(BUILD)/signoff/route-l2c_bank -j 8
