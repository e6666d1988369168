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
  BLOCK_SDC=$(abspath $($(1)_sdc)) CLK_S_PERIOD=$(call flow_period,$(1))
block_results = $(BUILD)/$(1)/flow/results/$(FLOW_PLATFORM)/$(1)/base

# Record the synthesis inputs
$(BUILD)/%/stamps/synth.hash: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "CLK_S_PERIOD=$(call flow_period,$*) $(call synth_run,$($*_synth_top),-,-,$($*_synth_libs),$($*_synth_lefs),-,$($*_blackboxes),$(KIT_DONT_USE))" \
	  $(SYNTH_SCRIPT) $($*_rtl) $($*_sdc)

# Synthesize
$(BUILD)/%/synth/netlist.v: $(BUILD)/%/stamps/synth.hash
	@echo "== $*: synthesis"
	@mkdir -p $(@D)
	CLK_S_PERIOD=$(call flow_period,$*) $(call synth_run,$($*_synth_top),$(@D),$($*_sdc),$($*_synth_libs),$($*_synth_lefs),$($*_rtl),$($*_blackboxes),$(KIT_DONT_USE)) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|^area|^wns" $(@D)/synth.log
	@mv $(@D)/$($*_synth_top).v $@

# Keep the synthesized netlist where the sign-off configuration reads it
$(BUILD)/%/synth.v: $(BUILD)/%/synth/netlist.v
	cp $< $@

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

# Later stages of a block that sets these as well:
#   BLOCK_cts_inputs, BLOCK_route_inputs, BLOCK_final_inputs
# Each stage keeps its database, constraints, DEF and report under build/BLOCK/.

