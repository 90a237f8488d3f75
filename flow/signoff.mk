# Whole sign-off: both levels to GDS, then the sign-off command on each level
# (lane first: the top's levels check reads the lane's verdict) side by side
# with the project's own scripts on the final results. Every step runs even
# when an earlier one failed, and the target fails at the end if any step did.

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
	@$(call signoff_step,build,$(MAKE) -k handoff)
	$(MAKE) -j2 signoff-command signoff-scripts
	@echo "signoff steps:"
	@cat $(SIGNOFF_STATUS)
	@! grep -q '^FAIL' $(SIGNOFF_STATUS)

signoff-command:
	@$(call signoff_step,signoff-ple_lane,$(SIGNOFF) run signoff/ple_lane.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ple_lane)
	@$(call signoff_step,signoff-ple_top,$(SIGNOFF) run signoff/ple_top.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ple_top)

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
