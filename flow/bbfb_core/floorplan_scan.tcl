# Top floorplan hook

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Swap the flops for scan flops
# This runs before the power grid, because the scan swap fails once the grid
# exists. The reset synchronizers' first stages keep their plain flops.
scan_swap_flops $::env(TOP_SCAN_EXCLUDED)
