# Top global route hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl
source $::env(PROJECT_ROOT)/flow/bbfb_core/clock.tcl

# Read the constraints again on the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Tune the root delay and then the fill-table SRAM taps on the global routes
# The routed clock wires take other layers than the tree step foresaw, so
# the global routes give the nearer estimate. The root delay goes first, because a change of its count moved the tuned
# taps by up to 0.11 ns (runs/core_route.rst).
set ::clock_parasitics global_routing

# Aim the root delay on plan
# The global routes' lead over extraction is the layout's own: 0.085 ns at
# the slow corner on release 1.2's layout (runs/core_taps.rst), 0.02 to
# 0.05 ns at 130 MHz (runs/grades.rst), so no fixed aim above plan fits
# every layout. The ECO stage measures the extracted tree and moves the root
# delay by whole buffers where that brings it nearer plan.
core_clock_delay_root sg13g2_buf_8 2
clock_restore_taps CLK_S bbfb_core {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tune_taps CLK_S 2

# Legalize the tap buffers and repair again
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper

# Repair slew and capacitance again, with a margin
# Timing repair after the stock flow's design repair left buffers driving
# 1.5 mm of wire, and the extracted slew broke the limit at the slow corner.
# A margin of 10% still leaves 11 pins up to 3% over it, and 30% pushed
# the table SRAM inputs past their setup (runs/core_electrical.rst).
repair_design -slew_margin 10 -cap_margin 10
source $::env(PROJECT_ROOT)/flow/bbfb_core/drives.tcl
global_route -start_incremental
fit_drives $::env(TOP_FIT_DRIVES) $::env(TOP_FIT_DRIVES_SLACK)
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

# Report the scheduled offsets and the lanes on the global routes
estimate_parasitics -global_routing
clock_report_offsets bbfb_core CLK_S $::env(REPORTS_DIR)/clock_offsets_grt.rpt
core_clock_report_lanes CLK_S $::env(REPORTS_DIR)/clock_lanes_grt.rpt
