# Lane global route start hook

# Estimate each corner's wires
source $::env(PROJECT_ROOT)/flow/common/rc_corners.tcl
rc_corners_set

# Set the layer adjustments and signal layers
source $::env(PROJECT_ROOT)/flow/common/layers.tcl

# Route the clock trunks on Metal4 and Metal5
# The clock tree step priced the trunks on these layers.
set_routing_layers -clock Metal4-Metal5
