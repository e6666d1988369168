# Continuous integration and full sign-off

CI_BUILD := $(BUILD)/ci
SIGNOFF_JOBS ?= 8

# Function checks on both levels
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-tests ci-unit ci-function ci-lane-flow ci-early signoff signoff-lane signoff-core signoff-scripts

ci: ci-tests ci-unit ci-function ci-lane-flow ci-early
	@echo "ci: every step passed"

# Run the model and checker tests
ci-tests:
	@echo "== ci: model and checker tests"
	python3 -m pytest -q tests

# Run the fill table's unit bench and see it fail on planted faults
ci-unit:
	@echo "== ci: fill table unit bench"
	$(MAKE) --no-print-directory table-bench table-bench-selftest

# Run the bench, its coverage and its mutants at each level
ci-function:
	@echo "== ci: bench of bbfb_lane"
	signoff run signoff/bbfb_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/function-lane
	@echo "== ci: bench of bbfb_core"
	signoff run signoff/bbfb_core.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/function-core

# Take the lane through placement and hold it to its targets
ci-lane-flow: lane-place
	$(MAKE) --no-print-directory check-placed-lane
	$(MAKE) --no-print-directory check-placed-selftest
	$(MAKE) --no-print-directory check-floorplan-lane
	$(MAKE) --no-print-directory scan-shift-selftest
	$(MAKE) --no-print-directory scan-shift-lane
	$(MAKE) --no-print-directory lane-equiv

# Judge each level's constraints before routing
ci-early: lane-place core-synth
	@echo "== ci: early sign-off of bbfb_lane on its placed design"
	signoff run signoff/bbfb_lane.toml --early $(BUILD)/bbfb_lane/place.def -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early-lane
	@echo "== ci: early sign-off of bbfb_core on its synthesized netlist"
	signoff run signoff/bbfb_core.toml --early $(BUILD)/bbfb_core/synth.v -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early-core

# Rebuild every level to GDS and run the whole sign-off and the project's own scripts
# Run it as make -k signoff, so that one run lists every miss. SIGNOFF_FLAGS=--release
# applies the release bars in the same run.
SIGNOFF_FLAGS ?=
signoff: signoff-lane signoff-core signoff-scripts
	@echo "signoff: every level and script passed"

signoff-lane: lane-synth lane-final lane-views
	signoff run signoff/bbfb_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-core: lane-synth lane-final lane-views core-final core-eco
	signoff run signoff/bbfb_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-scripts: lane-final core-final core-eco
	$(MAKE) --no-print-directory -k check-floorplan-lane check-floorplan-core scan-shift-lane scan-shift-core \
	  clock-targets-lane clock-targets-core clock-targets-tck clock-targets-flat flat-timing xprop
