# Supply columns

# List the TopMetal1 supply columns as {net x} pairs in database units
# Each half of the die takes the columns of its own two lanes. The west lanes
# stand upright and the east lanes are mirrored, so the east half's columns lie
# on a phase of their own unless the lane-to-lane step is a whole number of
# pitches. The west half runs up to the east lanes' edge, so the channel gets
# the west phase's columns that fit in it.
proc supply_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
  set lane_width [expr { [[[ord::get_db] findMaster bbfb_lane] getWidth] / double($dbu) }]
  set pitch $::env(TOP_STRAP_PITCH)
  set half_width [expr { $::env(TOP_STRAP_WIDTH) / 2.0 }]
  set split [expr { $lane_width + $::env(TOP_CHANNEL_WIDTH) }]
  set west_ground $::env(TOP_STRAP_GROUND_X)
  set east_ground [expr { fmod(2 * $lane_width + $::env(TOP_CHANNEL_WIDTH) - $west_ground, $pitch) }]
  set columns {}
  foreach {low high ground} [list 0.0 $split $west_ground $split $die_width $east_ground] {
    foreach net {VSS VDD} phase [list $ground [expr { $ground + $pitch / 2.0 }]] {
      set x [expr { $phase - $pitch * floor($phase / $pitch) }]
      while { $x - $half_width < $low } {
        set x [expr { $x + $pitch }]
      }
      for {} { $x + $half_width <= $high } { set x [expr { $x + $pitch }] } {
        lappend columns [list $net [expr { round($x * $dbu) }]]
      }
    }
  }

  # Add the channel's ground column
  # The pitch puts a power column in the channel but its ground columns over the
  # lanes. A ground column near the channel's west side feeds the band's rails
  # at the channel's mouths, where the centre's logic is densest.
  lappend columns [list VSS [expr { round(($lane_width + $::env(TOP_CHANNEL_GROUND_X)) * $dbu) }]]
  return $columns
}

# Give the ground phase of the half that holds a point, in microns
proc supply_ground_phase { x } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane_width [expr { [[[ord::get_db] findMaster bbfb_lane] getWidth] / double($dbu) }]
  set split [expr { $lane_width + $::env(TOP_CHANNEL_WIDTH) }]
  if { $x < $split } {
    return $::env(TOP_STRAP_GROUND_X)
  }
  return [expr { fmod(2 * $lane_width + $::env(TOP_CHANNEL_WIDTH) - $::env(TOP_STRAP_GROUND_X), $::env(TOP_STRAP_PITCH)) }]
}
