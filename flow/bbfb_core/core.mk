# Top level

CORE := bbfb_core
CORE_BUILD := $(BUILD)/$(CORE)
CORE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# Synthesis inputs, with the lanes as black boxes declared by their RTL
bbfb_core_synth_top := $(CORE)
bbfb_core_rtl := $(sort $(wildcard $(ROOT)/rtl/*.sv))
bbfb_core_synth_libs := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(CORE_SRAM))
bbfb_core_synth_lefs := $(KIT_TECH_LEF)
bbfb_core_blackboxes := bbfb_lane

# Views for pictures
bbfb_core_lefs := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(CORE_SRAM)) $(LANE_BUILD)/bbfb_lane.lef

# Constraints
# The functional constraints take over from the interim clock as soon as they exist.
CORE_FUNC_SDC := $(ROOT)/constraints/$(CORE).func.sdc
CORE_INTERIM_SDC := $(CORE_BUILD)/interim.sdc
bbfb_core_sdc := $(if $(wildcard $(CORE_FUNC_SDC)),$(CORE_FUNC_SDC),$(CORE_INTERIM_SDC))

# Write the interim clock with the specification's uncertainty and derate
$(CORE_INTERIM_SDC): flow/bbfb_core/core.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'create_clock -name CLK_S -period 8.333 [get_ports clk_s]' \
	  'set_clock_uncertainty -setup 0.25 [get_clocks CLK_S]' \
	  'set_clock_uncertainty -hold 0.05 [get_clocks CLK_S]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' > $@

# Layout inputs
bbfb_core_floorplan_inputs := $(addprefix $(ROOT)/flow/bbfb_core/,config.mk outline.tcl floorplan.tcl \
  macros.tcl pins.tcl pdn.tcl pdn_columns.tcl tracks.tcl fastroute.tcl) $(LANE_BUILD)/bbfb_lane.lef
bbfb_core_place_inputs := $(ROOT)/flow/bbfb_core/config.mk

# Route the placed band globally: the clock tree, then global routing and its congestion report
$(CORE_BUILD)/grt.odb: $(CORE_BUILD)/place.odb
	@echo "== $(CORE): global route"
	$(call block_flow,$(CORE)) do-cts do-grt
	cp $(call block_results,$(CORE))/5_1_grt.odb $@
	cp $(call block_results,$(CORE))/../../../../reports/$(FLOW_PLATFORM)/$(CORE)/base/congestion.rpt \
	  $(CORE_BUILD)/congestion.rpt

# Targets
BLOCK_TARGETS += core-synth core-floorplan core-place core-grt
.PHONY: core-synth core-floorplan core-place core-grt
core-synth: $(CORE_BUILD)/synth/netlist.v
core-floorplan: $(CORE_BUILD)/floorplan.odb
core-place: $(CORE_BUILD)/place.odb
core-grt: $(CORE_BUILD)/grt.odb
