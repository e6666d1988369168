# Top clock tree start hook

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

# Take the fill-table SRAM clock pins off the tree
clock_detach_offsets bbfb_core
