# Erigeron-PLE layout flow, from RTL to GDS, for ple_lane and ple_top.
# Each stage runs only when the content of its inputs has changed (see
# flow/run_stage.sh), so a restored build folder is reused as it stands.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Threads of the top's stages (the lane pins its own below); a stage's result
# repeats at a fixed count, which is part of its stamp
NUM_THREADS ?= 12
BUILD ?= build
RTL_DIR ?= rtl
OPENROAD ?= openroad
YOSYS ?= yosys

LIB_DIR := $(BUILD)/lib
LANE_DIR := $(BUILD)/ple_lane
TOP_DIR := $(BUILD)/ple_top
LANE_VIEWS := $(LANE_DIR)/views

export FLOW_HOME PLATFORM_DIR NUM_THREADS LIB_DIR LANE_VIEWS

RUN := flow/run_stage.sh
STAGE_SETTINGS := threads=$(NUM_THREADS)
export STAGE_SETTINGS
COMMON := flow/common.tcl

.PHONY: all lane top check clean-lane clean-top libs
all: lane top
lane: ple_lane-handoff ple_lane-check
top: ple_top-place ple_top-check
check: ple_lane-check ple_top-check

# Run-time copy of the kit's Liberty, unpacked, for yosys and OpenROAD
LIB_GROUPS := AO INVBUF OA SIMPLE
LIB_FLAVOURS := LVT SLVT
LIB_CORNERS := SS FF TT
libs: $(LIB_DIR)/.unpacked
$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR)
	for group in $(LIB_GROUPS); do for vt in $(LIB_FLAVOURS); do for corner in $(LIB_CORNERS); do \
	  for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_*.lib.gz; do \
	    zcat $$file > $(LIB_DIR)/$$(basename $$file .gz) || exit 1; \
	  done; done; done; done
	touch $@

# RTL of each level, found from its top module; the lane is a black box at the top
LANE_RTL = $(shell tclsh flow/rtl_files.tcl $(RTL_DIR) ple_lane)
TOP_RTL = $(shell tclsh flow/rtl_files.tcl $(RTL_DIR) ple_top ple_lane)

# Stages of one level: $(1) level, $(2) its build folder, $(3) RTL, $(4)
# black boxes, $(5) extra inputs of floorplan to routing, $(6) those of the
# ECO and later stages with $(7) their environment
define level_stages
$(1)-synth: libs
	$(RUN) $(2) 1_synth "flow/1_synth.tcl $(3)" "$(2)/1_synth.v" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) BLACK_BOXES="$(4)" RTL_FILES="$(3)" ABC_PERIOD=888 \
	  $(YOSYS) -c flow/1_synth.tcl

$(1)-scan: $(1)-synth
	$(RUN) $(2) 2_scan "flow/2_scan.tcl $(COMMON) $(5) $(2)/1_synth.v" "$(2)/1_synth.odb $(2)/2_scan.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/2_scan.tcl

$(1)-floorplan: $(1)-scan
	$(RUN) $(2) 3_floorplan "flow/3_floorplan.tcl $(COMMON) flow/$(1)/settings.tcl flow/$(1)/outline.tcl flow/$(1)/floorplan.tcl $(5) $(2)/2_scan.odb" "$(2)/3_floorplan.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/3_floorplan.tcl

$(1)-pdn: $(1)-floorplan
	$(RUN) $(2) 4_pdn "flow/4_pdn.tcl $(COMMON) flow/$(1)/settings.tcl flow/$(1)/pdn.tcl $(2)/3_floorplan.odb" "$(2)/4_pdn.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/4_pdn.tcl

$(1)-place: $(1)-pdn
	$(RUN) $(2) 5_place "flow/5_place.tcl $(COMMON) flow/reports.tcl flow/$(1)/settings.tcl flow/$(1)/regions.tcl $(5) sdc/$(1)_func.sdc $(2)/4_pdn.odb" "$(2)/5_place.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/5_place.tcl

# Scan chains by location on the placed database
$(1)-stitch: $(1)-place
	$(RUN) $(2) 5_1_stitch "flow/5_1_stitch.tcl $(COMMON) flow/$(1)/settings.tcl flow/$(1)/scan.tcl $(5) sdc/$(1)_func.sdc $(2)/5_place.odb" "$(2)/5_1_stitch.odb $(2)/reports/scan_chains.txt" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/5_1_stitch.tcl

