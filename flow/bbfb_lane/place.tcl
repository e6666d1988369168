# Lane placement hook

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Stitch the scan chains by location
# Two chains of equal length, ordered along bands of 20 um rows.
scan_stitch 2 20.0 $::env(REPORTS_DIR)/scan_chains.rpt
