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

# Lane views
# The top reads a copy of the lane's abstract, timing views, chain report and GDS.
# A file is copied again only when its content changes, and the copy is never
# a make target of the lane, so a top run never starts a lane run.
CORE_LANE_VIEWS := $(CORE_BUILD)/lane
CORE_LANE_FILES := bbfb_lane.lef bbfb_lane_slow.lib bbfb_lane_typ.lib bbfb_lane_fast.lib scan_chains.rpt final.gds
$(CORE_LANE_VIEWS)/copied: FORCE
	@mkdir -p $(@D)
	@for file in $(CORE_LANE_FILES); do \
	  [ -f $(LANE_BUILD)/$$file ] || { echo "$(CORE): the lane has no $$file yet"; exit 1; }; \
	  cmp -s $(LANE_BUILD)/$$file $(@D)/$$file || { cp $(LANE_BUILD)/$$file $(@D)/$$file; echo "$(CORE): took the lane's $$file"; }; \
	done; touch $@

# Views for pictures and checks
bbfb_core_lefs := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(CORE_SRAM)) $(CORE_LANE_VIEWS)/bbfb_lane.lef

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

# Keep the synthesized netlist where sign-off reads it
$(CORE_BUILD)/synth.v: $(CORE_BUILD)/synth/netlist.v
	cp $< $@

# Layout inputs
core_flow := $(ROOT)/flow/bbfb_core
bbfb_core_floorplan_inputs := $(addprefix $(core_flow)/,config.mk outline.tcl floorplan.tcl floorplan_scan.tcl \
  macros.tcl channels.tcl pins.tcl pdn.tcl pdn_columns.tcl columns.tcl tracks.tcl fastroute.tcl) \
  $(addprefix $(ROOT)/flow/common/,scan.tcl outline.tcl) $(CORE_LANE_VIEWS)/bbfb_lane.lef
bbfb_core_place_inputs := $(addprefix $(core_flow)/,config.mk global_place.tcl place.tcl centre_units.tcl table_selects.tcl table_inputs.tcl scan_chains.tcl) \
  $(addprefix $(ROOT)/flow/common/,scan.tcl ties.tcl) $(CORE_LANE_VIEWS)/scan_chains.rpt
bbfb_core_cts_inputs := $(addprefix $(core_flow)/,pre_cts.tcl cts.tcl clock.tcl tck.tcl rc_vias.tcl drives.tcl) $(addprefix $(ROOT)/flow/common/,clock.tcl rc_corners.tcl) \
  $(ROOT)/constraints/skew_schedule.tcl $(CORE_LANE_VIEWS)/bbfb_lane_slow.lib $(CORE_LANE_VIEWS)/bbfb_lane_fast.lib
bbfb_core_route_inputs := $(addprefix $(core_flow)/,pre_grt.tcl grt.tcl fastroute.tcl clock.tcl pre_drt.tcl post_drt.tcl rc_vias.tcl drives.tcl) \
  $(addprefix $(ROOT)/flow/common/,rc_corners.tcl unloaded.tcl)
bbfb_core_final_inputs := $(addprefix $(ROOT)/flow/common/,gds_check.py rc_corners.py) $(addprefix $(core_flow)/,pre_final.tcl rc_vias.tcl)

# Take the lane's views before a layout stage reads them
$(addprefix $(CORE_BUILD)/stamps/,floorplan.hash place.hash cts.hash route.hash): $(CORE_LANE_VIEWS)/copied

# Keep the extracted wires under the names that the target scripts read
$(CORE_BUILD)/final_slow.spef $(CORE_BUILD)/final_fast.spef: $(CORE_BUILD)/final_%.spef: $(CORE_BUILD)/final.odb
	cp $(CORE_BUILD)/final.$*.spef $@

# Draw the routed top
$(CORE_BUILD)/route.png: $(CORE_BUILD)/route.odb
	STAGE_DEF=$(CORE_BUILD)/route.def PICTURE=$@ PICTURE_LEFS="$(bbfb_core_lefs)" \
	  $(call view_run,$(ROOT)/flow/common/picture.tcl) > $(CORE_BUILD)/route_picture.log 2>&1 \
	  || (tail -20 $(CORE_BUILD)/route_picture.log; exit 1)

# Draw the placed top with its standard cells coloured by unit
# The picture reads the placement's DEF as a file, so it never starts a placement run.
CORE_PLACE_PICTURE_TITLE ?= $(CORE) placement from build/$(CORE)/place.def, drawn by scripts/place_units.py
$(CORE_BUILD)/place_units.png: $(CORE_BUILD)/place.def $(ROOT)/scripts/place_units.py
	$(PYTHON_EXE) $(ROOT)/scripts/place_units.py --def $< --lef $(bbfb_core_lefs) --out $@ \
	  --title "$(CORE_PLACE_PICTURE_TITLE)"

