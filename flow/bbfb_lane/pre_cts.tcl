# Lane clock tree start hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

# Estimate each corner's wires, clock wires on Metal4
# The trunk nets route on Metal4 and Metal5, above the crowded signal layers.
source $::env(PROJECT_ROOT)/flow/common/rc_corners.tcl
rc_corners_set Metal4

# Take the history SRAM clock pins off the tree
clock_detach_offsets bbfb_lane
