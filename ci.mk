# Continuous integration: the test command is `make ci`.
# The flow runs through placement of both levels; sign-off runs the RTL checks,
# the bench with its mutants and its coverage, and the early checks on the
# placed databases.

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-scripts

ci: ci-model ci-function ci-flow ci-early ci-scripts
	@echo "ci: every step passed"

ci-model:
	python3 model/test_ple_model.py

ci-function:
	signoff run signoff/ple_lane.toml --only lock,design --out $(CI_OUT)/lane_function
	signoff run signoff/ple_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function

# The top is placed on views of the placed lane, so that CI does not route the lane
ci-flow:
	$(MAKE) LANE_VIEW_STAGE=5_place ple_lane-place ple_lane-check ple_top-place ple_top-check

ci-early: ci-flow
	signoff run signoff/ple_lane.toml --early $(BUILD)/ple_lane/5_place.odb --out $(CI_OUT)/lane_early
	signoff run signoff/ple_top.toml --early $(BUILD)/ple_top/5_place.odb -D lane_views=$(BUILD)/ple_lane/views --out $(CI_OUT)/top_early

ci-scripts: ci-flow
	python3 scripts/gating_share $(BUILD)/ple_lane/1_synth.v
	python3 scripts/gating_share $(BUILD)/ple_top/1_synth.v
	python3 scripts/slvt_share $(BUILD)/ple_lane/5_place.v
	python3 scripts/slvt_share $(BUILD)/ple_top/5_place.v
	python3 scripts/reset_xcheck --work $(CI_OUT)/reset_xcheck
