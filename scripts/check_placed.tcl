# Placed design check

# Report one finding and remember a failure
set failures 0
proc finding {passed name detail} {
  global failures
  if {$passed} {
    puts "placed: PASS $name: $detail"
  } else {
    puts "placed: FAIL $name: $detail"
    incr failures
  }
}

# Read the views and the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Read the constraints
# A pattern that matches nothing gives a "not found" warning, which the make rule reads from this session's log.
read_sdc $::env(CHECK_SDC)

# Find unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
set setup_text [string trim [sta::redirect_string_end]]
set setup_lines [llength [regexp -all -inline {\n} "$setup_text\n"]]
if {$setup_text eq ""} {
  set setup_lines 0
}
finding [expr {$setup_lines == 0}] "endpoints constrained" \
  "$setup_lines lines from check_setup [string range $setup_text 0 300]"

# Hold every macro inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
finding [expr {[llength $macro_faults] == 0 && [llength $boxes] > 0}] "macros legal" \
  "[expr {[llength $boxes] / 2}] macros, faults: [lrange $macro_faults 0 4]"

# Check the standard-cell placement
set placement_log $::env(CHECK_WORK)/check_placement.log
file delete -force $placement_log
set placement_ok [expr {![catch {check_placement -verbose -report_file_name $placement_log} message]}]
finding $placement_ok "cells legal" [expr {$placement_ok ? "check_placement clean" : $message}]

# Hold every supply pin to a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
finding [expr {[llength $loose] == 0}] "supply pins" "[llength $loose] unconnected [lrange $loose 0 4]"

# Check that each supply net is one grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set grid_ok [expr {![catch {check_power_grid -net $name} message]}]
  finding $grid_ok "grid $name" [expr {$grid_ok ? "connected" : $message}]
}

puts "placed: [expr {$failures ? {FAIL} : {PASS}}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