# Targets
BLOCK_TARGETS += core-synth core-floorplan core-place core-cts core-grt core-route core-final core-place-picture
.PHONY: core-synth core-floorplan core-place core-cts core-grt core-route core-final core-place-picture
core-synth: $(CORE_BUILD)/synth/netlist.v $(CORE_BUILD)/synth.v
core-floorplan: $(CORE_BUILD)/floorplan.odb $(CORE_BUILD)/synth.v
core-place: $(CORE_BUILD)/place.odb
core-cts: $(CORE_BUILD)/cts.odb
core-grt: $(CORE_BUILD)/grt.odb
core-route: $(CORE_BUILD)/route.odb $(CORE_BUILD)/route.png
core-final: $(CORE_BUILD)/final.odb $(CORE_BUILD)/final_slow.spef $(CORE_BUILD)/final_fast.spef $(CORE_BUILD)/synth.v
core-place-picture: $(CORE_BUILD)/place_units.png

# Electrical ECO on the routed top
# The ECO runs in a flow variant of its own under build/eco, from the final
# database and its extracted wires, and leaves the final products as they are.
# The stock flow's final step then reports, extracts and streams its result.
ECO_BUILD := $(BUILD)/eco
ECO_SLEW_MARGIN ?= 10
# Setup margin of the ECO's timing repair, in ns, above the 0.16 ns by which
# extraction read the repaired nets later than their global-route estimate
ECO_SETUP_MARGIN ?= 0.2
# Setup that the ECO's extracted wires must show before it stops, in ns, and
# its largest count of repair and route rounds (eco.tcl)
ECO_EXTRACTED_SETUP ?= 0.05
ECO_ROUNDS ?= 3
ECO_THREADS ?= 6

# Inputs that get a buffer beside the pin, and its cell
# Release 1.2 needed three SRAM pins, release_6 one and release_7 one
# (runs/core_eco.rst, runs/core_plain_channels.rst). The layout of the held
# strips passed sign-off's antenna and electrical checks with none
# (runs/core_centre_units.rst, core_signoff_1). Release 1.5's layout needs
# u_ram0's read enable, whose one driver the repair left at 0.633 ns against
# the SRAM's 0.595 ns (runs/grades.rst, "Layout of release 1.5").
ECO_PIN_BUFFERS ?= u_table.u_ram0.u_macro/A_REN
# Cells, or the drivers of nets, that the ECO gives a stronger master, as name:master
ECO_RESIZE ?=
ECO_PIN_BUFFER_CELL ?= sg13g2_buf_4
# The tree's aim for clock pins at the slow corner, with a margin of 5%, and
# the cell that goes halfway along a tck net with a slower edge
ECO_TCK_SLEW ?= 0.080
ECO_TCK_CELL ?= sg13g2_buf_8
# Root delay: the ECO stage measures the routed top's port registers and root
# delay buffers one corner a session on the extracted wires, and takes out or
# adds the count of buffers that brings the port registers nearest their plan
# at both corners, so that no committed count fits one layout. Release 1.3
# took out a fixed one, which suited its own layout (2.442 to 2.621 ns) but
# took the density 0.70 neighbour to 2.317 ns against 2.50 +- 0.15 ns
# (runs/core_centre_units.rst, "The neighbours' ECO").
ECO_ROOT_BUFFER_CELL ?= sg13g2_buf_8
eco_measure_libs_slow := $(KIT_CELL_SLOW) $(call kit_sram_slow,$(CORE_SRAM)) $(CORE_LANE_VIEWS)/bbfb_lane_slow.lib
eco_measure_libs_fast := $(KIT_CELL_FAST) $(call kit_sram_fast,$(CORE_SRAM)) $(CORE_LANE_VIEWS)/bbfb_lane_fast.lib
eco_measure = $(eco_flow) run RUN_SCRIPT=$(core_flow)/eco_measure.tcl RUN_LOG_NAME_STEM=6_0_measure_$(1) \
  ECO_MEASURE_CORNER=$(1) ECO_MEASURE_LIBS="$(eco_measure_libs_$(1))" ECO_MEASURE_DB=$(CORE_BUILD)/final.odb \
  ECO_MEASURE_SDC=$(CORE_FUNC_SDC) ECO_MEASURE_SPEF=$(CORE_BUILD)/final.$(1).spef \
  ECO_MEASURE_OUT=$(ECO_BUILD)/clock_measure_$(1).txt ECO_MEASURE_TAPS=$(ECO_BUILD)/clock_taps_$(1).txt
