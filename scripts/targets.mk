# Targets that sign-off does not measure

include $(ROOT)/tools/xprop.mk

TARGETS_BUILD := $(BUILD)/targets
TARGET_CORNERS := slow fast
TARGET_MODES := func shift
TARGET_SCHEDULE ?= $(ROOT)/constraints/skew_schedule.tcl
TARGET_LANES := u_lane0 u_lane1 u_lane2 u_lane3
TARGET_LANE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
TARGET_TABLE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# Views of each corner
TARGET_LIBS_slow := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(TARGET_LANE_SRAM)) $(call kit_sram_slow,$(TARGET_TABLE_SRAM))
TARGET_LIBS_fast := $(KIT_CELL_FAST) $(call kit_sram_fast,$(TARGET_LANE_SRAM)) $(call kit_sram_fast,$(TARGET_TABLE_SRAM))
TARGET_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(TARGET_LANE_SRAM)) \
  $(call kit_sram_lef,$(TARGET_TABLE_SRAM))
TARGET_RC := $(KIT_PLATFORM)/setRC.tcl

# Products of each level's flow
# The routed database is measured with its SPEF when it exists, else the
# database after the clock tree with placement estimates. The routed top is
# measured as handed off, after its ECO stage when that has run, since the ECO
# can move the tree's root delay and the SRAM taps.
target_routed = $(wildcard $(BUILD)/$(1)/route.odb)
CLOCK_DB_bbfb_lane ?= $(or $(call target_routed,bbfb_lane),$(BUILD)/bbfb_lane/cts.odb)
CLOCK_DB_bbfb_core ?= $(if $(call target_routed,bbfb_core),$(CORE_PRODUCT).odb,$(BUILD)/bbfb_core/cts.odb)
target_spef = $(if $(call target_routed,$(1)),$(if $(filter bbfb_core,$(1)),$(CORE_PRODUCT),$(BUILD)/$(1)/final).$(2).spef)
target_repair_logs = $(wildcard $(BUILD)/$(1)/flow/logs/$(FLOW_PLATFORM)/$(1)/base/[45]_*.log)
# The top's products are those of its ECO stage when it has run.
CORE_PRODUCT = $(if $(wildcard $(BUILD)/eco/eco.odb),$(BUILD)/eco/eco,$(BUILD)/bbfb_core/final)
FINAL_NETLISTS ?= $(CORE_PRODUCT).v $(BUILD)/bbfb_lane/final.v
final_spefs = $(CORE_PRODUCT).$(1).spef $(BUILD)/bbfb_lane/final.$(1).spef
final_spef_paths = $(CORE_PRODUCT).$(1).spef $(foreach lane,$(TARGET_LANES),$(lane)=$(BUILD)/bbfb_lane/final.$(1).spef)

# Measure the clock tree of one level at both corners
# Each corner runs in a session of its own.
clock-targets-lane clock-targets-core: clock-targets-%:
	@mkdir -p $(TARGETS_BUILD)
	@level=bbfb_$*; status=0; for corner in $(TARGET_CORNERS); do \
	  echo "== $$level: clock targets at the $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(TARGET_LIBS_slow)"; spef="$(call target_spef,bbfb_$*,slow)"; \
	  else libs="$(TARGET_LIBS_fast)"; spef="$(call target_spef,bbfb_$*,fast)"; fi; \
	  TARGET_LEVEL=$$level TARGET_CORNER=$$corner TARGET_DB=$(CLOCK_DB_bbfb_$*) TARGET_LIBS="$$libs" \
	  TARGET_SPEF="$$spef" TARGET_SDC=$(ROOT)/constraints/$$level.func.sdc TARGET_RC=$(TARGET_RC) \
	  TARGET_SCHEDULE=$(TARGET_SCHEDULE) TARGET_REPAIR_LOGS="$(call target_repair_logs,bbfb_$*)" \
	  TARGET_REPORT=$(TARGETS_BUILD)/clock_$*_$$corner.rpt \
	  $(call pnr_run,$(ROOT)/scripts/clock_targets.tcl) > $(TARGETS_BUILD)/clock_$*_$$corner.log 2>&1; \
	  rc=$$?; grep '^clock:' $(TARGETS_BUILD)/clock_$*_$$corner.log || tail -5 $(TARGETS_BUILD)/clock_$*_$$corner.log; \
	  [ $$rc -eq 0 ] || status=1; \
	done; exit $$status

