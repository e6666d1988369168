# Top clock tree hook

source $::env(PROJECT_ROOT)/flow/bbfb_core/clock.tcl

# Read the constraints again on the built tree
# The port budgets then count from the register nearest the mean arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Hang the fill-table SRAM clock pins early on the tree
clock_attach_offsets CLK_S {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 12

# Delay the tree at its root to the port registers' planned insertion
# The tree builder balances the lanes by the latency of their timing views,
# and the lanes and the SRAM taps keep their places in the tree as it moves.
core_clock_delay_root sg13g2_buf_8 16

# Build tck as a clock net from the east-edge pin to the scan clock mux
# The tree builder moves the mux, its root, so the chain is built on the tree.
# It runs along the centre of the pin strip under the fill-table SRAMs.
source $::env(PROJECT_ROOT)/flow/bbfb_core/tck.tcl
if {$::env(TOP_TCK_SPACING) ne ""} {
  set table_bottom [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_table.u_ram0.u_macro] getBBox] yMin]]
  set band_bottom [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_lane0] getBBox] yMax]]
  tck_build_chain $::env(TOP_TCK_CELL) $::env(TOP_TCK_SPACING) [expr {($band_bottom + $table_bottom) / 2.0}]
}

# Repair setup and hold, fit the long wires' drives, then legalize
source $::env(PROJECT_ROOT)/flow/bbfb_core/drives.tcl
estimate_parasitics -placement
repair_timing_helper
fit_drives $::env(TOP_FIT_DRIVES) $::env(TOP_FIT_DRIVES_SLACK)
detailed_placement

# Tune the taps and the root delay on the legal placement and repair hold again
# Repair under a skew limit may rebuild parts of the tree, so the tap
# candidates are measured afresh first.
clock_restore_taps CLK_S bbfb_core {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tune_taps CLK_S 1
core_clock_delay_root sg13g2_buf_8 3
estimate_parasitics -placement
repair_timing_helper
fit_drives $::env(TOP_FIT_DRIVES) $::env(TOP_FIT_DRIVES_SLACK)
detailed_placement
check_placement -verbose
tck_check_sites

# Report the offsets, the lanes and the tree
estimate_parasitics -placement
clock_report_offsets bbfb_core CLK_S $::env(REPORTS_DIR)/clock_offsets.rpt
core_clock_report_lanes CLK_S $::env(REPORTS_DIR)/clock_lanes.rpt
report_clock_latency -clock CLK_S -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
