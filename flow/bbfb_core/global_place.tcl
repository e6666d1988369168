# Top global placement hook

source $::env(PROJECT_ROOT)/flow/common/ties.tcl

# Keep the shared tie buffers
ties_keep_buffers

# Keep tck as it is through global placement
# The placement hook builds it as a clock net once the scan clock mux has its
# place, so the placer's own buffering must not take it first.
if {$::env(TOP_TCK_SPACING) ne ""} {
  set_dont_touch [get_nets tck]
}