# Scheduled SRAM taps: the ECO edits the tap of an SRAM whose measured offset
# lies further than ECO_TAP_WINDOW ns from plan at either corner, two thirds
# of the schedule's 0.15 ns tolerance, choosing among tree nets with a pin
# within ECO_TAP_REACH um of the tap buffer's input and the tap buffers'
# sizes, and keeps the edit if it comes ECO_TAP_GAIN ns nearer plan
# (eco_taps.tcl)
ECO_TAP_WINDOW ?= 0.10
ECO_TAP_REACH ?= 30
ECO_TAP_GAIN ?= 0.02
# SRAM taps that the ECO moves up the tree, as instance:net; none is listed
ECO_CLOCK_TAPS ?=
eco_flow = $(call block_flow,$(CORE)) WORK_HOME=$(ECO_BUILD)/flow FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
eco_results = $(ECO_BUILD)/flow/results/$(FLOW_PLATFORM)/$(CORE)/eco

# Record the ECO inputs
# The final products are read as files, never as make targets, so that an
# ECO run never starts an earlier stage.
$(ECO_BUILD)/stamps/eco.hash: FORCE
	@$(STAMP) $@ --text "$(eco_flow) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_EXTRACTED_SETUP=$(ECO_EXTRACTED_SETUP) ECO_ROUNDS=$(ECO_ROUNDS) ECO_PIN_BUFFERS=$(ECO_PIN_BUFFERS) ECO_RESIZE=$(ECO_RESIZE) ECO_PIN_BUFFER_CELL=$(ECO_PIN_BUFFER_CELL) ECO_TCK_SLEW=$(ECO_TCK_SLEW) ECO_TCK_CELL=$(ECO_TCK_CELL) ECO_ROOT_BUFFER_CELL=$(ECO_ROOT_BUFFER_CELL) ECO_CLOCK_TAPS=$(ECO_CLOCK_TAPS) ECO_TAP_WINDOW=$(ECO_TAP_WINDOW) ECO_TAP_REACH=$(ECO_TAP_REACH) ECO_TAP_GAIN=$(ECO_TAP_GAIN) $(eco_measure_libs_slow) $(eco_measure_libs_fast)" $(CORE_BUILD)/stamps/final.hash \
	  $(CORE_BUILD)/final.odb $(CORE_BUILD)/final.slow.spef $(CORE_BUILD)/final.fast.spef \
	  $(core_flow)/eco.tcl $(core_flow)/eco_measure.tcl $(core_flow)/eco_clock_choice.py $(core_flow)/clock.tcl \
	  $(core_flow)/eco_taps.tcl $(core_flow)/eco_rounds.py $(core_flow)/tck.tcl $(PNR_ECO_TCL) \
	  $(ROOT)/flow/common/clock.tcl $(ROOT)/constraints/skew_schedule.tcl $(CORE_FUNC_SDC) $(addprefix $(ROOT)/flow/common/,rc_corners.tcl rc_corners.py unloaded.tcl) $(bbfb_core_final_inputs)

