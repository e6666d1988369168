# Table SRAM beside the rows

# Place the SRAM flush with the core's east edge, its bottom on a row edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set table [$block findInst u_table]
set width [[$table getMaster] getWidth]
set site [expr { round(0.48 * $dbu) }]
set x [expr { (([$core xMax] - $width) / $site) * $site }]
set y [expr { [$core yMin] + 5 * round(3.78 * $dbu) }]
$table setOrient R0
$table setLocation $x $y
$table setPlacementStatus FIRM
puts "decap probe: u_table at [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]"
