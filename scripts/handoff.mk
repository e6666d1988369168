# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := bbfb_lane bbfb_core
HANDOFF_CORNERS := slow fast

# Modes of the hand-off
# The functional mode is written once for each speed grade (func_120,
# func_130), with the grade's period written into its constraints. The shift
# mode does not depend on the grade.
HANDOFF_MODES := $(addprefix func_,$(GRADES)) shift
handoff_source = $(firstword $(subst _, ,$(1)))
handoff_period = $(GRADE_PERIOD_$(word 2,$(subst _, ,$(1))))
handoff_period_option = $(if $(call handoff_period,$(1)),--period $(call handoff_period,$(1)))

# The abstract and the netlist come from the slow session of one functional grade
HANDOFF_ABSTRACT_MODE := func_$(firstword $(GRADES))

# Every session that reads hand-off constraints runs without CLK_S_PERIOD
# Make exports it for the flow, and a copy that still needs it must fail here.
HANDOFF_ENV := env -u CLK_S_PERIOD

# Signed-off products of each level
# The top's are those of its ECO stage (CORE_PRODUCT, set with the targets).
handoff_product_bbfb_lane = $(LANE_BUILD)/final
handoff_product_bbfb_core = $(CORE_PRODUCT)
handoff_origin_bbfb_lane = build/bbfb_lane/final.odb
handoff_origin_bbfb_core = $(patsubst $(BUILD)/%,build/%,$(CORE_PRODUCT)).odb

# Timing views of each corner
# The top reads the lane's hand-off model of the same mode and corner.
handoff_kit_bbfb_lane_slow := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(LANE_SRAM))
handoff_kit_bbfb_lane_fast := $(KIT_CELL_FAST) $(call kit_sram_fast,$(LANE_SRAM))
handoff_kit_bbfb_core_slow := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(CORE_SRAM))
handoff_kit_bbfb_core_fast := $(KIT_CELL_FAST) $(call kit_sram_fast,$(CORE_SRAM))
handoff_lane_model = $(HANDOFF)/bbfb_lane/bbfb_lane_$(1)_$(2).lib
handoff_models_bbfb_lane =
handoff_models_bbfb_core = $(call handoff_lane_model,$(1),$(2))

# Constraints of one level and mode: $(call handoff_sdc_rules,level,mode)
# The clock arrivals of each corner are measured on the signed-off layout,
# then each mean arrival budget is written against the register nearest the
# mean at every corner. A functional copy takes its grade's period and the
# budgets that follow from it as numbers.
define handoff_sdc_rules
$(HANDOFF_WORK)/$(1)/$(2).measure.sdc: $(ROOT)/constraints/$(1).$(call handoff_source,$(2)).sdc \
  $(ROOT)/scripts/handoff_sdc.py $(ROOT)/flow/common/grades.mk
	@mkdir -p $$(@D)
	python3 $(ROOT)/scripts/handoff_sdc.py measure --sdc $$< --out $$@ $(call handoff_period_option,$(2))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/arrivals_$(2)_$(corner).txt): \
  $(HANDOFF_WORK)/$(1)/arrivals_$(2)_%.txt: $(HANDOFF_WORK)/$(1)/$(2).measure.sdc $$(handoff_product_$(1)).odb \
  $(ROOT)/scripts/handoff_arrivals.tcl $$(call handoff_models_$(1),$(2),%)
	@echo "== $(1): clock arrivals in mode $(2) at the $$* corner"
	ARRIVAL_LIBS="$$(handoff_kit_$(1)_$$*) $$(call handoff_models_$(1),$(2),$$*)" \
	  ARRIVAL_DB=$$(handoff_product_$(1)).odb ARRIVAL_SDC=$$< ARRIVAL_SPEF=$$(handoff_product_$(1)).$$*.spef \
	  ARRIVAL_OUT=$$@ $(HANDOFF_ENV) $$(call pnr_run,$(ROOT)/scripts/handoff_arrivals.tcl) > $$(@:.txt=.log) 2>&1 \
	  || (tail -20 $$(@:.txt=.log); exit 1)
	@grep '^arrivals:' $$(@:.txt=.log)

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(ROOT)/constraints/$(1).$(call handoff_source,$(2)).sdc $(ROOT)/scripts/handoff_sdc.py \
  $(ROOT)/flow/common/grades.mk $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/arrivals_$(2)_$(corner).txt)
	@mkdir -p $$(@D)
	python3 $(ROOT)/scripts/handoff_sdc.py write --sdc $$< --out $$@ $(call handoff_period_option,$(2)) \
	  --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(1)/arrivals_$(2)_$(corner).txt) \
	  --origin constraints/$(1).$(call handoff_source,$(2)).sdc \
	  --layout "$$(handoff_origin_$(1)) with the SPEF of each corner"