# Clock trees, then setup and hold repair at SS and FF
$(1)-cts: $(1)-stitch
	$(RUN) $(2) 5_2_cts "flow/5_2_cts.tcl $(COMMON) $(TIMING) flow/reports.tcl flow/$(1)/settings.tcl flow/$(1)/closing.tcl $(5) sdc/$(1)_func.sdc $(2)/5_1_stitch.odb" "$(2)/5_2_cts.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/5_2_cts.tcl

$(1)-grt: $(1)-cts
	$(RUN) $(2) 5_3_grt "flow/5_3_grt.tcl $(COMMON) $(TIMING) flow/reports.tcl flow/$(1)/settings.tcl flow/$(1)/closing.tcl $(5) sdc/$(1)_func.sdc $(2)/5_2_cts.odb" "$(2)/5_3_grt.odb $(2)/5_3_grt.guide" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/5_3_grt.tcl

$(1)-route: $(1)-grt
	$(RUN) $(2) 5_4_route "flow/5_4_route.tcl $(COMMON) flow/$(1)/settings.tcl $(5) $(2)/5_3_grt.odb" "$(2)/5_4_route.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/5_4_route.tcl

# Timing ECO on the extracted routed database
$(1)-eco: $(1)-route $(if $(6),ple_lane-final-views)
	$(RUN) $(2) 5_5_eco "flow/5_5_eco.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_route.tcl $(COMMON) $(TIMING) flow/reports.tcl flow/$(1)/settings.tcl flow/$(1)/closing.tcl $(wildcard flow/$(1)/eco.tcl) $(6) sdc/$(1)_func.sdc $(2)/5_4_route.odb" "$(2)/5_5_eco.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(7) ECO_REPAIR=$$(ECO_REPAIR) ECO_ROUNDS=$$(ECO_ROUNDS) $(OPENROAD) -no_init -no_splash -exit flow/5_5_eco.tcl

# Filler, final database, DEF, netlist and SPEF, then timing on the SPEF
$(1)-final: $(1)-eco
	$(RUN) $(2) 6_final "flow/6_final.tcl $(COMMON) $(TIMING) flow/$(1)/settings.tcl $(6) $(2)/5_5_eco.odb" "$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(7) $(OPENROAD) -no_init -no_splash -exit flow/6_final.tcl

$(1)-report: $(1)-final
	$(RUN) $(2) 6_report "flow/6_report.tcl $(COMMON) $(TIMING) flow/reports.tcl flow/$(1)/settings.tcl $(6) sdc/$(1)_func.sdc $(2)/6_final.odb $(2)/6_final.spef" "$(2)/reports/final_corners.txt" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(7) $(OPENROAD) -no_init -no_splash -exit flow/6_report.tcl

$(1)-gds: $(1)-final
	$(RUN) $(2) 6_gds "flow/6_gds.sh $(2)/6_final.def" "$(2)/6_final.gds" \
	  flow/6_gds.sh $(1) $(2)

# Hand-off views: GDS, netlist, SPEF for each corner (the kit has one set
# of extraction rules), SDC for each mode, and the level's own views
$(1)-handoff: $(1)-gds $(1)-report $$($(1)_HANDOFF_DEPS)
	mkdir -p $(2)/handoff
	cp $(2)/6_final.gds $(2)/handoff/$(1).gds
	cp $(2)/6_final.v $(2)/handoff/$(1).v
	for corner in SS FF; do cp $(2)/6_final.spef $(2)/handoff/$(1)_$$$${corner}.spef; done
	for mode in func shift; do cp sdc/$(1)_$$$${mode}.sdc $(2)/handoff/$(1)_$$$${mode}.sdc; done
	$$(if $$($(1)_HANDOFF_FILES),cp $$($(1)_HANDOFF_FILES) $(2)/handoff/)

# Floorplan, pin, scan and routing-layer targets on the stitched database
$(1)-check: $(1)-stitch
	env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

clean-$(1):
	rm -rf $(2)
endef

LANE_VIEW_FILES := $(LANE_VIEWS)/ple_lane.lef $(LANE_VIEWS)/ple_lane_SS.lib $(LANE_VIEWS)/ple_lane_FF.lib \
  $(LANE_VIEWS)/ple_lane_TT.lib
