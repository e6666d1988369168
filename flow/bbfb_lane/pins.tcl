# Lane pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]

# Order the pins from west to east
# The cluster sits on the south edge at the east end, where the lane faces the
# top's crossbar and reorder buffer. The clock and resets sit mid-cluster.
set groups {
  scan_in* scan_out* scan_mode scan_en
  cfg_rdata* cfg_wdata* cfg_addr* cfg_we
  out_tag* out_kick* out_valid
  clk rst_n cfg_rst_n
  in_valid in_sample* in_index* in_coef_set* in_drive in_tag*
}
set names {}
foreach pattern $groups {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
      lappend matched [$bterm getName]
    }
  }
  lappend names {*}[lsort -dictionary $matched]
}
if {[llength $names] != [llength [$block getBTerms]]} {
  utl::error FLW 230 "pins: [llength $names] of [llength [$block getBTerms]] ports are in the pin order"
}

# Place them on Metal2 at four tracks apart
# The last pin stands 20.16 um from the east edge, clear of the corner.
set pitch 1.92
set x [expr {floor(($die_x1 - 20.16) / 0.48) * 0.48 - $pitch * ([llength $names] - 1)}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.30 1.00} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "pins: %d pins on the south edge from x = %.2f to %.2f um" [llength $names] \
  [expr {$x - $pitch * [llength $names]}] [expr {$x - $pitch}]]
