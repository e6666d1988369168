# Top global placement hook

source $::env(PROJECT_ROOT)/flow/common/ties.tcl

# Keep the shared tie buffers
ties_keep_buffers

# Keep tck as it is through placement
# The clock tree hook builds it as a clock net once the tree builder has put
# the scan clock mux, which is the tree's root, in its place, so the placer's
# and the repair's own buffering must not take it first.
if {$::env(TOP_TCK_SPACING) ne ""} {
  set_dont_touch [get_nets tck]
}
