# Continuous integration: the test command is `make ci`. Steps that do not
# depend on each other run side by side, each with its own log in
# build/ci/logs.

CI_OUT := $(BUILD)/ci
CI_LOGS := $(CI_OUT)/logs
CI_STEPS := $(CI_OUT)/steps.txt

# Cores of the machine's 15. The flow sets the wall time. Its OpenROAD
# sessions keep their thread counts (10 in the lane, 12 at the top) but use
# one core outside short parts of placement and of the lane's views. The two
# function checks take 6 cores each at a lower priority, so that the flow is
# served first in those parts. signoff limits its proofs and mutant runs by
# CPU time, so the priority changes no verdict. The top's early check comes
# last, when little else is running.
CI_FUNCTION_CORES ?= 6
CI_EARLY_CORES ?= 2
CI_TOP_EARLY_CORES ?= 6

# Steps at once: more than the graph ever has ready, so that make holds
# none back and the cores above are the only bound
CI_JOBS ?= 12

CI_LANE_CHECKS := lock,design
CI_TOP_CHECKS := lock,design,bench,mutants,coverage

# The top is placed on views of the placed lane, so that CI does not route
# the lane. The steps are only run by `make ci`, which sets that stage.
ifneq ($(filter ci-%,$(MAKECMDGOALS)),)
ifneq ($(LANE_VIEW_STAGE),5_place)
$(error $(filter ci-%,$(MAKECMDGOALS)) needs LANE_VIEW_STAGE=5_place, as make ci gives it)
endif
endif

# One step: its output goes to its own log, its verdict and time to the
# step list, and the log's tail to the console if it fails
ci_step = mkdir -p $(CI_LOGS); start=$$(date +%s); status=0; \
  { $(1); } > $(CI_LOGS)/$(@:ci-%=%).log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status = 0 ]; then \
    echo "ci: $(@:ci-%=%) passed in $$seconds s" | tee -a $(CI_STEPS); \
  else \
    echo "ci: $(@:ci-%=%) FAILED with exit $$status after $$seconds s" | tee -a $(CI_STEPS); \
    tail -n 40 $(CI_LOGS)/$(@:ci-%=%).log; \
    exit 1; \
  fi

CI_FUNCTION := ci-model ci-function-lane ci-function-top ci-function-eco
CI_FLOW := ci-floorplan-lane ci-floorplan-top
CI_EARLY := ci-early-lane ci-early-top
CI_SCRIPTS := ci-gating-lane ci-gating-top ci-slvt-lane ci-slvt-top ci-reset-xcheck

.PHONY: ci ci-steps $(CI_FUNCTION) $(CI_FLOW) $(CI_EARLY) $(CI_SCRIPTS)

# Output is kept together by target, so that each stage or step prints as
# one block when it ends. With -k every step that can run does, and the
# step list shows all that failed.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) -s -k -j$(CI_JOBS) --output-sync=target LANE_VIEW_STAGE=5_place ci-steps || status=$$?; \
	echo "ci: steps in the order they ended"; sed 's/^ci: /  /' $(CI_STEPS); \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	exit $$status
	@echo "ci: every step passed"

ci-steps: $(CI_FUNCTION) $(CI_FLOW) $(CI_EARLY) $(CI_SCRIPTS)

# Model and function checks
ci-model:
	@$(call ci_step,python3 model/test_ple_model.py)

ci-function-lane:
	@$(call ci_step,signoff run signoff/ple_lane.toml --only $(CI_LANE_CHECKS) -j 1 --out $(CI_OUT)/lane_function)

ci-function-top:
	@$(call ci_step,nice -n 10 signoff run signoff/ple_top.toml --only $(CI_TOP_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/top_function)

ci-function-eco: eco-sources
	@$(call ci_step,nice -n 10 signoff run signoff/ple_top_eco.toml --only $(CI_TOP_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/eco_function)

# Floorplan, pin, scan and routing-layer targets on each stitched level
ci-floorplan-lane ci-floorplan-top: ci-floorplan-%: ple_%-stitch
	@$(call ci_step,$(MAKE) ple_$*-check)

# Early sign-off on the placed databases. The lane's waits for its views,
# which hold up the top, so that it does not take cores from them.
ci-early-lane: ple_lane-place | ple_lane-views
	@$(call ci_step,signoff run signoff/ple_lane.toml --early $(LANE_DIR)/5_place.odb -j $(CI_EARLY_CORES) --out $(CI_OUT)/lane_early)

ci-early-top: ple_top-place
	@$(call ci_step,signoff run signoff/ple_top.toml --early $(TOP_DIR)/5_place.odb -D lane_views=$(LANE_VIEWS) -j $(CI_TOP_EARLY_CORES) --out $(CI_OUT)/top_early)

# The project's own scripts
ci-gating-lane ci-gating-top: ci-gating-%: ple_%-synth
	@$(call ci_step,python3 scripts/gating_share $(BUILD)/ple_$*/1_synth.v)

ci-slvt-lane ci-slvt-top: ci-slvt-%: ple_%-place
	@$(call ci_step,python3 scripts/slvt_share $(BUILD)/ple_$*/5_place.v)

ci-reset-xcheck:
	@$(call ci_step,python3 scripts/reset_xcheck --work $(CI_OUT)/reset_xcheck)
