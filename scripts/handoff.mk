# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := bbfb_lane bbfb_core
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift

# Top views
# The top's products are those of its ECO stage (CORE_PRODUCT, set with the targets).
# The top's timing models come from its routed database like the lane's, one
# corner a session, from a copy of the functional constraints without the
# driving cell and the case analysis.
CORE_VIEW_SDC := $(CORE_BUILD)/views.sdc
core_view_libs_slow := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(CORE_SRAM)) $(LANE_BUILD)/bbfb_lane_slow.lib
core_view_libs_fast := $(KIT_CELL_FAST) $(call kit_sram_fast,$(CORE_SRAM)) $(LANE_BUILD)/bbfb_lane_fast.lib

$(CORE_VIEW_SDC): $(CORE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

# Write the top's views of one corner: $(call core_view,corner,lef or nothing)
core_view = VIEW_CORNER=$(1) VIEW_NAME=$(CORE) VIEW_CLOCK=CLK_S PROJECT_ROOT=$(ROOT) \
  VIEW_LEFS="$(bbfb_core_lefs)" VIEW_LIBS="$(core_view_libs_$(1))" VIEW_DB=$(CORE_PRODUCT).odb \
  VIEW_SDC=$(CORE_VIEW_SDC) VIEW_SPEF=$(CORE_PRODUCT).$(1).spef VIEW_LIB=$(CORE_BUILD)/$(CORE)_$(1).lib \
  VIEW_LEF=$(2) VIEW_OFFSETS= \
  $(call pnr_run,$(ROOT)/flow/common/views.tcl) > $(CORE_BUILD)/views_$(1).log 2>&1 \
  || (tail -20 $(CORE_BUILD)/views_$(1).log; exit 1)

CORE_VIEWS := $(CORE_BUILD)/$(CORE).lef $(foreach corner,$(HANDOFF_CORNERS),$(CORE_BUILD)/$(CORE)_$(corner).lib)
$(CORE_VIEWS) &: $(CORE_BUILD)/final.odb $(wildcard $(BUILD)/eco/eco.odb) $(CORE_VIEW_SDC) $(ROOT)/flow/common/views.tcl
	@echo "== $(CORE): views"
	$(call core_view,slow,$(CORE_BUILD)/$(CORE).lef)
	$(call core_view,fast,)

# Copy one level's views into the hand-off folder
# $(call handoff_level,level,products without their extension)
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
  cp $(2).gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(BUILD)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).lef && \
  cp $(2).v $(HANDOFF)/$(1)/$(1).v && \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).lib && \
    cp $(2).$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
  $(foreach mode,$(HANDOFF_MODES),cp $(ROOT)/constraints/$(1).$(mode).sdc $(HANDOFF)/$(1)/$(1)_$(mode).sdc &&) true

.PHONY: handoff gds lef liberty netlist spef sdc
handoff: lane-final lane-views core-final core-eco $(CORE_VIEWS)
	@echo "== hand-off views"
	$(call handoff_level,bbfb_lane,$(BUILD)/bbfb_lane/final)
	$(call handoff_level,bbfb_core,$(CORE_PRODUCT))
	cp $(ROOT)/constraints/skew_schedule.rst $(HANDOFF)/bbfb_core/skew_schedule.rst
	@ls -l $(HANDOFF)/*

# Each view alone
gds lef liberty netlist spef sdc: handoff

BLOCK_TARGETS += handoff