endef

# Timing models of one level and mode: $(call handoff_model_rules,level,mode)
# Each corner is written in a session of its own, from the hand-off constraints
# without the driving cell, which the model would otherwise count into every
# arc. The functional copy also leaves the scan pins free, as the flow's own
# views do, so that its model keeps the scan arcs. The shift copy keeps its
# case analysis, so its model holds the shift paths alone. The slow session of
# HANDOFF_ABSTRACT_MODE also writes the abstract and the netlist.
define handoff_model_rules
$(HANDOFF_WORK)/$(1)/$(2).view.sdc: $(HANDOFF)/$(1)/$(1)_$(2).sdc
	grep -v -e '^set_driving_cell' $(if $(filter func,$(call handoff_source,$(2))),-e '^set_case_analysis') $$< > $$@

$(HANDOFF)/$(1)/$(1)_$(2)_slow.lib $(if $(filter $(HANDOFF_ABSTRACT_MODE),$(2)),$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v) &: \
  $(HANDOFF_WORK)/$(1)/$(2).view.sdc $$(handoff_product_$(1)).odb $(ROOT)/scripts/handoff_views.tcl \
  $$(call handoff_models_$(1),$(2),slow)
	$$(call handoff_view,$(1),$(2),slow,$(if $(filter $(HANDOFF_ABSTRACT_MODE),$(2)),$(HANDOFF)/$(1)/$(1).lef),$(if $(filter $(HANDOFF_ABSTRACT_MODE),$(2)),$(HANDOFF)/$(1)/$(1).v))

$(HANDOFF)/$(1)/$(1)_$(2)_fast.lib: $(HANDOFF_WORK)/$(1)/$(2).view.sdc $$(handoff_product_$(1)).odb \
  $(ROOT)/scripts/handoff_views.tcl $$(call handoff_models_$(1),$(2),fast)
	$$(call handoff_view,$(1),$(2),fast,,)
endef

# Write one model: $(call handoff_view,level,mode,corner,lef or nothing,netlist or nothing)
handoff_view = @echo "== $(1): timing model in mode $(2) at the $(3) corner" && \
  VIEW_NAME=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_PERIOD=$(call handoff_period,$(2)) VIEW_ORIGIN=$(handoff_origin_$(1)) \
  VIEW_LIBS="$(handoff_kit_$(1)_$(3)) $(call handoff_models_$(1),$(2),$(3))" \
  VIEW_DB=$(handoff_product_$(1)).odb VIEW_SDC=$(HANDOFF_WORK)/$(1)/$(2).view.sdc \
  VIEW_SPEF=$(handoff_product_$(1)).$(3).spef VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib VIEW_LEF=$(4) VIEW_NETLIST=$(5) \
  $(HANDOFF_ENV) $(call pnr_run,$(ROOT)/scripts/handoff_views.tcl) > $(HANDOFF_WORK)/$(1)/views_$(2)_$(3).log 2>&1 \
  || (tail -20 $(HANDOFF_WORK)/$(1)/views_$(2)_$(3).log; exit 1); \
  grep '^views:' $(HANDOFF_WORK)/$(1)/views_$(2)_$(3).log

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode)))$(eval $(call handoff_model_rules,$(level),$(mode)))))

# Copies of the signed-off layout and parasitics
$(HANDOFF)/bbfb_lane/bbfb_lane.gds: $(LANE_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(LANE_BUILD)/final.gds $@
$(HANDOFF)/bbfb_core/bbfb_core.gds: $(CORE_PRODUCT).odb
	@mkdir -p $(@D)
	cp $(CORE_PRODUCT).gds $@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bbfb_lane/bbfb_lane_$(corner).spef): \
  $(HANDOFF)/bbfb_lane/bbfb_lane_%.spef: $(LANE_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(LANE_BUILD)/final.$*.spef $@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bbfb_core/bbfb_core_$(corner).spef): \
  $(HANDOFF)/bbfb_core/bbfb_core_%.spef: $(CORE_PRODUCT).odb
	@mkdir -p $(@D)
	cp $(CORE_PRODUCT).$*.spef $@
