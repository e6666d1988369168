# Lane placement hook

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/ties.tcl

# Stitch the scan chains by location
# Two chains of equal length, ordered along bands of 20 um rows.
scan_stitch 2 20.0 $::env(REPORTS_DIR)/scan_chains.rpt

# Buffer the scan ports that the stitching joined to flops
scan_buffer_ports {scan_in* scan_out*} sg13g2_buf_1

# Regroup the tied pins by location
# The history SRAMs' tied inputs lie about 2.5 um apart along their 685 um
# edges, so eight of them span about 25 um, and 30 um of reach keeps each
# tie cell's wires short. Stitching comes first, since it takes the scan
# pins off the tie-low net.
ties_regroup 8 30.0
