# Lane clock tree start hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

# Estimate clock wires on Metal4
# The trunk nets route on Metal4 and Metal5, above the crowded signal layers.
set_wire_rc -clock -layer Metal4

# Take the history SRAM clock pins off the tree
clock_detach_offsets bbfb_lane
