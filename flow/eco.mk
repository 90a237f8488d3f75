# Release 1.1: a functional ECO on release 1.0's routed top. The frozen RTL,
# bench and flow scripts stay as they are, so that the stages above still
# build release 1.0's databases; the patches in eco/ are applied to copies
# under $(ECO_DIR)/src, and the ECO's stages write to $(ECO_DIR).

ECO_DIR := $(BUILD)/ple_top_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/ple_top.lef $(ECO_VIEWS)/ple_top_SS.lib $(ECO_VIEWS)/ple_top_FF.lib $(ECO_VIEWS)/ple_top_TT.lib
ECO_ENV := LEVEL=ple_top LEVEL_DIR=$(ECO_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS)

# The ECO's stages run on twelve threads whoever starts them, so that their
# stamps hold. The count is set in each recipe, because a target-specific
# value would reach release 1.0's stages through the prerequisites.
ECO_THREADS := 12
ECO_RUN := STAGE_SETTINGS=threads=$(ECO_THREADS) NUM_THREADS=$(ECO_THREADS) $(RUN)

.PHONY: eco eco-sources eco-synth eco-route eco-final eco-report eco-gds eco-views eco-clock-report eco-handoff

eco: eco-handoff eco-clock-report

# Patched copies of the RTL and the bench. They are written again on every
# call, but a file is replaced only when its content changes, so the stages
# that read it keep their stamps.
eco-sources:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -r $(RTL_DIR) $(ECO_DIR)/src.new/rtl
	cp -r tb $(ECO_DIR)/src.new/tb
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

# Synthesis of the patched RTL, the netlist that the ECO's equivalence
# check compares against
eco-synth: libs eco-sources
	$(ECO_RUN) $(ECO_DIR) 1_synth "flow/1_synth.tcl $(ECO_RTL)" "$(ECO_DIR)/1_synth.v" \
	  env LEVEL=ple_top LEVEL_DIR=$(ECO_DIR) BLACK_BOXES=ple_lane RTL_FILES="$(ECO_RTL)" ABC_PERIOD=888 \
	  $(YOSYS) -c flow/1_synth.tcl

# The gate changes on release 1.0's final database, placed beside the
# logic they join, with only the changed nets routed again
ECO_START := $(TOP_DIR)/6_final
eco-route: ple_top-final eco-synth
	$(ECO_RUN) $(ECO_DIR) 5_5_eco "flow/ple_top/eco_function.tcl flow/ple_top/eco_function_strip.txt flow/eco_route.tcl $(COMMON) $(TIMING) flow/reports.tcl flow/ple_top/settings.tcl flow/ple_top/closing.tcl $(LANE_FINAL_VIEW_FILES) sdc/ple_top_func.sdc $(ECO_START).odb $(ECO_START).spef $(TOP_DIR)/2_scan.v $(ECO_DIR)/1_synth.v" \
	  "$(ECO_DIR)/5_5_eco.odb" \
	  env $(ECO_ENV) ECO_START=$(ECO_START) ECO_SCAN_NETLIST=$(TOP_DIR)/2_scan.v $(OPENROAD) -no_init -no_splash -exit flow/ple_top/eco_function.tcl

# Filler, final database, extraction, timing and GDS, as for release 1.0
eco-final: eco-route
	$(ECO_RUN) $(ECO_DIR) 6_final "flow/6_final.tcl $(COMMON) $(TIMING) flow/ple_top/settings.tcl $(LANE_FINAL_VIEW_FILES) $(ECO_DIR)/5_5_eco.odb" \
	  "$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef" \
	  env $(ECO_ENV) $(OPENROAD) -no_init -no_splash -exit flow/6_final.tcl

eco-report: eco-final
	$(ECO_RUN) $(ECO_DIR) 6_report "flow/6_report.tcl $(COMMON) $(TIMING) flow/reports.tcl flow/ple_top/settings.tcl $(LANE_FINAL_VIEW_FILES) sdc/ple_top_func.sdc $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef" \
	  "$(ECO_DIR)/reports/final_corners.txt" \
	  env $(ECO_ENV) $(OPENROAD) -no_init -no_splash -exit flow/6_report.tcl

eco-gds: eco-final
	$(ECO_RUN) $(ECO_DIR) 6_gds "flow/6_gds.sh $(ECO_DIR)/6_final.def $(LANE_DIR)/6_final.gds" "$(ECO_DIR)/6_final.gds" \
	  env GDS_ALLOW_EMPTY=fakeregfile_128x64 GDS_EXTRA_FILES=$(LANE_DIR)/6_final.gds flow/6_gds.sh ple_top $(ECO_DIR)

ECO_VIEW_INPUTS := flow/ple_top/views.tcl flow/views.tcl $(COMMON) flow/ple_top/settings.tcl sdc/ple_top_func.sdc \
  $(LANE_FINAL_VIEW_FILES) $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef
eco-views: eco-final
	$(ECO_RUN) $(ECO_DIR) 6_views_SS "$(ECO_VIEW_INPUTS)" "$(ECO_VIEWS)/ple_top.lef $(ECO_VIEWS)/ple_top_SS.lib" \
	  env $(ECO_ENV) CORNER=SS VIEWS=$(ECO_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/views.tcl
	$(ECO_RUN) $(ECO_DIR) 6_views_FF "$(ECO_VIEW_INPUTS)" "$(ECO_VIEWS)/ple_top_FF.lib" \
	  env $(ECO_ENV) CORNER=FF VIEWS=$(ECO_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/views.tcl
	$(ECO_RUN) $(ECO_DIR) 6_views_TT "$(ECO_VIEW_INPUTS)" "$(ECO_VIEWS)/ple_top_TT.lib" \
	  env $(ECO_ENV) CORNER=TT VIEWS=$(ECO_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/views.tcl

eco-clock-report: eco-final
	$(ECO_RUN) $(ECO_DIR) 6_clock_report "flow/ple_top/clock_report.tcl flow/ple_top/clock_groups.tcl $(COMMON) $(TIMING) flow/ple_top/settings.tcl $(LANE_FINAL_VIEW_FILES) sdc/ple_top_func.sdc $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef" \
	  "$(ECO_DIR)/reports/clock_report.txt" \
	  env $(ECO_ENV) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/clock_report.tcl

# Hand-off of release 1.1: the top's views of both modes from the ECO
# database, beside release 1.0's unchanged lane
eco-handoff: eco-gds eco-report eco-views ple_lane-handoff
	mkdir -p $(ECO_DIR)/handoff
	cp $(ECO_DIR)/6_final.gds $(ECO_DIR)/handoff/ple_top.gds
	cp $(ECO_DIR)/6_final.v $(ECO_DIR)/handoff/ple_top.v
	for corner in SS FF; do cp $(ECO_DIR)/6_final.spef $(ECO_DIR)/handoff/ple_top_$${corner}.spef; done
	for mode in func shift; do cp sdc/ple_top_$${mode}.sdc $(ECO_DIR)/handoff/ple_top_$${mode}.sdc; done
	cp $(ECO_VIEW_FILES) $(ECO_DIR)/handoff/