$(HANDOFF)/bbfb_core/skew_schedule.rst: $(ROOT)/constraints/skew_schedule.rst
	@mkdir -p $(@D)
	cp $< $@

# Every hand-off file
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) \
  $(HANDOFF)/bbfb_core/skew_schedule.rst

# Build both levels through the ECO in order, then write the views
# Each step is a make of its own, so that the ECO reads the top's final
# products only once they are rebuilt.
.PHONY: handoff handoff-views gds lef liberty netlist spef sdc
handoff:
	$(MAKE) --no-print-directory lane-final lane-views
	$(MAKE) --no-print-directory core-final
	$(MAKE) --no-print-directory core-eco
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_FILES)
	@echo "== hand-off views in $(HANDOFF)"
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

# Each view alone
gds lef liberty netlist spef sdc: handoff

# Read-back of the hand-off views
# The abstract of each level is compared with its layout. The timer then reads
# each level's models, netlist, SPEF and constraints in every mode, grade and
# corner, without CLK_S_PERIOD, and times the top on the lane's models and flat
# on the lane's netlist. The two must agree across each lane's boundary within
# READBACK_MARGIN (ns).
READBACK := $(HANDOFF_WORK)/readback
READBACK_MARGIN ?= 0.02
READBACK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
READBACK_KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
readback_layout = $(PYTHON_EXE) $(ROOT)/scripts/readback_layout.py --lef $(1) --gds $(2) --cell $(3) \
  --layer-map $(READBACK_PLATFORM)/sg13g2.map --layer-properties $(READBACK_PLATFORM)/sg13g2.lyp \
  --kit-layers $(READBACK_KIT_LAYERS)

# Run one read-back session: $(call readback_run,step,level,mode,corner,libs,models,netlists,spefs,log[,sdc])
readback_run = READBACK_STEP=$(1) READBACK_LEVEL=$(2) READBACK_MODE=$(3) READBACK_CORNER=$(4) \
  READBACK_LIBS="$(5)" READBACK_MODELS="$(6)" READBACK_NETLISTS="$(7)" READBACK_SPEFS="$(8)" \
  READBACK_SDC=$(or $(10),$(HANDOFF)/$(2)/$(2)_$(3).sdc) READBACK_PERIOD=$(call handoff_period,$(3)) \
  READBACK_FIGURES=$(dir $(9))model_$(3)_$(4).txt READBACK_MARGIN=$(READBACK_MARGIN) \
  $(HANDOFF_ENV) $(call pnr_run,$(ROOT)/scripts/readback.tcl) > $(9) 2>&1; \
  rc=$$?; grep '^readback:' $(9); grep '^\[ERROR' $(9) && rc=1; [ $$rc -eq 0 ] || status=1

readback_lane_views = $(HANDOFF)/bbfb_lane/bbfb_lane.v
readback_top_views = $(HANDOFF)/bbfb_core/bbfb_core.v

.PHONY: handoff-readback handoff-readback-selftest handoff-outline-selftest handoff-grade-selftest
handoff-readback: $(HANDOFF_FILES)
	@mkdir -p $(READBACK)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  echo "== $$level: abstract against layout"; \
	  $(call readback_layout,$(HANDOFF)/$$level/$$level.lef,$(HANDOFF)/$$level/$$level.gds,$$level) \
	    > $(READBACK)/layout_$$level.log 2>&1 || status=1; cat $(READBACK)/layout_$$level.log; \
	done; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "== bbfb_lane: views read back in mode $(mode) at the $(corner) corner"; \
	  $(call readback_run,read,bbfb_lane,$(mode),$(corner),$(handoff_kit_bbfb_lane_$(corner)) \
	    $(HANDOFF)/bbfb_lane/bbfb_lane_$(mode)_$(corner).lib,$(HANDOFF)/bbfb_lane/bbfb_lane_$(mode)_$(corner).lib, \
	    $(readback_lane_views),$(HANDOFF)/bbfb_lane/bbfb_lane_$(corner).spef,$(READBACK)/read_bbfb_lane_$(mode)_$(corner).log); \
	  echo "== bbfb_core: views read back and timed on the lane models in mode $(mode) at the $(corner) corner"; \
	  $(call readback_run,hier,bbfb_core,$(mode),$(corner),$(handoff_kit_bbfb_core_$(corner)) \
	    $(HANDOFF)/bbfb_core/bbfb_core_$(mode)_$(corner).lib $(call handoff_lane_model,$(mode),$(corner)), \
	    $(HANDOFF)/bbfb_core/bbfb_core_$(mode)_$(corner).lib $(call handoff_lane_model,$(mode),$(corner)), \
	    $(readback_top_views),$(HANDOFF)/bbfb_core/bbfb_core_$(corner).spef,$(READBACK)/hier_$(mode)_$(corner).log); \
	  echo "== bbfb_core: timed flat in mode $(mode) at the $(corner) corner"; \
	  $(call readback_run,flat,bbfb_core,$(mode),$(corner),$(handoff_kit_bbfb_core_$(corner)) \
	    $(call kit_sram_$(corner),$(LANE_SRAM)),,$(readback_top_views) $(readback_lane_views), \
	    $(HANDOFF)/bbfb_core/bbfb_core_$(corner).spef $(HANDOFF)/bbfb_lane/bbfb_lane_$(corner).spef, \
	    $(READBACK)/flat_$(mode)_$(corner).log);)) \
	if [ $$status -eq 0 ]; then echo "readback: PASS every view"; else echo "readback: FAIL, see $(READBACK)"; fi; \
	exit $$status

