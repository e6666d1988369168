# Top-level flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
export BLOCK_BUILD ?= $(PROJECT_ROOT)/build/bbfb_core

# Design
export DESIGN_NAME = bbfb_core
export DESIGN_NICKNAME = bbfb_core
export PLATFORM = ihp-sg13g2
export TOP_NETLIST ?= $(BLOCK_BUILD)/synth/netlist.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE ?= $(BLOCK_SDC)

# Fill-table SRAMs and the lane's abstract and timing views at both corners
# The lane's views are read from the copy that the top's make include takes,
# so that a lane run in progress never changes them under a top run.
TABLE_RAM = RM_IHPSG13_1P_512x64_c2_bm_bist
TABLE_DIR = $(PLATFORM_DIR)
export LANE_VIEWS ?= $(BLOCK_BUILD)/lane
export LANE_LEF ?= $(LANE_VIEWS)/bbfb_lane.lef
export LANE_SLOW_LIB ?= $(LANE_VIEWS)/bbfb_lane_slow.lib
export LANE_FAST_LIB ?= $(LANE_VIEWS)/bbfb_lane_fast.lib
export LANE_CHAINS ?= $(LANE_VIEWS)/scan_chains.rpt
export ADDITIONAL_LEFS = $(TABLE_DIR)/lef/$(TABLE_RAM).lef $(LANE_LEF)
export ADDITIONAL_GDS = $(TABLE_DIR)/gds/$(TABLE_RAM).gds $(LANE_VIEWS)/final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TABLE_DIR)/lib/$(TABLE_RAM)_slow_1p08V_125C.lib $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(TABLE_DIR)/lib/$(TABLE_RAM)_fast_1p32V_m55C.lib $(LANE_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Run
# Seven threads, at which the release layout was made; four and eight
# threads gave it byte for byte too (runs/grades.rst)
export NUM_CORES = 7
export SKIP_REPORT_METRICS = 1

# Outline
# The outline fixed at RTL freeze is 4450.00 x 1096.20 um, two 50 um channels and a band of
# 58 rows with seven-row strips under the fill-table SRAMs (flow/bbfb_core/frozen.txt, which
# the floorplan check holds). Its first global route failed in every attempt, the strips
# under the west pair being over their tracks (runs/core_frozen_outline.rst), so the layout
# keeps release 1.2's outline: 30 um channels and a band of 59 rows, 20.00 um narrower and
# 3.78 um taller. The core is inset by one site and one row on every side, so that the wells
# of the edge rows and the grid lie inside the die; the lanes stand at the die's edges.
export TOP_CHANNEL_WIDTH = 30
export TOP_BAND_ROWS = 59
export DIE_AREA = 0 0 4430.00 1099.98
export CORE_AREA = 0.48 3.78 4429.52 1096.20

# Starting utilization of the specification
export TOP_UTILIZATION = 52

# Rows of the strip under the fill-table SRAMs, which the band leaves; with
# seven rows the detailed route did not converge beside the west pair's
# selects, in release 1.3 as in release 1.1 (runs/core_buses.rst)
export TOP_STRIP_ROWS = 8

export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl

# Scan
# The first stage of each reset synchronizer keeps its plain flop, so that no
# chain starts or ends on it.
export TOP_SCAN_EXCLUDED = u_clocks.u_rst_*_sync.stage1_n*
export TOP_SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_scan.tcl

# Plain channels: the rows between the lanes are taken out after the rows are
# cut at the macros
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/channels.tcl

# Band ends: room for the host pins at the west end and the scan pins at the east end
# Narrow ends widen the band's centre, which holds most of the logic.
export TOP_WEST_END = 40
export TOP_EAST_END = 20
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl

# Keep no halo: the pin strip under the SRAMs is only seven rows tall
export MACRO_PLACE_HALO = 0 0

# Grid: the lanes' own TopMetal1 straps, ground at 12.5 um and power at 50 um every 75 um in
# each lane's frame, symmetric about its centre. The 2230 um lane-to-lane step is no whole
# number of pitches, so the east half's columns stand 20 um west of the west half's phase
# (flow/bbfb_core/columns.tcl).
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_columns.tcl
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 75
export TOP_STRAP_GROUND_X = 12.5

# Ground column in the channel between the lanes, 5 um from the west lane, since the pitch
# puts only a power column there (runs/core_ir.rst)
export TOP_CHANNEL_GROUND_X = 5

# Rail vias in the pin strips under the fill-table SRAMs: every column keeps its
# stacks; fewer stacks (4 keeps every fourth) did not route either (runs/core_outline.rst)
export TOP_STRIP_VIA_STEP = 1

# Metal5 over each fill-table SRAM: a pair at 31 um crosses VDD! in the periphery (below
# 38.8 um), the pair at 126 um crosses VDDARRAY! over the array. The lower pair stands as
# high as the periphery allows, because the band's buses climb onto Metal5 right above
# the strip, where a pair at 18 um left more nets than tracks (runs/core_route.rst).
export TOP_TABLE_STRAP_WIDTH = 2.0
export TOP_TABLE_STRAP_SPACING = 2.0
export TOP_TABLE_STRAP_PITCH = 95
export TOP_TABLE_STRAP_OFFSET = 31

# Placement
# A high density keeps the centre's logic in the centre. At 0.60 it spread
# along the strips under the SRAMs, and the band's long nets overflowed them.
# With this release's RTL, 0.75 missed setup by 0.293 ns in the final report
# and its ECO's reroute left 16 violations over u_ram1, while 0.80 met timing
# and routed clean after the ECO (runs/grades.rst, "Layout of release 1.5").
export PLACE_DENSITY = 0.80

# The strips under the SRAMs keep the load of the committed density when the
# target density is lower (runs/core_centre_units.rst). At 0.70 the end of
# global placement put 4,700 um2 more in the strip under u_ram2, mostly the
# reorder buffer, and 1,900 um2 more of the AXI slave in the strip under
# u_ram0, and both ends of the band then failed detailed route.
# The scheduler, crossbar and reorder buffer leave the strips for the centre
# once global placement ends (flow/bbfb_core/centre_units.tcl).
export TOP_CENTRE_UNITS = u_scheduler u_crossbar u_reorder
# The strips of the west pair are held during global placement to the cell
# density that they carry at 0.75 at the end of global placement, plus about
# a point and a half, the output registers included: 28% under u_ram0 (26.5%
# at 0.75, 34.3% at 0.70 without the cap) and 41% under u_ram1 (39.5%). With
# the cap under u_ram0 alone, 0.80 pushed the AXI slave's cells into the strip
# under u_ram1 and did not route (runs/core_centre_units.rst).
export TOP_STRIP_MAX_DENSITY = u_ram0 28 u_ram1 41

# No cell stands within this many um of a fill-table SRAM's west or east edge
# (flow/bbfb_core/global_place.tcl)
export TOP_SIDE_GAP = 3.0

# The pair selects stand beside the inner SRAMs, stacked over this many rows
# from their registers' height up (flow/bbfb_core/table_selects.tcl)
export TOP_SELECT_ROWS = 16

# The logic that serves one fill-table SRAM's address, enables, masks or data
# alone moves to that SRAM once global placement ends, walking back up to
# this many cells from its pins (flow/bbfb_core/table_inputs.tcl)
export TOP_TABLE_INPUT_DEPTH = 3

# A buffer or inverter on a path with less than 0.5 ns of setup slack that
# drives more than 400 um of wire gets at least drive 4, and more than 800 um
# drive 8, after each repair of the tree and global route steps
# (flow/bbfb_core/drives.tcl). Fitting every long wire (766 cells from 200 um)
# crowded the pair selects and detailed routing did not close (runs/grades.rst).
export TOP_FIT_DRIVES = 400 4 800 8
export TOP_FIT_DRIVES_SLACK = 0.5

# The placer weights nets by timing but leaves the netlist alone, and the
# repairs after it buffer instead. With the placer's own buffering the band of
# 59 rows routed in two of five runs, without it in both runs at seven and
# eight threads (runs/core_channels.rst).
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl

# TCK from the east-edge pin to the scan clock mux, built as a clock net of
# sg13g2_buf_8 at most 180 um apart, so that its edge at every buffer and at
# the mux stays within the tree's aim for clock pins (doc/plan.rst, "Clock
# tree and skew schedule"). At 250 um the extracted edges reached 0.083 to
# 0.128 ns against the aim of 0.080 ns, and the ECO split three of the nets
# (runs/grades.rst).
export TOP_TCK_CELL = sg13g2_buf_8
export TOP_TCK_SPACING = 180
# Each buffer of the chain stands on the free legal site nearest its point,
# within this many um, and is held there
export TOP_TCK_REACH = 60

# Clock tree
# The Liberty fanout limit of 8 binds the leaves, and the skew bound keeps the
# tree builder from spending skew on timing. Buffers 500 um apart give the
# shortest tree, about 1.8 ns at the slow corner, which the hook then delays
# at its root to the port registers' planned insertion. Shorter distances
# gave trees from 2.3 to 3.2 ns that did not follow the distance. The
# fill-table SRAMs join the tree at early taps in the hook, where timing is
# then repaired against port budgets that count from the built tree. The
# scan clock mux and the gate of CLK_CFG are not copied, so that the whole
# tree stays behind the one mux that the hook delays.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export TOP_CLOCK_ROOT = u_clocks.u_scan_mux.u_cell
export CTS_MAX_SKEW = 0.15
# The tree takes no buffer below sg13g2_buf_4: a trunk stage of sg13g2_buf_1 on
# the kick registers' branch came out 0.06 ns later when extracted than on the
# global routes, and put the port registers off their plan (runs/core_outline.rst).
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -no_gate_clones \
  -buf_list "$(CTS_BUF_LIST)"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# Hold margin
# The fill-table SRAM inputs need about 0.1 ns of hold margin, as the plan
# derives for the write data and bit masks.
export HOLD_SLACK_MARGIN = 0.1

# Routing: signals up to TopMetal1, TopMetal2 is left to the chip grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# TopMetal1 keeps no reserve: its pitch of 2.28 um gives a 7.2 um gcell three
# tracks, and a reserve of 0.15 rounded that down to two, so the climbs over
# the SRAMs had a third less room than their tracks (runs/core_buses.rst).
export TOP_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0
# The plain channels have no rows, so Metal2 needs no reserve for cell pins
# there: it keeps that of Metal4. Outside them a cut of 0.57 on top brings
# Metal2 back to its reserve of 0.65 (36,613 against 36,614 tracks at the
# router's count on release_6's clock tree database; the router rounds each
# gcell's tracks down, so the plain quotient of 0.588 would leave 30,990).
export TOP_CHANNEL_ADJUSTMENTS = Metal2 0.15
export TOP_OUTSIDE_CHANNEL_CUTS = Metal2 0.57

# Global route
# The hooks set the layers, tune the taps on the global routes and add the
# antenna diodes at the lanes' edges and the kit's own repair with a margin.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt.tcl
export SKIP_ANTENNA_REPAIR = 1

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Decap and filler cells
# Decap fills the rows ahead of detailed routing (runs/decap_drc.rst), and the
# filler step finds only what a later edit leaves.
export TOP_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_drt.tcl

# Detailed route goes on from its wires, up to three further calls, while
# violations are left (flow/bbfb_core/post_drt.tcl)
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_drt.tcl
export TOP_ROUTE_MORE_CALLS = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final report: extract with the technology LEF's via resistance, as sign-off does
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final.tcl