# Write a stage's DEF and report: $(call block_stage_report,block,stage database,stem,parasitics)
block_stage_report = $(call block_flow,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/write_stage.tcl \
  RUN_LOG_NAME_STEM=$(3)_write STAGE_DB=$(2) STAGE_SDC=$(BUILD)/$(1)/$(3).sdc \
  STAGE_DEF=$(BUILD)/$(1)/$(3).def STAGE_REPORT=$(BUILD)/$(1)/$(3).rpt STAGE_TIMING=1 STAGE_PARASITICS=$(4)

# Record the clock tree inputs
$(BUILD)/%/stamps/cts.hash: FORCE | $(BUILD)/%/place.odb
	@$(STAMP) $@ --text "$(call block_flow,$*)" $(BUILD)/$*/stamps/place.hash $($*_cts_inputs)

# Clock tree: build the tree, place the scheduled offsets, repair setup and hold
$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts.hash
	@echo "== $*: clock tree"
	$(call block_flow,$*) clean_cts
	$(call block_flow,$*) do-cts
	cp $(call block_results,$*)/4_cts.sdc $(BUILD)/$*/cts.sdc
	cp $(BUILD)/$*/flow/reports/$(FLOW_PLATFORM)/$*/base/clock_offsets.rpt $(BUILD)/$*/clock_offsets.rpt
	$(call block_stage_report,$*,$(call block_results,$*)/4_cts.odb,cts,placement)
	cp $(call block_results,$*)/4_cts.odb $@

# Record the routing inputs
$(BUILD)/%/stamps/route.hash: FORCE | $(BUILD)/%/cts.odb
	@$(STAMP) $@ --text "$(call block_flow,$*)" $(BUILD)/$*/stamps/cts.hash $($*_route_inputs)

# Global route, with repair and antenna diodes
# Detailed routing starts only when the global route has no overflow, which
# the global router itself refuses, and setup misses by no more than
# BLOCK_ROUTE_WNS_LIMIT at the global route's estimate.
BLOCK_ROUTE_WNS_LIMIT ?= -0.10
BLOCK_ROUTE_TIMEOUT ?= 3600
$(BUILD)/%/grt.odb: $(BUILD)/%/stamps/route.hash
	@echo "== $*: global route"
	rm -f $@ $(BUILD)/$*/grt.rpt $(BUILD)/$*/grt.def
	$(call block_flow,$*) clean_route
	$(call block_flow,$*) do-grt
	cp $(call block_results,$*)/5_1_grt.sdc $(BUILD)/$*/grt.sdc
	cp $(BUILD)/$*/flow/reports/$(FLOW_PLATFORM)/$*/base/congestion.rpt $(BUILD)/$*/congestion.rpt 2>/dev/null || true
	$(call block_stage_report,$*,$(call block_results,$*)/5_1_grt.odb,grt,global_routing)
	@awk -v limit=$(BLOCK_ROUTE_WNS_LIMIT) '/^worst slack max/ { found = 1; if ($$4 + 0 < limit) { print "$*: setup " $$4 " ns at global route is below " limit " ns"; exit 1 } } \
	  END { if (!found) { print "$*: no setup slack in grt.rpt"; exit 1 } }' $(BUILD)/$*/grt.rpt
	cp $(call block_results,$*)/5_1_grt.odb $@

# Detailed route and filler cells
# A run that has not converged within BLOCK_ROUTE_TIMEOUT seconds is stopped.
$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb
	@echo "== $*: detailed route"
	timeout $(BLOCK_ROUTE_TIMEOUT) $(call block_flow,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call block_results,$*)/5_route.sdc $(BUILD)/$*/route.sdc
	$(call block_stage_report,$*,$(call block_results,$*)/5_route.odb,route,global_routing)
	STAGE_DEF=$(BUILD)/$*/route.def PICTURE=$(BUILD)/$*/route.png PICTURE_WIDTH=1100 PICTURE_LEFS="$($*_lefs)" \
	  $(call view_run,$(ROOT)/flow/common/picture.tcl)
	cp $(call block_results,$*)/5_route.odb $@

# Record the final inputs
$(BUILD)/%/stamps/final.hash: FORCE | $(BUILD)/%/route.odb
	@$(STAMP) $@ --text "$(call block_flow,$*)" $(BUILD)/$*/stamps/route.hash $(BUILD)/$*/route.odb $($*_final_inputs)

# Final: reports and extraction, GDS, and the hand-off netlist, DEF and SPEF
# The netlist keeps every cell but the fillers, the antenna diodes too, whose
# pins the SPEF holds; the stock flow's netlist leaves out the diodes.
# The stock flow extracts with the kit's nominal rules. Each corner's SPEF
# scales that extraction by the corner factors of rc_corners.py: maximum RC
# for the slow corner, minimum for the fast one.
RC_CORNERS := $(ROOT)/flow/common/rc_corners.py
rc_corner_spef = python3 $(RC_CORNERS) spef $(1) $(2) $(3)
$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final.hash
	@echo "== $*: final"
	$(call block_flow,$*) do-finish
	$(call block_flow,$*) do-gds
	cp $(call block_results,$*)/6_final.gds $(BUILD)/$*/final.gds
	cp $(call block_results,$*)/6_final.sdc $(BUILD)/$*/final.sdc
	$(call block_flow,$*) run RUN_SCRIPT=$(ROOT)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=6_6_netlist \
	  STAGE_DB=$(call block_results,$*)/6_final.odb STAGE_NETLIST=$(BUILD)/$*/final.v
	cp $(call block_results,$*)/6_final.spef $(BUILD)/$*/final.typ.spef
	$(call rc_corner_spef,$(call block_results,$*)/6_final.spef,$(BUILD)/$*/final.slow.spef,slow)
	$(call rc_corner_spef,$(call block_results,$*)/6_final.spef,$(BUILD)/$*/final.fast.spef,fast)
	$(PYTHON_EXE) $(ROOT)/flow/common/gds_check.py $(BUILD)/$*/final.gds $*
	$(call block_stage_report,$*,$(call block_results,$*)/6_final.odb,final,extracted) \
	  STAGE_SPEF_SLOW=$(BUILD)/$*/final.slow.spef STAGE_SPEF_FAST=$(BUILD)/$*/final.fast.spef
	cp $(call block_results,$*)/6_final.odb $@

# Netlist of the placed design, the last of the flow through global placement
$(BUILD)/%/place.v: $(BUILD)/%/place.odb $(ROOT)/flow/common/write_netlist.tcl
	$(call block_flow,$*) run RUN_SCRIPT=$(ROOT)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=3_8_netlist \
	  STAGE_DB=$< STAGE_NETLIST=$@
