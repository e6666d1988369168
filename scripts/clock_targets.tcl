# Clock tree targets

# Limits of the specification
set insertion_limit [dict create bbfb_lane 3.0 bbfb_core 5.1]
set skew_limit 0.7
set offset_limit 1.5
set hold_share_limit 10.0

set level $::env(TARGET_LEVEL)
set corner $::env(TARGET_CORNER)
set report_path $::env(TARGET_REPORT)
set failures 0
set report [open $report_path w]

# Print one figure with its verdict
proc figure {name value limit pass} {
  global failures report
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  set line [format "%-44s %10s  %-16s %s" $name $value $limit $verdict]
  puts "clock: $line"
  puts $report $line
}

# Look up a key with a default
proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Stop on what cannot be measured
proc cannot_measure {message} {
  global report
  puts "clock: FAIL $message"
  puts $report "FAIL $message"
  close $report
  exit 1
}

# Read the views of the corner
foreach lef [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : {}}] {
  read_lef $lef
}
foreach lib $::env(TARGET_LIBS) {
  if {![file exists $lib]} {
    cannot_measure "no Liberty $lib"
  }
  read_liberty $lib
}

# Read the design from its database or, flat, from the netlists
if {[info exists ::env(TARGET_DB)] && $::env(TARGET_DB) ne ""} {
  if {![file exists $::env(TARGET_DB)]} {
    cannot_measure "no database $::env(TARGET_DB)"
  }
  read_db $::env(TARGET_DB)
  set source $::env(TARGET_DB)
} else {
  foreach netlist $::env(TARGET_NETLISTS) {
    if {![file exists $netlist]} {
      cannot_measure "no netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design -hier $level
  set source "flat netlists $::env(TARGET_NETLISTS)"
}
puts "clock: $level at the $corner corner from $source"
puts $report "$level at the $corner corner from $source"

# Read the functional constraints and propagate the clocks
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics, each lane's at its instance
set spefs [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : {}}]
if {$spefs eq ""} {
  source $::env(TARGET_RC)
  estimate_parasitics -placement
  puts "clock: no SPEF given, so wires are estimated from placement"
  puts $report "parasitics: placement estimate"
} else {
  foreach entry $spefs {
    lassign [split $entry =] path file
    if {$file eq ""} {
      set file $path
      set path ""
    }
    if {![file exists $file]} {
      cannot_measure "no SPEF $file"
    }
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    puts $report "parasitics: $entry"
  }
}

# Find the partitions' instances, which are scopes of their own
set block [ord::get_db_block]
set scopes [list [list "" $level]]
foreach inst [$block getInsts] {
  if {[regexp {^(u_lane[0-9]+)/} [$inst getName] -> lane]} {
    if {[lsearch -exact -index 0 $scopes "$lane/"] < 0} {
      lappend scopes [list "$lane/" bbfb_lane]
    }
  }
}

# Name the scope of an instance or pin
proc scope_of {name} {
  if {[regexp {^(u_lane[0-9]+/)} $name -> prefix]} {
    return $prefix
  }
  return ""
}

# Require a clock tree in every scope
# The tree builder names its buffers clkbuf_*, so a scope without one has no tree.
set tree_buffers [dict create]
foreach scope $scopes {
  dict set tree_buffers [lindex $scope 0] 0
}
set cell_area [dict create]
set hold_area [dict create]
set hold_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set scope [scope_of $name]
  set leaf [lindex [split $name /] end]
  set master [$inst getMaster]
  if {[string match clkbuf_* $leaf]} {
    dict incr tree_buffers $scope
  }

  # Sum standard-cell area and hold buffers
  # The router's hold repair names each buffer it inserts hold<N>, as its
  # repair log counts them, so a leaf name of that form marks a hold buffer.
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set cell_area $scope [expr {[lookup $cell_area $scope 0.0] + $area}]
  if {[regexp {^hold[0-9]+$} $leaf]} {
    dict set hold_area $scope [expr {[lookup $hold_area $scope 0.0] + $area}]
    dict incr hold_count $scope
  }
}
dict for {scope count} $tree_buffers {
  if {$count == 0} {
    cannot_measure "no clock tree in [expr {$scope eq "" ? $level : $scope}] (no clkbuf_* cell)"
  }
}

# Collect the clock pins of the registers with their arrivals
# Each arrival is the latest rising clock edge at the pin, with the late derate,
# counted from the clock port. A partition seen only as a timing view has no
# registers here and is left out.
set pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "bbfb_lane"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    cannot_measure "no clock arrival at $name"
  }
  lappend pins [list $name $arrival]
}
if {[llength $pins] == 0} {
  cannot_measure "no register clock pins"
}
puts "clock: [llength $pins] register clock pins"

# Read the skew schedule
source $::env(TARGET_SCHEDULE)
set corner_index [expr {$corner eq "slow" ? 0 : 1}]

