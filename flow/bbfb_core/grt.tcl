# Top global route hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl
source $::env(PROJECT_ROOT)/flow/bbfb_core/clock.tcl

# Read the constraints again on the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Tune the fill-table SRAM taps and the root delay on the global routes
# The routed clock wires take other layers than the tree step foresaw, and
# their estimate from the global routes comes close to the extracted one.
set ::clock_parasitics global_routing
clock_restore_taps CLK_S bbfb_core {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tune_taps CLK_S 2
core_clock_delay_root sg13g2_buf_8 2

# Legalize the tap buffers and repair again
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Add antenna diodes with margin
# The stock repair is off, because this one keeps 30% below each ratio, so
# that detailed routing's longer wires stay within the rule.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the scheduled offsets and the lanes on the global routes
estimate_parasitics -global_routing
clock_report_offsets bbfb_core CLK_S $::env(REPORTS_DIR)/clock_offsets_grt.rpt
core_clock_report_lanes CLK_S $::env(REPORTS_DIR)/clock_lanes_grt.rpt
