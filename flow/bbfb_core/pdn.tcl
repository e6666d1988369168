# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Lay TopMetal1 on the lanes' strap columns and expose it as the supply pins
# The stripes' offsets count from the core's west edge.
source [file join [file dirname [info script]] columns.tcl]
set strap_width $::env(TOP_STRAP_WIDTH)
set strap_pitch $::env(TOP_STRAP_PITCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr { [[$block getCoreArea] xMin] / double($dbu) }]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach column [supply_columns] {
  lassign $column net x
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -nets $net \
    -offset [expr { $x / double($dbu) - $core_x0 }] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The two channels between the lanes have no rows (flow/bbfb_core/channels.tcl),
# so they get no straps of their own, and their Metal4 carries the buses.

# Cross the SRAMs' Metal4 supply pins with a few Metal5 straps, one pair in the periphery and
# one over the array, to leave Metal5 above them free for the band's buses
# Give each SRAM its own grid so that its TopMetal1 columns line up with the core's
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_1P_512x64*" [[$inst getMaster] getName]] } {
    continue
  }
  set grid table_[string map {. _} [$inst getName]]
  set left [expr { [[$inst getBBox] xMin] / double($dbu) }]
  set centre [expr { [[$inst getBBox] xCenter] / double($dbu) }]
  set ground_offset [expr { fmod([supply_ground_phase $centre] - $left, $strap_pitch) }]
  if { $ground_offset < 0 } {
    set ground_offset [expr { $ground_offset + $strap_pitch }]
  }
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE \
    -grid_over_boundary -starts_with GROUND
  add_pdn_stripe -grid $grid -layer Metal5 -width $::env(TOP_TABLE_STRAP_WIDTH) \
    -pitch $::env(TOP_TABLE_STRAP_PITCH) -offset $::env(TOP_TABLE_STRAP_OFFSET) \
    -spacing $::env(TOP_TABLE_STRAP_SPACING) -starts_with POWER
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr { $strap_pitch / 2.0 - $strap_width }] -offset $ground_offset \
    -starts_with GROUND
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
