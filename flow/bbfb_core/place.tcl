# Top placement hook

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/bbfb_core/scan_chains.tcl

# Stitch the scan chains by location
# The west slices pass through the west lanes and the east slices through the
# east lanes, along columns 20 um wide.
set lane_chains {
  {u_lane0 0} {u_lane0 1} {u_lane2 0} {u_lane2 1}
  {u_lane1 0} {u_lane1 1} {u_lane3 0} {u_lane3 1}
}
core_scan_stitch $lane_chains $::env(TOP_SCAN_CHAINS) 20.0 $::env(LANE_CHAINS) $::env(REPORTS_DIR)/scan_chains.rpt
