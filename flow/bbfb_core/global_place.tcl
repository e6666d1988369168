# Top global placement hook

source $::env(PROJECT_ROOT)/flow/common/ties.tcl

# Keep the shared tie buffers
ties_keep_buffers

# Keep tck as it is through placement
# The clock tree hook builds it as a clock net once the tree builder has put
# the scan clock mux, which is the tree's root, in its place, so the placer's
# and the repair's own buffering must not take it first.
if {$::env(TOP_TCK_SPACING) ne ""} {
  set_dont_touch [get_nets tck]
}

# Stand each fill-table output register at its SRAM's output pin
# The read leaves the SRAM 6.48 ns after its early clock, so the register must
# stand at the pin. Left to the placer, registers drift up to 160 um toward
# the centre, and the timing repair then buffers the SRAM outputs in the
# strips. The registers fill the two strip rows under the pins, alternating
# by bit, and are held during global placement only.
set block [ord::get_db_block]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set held_registers 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_table\.output_q\[(\d)\]\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bank bit] } {
    continue
  }
  set sram [$block findInst u_table.u_ram$bank.u_macro]
  set pin_box [[$sram findITerm "A_DOUT\[$bit\]"] getBBox]
  set pin_x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr { round(($pin_x - $width / 2.0) / $site_width) * $site_width }]
  set y [expr { [ord::dbu_to_microns [[$sram getBBox] yMin]] - (1 + $bit % 2) * $row_height }]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr held_registers
}
if { $held_registers != 256 } {
  error "held $held_registers fill-table output registers at their pins, expected 256"
}
puts "Fill table: $held_registers output registers held at their SRAM pins"

# Cap the cell density of the listed pin strips during global placement
# TOP_STRIP_MAX_DENSITY lists SRAM and percent pairs. Each strip gets a
# placement blockage with that density, which the output registers held above
# count against; the placement hook takes the blockages out again.
set strip_bottom [[[$block findInst u_lane0] getBBox] yMax]
foreach {sram percent} $::env(TOP_STRIP_MAX_DENSITY) {
  set box [[$block findInst u_table.$sram.u_macro] getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $strip_bottom] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -max_density $percent
  puts "Fill table: the pin strip under $sram held to $percent% cell density during global placement"
}

# Keep the rows beside the fill-table SRAMs' side edges free
# A cell whose NWell stops short of an SRAM's west or east edge by less than
# 1.8 um leaves a PWell sliver between the two NWells (NW.b1). The ECO used to
# clear these rows after routing, and at 130 MHz the pair selects stacked
# beside the inner SRAMs put 110 cells there, whose move broke the routed
# select corners (runs/grades.rst). A hard blockage of TOP_SIDE_GAP um beside
# each side edge keeps every later step out of them.
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_1P_512x64*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  create_blockage -region [list [expr {$west - $::env(TOP_SIDE_GAP)}] $bottom $west $top]
  create_blockage -region [list $east $bottom [expr {$east + $::env(TOP_SIDE_GAP)}] $top]
}
puts "Fill table: rows kept free $::env(TOP_SIDE_GAP) um beside each SRAM's side edges"
