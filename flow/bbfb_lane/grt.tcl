# Lane global route hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

# Read the constraints again on the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Tune the history SRAM taps on the global routes
# The routed clock wires take other layers than the tree step foresaw, and
# their estimate from the global routes comes within about 30 ps of the
# extracted one.
set ::clock_parasitics global_routing
clock_restore_taps CLK_S bbfb_lane {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tune_taps CLK_S 2

# Legalize the tap buffers and repair again
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Take out the repair's unloaded buffers
source $::env(PROJECT_ROOT)/flow/common/unloaded.tcl
global_route -start_incremental
remove_unloaded_buffers
global_route -end_incremental

# Add antenna diodes with margin
# The stock repair is off, because this one keeps 30% below each ratio, so
# that detailed routing's longer wires stay within the rule.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the scheduled offsets on the global routes
estimate_parasitics -global_routing
clock_report_offsets bbfb_lane CLK_S $::env(REPORTS_DIR)/clock_offsets_grt.rpt
