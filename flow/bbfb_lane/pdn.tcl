# Lane power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lane's centre line
set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]

# Standard-cell grid with its supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Place TopMetal1 straps symmetric about the centre line
# VDD lies on the centre line and every 75 um from it, VSS halfway between.
# A mirrored lane then keeps every strap on its net, and 75 um divides the
# 2250 um lane pitch of the top, so the top's straps continue the lane's.
set pitch 75.0
set width 2.2
# The offset locates the strap's centre line from the core's west edge.
set vdd_offset [expr {fmod($centre - $core_x0, $pitch)}]
set vss_offset [expr {fmod($centre + $pitch / 2 - $core_x0, $pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $vdd_offset -nets VDD -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $vss_offset -nets VSS -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4.
# Metal5 straps cross them every 10 um, with VDD! below 47 um and VDDARRAY!
# above 53 um both crossed, and TopMetal1 reaches the Metal5 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
