# Plain channels between the lanes
#
# The plan keeps the channels between lanes 0 and 1 and between lanes 2 and 3
# plain: they carry the sample and kick buses and clk_s, and no logic. The
# rows that the lanes leave in the channels are taken out, so that no cell
# stands there. Left with rows, the placer filled each channel with port
# logic, hold delays and repeaters, which took the channels' tracks from the
# buses (runs/core_channels.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane_master [[ord::get_db] findMaster bbfb_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set band_low [expr { [$die yMin] + $lane_height }]
set band_high [expr { [$die yMax] - $lane_height }]
set channel_west [expr { [$die xMin] + $lane_width }]
set channel_east [expr { [$die xMax] - $lane_width }]

# Take out every row beside the lanes, which must lie in a channel
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $band_low && [$box yMax] > $band_low \
    || [$box yMin] < $band_high && [$box yMax] > $band_high } {
    error [format "row [$row getName] crosses the band's edge at %.2f um" \
      [expr { [$box yMin] / double($dbu) }]]
  }
  if { [$box yMax] <= $band_low || [$box yMin] >= $band_high } {
    if { [$box xMin] < $channel_west || [$box xMax] > $channel_east } {
      error [format "row [$row getName] at %.2f %.2f um lies beside a lane, outside the channels" \
        [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
    }
    odb::dbRow_destroy $row
    incr removed
  }
}
if { $removed == 0 } {
  error "no rows found in the channels between the lanes"
}
puts [format "Channels: %d rows taken out between %.2f and %.2f um" $removed \
  [expr { $channel_west / double($dbu) }] [expr { $channel_east / double($dbu) }]]
