# Clock arrivals of one mode and corner

set out_path $::env(ARRIVAL_OUT)

# Stop on what cannot be measured
proc cannot_measure {message} {
  puts "arrivals: FAIL $message"
  exit 1
}

# Require every input
foreach file [concat $::env(ARRIVAL_LIBS) $::env(ARRIVAL_DB) $::env(ARRIVAL_SDC) $::env(ARRIVAL_SPEF)] {
  if {![file exists $file]} {
    cannot_measure "no $file"
  }
}

# Read the corner's views and the routed database
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)

# Read the constraints, then the extracted wires
# The wires come last so that the port loads of the constraints are timed with them.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]

# Write each rising-edge register's clock arrival, early and late
# SRAMs, lanes and clock gates are not sinks of the tree, so they are left out.
set block [ord::get_db_block]
set out [open $out_path w]
puts $out "# clock register_clock_pin early_ns late_ns"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
    continue
  }
  set count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set instance [$block findInst [get_full_name $cell]]
    if {$instance eq "NULL" || [[$instance getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      cannot_measure "no arrival of $name at [get_full_name $pin]"
    }
    puts $out [format "%s %s %.6f %.6f" $name [get_full_name $pin] $early $late]
    incr count
  }
  puts "arrivals: $name reaches $count registers"
}
close $out
puts "arrivals: wrote $out_path"
exit 0
