# Full-height supply columns

# Run every TopMetal1 column over the whole height of the block. The grid generator stops the
# core straps short of each SRAM and lane, so the columns join the band's straps, the SRAM
# grids and the lanes' own straps, which lie on the same columns; they are the supply pins too
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set half_width [expr { round($::env(TOP_STRAP_WIDTH) * $dbu / 2.0) }]
set pitch [expr { round($::env(TOP_STRAP_PITCH) * $dbu) }]
set ground_x [expr { round($::env(TOP_STRAP_GROUND_X) * $dbu) }]

foreach name {VSS VDD} first [list $ground_x [expr { $ground_x + $pitch / 2 }]] {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  $pin setPlacementStatus FIRM
  set columns 0
  for { set x $first } { $x + $half_width <= [$die xMax] } { incr x $pitch } {
    set x1 [expr { $x - $half_width }]
    set x2 [expr { $x + $half_width }]
    odb::dbSBox_create $wire $layer $x1 [$die yMin] $x2 [$die yMax] STRIPE
    odb::dbBox_create $pin $layer $x1 [$die yMin] $x2 [$die yMax]
    incr columns
  }
  puts "Supply columns: $columns on $name"
}

# Add the channel's ground column, which lies off the pitch between the lanes
set lane_master [[ord::get_db] findMaster bbfb_lane]
set x [expr { [$lane_master getWidth] + round($::env(TOP_CHANNEL_GROUND_X) * $dbu) }]
set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
$pin setPlacementStatus FIRM
odb::dbSBox_create $wire $layer [expr { $x - $half_width }] [$die yMin] [expr { $x + $half_width }] [$die yMax] STRIPE
odb::dbBox_create $pin $layer [expr { $x - $half_width }] [$die yMin] [expr { $x + $half_width }] [$die yMax]
puts "Supply columns: channel ground at [expr { $x / double($dbu) }] um"
