# Erigeron-PLE layout flow, from RTL to placement, for ple_lane and ple_top.
# Each stage runs only when the content of its inputs has changed (see
# flow/run_stage.sh), so a restored build folder is reused as it stands.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 8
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
lane: ple_lane-views ple_lane-check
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
# black boxes, $(5) extra inputs of floorplan and later stages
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
	$(RUN) $(2) 5_place "flow/5_place.tcl $(COMMON) flow/reports.tcl flow/$(1)/settings.tcl $(5) sdc/$(1)_func.sdc $(2)/4_pdn.odb" "$(2)/5_place.odb" \
	  env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/5_place.tcl

$(1)-check: $(1)-place
	env LEVEL=$(1) LEVEL_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

clean-$(1):
	rm -rf $(2)
endef

LANE_VIEW_FILES := $(LANE_VIEWS)/ple_lane.lef $(LANE_VIEWS)/ple_lane_ss.lib $(LANE_VIEWS)/ple_lane_ff.lib

$(eval $(call level_stages,ple_lane,$(LANE_DIR),$(LANE_RTL),,))
$(eval $(call level_stages,ple_top,$(TOP_DIR),$(TOP_RTL),ple_lane,$(LANE_VIEW_FILES)))

# The lane's abstract and timing views for the top, one corner a session
.PHONY: ple_lane-views
ple_lane-views: ple_lane-place
	$(RUN) $(LANE_DIR) 6_views_ss "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_DIR)/5_place.odb" \
	  "$(LANE_VIEWS)/ple_lane.lef $(LANE_VIEWS)/ple_lane_ss.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) CORNER=SS $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl
	$(RUN) $(LANE_DIR) 6_views_ff "flow/6_views.tcl $(COMMON) sdc/ple_lane_func.sdc $(LANE_DIR)/5_place.odb" \
	  "$(LANE_VIEWS)/ple_lane_ff.lib" \
	  env LEVEL=ple_lane LEVEL_DIR=$(LANE_DIR) CORNER=FF $(OPENROAD) -no_init -no_splash -exit flow/6_views.tcl

ple_top-scan: ple_lane-views

.PHONY: $(foreach level,ple_lane ple_top,$(foreach stage,synth scan floorplan pdn place check,$(level)-$(stage)) clean-$(level))

# continuous integration
include ci.mk
