# Band and channel usage of the top at global route

STRIP_BUILD := $(BUILD)/checks/strip_usage
STRIP_RESULTS := $(call block_results,bbfb_core)
STRIP_LOGS := $(BUILD)/bbfb_core/flow/logs/$(FLOW_PLATFORM)/bbfb_core/base
STRIP_RUN ?= bbfb_core

# Stages whose databases tell where each repeater first appears
STRIP_STAGES := synthesis=$(STRIP_RESULTS)/1_synth.odb floorplan=$(STRIP_RESULTS)/2_1_floorplan.odb \
  place_io=$(STRIP_RESULTS)/3_2_place_iop.odb global_place=$(STRIP_RESULTS)/3_3_place_gp.odb \
  resize=$(STRIP_RESULTS)/3_4_place_resized.odb clock_tree=$(STRIP_RESULTS)/4_1_cts.odb

# Measure the database as it stands: the target never starts the flow, and
# fails when the global-routed database or a stage is missing.
.PHONY: strip-usage
strip-usage:
	@echo "== bbfb_core: band and channel usage at global route"
	@mkdir -p $(STRIP_BUILD)
	@STRIP_DB=$(BUILD)/bbfb_core/grt.odb STRIP_STAGES="$(STRIP_STAGES)" STRIP_OUT=$(STRIP_BUILD) \
	  $(call pnr_run,$(ROOT)/scripts/strip_usage.tcl) > $(STRIP_BUILD)/extract.log 2>&1; status=$$?; \
	  grep "^strip_usage:" $(STRIP_BUILD)/extract.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^strip_usage: wrote" $(STRIP_BUILD)/extract.log; then \
	    tail -5 $(STRIP_BUILD)/extract.log; echo "strip_usage: FAIL extraction"; exit 1; fi
	@python3 $(ROOT)/scripts/strip_usage.py --layout $(STRIP_BUILD)/layout.txt --guides $(STRIP_BUILD)/routes.guide \
	  --config $(ROOT)/flow/bbfb_core/config.mk --logs $(STRIP_LOGS) --run $(STRIP_RUN) --out $(STRIP_BUILD)

BLOCK_TARGETS += strip-usage
