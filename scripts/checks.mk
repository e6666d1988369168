# Floorplan, scan and shift checks

include $(ROOT)/tools/scan_sim.mk

CHECKS_BUILD := $(BUILD)/checks

# Hold a level's placed layout and settings to the floorplan and scan targets
check_floorplan = python3 $(ROOT)/scripts/check_floorplan.py --level $(1) \
	--def $(BUILD)/$(1)/place.def --floorplan-def $(BUILD)/$(1)/floorplan.def \
	--lef $($(1)_lefs) --config $(ROOT)/flow/$(1)/config.mk $(CHECK_OUTLINE_$(1)) \
	--chains $(BUILD)/$(1)/scan_chains.rpt --frozen $(ROOT)/flow/$(1)/frozen.txt

check-floorplan-lane check-floorplan-core: check-floorplan-%:
	@mkdir -p $(CHECKS_BUILD)/$(CHECK_LEVEL_$*)
	@$(call check_floorplan,$(CHECK_LEVEL_$*)) > $(CHECKS_BUILD)/$(CHECK_LEVEL_$*)/floorplan.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/$(CHECK_LEVEL_$*)/floorplan.log; exit $$status

# The lane's flow writes its outline; the top's settings state it.
CHECK_OUTLINE_bbfb_lane = --outline $(BUILD)/bbfb_lane/outline.mk

CHECK_LEVEL_lane := bbfb_lane
CHECK_LEVEL_core := bbfb_core

# Write a netlist from a placed DEF
$(CHECKS_BUILD)/%/place.v: $(BUILD)/%/place.def
	@mkdir -p $(@D)
	NETLIST_LEFS="$($*_lefs)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(call view_run,$(ROOT)/scripts/def_netlist.tcl) > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)

# Shift patterns through every chain of a level
# The lane's clk carries tck in shift mode. At the top tck runs and clk_s stays low.
SCAN_SHIFT_lane := --top bbfb_lane --clock clk --high rst_n cfg_rst_n
SCAN_SHIFT_core := --top bbfb_core --clock tck --high rst_s_n rst_cfg_n
SCAN_SOURCES_lane := place.v
SCAN_SOURCES_core := place.v $(CHECKS_BUILD)/bbfb_lane/place.v

scan-shift-lane: $(CHECKS_BUILD)/bbfb_lane/place.v
scan-shift-core: $(CHECKS_BUILD)/bbfb_core/place.v $(CHECKS_BUILD)/bbfb_lane/place.v
scan-shift-lane scan-shift-core: scan-shift-%:
	python3 $(ROOT)/scripts/scan_shift_tb.py --netlist $(CHECKS_BUILD)/$(CHECK_LEVEL_$*)/place.v \
	  --chains $(BUILD)/$(CHECK_LEVEL_$*)/scan_chains.rpt $(SCAN_SHIFT_$*) \
	  --out $(CHECKS_BUILD)/$(CHECK_LEVEL_$*)/scan_shift_tb.sv
	cd $(CHECKS_BUILD)/$(CHECK_LEVEL_$*) && \
	  $(call scan_sim_run,scan_shift_tb,scan_shift_tb.sv $(SCAN_SOURCES_$*),scan_shift.log)

# Show that the bench fails on a cut chain
scan-shift-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest
	python3 $(ROOT)/scripts/scan_shift_tb.py --netlist $(ROOT)/tests/cases/scan_shift_cut/cut.v \
	  --chains $(ROOT)/tests/cases/scan_shift_cut/scan_chains.rpt --top cut_pair --clock clk --high rst_n \
	  --out $(CHECKS_BUILD)/selftest/scan_shift_tb.sv
	cd $(CHECKS_BUILD)/selftest && \
	  if $(call scan_sim_run,scan_shift_tb,scan_shift_tb.sv $(ROOT)/tests/cases/scan_shift_cut/cut.v,scan_shift.log); \
	  then echo "selftest: the cut chain passed"; exit 1; else echo "selftest: the cut chain fails as it must"; fi

BLOCK_TARGETS += check-floorplan-lane check-floorplan-core scan-shift-lane scan-shift-core scan-shift-selftest
.PHONY: check-floorplan-lane check-floorplan-core scan-shift-lane scan-shift-core scan-shift-selftest
