# Lane partition layout settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bbfb_lane
export DESIGN_NICKNAME = bbfb_lane

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BLOCK_BUILD)/synth/netlist.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(BLOCK_SDC)

# Corners with the history SRAM's views
LANE_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LANE_SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(LANE_SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(LANE_SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(LANE_SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(LANE_SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

# Run
export NUM_CORES = 6
export SKIP_REPORT_METRICS = 1

# Floorplan
# Outline fixed at RTL freeze (doc/plan.rst, "Measured outline at RTL freeze");
# outline.tcl writes the core from it and reports the utilization.
export LANE_DIE_WIDTH = 2200.00
export LANE_DIE_HEIGHT = 438.48
-include $(BLOCK_BUILD)/outline.mk
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/layers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/bbfb_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/place.tcl

# Clock tree
# The library's fanout limit of 8 binds the leaves, and a skew bound keeps the
# tree builder from spending skew on timing. Timing is repaired in the hook,
# once the history SRAMs hang on their early taps and the port budgets count
# from the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/cts.tcl

# Hold margin
# The SRAM inputs need about 0.1 ns of hold margin at the slow corner, as the
# plan derives for the write data and bit masks.
export HOLD_SLACK_MARGIN = 0.1

# Global route
# The hooks set the layer adjustments and repair antennas with a margin.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/bbfb_lane/grt.tcl
export SKIP_ANTENNA_REPAIR = 1

# Filler cells
# Decap cells break the kit's rule M1.b, so the rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
