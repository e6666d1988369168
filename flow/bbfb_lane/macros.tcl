# Lane macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# Find the history SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 3} {
  utl::error FLW 220 "macros: expected three history SRAMs, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# Place them in a row along the north edge
# u_hist0 stands at the east end, nearest the pins, and u_hist2 at the west
# end, because u_hist2 holds the last taps and twelve unused bits. Each SRAM
# is R0 with its pins on the bottom edge, facing its own tap multipliers.
set gap 20.16
set halo 10.0
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set y [expr {$core_y0 + floor(($core_y1 - $sram_height - $core_y0) / 3.78) * 3.78}]
set x $core_x0
foreach inst [lreverse $srams] {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at (%.2f, %.2f) R0" $name $x $y]

  # Keep cells off the SRAM's edges
  create_blockage -region [list [expr {max($core_x0, $x - $halo)}] [expr {$y - $halo}] \
    [expr {min($core_x1, $x + $sram_width + $halo)}] $core_y1]

  set x [expr {$x + $sram_width + $gap}]
  set x [expr {ceil(($x - $core_x0) / 0.48) * 0.48 + $core_x0}]
}