# Match every scheduled endpoint in every scope of its level
set scheduled [dict create]
set entries {}
foreach {entry entry_level patterns kind plan} $skew_schedule {
  foreach scope $scopes {
    lassign $scope prefix scope_level
    if {$scope_level ne $entry_level} {
      continue
    }
    set matched {}
    foreach pattern $patterns {
      set count 0
      foreach item $pins {
        set name [lindex $item 0]
        if {[scope_of $name] eq $prefix && [string match $pattern [string range $name [string length $prefix] end]]} {
          lappend matched $item
          dict set scheduled $name 1
          incr count
        }
      }
      if {$count == 0} {
        cannot_measure "schedule entry $entry: $prefix$pattern matches no register clock pin"
      }
    }
    lappend entries [list $entry $prefix $kind [lindex $plan $corner_index] $matched]
  }
}

# Measure insertion delay and skew
# Insertion delay covers every register of the level, partitions included when
# timed flat. Skew leaves out the scheduled endpoints.
set arrivals {}
set free_arrivals {}
foreach item $pins {
  lassign $item name arrival
  lappend arrivals $arrival
  if {![dict exists $scheduled $name]} {
    lappend free_arrivals $arrival
  }
}
set latest [tcl::mathfunc::max {*}$arrivals]
set limit [dict get $insertion_limit $level]
figure "insertion delay, largest (ns)" [format %.3f $latest] "at most $limit" [expr {$latest <= $limit}]
if {[llength $free_arrivals] == 0} {
  cannot_measure "every register is a scheduled endpoint"
}
set skew [expr {[tcl::mathfunc::max {*}$free_arrivals] - [tcl::mathfunc::min {*}$free_arrivals]}]
figure "skew outside the schedule (ns)" [format %.3f $skew] "at most $skew_limit" [expr {$skew <= $skew_limit}]

# Take the mean arrival of each scope's unscheduled registers
proc scope_mean {prefix} {
  global pins scheduled
  set sum 0.0
  set count 0
  foreach item $pins {
    lassign $item name arrival
    if {[scope_of $name] eq $prefix && ![dict exists $scheduled $name]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    cannot_measure "no unscheduled registers in scope '$prefix'"
  }
  return [expr {$sum / $count}]
}

# Compare each scheduled offset with its plan
# An offset counts from the scope's mean arrival, an insertion from the clock
# port; the endpoint furthest from plan stands for the entry.
foreach entry $entries {
  lassign $entry name prefix kind plan matched
  set mean [scope_mean $prefix]
  set worst_error -1.0
  set worst_value 0.0
  set largest_offset 0.0
  set values {}
  foreach item $matched {
    set arrival [lindex $item 1]
    set offset [expr {$arrival - $mean}]
    set value [expr {$kind eq "offset" ? $offset : $arrival}]
    lappend values $value
    if {abs($value - $plan) > $worst_error} {
      set worst_error [expr {abs($value - $plan)}]
      set worst_value $value
    }
    set largest_offset [expr {max($largest_offset, abs($offset))}]
  }
  set label "$prefix$name $kind"
  puts [format "clock: %s from %.3f to %.3f ns over %d endpoints" $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  figure "$label (ns)" [format %.3f $worst_value] [format "%.2f +- %.2f" $plan $skew_schedule_tolerance] \
    [expr {$worst_error <= $skew_schedule_tolerance + 1e-9}]
  figure "$label, largest offset (ns)" [format %.3f $largest_offset] "at most $offset_limit" \
    [expr {$largest_offset <= $offset_limit}]
}

# Report the hold-buffer share of each level
# A lane timed flat is counted once, as every copy holds the same cells.
set counted {}
foreach scope $scopes {
  lassign $scope prefix scope_level
  if {[lsearch -exact $counted $scope_level] >= 0} {
    continue
  }
  lappend counted $scope_level
  set area [lookup $cell_area $prefix 0.0]
  if {$area <= 0.0} {
    cannot_measure "no standard cells in $scope_level"
  }
  set share [expr {100.0 * [lookup $hold_area $prefix 0.0] / $area}]
  figure "$scope_level hold buffers [lookup $hold_count $prefix 0] cells (% of cell area)" \
    [format %.2f $share] "under $hold_share_limit" [expr {$share < $hold_share_limit}]
}

# Cross-check the hold rule against the repair logs
# A log that reports hold buffers while the rule finds none means the naming changed.
if {[info exists ::env(TARGET_REPAIR_LOGS)] && $::env(TARGET_REPAIR_LOGS) ne ""} {
  set logged 0
  foreach log $::env(TARGET_REPAIR_LOGS) {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
        incr logged $count
      }
    }
    close $file
  }
  set found [lookup $hold_count "" 0]
  figure "hold buffers found against logged" "$found/$logged" "found if logged" \
    [expr {$logged == 0 || $found > 0}]
}

# Give the verdict
close $report
if {$failures > 0} {
  puts "clock: $failures figures FAIL"
  exit 1
}
puts "clock: every figure PASS"
exit 0
