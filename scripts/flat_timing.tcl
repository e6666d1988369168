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

# Report the paths through a clear pin into what the same reset does not clear
# The timer leaves the arcs through clear pins off, so a register cleared by a
# synchronized reset would feed the next register through a path that nothing
# times. A register that the reset also clears, on its clear pin or through its
# data, is held while its inputs settle, so only the other endpoints count. Each
# path starts at a reset's source, and the endpoints that it reaches with the
# clear arcs off take that reset themselves.
if {[info commands sta::set_preset_clr_arcs_enabled] eq ""} {
  cannot_measure "the timer has no switch for the arcs through clear pins"
}
sta::set_preset_clr_arcs_enabled 1
set clear_pins [all_registers -async_pins]

# Count the output ports whose receiver takes the same reset, or reads them only in shift mode
# rst_cfg_n is the AXI port's interface reset, which resets the host's master too (the
# interface, "Clocks and resets"), so the master's registers take it with the slave's
# outputs. scan_out is read only in shift mode, where scan_mode holds the resets inactive.
set shared_reset_ports {}
foreach port [concat [get_ports -quiet s_axi_*] [get_ports -quiet scan_out*]] {
  if {[get_property $port direction] eq "output"} {
    lappend shared_reset_ports [get_full_name $port]
  }
}
if {[llength $shared_reset_ports] == 0} {
  cannot_measure "no AXI or scan output port found"
}
set shared_reset_ports [lsort $shared_reset_ports]
puts $report "\nPaths through a clear pin ([llength $clear_pins] clear and preset pins)"
foreach {kind delay} {setup max hold min} {
  # Take the endpoints reached through a clear pin
  sta::set_preset_clr_arcs_enabled 1
  set records {}
  foreach path [find_timing_paths -path_delay $delay -through $clear_pins -group_path_count 20000 \
    -endpoint_path_count 1] {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set is_port [get_property $end_pin is_port]
    set end_cell [expr {$is_port ? "" : [get_full_name [get_cells -of_objects $end_pin]]}]
    lappend records [list $start_pin $end_pin [get_property $path slack] $is_port $end_cell]
  }

  # Find what each reset source reaches with the clear arcs off
  sta::set_preset_clr_arcs_enabled 0
  foreach record $records {
    set start_pin [lindex $record 0]
    set start [get_full_name $start_pin]
    if {[info exists reached($start)]} {
      continue
    }
    set cells {}
    foreach reach [find_timing_paths -path_delay max -from $start_pin -group_path_count 100000 \
      -endpoint_path_count 1] {
      set reach_pin [get_property $reach endpoint]
      if {![get_property $reach_pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $reach_pin]]
      }
    }
    set reached($start) [lsort -unique $cells]
  }

  # Keep the endpoints that the same reset does not clear
  set clear_worst(register) ""
  set clear_worst(port) ""
  set clear_count(register) 0
  set clear_count(port) 0
  set held 0
  foreach record $records {
    lassign $record start_pin end_pin slack is_port end_cell
    set start [get_full_name $start_pin]
    if {$is_port && [lsearch -sorted $shared_reset_ports [get_full_name $end_pin]] >= 0} {
      incr held
      continue
    } elseif {$is_port} {
      set class port
    } elseif {[lsearch -sorted $reached($start) $end_cell] >= 0} {
      incr held
      continue
    } else {
      set class register
    }
    incr clear_count($class)
    if {$clear_worst($class) eq "" || $slack < [lindex $clear_worst($class) 0]} {
      set clear_worst($class) [list $slack $start $end_pin]
    }
  }
  puts $report "  $kind: [llength $records] endpoints, $held held by the same reset (the AXI and scan outputs among them), $clear_count(register) registers and $clear_count(port) ports not"

  # Report the worst of each class
  sta::set_preset_clr_arcs_enabled 1
  foreach {class label} {register "a register that the reset does not clear" port "an output port"} {
    if {$clear_worst($class) eq ""} {
      figure "worst $kind slack through a clear pin to $label (ns)" "none" "no path" 1
      continue
    }
    lassign $clear_worst($class) slack start end_pin
    set end [get_full_name $end_pin]
    puts $report [format "  %8.3f  %s -> %s" $slack $start $end]
    report_checks -path_delay $delay -through $clear_pins -to $end_pin -format full_clock_expanded \
      -digits 3 >> $report_path.paths
    figure "worst $kind slack through a clear pin to $label (ns)" [format %.3f $slack] "at least $minimum_slack" \
      [expr {$slack >= $minimum_slack}]
    puts "flat:   from $start"
    puts "flat:   to   $end"
  }
}

# Give the verdict
close $report
if {$failures > 0} {
  puts "flat: $failures figures FAIL"
  exit 1
}
puts "flat: every figure PASS"
exit 0
