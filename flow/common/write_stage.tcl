# Stage database, DEF and report

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/common/rc_corners.tcl
rc_corners_set

# Write the DEF
write_def $::env(STAGE_DEF)
puts "stage: wrote $::env(STAGE_DEF)"

# Measure cells and area
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst isPlaced]} {
    incr placed
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Report the figures
set report [open $::env(STAGE_REPORT) w]
foreach line [list \
  [format "die          %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
  [format "core         (%.2f %.2f) to (%.2f %.2f) um" [ord::dbu_to_microns [$core xMin]] \
    [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]] \
  [format "cells        %d (%d placed instances)" $cells $placed] \
  [format "cell area    %.0f um2" $cell_area] \
  [format "macro area   %.0f um2" $macro_area] \
  [format "utilization  %.1f%% of the core less the macros" $utilization]] {
  puts "stage: $line"
  puts $report $line
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set line [format "macro        %s at (%.2f, %.2f) %s %s" [$inst getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [$inst getOrient] [$inst getPlacementStatus]]
    puts "stage: $line"
    puts $report $line
  }
}
close $report

# Report timing at both corners
# STAGE_PARASITICS picks the wire model: placement (the default), global
# routing, or the extracted SPEF files named by STAGE_SPEF_SLOW and
# STAGE_SPEF_FAST. Setup is worst at the slow corner and hold at the fast one.
if {[env_var_equals STAGE_TIMING 1]} {
  set parasitics placement
  if {[info exists ::env(STAGE_PARASITICS)]} {
    set parasitics $::env(STAGE_PARASITICS)
  }
  switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
      read_spef -corner slow $::env(STAGE_SPEF_SLOW)
      read_spef -corner fast $::env(STAGE_SPEF_FAST)
    }
    default { utl::error FLW 250 "stage: unknown parasitics $parasitics" }
  }
  set report [open $::env(STAGE_REPORT) a]
  puts $report "parasitics   $parasitics"
  close $report
  report_worst_slack -max -digits 3 >> $::env(STAGE_REPORT)
  report_tns -max -digits 3 >> $::env(STAGE_REPORT)
  report_worst_slack -min -digits 3 >> $::env(STAGE_REPORT)
  report_tns -min -digits 3 >> $::env(STAGE_REPORT)
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end >> $::env(STAGE_REPORT)
    }
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} >> $::env(STAGE_REPORT)
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} >> $::env(STAGE_REPORT)
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
