# Top floorplan outline check
#
# The outline is stated in the flow settings (DIE_AREA, CORE_AREA) with its
# derivation in the plan. This check stops the floorplan when the lanes' and
# SRAMs' abstracts no longer fit the stated figures, and reports the starting
# utilization that the netlist gives in them.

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
      set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
if { $lane_count != 4 || $table_count != 4 } {
  error "expected 4 lanes and 4 fill-table SRAMs, found $lane_count and $table_count"
}

# Read the sizes from the abstracts and the site
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set table_width [expr { [$table_master getWidth] / double($dbu) }]
set table_height [expr { [$table_master getHeight] / double($dbu) }]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr { [$site getHeight] / double($dbu) }]
set site_width [expr { [$site getWidth] / double($dbu) }]

# Read the stated outline
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
proc outline_differs { a b } {
  return [expr { abs($a - $b) > 0.001 }]
}

# The die is two lanes and the channel wide, two lanes and the band tall
set band_rows $::env(TOP_BAND_ROWS)
set expected_width [expr { 2 * $lane_width + $::env(TOP_CHANNEL_WIDTH) }]
set expected_height [expr { 2 * $lane_height + $band_rows * $row_height }]
if { [outline_differs $die_width $expected_width] || [outline_differs $die_height $expected_height] } {
  error [format "stated die %.3f x %.3f um, but two lanes of %.3f x %.3f um, the %s um channel and %d band rows give %.3f x %.3f um" \
    $die_width $die_height $lane_width $lane_height $::env(TOP_CHANNEL_WIDTH) $band_rows $expected_width $expected_height]
}

# The core is inset by one site and one row, and its rows meet the lanes' edges
foreach {name value expected} [list \
  "west inset" [expr { $core_x0 - $die_x0 }] $site_width \
  "east inset" [expr { $die_x1 - $core_x1 }] $site_width \
  "south inset" [expr { $core_y0 - $die_y0 }] $row_height \
  "north inset" [expr { $die_y1 - $core_y1 }] $row_height] {
  if { [outline_differs $value $expected] } {
    error [format "stated core: the %s is %.3f um, expected %.3f um" $name $value $expected]
  }
}
set rows_to_band [expr { ($lane_height - ($core_y0 - $die_y0)) / $row_height }]
if { abs($rows_to_band - round($rows_to_band)) > 1e-4 } {
  error [format "stated core: the rows do not meet the lanes' edge (%.4f rows)" $rows_to_band]
}

# The strip under the fill-table SRAMs keeps its rows
set strip_rows [expr { int(floor(($band_rows * $row_height - $table_height) / $row_height + 1e-6)) }]
if { $strip_rows < $::env(TOP_STRIP_ROWS) } {
  error "the band of $band_rows rows leaves $strip_rows rows under the fill-table SRAMs, fewer than $::env(TOP_STRIP_ROWS)"
}

# Report the outline and the starting utilization in it
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set macro_area [expr { 4 * $table_width * $table_height + 4 * $lane_width * ($lane_height - $row_height) }]
set free_area [expr { $core_area - $macro_area }]
puts [format "Floorplan: stated die %.2f x %.2f um, core %.2f %.2f to %.2f %.2f um, band %d rows, pin strip %d rows" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1 $band_rows $strip_rows]
puts [format "Floorplan: scan-inserted cell area %.0f um2 over %.0f um2 of free core, utilization %.1f%% (plan %s%%)" \
  $cell_area $free_area [expr { 100.0 * $cell_area / $free_area }] $::env(TOP_UTILIZATION)]
