# Lane partition

LANE := bbfb_lane
LANE_BUILD := $(BUILD)/$(LANE)
LANE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# Synthesis inputs
bbfb_lane_synth_top := $(LANE)
bbfb_lane_rtl := $(addprefix $(ROOT)/rtl/,bbfb_lane.sv bbfb_lane_config.sv bbfb_lane_product.sv \
  bbfb_lane_gain.sv bbfb_hist_ram.sv bbfb_clock_gate.sv)
bbfb_lane_synth_libs := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(LANE_SRAM))
bbfb_lane_synth_lefs := $(KIT_TECH_LEF)
bbfb_lane_blackboxes :=

# Views for pictures
bbfb_lane_lefs := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(LANE_SRAM))

# Constraints
# The functional constraints take over from the interim clock as soon as they exist.
LANE_FUNC_SDC := $(ROOT)/constraints/$(LANE).func.sdc
LANE_INTERIM_SDC := $(LANE_BUILD)/interim.sdc
bbfb_lane_sdc := $(if $(wildcard $(LANE_FUNC_SDC)),$(LANE_FUNC_SDC),$(LANE_INTERIM_SDC))

# Write the interim clock with the specification's uncertainty and derate
$(LANE_INTERIM_SDC): flow/bbfb_lane/lane.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'create_clock -name CLK_S -period 8.333 [get_ports clk]' \
	  'set_clock_uncertainty -setup 0.25 [get_clocks CLK_S]' \
	  'set_clock_uncertainty -hold 0.05 [get_clocks CLK_S]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

# Layout inputs
bbfb_lane_floorplan_inputs := $(addprefix $(ROOT)/flow/,bbfb_lane/config.mk bbfb_lane/outline.tcl \
  bbfb_lane/floorplan.tcl bbfb_lane/macros.tcl bbfb_lane/pins.tcl bbfb_lane/pdn.tcl \
  common/tracks.tcl common/layers.tcl common/scan.tcl common/outline.tcl)
bbfb_lane_place_inputs := $(addprefix $(ROOT)/flow/,bbfb_lane/config.mk bbfb_lane/global_place.tcl \
  bbfb_lane/place.tcl common/scan.tcl common/ties.tcl)

bbfb_lane_cts_inputs := $(addprefix $(ROOT)/flow/,bbfb_lane/pre_cts.tcl bbfb_lane/cts.tcl common/clock.tcl common/rc_corners.tcl) \
  $(ROOT)/constraints/skew_schedule.tcl
bbfb_lane_route_inputs := $(addprefix $(ROOT)/flow/,bbfb_lane/pre_grt.tcl bbfb_lane/grt.tcl common/layers.tcl common/rc_corners.tcl \
  common/unloaded.tcl)
bbfb_lane_final_inputs := $(addprefix $(ROOT)/flow/common/,gds_check.py rc_corners.py)

# Views for the top
# Each corner's timing model is written in a session of its own, from a copy of
# the functional constraints without the driving cell, which the model would
# otherwise count into every arc. The copy also leaves the scan pins free, so
# that the model holds the shift arcs that the top times in its scan mode.
LANE_VIEW_SDC := $(LANE_BUILD)/views.sdc
LANE_VIEWS := $(LANE_BUILD)/$(LANE).lef $(foreach corner,slow typ fast,$(LANE_BUILD)/$(LANE)_$(corner).lib)
lane_view_libs_slow := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(LANE_SRAM))
lane_view_libs_typ := $(KIT_CELL_TYP) $(call kit_sram_typ,$(LANE_SRAM))
lane_view_libs_fast := $(KIT_CELL_FAST) $(call kit_sram_fast,$(LANE_SRAM))
lane_view_spef_slow := $(LANE_BUILD)/final.slow.spef
lane_view_spef_typ := $(LANE_BUILD)/final.typ.spef
lane_view_spef_fast := $(LANE_BUILD)/final.fast.spef

$(LANE_VIEW_SDC): $(LANE_FUNC_SDC)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

# Write the views of one corner: $(call lane_view,corner,lef or nothing)
lane_view = CLK_S_PERIOD=$(call flow_period,$(LANE)) VIEW_CORNER=$(1) VIEW_NAME=$(LANE) VIEW_CLOCK=CLK_S PROJECT_ROOT=$(ROOT) \
  VIEW_LEFS="$(bbfb_lane_lefs)" VIEW_LIBS="$(lane_view_libs_$(1))" VIEW_DB=$(LANE_BUILD)/final.odb \
  VIEW_SDC=$(LANE_VIEW_SDC) VIEW_SPEF=$(lane_view_spef_$(1)) VIEW_LIB=$(LANE_BUILD)/$(LANE)_$(1).lib \
  VIEW_LEF=$(2) VIEW_OFFSETS=$(if $(filter typ,$(1)),,$(LANE_BUILD)/clock_offsets_$(1).rpt) \
  $(call pnr_run,$(ROOT)/flow/common/views.tcl) > $(LANE_BUILD)/views_$(1).log 2>&1 \
  || (tail -20 $(LANE_BUILD)/views_$(1).log; exit 1)

$(LANE_VIEWS) &: $(LANE_BUILD)/final.odb $(LANE_VIEW_SDC) $(ROOT)/flow/common/views.tcl $(ROOT)/flow/common/clock.tcl
	@echo "== $(LANE): views"
	$(call lane_view,slow,$(LANE_BUILD)/$(LANE).lef)
	$(call lane_view,typ,)
	$(call lane_view,fast,)
	@grep -h "views:\|clock:" $(LANE_BUILD)/views_slow.log $(LANE_BUILD)/views_typ.log $(LANE_BUILD)/views_fast.log

# Equivalence of the placed netlist
# Scan is compared in functional mode, with scan_en and scan_mode held low and
# the scan outputs, which the RTL ties low, taken off both designs.
bbfb_lane_equiv_clocks := clk
bbfb_lane_equiv_constants := scan_en: 0, scan_mode: 0
bbfb_lane_equiv_removed_ports := scan_out

# Targets
BLOCK_TARGETS += lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-equiv
.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-equiv
lane-synth: $(LANE_BUILD)/synth/netlist.v $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-place: $(LANE_BUILD)/place.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-route: $(LANE_BUILD)/route.odb
lane-final: $(LANE_BUILD)/final.odb
lane-views: $(LANE_VIEWS)
lane-equiv: $(LANE_BUILD)/equiv.pass
