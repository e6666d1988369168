# Top placement hook

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/ties.tcl
source $::env(PROJECT_ROOT)/flow/bbfb_core/scan_chains.tcl

# Free the fill-table output registers for the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_table.output_q*} [string map {\\ ""} [$inst getName]]] } {
    $inst setPlacementStatus PLACED
  }
}

# Take out the strips' density caps of the global placement
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr capped
  }
}
if { $capped != [llength $::env(TOP_STRIP_MAX_DENSITY)] / 2 } {
  error "found $capped strip density caps after global placement"
}

# Move the scheduler, crossbar and reorder buffer out of the pin strips
source $::env(PROJECT_ROOT)/flow/bbfb_core/centre_units.tcl

# Move the fill table's pair selects ahead of the scan stitching
source $::env(PROJECT_ROOT)/flow/bbfb_core/table_selects.tcl

# Move the logic that serves one fill-table SRAM's inputs alone to that SRAM
source $::env(PROJECT_ROOT)/flow/bbfb_core/table_inputs.tcl

# Stitch the scan chains by location
# Chain c starts with lane chain c mod 2 of lane c div 2, as the RTL wires the
# lanes' scan inputs, and goes on through a slice of columns 20 um wide on
# that lane's side of the strip.
set lane_chains {
  {u_lane0 0} {u_lane0 1} {u_lane1 0} {u_lane1 1}
  {u_lane2 0} {u_lane2 1} {u_lane3 0} {u_lane3 1}
}
core_scan_stitch $lane_chains $::env(TOP_SCAN_CHAINS) 20.0 $::env(LANE_CHAINS) $::env(REPORTS_DIR)/scan_chains.rpt

# Buffer the scan ports that the stitching joined to flops
scan_buffer_ports {scan_in* scan_out*} sg13g2_buf_1

# Regroup the tied pins by location
# The fill-table SRAMs' tied inputs (BIST pins, delay settings) lie along
# their 784 um edges, where a synthesized group of eight spans hundreds of
# microns. Eight pins within 30 um share a tie cell, as in the lane.
# Stitching comes first, since it takes the scan pins off the tie-low net.
ties_regroup 8 30.0