LANE_FINAL_VIEWS := $(LANE_DIR)/views_final
LANE_FINAL_VIEW_FILES := $(LANE_FINAL_VIEWS)/ple_lane.lef $(LANE_FINAL_VIEWS)/ple_lane_SS.lib \
  $(LANE_FINAL_VIEWS)/ple_lane_FF.lib $(LANE_FINAL_VIEWS)/ple_lane_TT.lib
ple_lane_HANDOFF_DEPS := ple_lane-final-views
ple_lane_HANDOFF_FILES := $(LANE_FINAL_VIEW_FILES)
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/ple_top.lef $(TOP_VIEWS)/ple_top_SS.lib $(TOP_VIEWS)/ple_top_FF.lib $(TOP_VIEWS)/ple_top_TT.lib
ple_top_HANDOFF_DEPS := ple_top-views
ple_top_HANDOFF_FILES := $(TOP_VIEW_FILES)
TIMING := flow/timing.tcl

$(eval $(call level_stages,ple_lane,$(LANE_DIR),$(LANE_RTL),,,,))
$(eval $(call level_stages,ple_top,$(TOP_DIR),$(TOP_RTL),ple_lane,$(LANE_VIEW_FILES),$(LANE_FINAL_VIEW_FILES),LANE_VIEWS=$(LANE_FINAL_VIEWS)))

# The lane's abstract and timing views for the top, one corner a session,
# from the final lane (LANE_VIEW_STAGE=5_3_grt gives views of the globally
# routed lane, 5_place of the placed lane with ideal clocks). Each corner is
# a target of its own, so that the three sessions can run side by side.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_INPUTS := $(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_DIR)/6_final.spef)
LANE_VIEW_TARGET := $(or $(word 2,$(subst :, ,$(filter $(LANE_VIEW_STAGE):%,6_final:final 5_3_grt:grt 5_place:place))),$(error LANE_VIEW_STAGE $(LANE_VIEW_STAGE) has no views))
.PHONY: ple_lane-views ple_lane-views-SS ple_lane-views-FF ple_lane-views-TT
ple_lane-views: ple_lane-views-SS ple_lane-views-FF ple_lane-views-TT

ple_lane-views-SS: ple_lane-$(LANE_VIEW_TARGET)
	$(RUN) $(LANE_DIR) 6_views_SS "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_VIEW_INPUTS)" \
	  "$(LANE_VIEWS)/ple_lane.lef $(LANE_VIEWS)/ple_lane_SS.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) CORNER=SS VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl

ple_lane-views-FF: ple_lane-$(LANE_VIEW_TARGET)
	$(RUN) $(LANE_DIR) 6_views_FF "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_VIEW_INPUTS)" \
	  "$(LANE_VIEWS)/ple_lane_FF.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) CORNER=FF VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl

ple_lane-views-TT: ple_lane-$(LANE_VIEW_TARGET)
	$(RUN) $(LANE_DIR) 6_views_TT "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_VIEW_INPUTS)" \
	  "$(LANE_VIEWS)/ple_lane_TT.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) CORNER=TT VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl

# The final lane's views, which the top's ECO and later stages and its
# sign-off read, while its stages up to routing may run on earlier ones
.PHONY: ple_lane-final-views
ple_lane-final-views: ple_lane-final
	$(RUN) $(LANE_DIR) 6_final_views_SS "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef" \
	  "$(LANE_FINAL_VIEWS)/ple_lane.lef $(LANE_FINAL_VIEWS)/ple_lane_SS.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) CORNER=SS VIEW_STAGE=6_final $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl
	$(RUN) $(LANE_DIR) 6_final_views_FF "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef" \
	  "$(LANE_FINAL_VIEWS)/ple_lane_FF.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) CORNER=FF VIEW_STAGE=6_final $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl
	$(RUN) $(LANE_DIR) 6_final_views_TT "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef" \
	  "$(LANE_FINAL_VIEWS)/ple_lane_TT.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) CORNER=TT VIEW_STAGE=6_final $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl

