# Top global placement hook

source $::env(PROJECT_ROOT)/flow/common/ties.tcl

# Keep the shared tie buffers
ties_keep_buffers