# Measure the whole block's clock tree flat, lanes included
clock-targets-flat:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; for corner in $(TARGET_CORNERS); do \
	  echo "== bbfb_core flat: clock targets at the $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(TARGET_LIBS_slow)"; spef="$(call final_spef_paths,slow)"; \
	  else libs="$(TARGET_LIBS_fast)"; spef="$(call final_spef_paths,fast)"; fi; \
	  TARGET_LEVEL=bbfb_core TARGET_CORNER=$$corner TARGET_NETLISTS="$(FINAL_NETLISTS)" TARGET_LEFS="$(TARGET_LEFS)" \
	  TARGET_LIBS="$$libs" TARGET_SPEF="$$spef" TARGET_SDC=$(ROOT)/constraints/bbfb_core.func.sdc \
	  TARGET_RC=$(TARGET_RC) TARGET_SCHEDULE=$(TARGET_SCHEDULE) \
	  TARGET_REPORT=$(TARGETS_BUILD)/clock_flat_$$corner.rpt \
	  $(call pnr_run,$(ROOT)/scripts/clock_targets.tcl) > $(TARGETS_BUILD)/clock_flat_$$corner.log 2>&1; \
	  rc=$$?; grep '^clock:' $(TARGETS_BUILD)/clock_flat_$$corner.log || tail -5 $(TARGETS_BUILD)/clock_flat_$$corner.log; \
	  [ $$rc -eq 0 ] || status=1; \
	done; exit $$status

# Hold tck to its clock targets at both corners, in shift mode
# The tree's aim for clock pins at the slow corner, and the clock buffers that
# the top's tree is built of (doc/plan.rst, "Clock tree and skew schedule")
TCK_SLEW_LIMIT ?= 0.084
TCK_CLOCK_CELLS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The routed top is measured as handed off, after its ECO stage when that has run.
TCK_DB ?= $(if $(call target_routed,bbfb_core),$(CORE_PRODUCT).odb,$(CLOCK_DB_bbfb_core))
tck_spef = $(if $(call target_routed,bbfb_core),$(CORE_PRODUCT).$(1).spef)
clock-targets-tck:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; for corner in $(TARGET_CORNERS); do \
	  echo "== bbfb_core: tck at the $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(TARGET_LIBS_slow)"; spef="$(call tck_spef,slow)"; \
	  else libs="$(TARGET_LIBS_fast)"; spef="$(call tck_spef,fast)"; fi; \
	  TARGET_CORNER=$$corner TARGET_DB=$(TCK_DB) TARGET_LIBS="$$libs" TARGET_SPEF="$$spef" \
	  TARGET_SDC=$(ROOT)/constraints/bbfb_core.shift.sdc TARGET_RC=$(TARGET_RC) \
	  TCK_SLEW_LIMIT=$(TCK_SLEW_LIMIT) TCK_CLOCK_CELLS="$(TCK_CLOCK_CELLS)" TCK_MUX=u_clocks.u_scan_mux.u_cell \
	  TARGET_REPORT=$(TARGETS_BUILD)/tck_$$corner.rpt \
	  $(call pnr_run,$(ROOT)/scripts/tck_clock.tcl) > $(TARGETS_BUILD)/tck_$$corner.log 2>&1; \
	  rc=$$?; grep '^tck:' $(TARGETS_BUILD)/tck_$$corner.log || tail -5 $(TARGETS_BUILD)/tck_$$corner.log; \
	  [ $$rc -eq 0 ] || status=1; \
	done; exit $$status

# Time the block flat in both modes at both corners
flat-timing:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; for mode in $(TARGET_MODES); do for corner in $(TARGET_CORNERS); do \
	  echo "== bbfb_core flat: timing at the $(GRADE) MHz grade in mode $$mode at the $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(TARGET_LIBS_slow)"; spefs="$(call final_spefs,slow)"; \
	  else libs="$(TARGET_LIBS_fast)"; spefs="$(call final_spefs,fast)"; fi; \
	  TARGET_MODE=$$mode TARGET_CORNER=$$corner TARGET_NETLISTS="$(FINAL_NETLISTS)" TARGET_LEFS="$(TARGET_LEFS)" \
	  TARGET_LIBS="$$libs" TARGET_SPEFS="$$spefs" TARGET_SDC=$(ROOT)/constraints/bbfb_core.$$mode.sdc \
	  TARGET_REPORT=$(TARGETS_BUILD)/flat_$(GRADE)_$${mode}_$$corner.rpt \
	  $(call timer_run,$(ROOT)/scripts/flat_timing.tcl) > $(TARGETS_BUILD)/flat_$(GRADE)_$${mode}_$$corner.log 2>&1; \
	  rc=$$?; grep '^flat:' $(TARGETS_BUILD)/flat_$(GRADE)_$${mode}_$$corner.log || tail -5 $(TARGETS_BUILD)/flat_$(GRADE)_$${mode}_$$corner.log; \
	  [ $$rc -eq 0 ] || status=1; \
	done; done; exit $$status