# The lane's stages run on ten threads whoever starts them, so that their
# stamps hold
LANE_THREADS := 10
LANE_TARGETS := $(foreach stage,synth scan floorplan pdn place stitch cts grt route eco final report gds handoff check views views-SS views-FF views-TT final-views,ple_lane-$(stage))
$(LANE_TARGETS): override NUM_THREADS := $(LANE_THREADS)
$(LANE_TARGETS): override STAGE_SETTINGS := threads=$(LANE_THREADS)

ple_top-scan: ple_lane-views

# The top's abstract and timing views for chip integration, one corner a
# session, from the final top on its extracted parasitics
TOP_VIEW_INPUTS := flow/ple_top/views.tcl flow/views.tcl $(COMMON) flow/ple_top/settings.tcl sdc/ple_top_func.sdc \
  $(LANE_FINAL_VIEW_FILES) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef
.PHONY: ple_top-views
ple_top-views: ple_top-final
	$(RUN) $(TOP_DIR) 6_views_SS "$(TOP_VIEW_INPUTS)" "$(TOP_VIEWS)/ple_top.lef $(TOP_VIEWS)/ple_top_SS.lib" \
	  env LEVEL=ple_top LEVEL_DIR=$(TOP_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) CORNER=SS VIEWS=$(TOP_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/views.tcl
	$(RUN) $(TOP_DIR) 6_views_FF "$(TOP_VIEW_INPUTS)" "$(TOP_VIEWS)/ple_top_FF.lib" \
	  env LEVEL=ple_top LEVEL_DIR=$(TOP_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) CORNER=FF VIEWS=$(TOP_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/views.tcl
	$(RUN) $(TOP_DIR) 6_views_TT "$(TOP_VIEW_INPUTS)" "$(TOP_VIEWS)/ple_top_TT.lib" \
	  env LEVEL=ple_top LEVEL_DIR=$(TOP_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) CORNER=TT VIEWS=$(TOP_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/views.tcl

# Hand-off of both levels
.PHONY: handoff
handoff: ple_lane-handoff ple_top-handoff

# The top's clock stage also runs the trunk and balance scripts that its
# cts.tcl sources, so their content joins the stage's stamp
TOP_CLOCK_HOOKS := $(shell cat flow/ple_top/clock_trunk.tcl flow/ple_top/clock_balance.tcl flow/ple_top/clock_groups.tcl | sha256sum | cut -c1-16)
ple_top-cts: private STAGE_SETTINGS += clock_hooks=$(TOP_CLOCK_HOOKS)

# Clock report of the final top: insertion per sink group, the lanes'
# clock pins and the regional gates' enable slack at SS and FF
.PHONY: ple_top-clock-report
ple_top-clock-report: ple_top-final
	$(RUN) $(TOP_DIR) 6_clock_report "flow/ple_top/clock_report.tcl flow/ple_top/clock_groups.tcl $(COMMON) $(TIMING) flow/ple_top/settings.tcl $(LANE_FINAL_VIEW_FILES) sdc/ple_top_func.sdc $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef" \
	  "$(TOP_DIR)/reports/clock_report.txt" \
	  env LEVEL=ple_top LEVEL_DIR=$(TOP_DIR) LANE_VIEWS=$(LANE_FINAL_VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/ple_top/clock_report.tcl

# The ECO swaps threshold flavours on the extracted routed database, which
# needs no routing (ECO_REPAIR=vt); a level that sets eco_buffer_after_swaps
# (the top) follows with buffer rounds when misses are left. ECO_REPAIR=buffer repairs with buffers
# and sizing in up to ECO_ROUNDS rounds and routes only the nets it
# changed, but every pass of the detailed router still costs about a full
# pass over the block (run E1). ECO_REPAIR=0 reports only.
ECO_REPAIR ?= vt
ECO_ROUNDS ?= 3

# The top's GDS holds the lanes' layout, and the SRAMs have none
ple_top-gds: export GDS_ALLOW_EMPTY := fakeregfile_128x64
ple_top-gds: export GDS_EXTRA_FILES := $(LANE_DIR)/6_final.gds

.PHONY: $(foreach level,ple_lane ple_top,$(foreach stage,synth scan floorplan pdn place stitch cts grt route eco final report gds handoff check,$(level)-$(stage)) clean-$(level))

# release 1.1's functional ECO on the top
include flow/eco.mk

# continuous integration
include ci.mk
include flow/signoff.mk
