# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back part of each layer for the detailed router
# A layer named in TOP_CHANNEL_ADJUSTMENTS keeps that smaller reserve in the
# plain channels between the lanes, which have no rows and so no cell pins to
# reach, and the rest of the die gets the cut of TOP_OUTSIDE_CHANNEL_CUTS on
# top of it, which the router applies after the layer's own adjustment.
set channel_adjustments [dict create {*}$::env(TOP_CHANNEL_ADJUSTMENTS)]
set outside_cuts [dict create {*}$::env(TOP_OUTSIDE_CHANNEL_CUTS)]
if { [lsort [dict keys $channel_adjustments]] ne [lsort [dict keys $outside_cuts]] } {
  error "TOP_CHANNEL_ADJUSTMENTS and TOP_OUTSIDE_CHANNEL_CUTS name different layers"
}
foreach { layer adjustment } $::env(TOP_LAYER_ADJUSTMENTS) {
  if { [dict exists $channel_adjustments $layer] } {
    set adjustment [dict get $channel_adjustments $layer]
  }
  set_global_routing_layer_adjustment $layer $adjustment
}

# Cut the layers back to their own reserve outside the channels
if { [dict size $outside_cuts] > 0 } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lane_master [[ord::get_db] findMaster bbfb_lane]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
  set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
  set west [expr { $x0 + $lane_width }]
  set east [expr { $x1 - $lane_width }]
  set regions [list \
    [list $x0 $y0 $west $y1] \
    [list $east $y0 $x1 $y1] \
    [list $west [expr { $y0 + $lane_height }] $east [expr { $y1 - $lane_height }]]]
  dict for { layer cut } $outside_cuts {
    foreach region $regions {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
    }
  }
}
