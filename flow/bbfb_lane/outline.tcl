# Lane outline

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/outline.tcl

# Set the outline
# The outline was fixed at RTL freeze, so a later netlist leaves it as it is and
# only its utilization moves.
set die_width $::env(LANE_DIE_WIDTH)
set die_height $::env(LANE_DIE_HEIGHT)
set site_width 0.48
set row_height 3.78

# Keep the core on the track and row grid
# The margins are whole sites and one row, so the rows, the pins and the
# tracks of flow/common/tracks.tcl line up.
set margin_x 4.80
set margin_y 3.78

# Measure the netlist
# The area counts the scan flops and the tie cell that the flow gives each
# tied pin, so it is the area of the netlist that placement starts from.
set tie_area [outline_tie_area]
set cell_area [expr {[outline_cell_area] + $tie_area}]
set macro_area [outline_macro_area]

# Derive the core
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
if {abs($core_height + 2 * $margin_y - $die_height) > 0.005} {
  utl::error FLW 211 "lane: the die height of $die_height um is no whole number of rows"
}
set actual [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

# Report the figures
puts [format "outline: standard-cell area after scan swap %.0f um2 (ties %.0f um2), macros %.0f um2" $cell_area $tie_area $macro_area]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows [expr {100 * $actual}]]

# Write the areas for the flow
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set file [open $::env(BLOCK_BUILD)/outline.mk w]
puts $file "export DIE_AREA = 0 0 [format %.2f $die_width] [format %.2f $die_height]"
puts $file "export CORE_AREA = [format %.2f $margin_x] [format %.2f $margin_y] [format %.2f $core_x1] [format %.2f $core_y1]"
puts $file "# cell area [format %.1f $cell_area], macro area [format %.1f $macro_area], utilization [format %.4f $actual]"
close $file
