# Placed design check of the lane, for CI

PLACED_BUILD := $(BUILD)/checks/placed
PLACED_LIBS := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(LANE_SRAM))

# Check macros, supplies, endpoints and constraint patterns of a placed DEF
# $(call placed_check,def,sdc,log)
placed_check = mkdir -p $(PLACED_BUILD) && \
  CHECK_LEFS="$(bbfb_lane_lefs)" CHECK_LIBS="$(PLACED_LIBS)" CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_WORK=$(PLACED_BUILD) \
  $(call view_run,$(ROOT)/scripts/check_placed.tcl) > $(3) 2>&1; status=$$?; \
  grep "^placed:" $(3); \
  if grep -E "not found|STA-0366|STA-0367|STA-0368" $(3); then echo "placed: FAIL constraints match nothing"; status=1; \
  else echo "placed: PASS constraints match"; fi; \
  exit $$status

.PHONY: check-placed-lane check-placed-selftest
check-placed-lane: $(LANE_BUILD)/place.def
	@echo "== bbfb_lane: placed design check"
	@$(call placed_check,$<,$(LANE_FUNC_SDC),$(PLACED_BUILD)/lane.log)

# Run the check on constraints with a pattern that matches nothing, and pass only if it fails
check-placed-selftest: $(LANE_BUILD)/place.def
	@echo "== bbfb_lane: placed design check on a bad constraint file"
	@mkdir -p $(PLACED_BUILD)
	@cat $(LANE_FUNC_SDC) $(ROOT)/tests/cases/placed_unmatched.sdc > $(PLACED_BUILD)/bad.sdc
	@if ($(call placed_check,$<,$(PLACED_BUILD)/bad.sdc,$(PLACED_BUILD)/selftest.log)); then \
	  echo "selftest: FAIL the check passed a bad input"; exit 1; \
	else echo "selftest: PASS the check failed on a bad input"; fi
