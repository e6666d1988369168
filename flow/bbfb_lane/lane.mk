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

bbfb_lane_cts_inputs := $(addprefix $(ROOT)/flow/,bbfb_lane/pre_cts.tcl bbfb_lane/cts.tcl common/clock.tcl) \
  $(ROOT)/constraints/skew_schedule.tcl
bbfb_lane_route_inputs := $(addprefix $(ROOT)/flow/,bbfb_lane/pre_grt.tcl bbfb_lane/grt.tcl common/layers.tcl)
bbfb_lane_final_inputs := $(ROOT)/flow/common/gds_check.py

# Targets
BLOCK_TARGETS += lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
lane-synth: $(LANE_BUILD)/synth/netlist.v
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-place: $(LANE_BUILD)/place.odb
lane-cts: $(LANE_BUILD)/cts.odb
lane-route: $(LANE_BUILD)/route.odb
lane-final: $(LANE_BUILD)/final.odb
