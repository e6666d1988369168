# Flat timing across the lanes

set mode $::env(TARGET_MODE)
set corner $::env(TARGET_CORNER)
set report_path $::env(TARGET_REPORT)
set minimum_slack [expr {[info exists ::env(TARGET_MIN_SLACK)] ? $::env(TARGET_MIN_SLACK) : 0.0}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0
set report [open $report_path w]
close [open $report_path.paths w]

# Print one figure with its verdict
proc figure {name value limit pass} {
  global failures report
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  set line [format "%-48s %10s  %-14s %s" $name $value $limit $verdict]
  puts "flat: $line"
  puts $report $line
}

# Stop on what cannot be measured
proc cannot_measure {message} {
  global report
  puts "flat: FAIL $message"
  puts $report "FAIL $message"
  close $report
  exit 1
}

# Require every input
foreach file [concat $::env(TARGET_LIBS) $::env(TARGET_NETLISTS) $::env(TARGET_SDC) \
  [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : {}}]] {
  if {![file exists $file]} {
    cannot_measure "no $file"
  }
}
lassign $::env(TARGET_SPEFS) top_spef lane_spef
foreach file [list $top_spef $lane_spef] {
  if {$file eq "" || ![file exists $file]} {
    cannot_measure "no SPEF '$file' (give the top's and the lane's)"
  }
}

# Read the views of the corner
# The router links through LEF masters, and the plain timer needs none.
if {[info exists ::env(TARGET_LEFS)] && [info commands read_lef] ne ""} {
  foreach lef $::env(TARGET_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(TARGET_LIBS) {
  read_liberty $lib
}

# Link the top with the lanes as their netlists
foreach netlist $::env(TARGET_NETLISTS) {
  read_verilog $netlist
}
link_design -hier bbfb_core
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    cannot_measure "$lane is not linked to a lane netlist"
  }
}
puts "flat: bbfb_core in mode $mode at the $corner corner, [llength [get_cells -hierarchical *]] cells"
puts $report "bbfb_core flat, mode $mode, corner $corner"

# Read the parasitics, each lane's at its instance
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
puts $report "parasitics: $top_spef, $lane_spef at [join $lanes {, }]"

# Read the mode's constraints with the clocks as built
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of the block
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {name value} [list setup $setup hold $hold] {
  if {$value eq "" || $value eq "INF"} {
    cannot_measure "no $name path timed"
  }
  figure "worst $name slack (ns)" [format %.3f $value] "at least $minimum_slack" [expr {$value >= $minimum_slack}]
}

# Keep the worst setup and hold paths of the whole block with the report
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 3 >> $report_path.paths
}

# Report the worst paths that cross a lane boundary
# Paths run between the top's registers and the lanes' registers, both ways.
set top_registers {}
set lane_registers {}
foreach cell [all_registers] {
  if {[regexp {^u_lane[0-9]+/} [get_full_name $cell]]} {
    lappend lane_registers $cell
  } else {
    lappend top_registers $cell
  }
}
if {[llength $lane_registers] == 0 || [llength $top_registers] == 0} {
  cannot_measure "registers found: [llength $top_registers] at the top, [llength $lane_registers] in the lanes"
}
foreach {kind delay} {setup max hold min} {
  set worst ""
  foreach {direction from to} [list entering $top_registers $lane_registers leaving $lane_registers $top_registers] {
    set options [list -path_delay $delay -from $from -to $to -group_path_count 5 -endpoint_path_count 1]
    puts $report "\n[string totitle $kind] paths $direction a lane"
    foreach path [find_timing_paths {*}$options] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      puts $report [format "  %8.3f  %s -> %s" $slack $start $end]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end]
      }
    }
    report_checks {*}$options -group_path_count 1 -format full_clock_expanded -digits 3 >> $report_path.paths
  }
  if {$worst eq ""} {
    cannot_measure "no $kind path crosses a lane boundary"
  }
  lassign $worst slack start end
  figure "worst $kind slack across a lane boundary (ns)" [format %.3f $slack] "at least $minimum_slack" \
    [expr {$slack >= $minimum_slack}]
  puts "flat:   from $start"
  puts "flat:   to   $end"
}

# Give the verdict
close $report
if {$failures > 0} {
  puts "flat: $failures figures FAIL"
  exit 1
}
puts "flat: every figure PASS"
exit 0