# Show that the read-back fails on bad views
# The top's abstract gets a lower outline and a moved pin, and the top is
# timed at the fast corner on the lane's slow model in each functional grade.
READBACK_SELFTEST := $(READBACK)/selftest
handoff-readback-selftest: $(HANDOFF_FILES) handoff-outline-selftest handoff-grade-selftest
	@mkdir -p $(READBACK_SELFTEST)
	python3 $(ROOT)/scripts/readback_bad_lef.py --lef $(HANDOFF)/bbfb_core/bbfb_core.lef \
	  --out $(READBACK_SELFTEST)/bbfb_core.lef --shrink 1 --move kick_valid 2 0
	@if $(call readback_layout,$(READBACK_SELFTEST)/bbfb_core.lef,$(HANDOFF)/bbfb_core/bbfb_core.gds,bbfb_core) \
	  > $(READBACK_SELFTEST)/layout.log 2>&1; then cat $(READBACK_SELFTEST)/layout.log; \
	  echo "selftest: the bad abstract passed"; exit 1; \
	else grep FAIL $(READBACK_SELFTEST)/layout.log; echo "selftest: the bad abstract fails as it must"; fi
	@$(foreach mode,$(filter func_%,$(HANDOFF_MODES)), \
	status=0; \
	$(call readback_run,hier,bbfb_core,$(mode),fast,$(handoff_kit_bbfb_core_fast) \
	  $(HANDOFF)/bbfb_core/bbfb_core_$(mode)_fast.lib $(call handoff_lane_model,$(mode),slow), \
	  $(HANDOFF)/bbfb_core/bbfb_core_$(mode)_fast.lib $(call handoff_lane_model,$(mode),slow), \
	  $(readback_top_views),$(HANDOFF)/bbfb_core/bbfb_core_fast.spef,$(READBACK_SELFTEST)/hier_$(mode)_fast.log); \
	status=0; \
	$(call readback_run,flat,bbfb_core,$(mode),fast,$(handoff_kit_bbfb_core_fast) $(call kit_sram_fast,$(LANE_SRAM)),, \
	  $(readback_top_views) $(readback_lane_views), \
	  $(HANDOFF)/bbfb_core/bbfb_core_fast.spef $(HANDOFF)/bbfb_lane/bbfb_lane_fast.spef, \
	  $(READBACK_SELFTEST)/flat_$(mode)_fast.log); \
	if [ $$status -eq 0 ]; then echo "selftest: the wrong-corner lane model passed in $(mode)"; exit 1; \
	else echo "selftest: the wrong-corner lane model fails in $(mode) as it must"; fi;)

# Show that the outline check fails on one shape past the outline
# Both layouts are drawn from the test abstract, with a cell row and a turned
# block inside. The bad one has a TopMetal1 shape 0.63 um past the south side,
# two cells down.
READBACK_CASE := $(ROOT)/tests/cases/handoff_layout/block.lef
readback_case = $(PYTHON_EXE) $(ROOT)/scripts/readback_layout_case.py --lef $(READBACK_CASE) --cell handoff_block \
  --layer-map $(READBACK_PLATFORM)/sg13g2.map --layer-properties $(READBACK_PLATFORM)/sg13g2.lyp --out $(1)
