# Top floorplan outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes and the fill-table SRAMs by master
# The cell area is that of the scan-inserted netlist: every flop counts as its
# scan twin unless the scan swap keeps it out, and the tie cells count as the
# flow will insert them.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/outline.tcl
set lane_master ""
set table_master ""
set lane_count 0
set table_count 0
set cell_area [outline_tie_area]
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "bbfb_lane" } {
    set lane_master $master
    incr lane_count
  } elseif { [string match "RM_IHPSG13_1P_512x64*" [$master getName]] } {
    set table_master $master
    incr table_count
  } elseif { ![$master isBlock] } {
    set twin [scan_twin [$master getName]]
    if { $twin != "" && ![scan_excluded [$inst getName] $::env(TOP_SCAN_EXCLUDED)] } {
      set plain_area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
      set master [[ord::get_db] findMaster $twin]
      set scan_area [expr { $scan_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) - $plain_area }]
    }
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
if { $lane_count != 4 || $table_count != 4 } {
  error "expected 4 lanes and 4 fill-table SRAMs, found $lane_count and $table_count"
}
puts [format "Floorplan: the scan swap adds %.0f um2 and the tie cells %.0f um2" $scan_area [outline_tie_area]]

# Read the sizes from the abstracts
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set table_width [expr { [$table_master getWidth] / double($dbu) }]
set table_height [expr { [$table_master getHeight] / double($dbu) }]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]

# Use the measured cell area unless the plan's estimate is given
if { [info exists ::env(TOP_CELL_AREA)] && $::env(TOP_CELL_AREA) != "" } {
  puts "Floorplan: using the given cell area $::env(TOP_CELL_AREA) um2 (measured [format %.0f $cell_area] um2)"
  set cell_area $::env(TOP_CELL_AREA)
} else {
  puts "Floorplan: measured scan-inserted cell area [format %.0f $cell_area] um2"
}

# Size the strip: two lanes side by side with the centre channel between them
set channel $::env(TOP_CHANNEL_WIDTH)
set die_width [expr { 2 * $lane_width + $channel }]

# Size the band so that the cells fill the free core area to the target
# The band takes the whole number of rows nearest the target, because the
# floorplan's first repair trims the netlist's buffers and lowers the area
# a little, so rounding up would start below the target by more than a row.
set utilization [expr { $::env(TOP_UTILIZATION) / 100.0 }]
set macro_area [expr { 4 * $lane_width * $lane_height + 4 * $table_width * $table_height }]
set needed_height [expr { ($cell_area / $utilization + $macro_area) / $die_width }]
set band_rows [expr { int(round(($needed_height - 2 * $lane_height) / $row_height)) }]

# Keep the strip under the fill-table SRAMs tall enough to route
# The strip carries the SRAM pins, their registers and the band's buses. At
# six rows the band overflowed in global routing whatever the placement, and
# seven routed, so the strip's rows set a floor that can lift the band above
# the height that the target alone gives.
set table_rows [expr { int(ceil($table_height / $row_height - 1e-6)) }]
set strip_floor [expr { $table_rows + $::env(TOP_STRIP_ROWS) }]
if { $band_rows < $strip_floor } {
  puts [format "Floorplan: the utilization target gives %d band rows, the strip needs %d" $band_rows $strip_floor]
  set band_rows $strip_floor
}

# Start the band on the first row edge above the south lanes, since rows start at the die edge
set band_bottom [expr { ceil($lane_height / $row_height - 1e-6) * $row_height }]
set band_height [expr { $band_rows * $row_height }]
set die_height [expr { $band_bottom + $band_height + $lane_height }]

# Make the core the die: the lanes sit at its edges and the rows under them are cut
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

# Report the outline
set free_area [expr { $die_width * $die_height - $macro_area }]
puts [format "Floorplan: die %.2f x %.2f um (aspect %.2f), band %d rows = %.2f um, pin strip %d rows" \
  $die_width $die_height [expr { $die_width / $die_height }] $band_rows $band_height \
  [expr { int(floor(($band_height - $table_height) / $row_height)) }]]
puts [format "Floorplan: free core area %.0f um2, utilization %.1f%%" \
  $free_area [expr { 100.0 * $cell_area / $free_area }]]