# Simulate the reset of the netlists in four states
# The routed netlists are taken when both exist, else the synthesized ones.
XPROP_SOURCES ?= $(if $(wildcard $(FINAL_NETLISTS)),$(FINAL_NETLISTS),$(BUILD)/bbfb_core/synth/netlist.v $(BUILD)/bbfb_lane/synth/netlist.v)
XPROP_LOG ?= $(TARGETS_BUILD)/xprop.log
xprop:
	@mkdir -p $(dir $(XPROP_LOG))
	@echo "== four-state reset check of $(XPROP_SOURCES)"
	@for file in $(XPROP_SOURCES); do [ -f $$file ] || { echo "xprop: FAIL no $$file"; exit 1; }; done
	@$(call xprop_run,xprop_bench,$(ROOT)/scripts/xprop_bench.sv $(XPROP_SOURCES),$(XPROP_LOG)); rc=$$?; \
	  grep -E '^(xprop|XPROP|ERROR)' $(XPROP_LOG) | head -40; \
	  [ $$rc -eq 0 ] && grep -qx 'XPROP PASS' $(XPROP_LOG) && ! grep -q '^ERROR' $(XPROP_LOG) || { echo "xprop: FAIL, see $(XPROP_LOG)"; exit 1; }

# Run every target above
targets: clock-targets-lane clock-targets-core clock-targets-tck clock-targets-flat flat-timing xprop

BLOCK_TARGETS += clock-targets-lane clock-targets-core clock-targets-tck clock-targets-flat flat-timing xprop targets
.PHONY: clock-targets-lane clock-targets-core clock-targets-tck clock-targets-flat flat-timing xprop targets


# Compare the fast corner's CLK_CFG hold paths of a session with both corners
# loaded, as the flow's are, with those of a session of the fast corner alone,
# as sign-off's are. MIX_SPEF_ONCE=1 reads the slow SPEF once for both corners,
# a bad case that the comparison must fail.
MIX_SPEF_ONCE ?= 0
corner-mix:
	@mkdir -p $(TARGETS_BUILD)
	@for two in 0 1; do \
	  MIX_CORNERS=$$two MIX_LIBS_slow="$(TARGET_LIBS_slow) $(BUILD)/bbfb_lane/bbfb_lane_slow.lib" \
	  MIX_LIBS_fast="$(TARGET_LIBS_fast) $(BUILD)/bbfb_lane/bbfb_lane_fast.lib" MIX_DB=$(CORE_PRODUCT).odb \
	  MIX_SPEF_slow=$(CORE_PRODUCT).slow.spef MIX_SPEF_fast=$(CORE_PRODUCT).fast.spef \
	  MIX_SDC=$(ROOT)/constraints/bbfb_core.func.sdc MIX_SPEF_ONCE=$(MIX_SPEF_ONCE) \
	  MIX_REPORT=$(TARGETS_BUILD)/corner_mix_$$two.rpt \
	  $(call pnr_run,$(ROOT)/scripts/corner_mix.tcl) > $(TARGETS_BUILD)/corner_mix_$$two.log 2>&1 \
	  || { tail -5 $(TARGETS_BUILD)/corner_mix_$$two.log; exit 1; }; \
	  grep '^corner-mix:' $(TARGETS_BUILD)/corner_mix_$$two.log; \
	done
	@if diff $(TARGETS_BUILD)/corner_mix_0.rpt $(TARGETS_BUILD)/corner_mix_1.rpt > $(TARGETS_BUILD)/corner_mix.diff; then \
	  echo "corner-mix: PASS the fast corner's CLK_CFG hold paths read the same with one corner loaded and with both"; \
	else \
	  echo "corner-mix: FAIL the reports differ in $$(grep -c '^<' $(TARGETS_BUILD)/corner_mix.diff) lines, see $(TARGETS_BUILD)/corner_mix.diff"; \
	  exit 1; \
	fi

# The comparison must fail on the bad case
corner-mix-selftest:
	@mkdir -p $(TARGETS_BUILD)/corner_mix_bad
	@if $(MAKE) --no-print-directory corner-mix MIX_SPEF_ONCE=1 TARGETS_BUILD=$(TARGETS_BUILD)/corner_mix_bad \
	    > $(TARGETS_BUILD)/corner_mix_bad/make.log 2>&1; then \
	  echo "corner-mix-selftest: FAIL the slow SPEF read once for both corners passed"; exit 1; \
	elif grep -q '^corner-mix: FAIL the reports differ' $(TARGETS_BUILD)/corner_mix_bad/make.log; then \
	  echo "corner-mix-selftest: PASS the slow SPEF read once for both corners failed the comparison"; \
	else \
	  tail -5 $(TARGETS_BUILD)/corner_mix_bad/make.log; \
	  echo "corner-mix-selftest: FAIL the bad case stopped before the comparison"; exit 1; \
	fi

BLOCK_TARGETS += corner-mix corner-mix-selftest
.PHONY: corner-mix corner-mix-selftest
