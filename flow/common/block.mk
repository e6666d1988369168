# Stages of a hardened block
#
# Each block's make include sets these variables, with BLOCK its name:
#   BLOCK_synth_top, BLOCK_rtl, BLOCK_sdc, BLOCK_synth_libs, BLOCK_synth_lefs,
#   BLOCK_blackboxes, BLOCK_lefs, BLOCK_floorplan_inputs, BLOCK_place_inputs
# A stage runs again only when the content of its inputs changes, as its
# stamp file records: the sources and settings of the stage, and the netlist
# or the stamp of the stage before it. Dates never start a stage.

.SECONDEXPANSION:
.NOTINTERMEDIATE:
.PHONY: FORCE
FORCE:

STAMP := python3 $(ROOT)/scripts/stamp.py
FLOW_PLATFORM := ihp-sg13g2

# Settings of the stock flow for a block
block_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/flow BLOCK_BUILD=$(BUILD)/$(1) PROJECT_ROOT=$(ROOT) \
  BLOCK_SDC=$(abspath $($(1)_sdc))
block_results = $(BUILD)/$(1)/flow/results/$(FLOW_PLATFORM)/$(1)/base

# Record the synthesis inputs
$(BUILD)/%/stamps/synth.hash: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(call synth_run,$($*_synth_top),-,-,$($*_synth_libs),$($*_synth_lefs),-,$($*_blackboxes),$(KIT_DONT_USE))" \
	  $(SYNTH_SCRIPT) $($*_rtl) $($*_sdc)

# Synthesize
$(BUILD)/%/synth/netlist.v: $(BUILD)/%/stamps/synth.hash
	@echo "== $*: synthesis"
	@mkdir -p $(@D)
	$(call synth_run,$($*_synth_top),$(@D),$($*_sdc),$($*_synth_libs),$($*_synth_lefs),$($*_rtl),$($*_blackboxes),$(KIT_DONT_USE)) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|^area|^wns" $(@D)/synth.log
	@mv $(@D)/$($*_synth_top).v $@

# Record the floorplan inputs
$(BUILD)/%/stamps/floorplan.hash: FORCE | $(BUILD)/%/synth/netlist.v
	@$(STAMP) $@ --text "$(call block_flow,$*)" $(BUILD)/$*/synth/netlist.v $($*_sdc) $($*_floorplan_inputs)

# Floorplan: import the netlist, size the outline, place macros and pins, swap scan flops, build the grid
$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan.hash
	@echo "== $*: floorplan"
	@mkdir -p $(call block_results,$*)
	cp $(BUILD)/$*/synth/netlist.v $(call block_results,$*)/1_2_yosys.v
	cp $($*_sdc) $(call block_results,$*)/1_2_yosys.sdc
	rm -f $(BUILD)/$*/outline.mk
	$(call block_flow,$*) do-1_synth
	$(call block_flow,$*) run RUN_SCRIPT=$(ROOT)/flow/$*/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(call block_flow,$*) do-floorplan
	cp $(call block_results,$*)/2_floorplan.sdc $(BUILD)/$*/floorplan.sdc
	$(call block_flow,$*) run RUN_SCRIPT=$(ROOT)/flow/common/write_stage.tcl RUN_LOG_NAME_STEM=2_5_write \
	  STAGE_DB=$(call block_results,$*)/2_floorplan.odb STAGE_SDC=$(BUILD)/$*/floorplan.sdc \
	  STAGE_DEF=$(BUILD)/$*/floorplan.def STAGE_REPORT=$(BUILD)/$*/floorplan.rpt STAGE_TIMING=0
	cp $(call block_results,$*)/2_floorplan.odb $@

# Record the placement inputs
$(BUILD)/%/stamps/place.hash: FORCE | $(BUILD)/%/floorplan.odb
	@$(STAMP) $@ --text "$(call block_flow,$*)" $(BUILD)/$*/stamps/floorplan.hash $($*_place_inputs)

# Place: global placement, scan stitching, repair and detailed placement
$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place.hash
	@echo "== $*: placement"
	$(call block_flow,$*) do-place
	cp $(call block_results,$*)/3_place.sdc $(BUILD)/$*/place.sdc
	cp $(BUILD)/$*/flow/reports/$(FLOW_PLATFORM)/$*/base/scan_chains.rpt $(BUILD)/$*/scan_chains.rpt
	$(call block_flow,$*) run RUN_SCRIPT=$(ROOT)/flow/common/write_stage.tcl RUN_LOG_NAME_STEM=3_7_write \
	  STAGE_DB=$(call block_results,$*)/3_place.odb STAGE_SDC=$(BUILD)/$*/place.sdc \
	  STAGE_DEF=$(BUILD)/$*/place.def STAGE_REPORT=$(BUILD)/$*/place.rpt STAGE_TIMING=1
	STAGE_DEF=$(BUILD)/$*/place.def PICTURE=$(BUILD)/$*/place.png PICTURE_LEFS="$($*_lefs)" \
	  $(call view_run,$(ROOT)/flow/common/picture.tcl)
	cp $(call block_results,$*)/3_place.odb $@
