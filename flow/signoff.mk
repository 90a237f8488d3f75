# Whole sign-off: both levels to GDS and release 1.1's ECO on the top, then
# the sign-off command on each configuration (lane first: the top's levels
# check reads the lane's verdict) side by side with the project's own scripts
# on the final results. Every step runs even when an earlier one failed, and
# the target fails at the end if any step did.

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_STATUS = $(SIGNOFF_OUT)/steps.txt
# Cores for the sign-off command; the rest serve the project's scripts,
# which run at the same time (flat timing holds four sessions)
SIGNOFF_JOBS ?= 11

# One step: its name and command, then its verdict in the status file
signoff_step = echo "signoff step $(1): $(2)"; if $(2); then echo "pass $(1)" >> $(SIGNOFF_STATUS); else echo "FAIL $(1)" >> $(SIGNOFF_STATUS); fi

.PHONY: signoff signoff-command signoff-scripts
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_STATUS)
	@$(call signoff_step,build,$(MAKE) -k handoff ple_top-clock-report eco)
	$(MAKE) -j2 signoff-command signoff-scripts
	@echo "signoff steps:"
	@cat $(SIGNOFF_STATUS)
	@! grep -q '^FAIL' $(SIGNOFF_STATUS)

signoff-command:
	@$(call signoff_step,signoff-ple_lane,$(SIGNOFF) run signoff/ple_lane.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ple_lane)
	@$(call signoff_step,signoff-ple_top,$(SIGNOFF) run signoff/ple_top.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ple_top)
	@$(call signoff_step,signoff-ple_top_eco,$(SIGNOFF) run signoff/ple_top_eco.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ple_top_eco)

signoff-scripts:
	@$(call signoff_step,gating_share-ple_lane,python3 scripts/gating_share $(LANE_DIR)/1_synth.v)
	@$(call signoff_step,gating_share-ple_top,python3 scripts/gating_share $(TOP_DIR)/1_synth.v)
	@$(call signoff_step,slvt_share-ple_lane,python3 scripts/slvt_share $(LANE_DIR)/6_final.v)
	@$(call signoff_step,slvt_share-ple_top,python3 scripts/slvt_share $(TOP_DIR)/6_final.v)
	@$(call signoff_step,reset_xcheck,python3 scripts/reset_xcheck --work $(SIGNOFF_OUT)/reset_xcheck)
	@$(call signoff_step,floorplan_figures-ple_lane,$(OPENROAD) -python -exit scripts/floorplan_figures $(LANE_DIR)/6_final.odb)
	@$(call signoff_step,floorplan_figures-ple_top,$(OPENROAD) -python -exit scripts/floorplan_figures $(TOP_DIR)/6_final.odb)
	@$(call signoff_step,scan_shift-ple_lane,scripts/scan_shift $(LANE_DIR)/6_final.v $(LANE_DIR)/reports/scan_chains.txt --work $(SIGNOFF_OUT)/scan_shift_lane)
	@$(call signoff_step,scan_shift-ple_top,scripts/scan_shift $(TOP_DIR)/6_final.v $(TOP_DIR)/reports/scan_chains.txt --lane $(LANE_DIR)/6_final.v $(LANE_DIR)/reports/scan_chains.txt --work $(SIGNOFF_OUT)/scan_shift_top)
	@$(call signoff_step,flat_timing-ple_top,scripts/flat_timing $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(SIGNOFF_OUT)/flat_timing)
	@$(call signoff_step,view_check-ple_top,python3 scripts/view_check $(TOP_VIEWS) $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(SIGNOFF_OUT)/view_check)
	@$(call signoff_step,gating_share-ple_top_eco,python3 scripts/gating_share $(ECO_DIR)/1_synth.v)
	@$(call signoff_step,slvt_share-ple_top_eco,python3 scripts/slvt_share $(ECO_DIR)/6_final.v)
	@$(call signoff_step,reset_xcheck-ple_top_eco,python3 scripts/reset_xcheck --patch eco/ple_top_rtl.patch --work $(SIGNOFF_OUT)/reset_xcheck_eco)
	@$(call signoff_step,floorplan_figures-ple_top_eco,$(OPENROAD) -python -exit scripts/floorplan_figures $(ECO_DIR)/6_final.odb)
	@$(call signoff_step,scan_shift-ple_top_eco,scripts/scan_shift $(ECO_DIR)/6_final.v $(TOP_DIR)/reports/scan_chains.txt --lane $(LANE_DIR)/6_final.v $(LANE_DIR)/reports/scan_chains.txt --work $(SIGNOFF_OUT)/scan_shift_top_eco)
	@$(call signoff_step,flat_timing-ple_top_eco,scripts/flat_timing $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(SIGNOFF_OUT)/flat_timing_eco)
	@$(call signoff_step,view_check-ple_top_eco,python3 scripts/view_check $(ECO_VIEWS) $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(SIGNOFF_OUT)/view_check_eco)
