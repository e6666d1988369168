# Top clock tree start hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

# Estimate each corner's wires
source $::env(PROJECT_ROOT)/flow/common/rc_corners.tcl
rc_corners_set
source $::env(PROJECT_ROOT)/flow/bbfb_core/rc_vias.tcl
core_vias_set

# Take the fill-table SRAM clock pins off the tree
clock_detach_offsets bbfb_core
