# Continuous integration and full sign-off

CI_BUILD := $(BUILD)/ci
SIGNOFF_JOBS ?= 8

# Function checks on both levels
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-tests ci-unit ci-function ci-lane-flow ci-early signoff signoff-120 signoff-130 signoff-lane signoff-lane-130 signoff-core signoff-core-130 signoff-scripts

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
	@echo "== ci: early sign-off of both levels at the 130 MHz grade"
	signoff run signoff/bbfb_lane_130.toml --early $(BUILD)/bbfb_lane/place.def -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early-lane-130
	signoff run signoff/bbfb_core_130.toml --early $(BUILD)/bbfb_core/synth.v -j $(SIGNOFF_JOBS) --out $(CI_BUILD)/early-core-130

# Rebuild every level to GDS and run the whole sign-off and the project's own scripts
# Both speed grades are signed off on the same build: bbfb_lane.toml and
# bbfb_core.toml at 120 MHz, bbfb_lane_130.toml and bbfb_core_130.toml at
# 130 MHz; each top run reads the lane's run of its grade. Run it as
# make -k signoff, so that one run lists every miss. SIGNOFF_FLAGS=--release
# applies the release bars in the same run. make -k signoff-120 or
# signoff-130 signs off one grade alone, with the scripts.
SIGNOFF_FLAGS ?=
signoff_suffix_120 :=
signoff_suffix_130 := _130
signoff: signoff-lane signoff-lane-130 signoff-core signoff-core-130 signoff-scripts
	@echo "signoff: both grades at every level and every script passed"

signoff-120: signoff-lane signoff-core signoff-scripts
	@echo "signoff: the 120 MHz grade at every level and every script passed"

signoff-130: signoff-lane-130 signoff-core-130 signoff-scripts
	@echo "signoff: the 130 MHz grade at every level and every script passed"

signoff-lane signoff-lane-130: signoff-lane%: lane-synth lane-final lane-views
	signoff run signoff/bbfb_lane$(subst -,_,$*).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-core signoff-core-130: signoff-core%: lane-synth lane-final lane-views core-final core-eco
	signoff run signoff/bbfb_core$(subst -,_,$*).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The scripts time the flat block at both grades; the clock targets hold at any period.
# The 120 MHz flat timing runs even where another script fails, so that one miss hides no figure.
signoff-scripts: lane-final core-final core-eco
	@status=0; \
	$(MAKE) --no-print-directory -k check-floorplan-lane check-floorplan-core scan-shift-lane scan-shift-core \
	  clock-targets-lane clock-targets-core clock-targets-tck clock-targets-flat flat-timing xprop || status=1; \
	$(MAKE) --no-print-directory flat-timing GRADE=120 || status=1; \
	exit $$status