handoff-outline-selftest:
	@mkdir -p $(READBACK_SELFTEST)
	$(call readback_case,$(READBACK_SELFTEST)/outline_good.gds)
	$(call readback_case,$(READBACK_SELFTEST)/outline_bad.gds) --overhang 126/0 south 0.63
	@if $(call readback_layout,$(READBACK_CASE),$(READBACK_SELFTEST)/outline_good.gds,handoff_block) \
	  > $(READBACK_SELFTEST)/outline_good.log 2>&1; then grep 'lies inside the outline' $(READBACK_SELFTEST)/outline_good.log; \
	  echo "selftest: the drawn layout passes"; \
	else cat $(READBACK_SELFTEST)/outline_good.log; echo "selftest: the drawn layout failed"; exit 1; fi
	@if $(call readback_layout,$(READBACK_CASE),$(READBACK_SELFTEST)/outline_bad.gds,handoff_block) \
	  > $(READBACK_SELFTEST)/outline_bad.log 2>&1; then cat $(READBACK_SELFTEST)/outline_bad.log; \
	  echo "selftest: the shape past the outline passed"; exit 1; \
	elif grep 'FAIL.*126/0 TopMetal1.drawing 0.630 um south' $(READBACK_SELFTEST)/outline_bad.log; then \
	  echo "selftest: the shape past the outline fails as it must"; \
	else cat $(READBACK_SELFTEST)/outline_bad.log; echo "selftest: the shape past the outline failed for another reason"; exit 1; fi

# Show that the read-back fails on a functional copy that is not its grade's own
# One copy of the lane's 130 MHz constraints takes its period from
# CLK_S_PERIOD again, and the 120 MHz copy is read as the 130 MHz one.
READBACK_GRADE_CASE := $(READBACK_SELFTEST)/bbfb_lane_func_130_environment.sdc
readback_lane_grade = $(call readback_run,read,bbfb_lane,func_130,slow,$(handoff_kit_bbfb_lane_slow) \
  $(HANDOFF)/bbfb_lane/bbfb_lane_func_130_slow.lib,$(HANDOFF)/bbfb_lane/bbfb_lane_func_130_slow.lib, \
  $(readback_lane_views),$(HANDOFF)/bbfb_lane/bbfb_lane_slow.spef,$(READBACK_SELFTEST)/$(1).log,$(2))
handoff-grade-selftest: $(HANDOFF_FILES)
	@mkdir -p $(READBACK_SELFTEST)
	sed 's/-period [0-9.]*/-period $$::env(CLK_S_PERIOD)/' $(HANDOFF)/bbfb_lane/bbfb_lane_func_130.sdc > $(READBACK_GRADE_CASE)
	@grep -q -- '-period $$::env(CLK_S_PERIOD)' $(READBACK_GRADE_CASE) || { echo "selftest: no clock period to replace"; exit 1; }
	@status=0; \
	$(call readback_lane_grade,grade_environment,$(READBACK_GRADE_CASE)); \
	if [ $$status -eq 0 ]; then echo "selftest: the copy that reads CLK_S_PERIOD passed"; exit 1; \
	elif grep -q 'FAIL.*reading.*CLK_S_PERIOD' $(READBACK_SELFTEST)/grade_environment.log; then \
	  echo "selftest: the copy that reads CLK_S_PERIOD fails as it must"; \
	else cat $(READBACK_SELFTEST)/grade_environment.log; echo "selftest: the copy that reads CLK_S_PERIOD failed for another reason"; exit 1; fi
	@status=0; \
	$(call readback_lane_grade,grade_other,$(HANDOFF)/bbfb_lane/bbfb_lane_func_120.sdc); \
	if [ $$status -eq 0 ]; then echo "selftest: the 120 MHz copy passed as the 130 MHz one"; exit 1; \
	elif grep -q 'FAIL.*CLK_S period 8.333 ns' $(READBACK_SELFTEST)/grade_other.log; then \
	  echo "selftest: the 120 MHz copy read as the 130 MHz one fails as it must"; \
	else cat $(READBACK_SELFTEST)/grade_other.log; echo "selftest: the 120 MHz copy failed for another reason"; exit 1; fi

BLOCK_TARGETS += handoff handoff-views handoff-readback handoff-readback-selftest handoff-outline-selftest \
  handoff-grade-selftest
