# Lane clock tree hook

# Read the constraints again on the built tree
# The port budgets then count from the register nearest the mean arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Hang the history SRAM clock pins early on the tree
clock_attach_offsets CLK_S {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 12

# Repair setup and hold, then legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Tune the taps on the legal placement and repair hold again
clock_tune_taps CLK_S 1
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the offsets and the tree
estimate_parasitics -placement
clock_report_offsets bbfb_lane CLK_S $::env(REPORTS_DIR)/clock_offsets.rpt
report_clock_latency -clock CLK_S -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