# One ECO round from a routed database, its constraints and its extracted
# wires at each corner: repair, route again, then report, extract and stream
# as the final stage does, and keep the round's logs
# $(call eco_round,round,db,sdc,slow spef,fast spef)
eco_round = rm -rf $(eco_results) && mkdir -p $(eco_results) \
  && cp $(3) $(eco_results)/5_route.sdc && cp $(3) $(eco_results)/6_1_fill.sdc \
  && $(eco_flow) run RUN_SCRIPT=$(core_flow)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_ROUND=$(1) \
  ECO_SOURCE_DB=$(2) ECO_SOURCE_SDC=$(3) ECO_SPEF_SLOW=$(4) ECO_SPEF_FAST=$(5) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PIN_BUFFERS="$(ECO_PIN_BUFFERS)" ECO_RESIZE="$(ECO_RESIZE)" ECO_PIN_BUFFER_CELL=$(ECO_PIN_BUFFER_CELL) \
  ECO_TCK_SLEW=$(ECO_TCK_SLEW) ECO_TCK_CELL=$(ECO_TCK_CELL) ECO_ROOT_BUFFER_CELL=$(ECO_ROOT_BUFFER_CELL) ECO_CLOCK_CHOICE=$(ECO_BUILD)/clock_choice.txt \
  ECO_CLOCK_TAPS="$(ECO_CLOCK_TAPS)" ECO_TAPS_SLOW=$(ECO_BUILD)/clock_taps_slow.txt ECO_TAPS_FAST=$(ECO_BUILD)/clock_taps_fast.txt \
  ECO_TAP_WINDOW=$(ECO_TAP_WINDOW) ECO_TAP_REACH=$(ECO_TAP_REACH) ECO_TAP_GAIN=$(ECO_TAP_GAIN) ECO_TOOL_TCL=$(PNR_ECO_TCL) \
  && $(eco_flow) do-6_final.sdc do-6_report \
  && $(eco_flow) do-gds \
  && cp $(eco_results)/6_final.gds $(ECO_BUILD)/eco.gds \
  && cp $(eco_results)/6_final.sdc $(ECO_BUILD)/eco.sdc \
  && $(eco_flow) run RUN_SCRIPT=$(ROOT)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=6_6_netlist \
  STAGE_DB=$(eco_results)/6_final.odb STAGE_NETLIST=$(ECO_BUILD)/eco.v \
  && cp $(eco_results)/6_final.spef $(ECO_BUILD)/eco.typ.spef \
  && $(call rc_corner_spef,$(eco_results)/6_final.spef,$(ECO_BUILD)/eco.slow.spef,slow) \
  && $(call rc_corner_spef,$(eco_results)/6_final.spef,$(ECO_BUILD)/eco.fast.spef,fast) \
  && $(PYTHON_EXE) $(ROOT)/flow/common/gds_check.py $(ECO_BUILD)/eco.gds $(CORE) \
  && $(eco_flow) run RUN_SCRIPT=$(ROOT)/flow/common/write_stage.tcl RUN_LOG_NAME_STEM=6_5_write \
  STAGE_DB=$(eco_results)/6_final.odb STAGE_SDC=$(ECO_BUILD)/eco.sdc STAGE_DEF=$(ECO_BUILD)/eco.def \
  STAGE_REPORT=$(ECO_BUILD)/eco.rpt STAGE_TIMING=1 STAGE_PARASITICS=extracted \
  STAGE_SPEF_SLOW=$(ECO_BUILD)/eco.slow.spef STAGE_SPEF_FAST=$(ECO_BUILD)/eco.fast.spef \
  && cp $(eco_results)/6_final.odb $(ECO_BUILD)/eco.odb.round \
  && rm -rf $(ECO_BUILD)/logs_round$(1) && cp -r $(ECO_BUILD)/flow/logs $(ECO_BUILD)/logs_round$(1)

# Measure the tree, choose its edits, and run ECO rounds
# The repair prices its new nets on global routes, and the router can draw
# them much longer through the crowded strip rows: on the density 0.70
# neighbour of release 1.4, after the first round's tap edits, a repair that
# read +0.201 ns at its margin came out -0.126 ns extracted (runs/grades.rst).
# While the flow's final report of a round, on its extracted wires, shows
# setup below ECO_EXTRACTED_SETUP or a hold miss, a further round starts from
# that round's products, up to ECO_ROUNDS rounds (eco_rounds.py). A round's
# own session cannot judge its result: with the repair's estimates loaded,
# the same extracted wires read +0.071 ns there.
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/stamps/eco.hash
	@echo "== $(CORE): electrical ECO"
	rm -f $@ $(ECO_BUILD)/eco.odb.round
	rm -rf $(eco_results) $(ECO_BUILD)/round* $(ECO_BUILD)/logs_round*
	mkdir -p $(eco_results)
	$(call eco_measure,slow)
	$(call eco_measure,fast)
	python3 $(core_flow)/eco_clock_choice.py $(ECO_BUILD)/clock_measure_slow.txt $(ECO_BUILD)/clock_measure_fast.txt \
	  $(ECO_BUILD)/clock_choice.txt
	$(call eco_round,1,$(CORE_BUILD)/final.odb,$(CORE_BUILD)/final.sdc,$(CORE_BUILD)/final.slow.spef,$(CORE_BUILD)/final.fast.spef)
	round=1; while :; do \
	  python3 $(core_flow)/eco_rounds.py $(ECO_BUILD)/eco.rpt $$round $(ECO_ROUNDS) $(ECO_EXTRACTED_SETUP); rc=$$?; \
	  if [ $$rc -eq 1 ]; then break; elif [ $$rc -ne 0 ]; then exit 1; fi; \
	  previous=$(ECO_BUILD)/round$$round; mkdir -p $$previous; \
	  cp $(ECO_BUILD)/eco.odb.round $$previous/eco.odb && cp $(ECO_BUILD)/eco.sdc $(ECO_BUILD)/eco.rpt \
	    $(ECO_BUILD)/eco.slow.spef $(ECO_BUILD)/eco.fast.spef $$previous/ || exit 1; \
	  round=$$((round + 1)); \
	  $(call eco_round,$$round,$$previous/eco.odb,$$previous/eco.sdc,$$previous/eco.slow.spef,$$previous/eco.fast.spef) || exit 1; \
	done
	mv $(ECO_BUILD)/eco.odb.round $@

BLOCK_TARGETS += core-eco
.PHONY: core-eco
core-eco: $(ECO_BUILD)/eco.odb
