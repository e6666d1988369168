# Lane global route hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

# Add antenna diodes with margin
# The stock repair is off, because this one keeps 30% below each ratio, so
# that detailed routing's longer wires stay within the rule.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the scheduled offsets on the global routes
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -global_routing
clock_report_offsets bbfb_lane CLK_S $::env(REPORTS_DIR)/clock_offsets_grt.rpt
