# Lane and fill-table placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Collect the lanes and fill-table SRAMs by master, in name order
set lanes {}
set tables {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { $name == "bbfb_lane" } {
    lappend lanes [$inst getName]
  } elseif { [string match "RM_IHPSG13_1P_512x64*" $name] } {
    lappend tables [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set tables [lsort -dictionary $tables]
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set table_master [[$block findInst [lindex $tables 0]] getMaster]
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set table_width [expr { [$table_master getWidth] / double($dbu) }]
set table_height [expr { [$table_master getHeight] / double($dbu) }]

# Place the lanes with their pin clusters at the strip centre, facing the band
set east_x [expr { $die_width - $lane_width }]
set north_y [expr { $die_height - $lane_height }]
set lane_sites [list \
  [list 0.0 0.0 MX] \
  [list $east_x 0.0 R180] \
  [list 0.0 $north_y R0] \
  [list $east_x $north_y MY]]
proc place_fixed { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  set box [$inst getBBox]
  $inst setLocation [expr { 2 * round($x * $dbu) - [$box xMin] }] \
    [expr { 2 * round($y * $dbu) - [$box yMin] }]
  $inst setPlacementStatus FIRM
}

# Lanes reach the die edge, outside the core rows, so they are placed through the database
foreach lane $lanes where $lane_sites {
  lassign $where x y orientation
  place_fixed [$block findInst $lane] $x $y $orientation
}

# Stand the SRAMs on a row edge just under the north lanes, pins down to the strip
set band_bottom [expr { ceil($lane_height / $row_height - 1e-6) * $row_height }]
set strip_rows [expr { int(floor(($north_y - $band_bottom - $table_height) / $row_height)) }]
set table_y [expr { $band_bottom + $strip_rows * $row_height }]
set west_end $::env(TOP_WEST_END)
set east_end $::env(TOP_EAST_END)
set gap [expr { [info exists ::env(TOP_TABLE_GAP)] && $::env(TOP_TABLE_GAP) ne "" ? $::env(TOP_TABLE_GAP) : 0.0 }]
set table_x [list \
  $west_end \
  [expr { $west_end + $table_width + $gap }] \
  [expr { $die_width - $east_end - 2 * $table_width - $gap }] \
  [expr { $die_width - $east_end - $table_width }]]
foreach table $tables x $table_x {
  set x [expr { round($x / 0.005) * 0.005 }]
  place_fixed [$block findInst $table] $x $table_y R0
}

# Keep the global placer's logic out of the gap inside each SRAM pair
# The gap's rows are left to the repair's buffers, and its vertical tracks let
# the band's nets climb onto Metal5 over the SRAMs halfway along each pair.
if { $gap > 0.0 } {
  foreach pair {{0 1} {2 3}} {
    set west [[[$block findInst [lindex $tables [lindex $pair 0]]] getBBox] xMax]
    set east [[[$block findInst [lindex $tables [lindex $pair 1]]] getBBox] xMin]
    set bottom [[[$block findInst [lindex $tables [lindex $pair 0]]] getBBox] yMin]
    set top [[[$block findInst [lindex $tables [lindex $pair 0]]] getBBox] yMax]
    set blockage [odb::dbBlockage_create $block $west $bottom $east $top]
    $blockage setSoft
    puts [format "Macro gap %.2f to %.2f um, soft placement blockage beside the SRAMs" \
      [expr { $west / double($dbu) }] [expr { $east / double($dbu) }]]
  }
}

# Report the positions
foreach name [concat $lanes $tables] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Macro %-28s %-5s at %8.2f %8.2f to %8.2f %8.2f" $name [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
puts [format "Band: pin strip %d rows (%.2f um), centre %.2f um wide" $strip_rows \
  [expr { $strip_rows * $row_height }] \
  [expr { [lindex $table_x 2] - [lindex $table_x 1] - $table_width }]]
