# Lane floorplan hook

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Swap the flops for scan flops
# This runs before the power grid, because the scan swap fails once the grid
# exists. The lane has no synchronizer, so no flop is kept out.
scan_swap_flops {}
