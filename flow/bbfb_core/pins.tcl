# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set lane_master [[ord::get_db] findMaster bbfb_lane]
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set vertical_pitch 0.48
set horizontal_pitch 0.42

proc port_names { block patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched == {} } {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread a group over alternate layers on adjacent tracks, centred on a point
# With a group step, each run of one pin per layer starts a group step after
# the last, so that every layer keeps free tracks between its pins.
proc place_group { names edge centre step layers {group_step 0} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
  set die_height [expr { [[$block getDieArea] dy] / double($dbu) }]
  set pin_depth 1.0
  set count [llength $names]
  set per_group [llength $layers]
  if { $group_step == 0 } {
    set group_step [expr { $per_group * $step }]
  }
  set groups [expr { ($count + $per_group - 1) / $per_group }]
  set span [expr { ($groups - 1) * $group_step + ($per_group - 1) * $step }]
  set first [expr { round(($centre - $span / 2.0) / $step) * $step }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % $per_group }]]
    set along [expr { $first + ($index / $per_group) * $group_step + ($index % $per_group) * $step }]
    switch $edge {
      north { set location [list $along $die_height]; set size [list 0.2 $pin_depth] }
      south { set location [list $along 0.0]; set size [list 0.2 $pin_depth] }
      west { set location [list 0.0 $along]; set size [list $pin_depth 0.2] }
      east { set location [list $die_width $along]; set size [list $pin_depth 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %3d on the %-5s edge from %.2f to %.2f um" $count $edge $first \
    [expr { $along }]]
}

# Put the kicks in the north channel
# Pairs of pins on Metal2 and Metal4 are spread as widely as the channel allows,
# one micron clear of each lane, on a whole number of tracks: every three
# tracks in a 50 um channel (41 um for the 57 kick pins), every two in a 30 um
# channel (27 um). The band trial packed them into 27 um of the 50 um channel,
# which crowded the channel's mouth.
set channel_centre [expr { $die_width / 2.0 }]
set channel_width [expr { $die_width - 2 * $lane_width }]
set widest_group [expr { ([llength [port_names $block {kick_data* kick_valid}]] + 1) / 2 }]
set channel_tracks [expr { int(floor(($channel_width - 2.0 - $vertical_pitch) / ($widest_group - 1) / $vertical_pitch + 1e-6)) }]
if { $channel_tracks < 2 } {
  error [format "the %.2f um channel is too narrow for %d pairs of pins" $channel_width $widest_group]
}
set channel_step [expr { min(3, $channel_tracks) * $vertical_pitch }]
place_group [port_names $block {kick_data* kick_valid}] north $channel_centre \
  $vertical_pitch {Metal2 Metal4} $channel_step

# Put the samples, clock and datapath reset in the south channel, the clock in the middle
set south [concat \
  [lrange [port_names $block smp_data*] 0 23] {smp_valid rst_s_n clk_s smp_rev} \
  [lrange [port_names $block smp_data*] 24 end]]
place_group $south south $channel_centre $vertical_pitch {Metal2 Metal4} $channel_step

# Put the host port at the west end of the band
set band_centre [expr { $die_height / 2.0 }]
set host [port_names $block {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* cfg_clk rst_cfg_n}]
set host_step [expr { 4 * $horizontal_pitch }]
place_group $host west $band_centre $host_step {Metal3 Metal5}

# Put the scan port at the east end of the band
set scan [port_names $block {tck scan_mode scan_en scan_in* scan_out*}]
place_group $scan east $band_centre $host_step {Metal3 Metal5}

# Check that every pin lies in its channel or band
set band_low $lane_height
set band_high [expr { $die_height - $lane_height }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { [$box xCenter] / double($dbu) }]
  set y [expr { [$box yCenter] / double($dbu) }]
  set in_channel [expr { $x > $lane_width && $x < $die_width - $lane_width }]
  set in_band [expr { $y > $band_low && $y < $band_high }]
  if { !$in_channel && !$in_band } {
    error "pin [$bterm getName] at $x $y lies beside a lane"
  }
}
