# Top clock tree helpers

# Start the tree walk at the scan clock mux
# The port's net ends at the mux, so the upright tree nets that can serve as
# taps lie behind the mux output. This replaces the shared walk's start.
# The root delay buffers' nets are left out as taps, since the count of those
# buffers is tried again after the taps, and a tap on a removed buffer's net
# could not be moved.
proc clock_measure_tree {clock} {
  set root [[[[ord::get_db_block] findInst $::env(TOP_CLOCK_ROOT)] findITerm X] getNet]
  set tree {}
  foreach net [clock_tree_nets $root] {
    set driver [lindex [$net getITerms] [lsearch -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$driver eq "" || ![string match clock_root_delay* [[$driver getInst] getName]]} {
      lappend tree $net
    }
  }
  clock_estimate
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  puts [format "clock: mean register arrival %.3f ns slow, %.3f ns fast, %d upright tree nets" \
    [dict get $means slow] [dict get $means fast] [llength $tree]]
  set arrivals {}
  foreach net $tree {
    set slow [clock_arrival [clock_driver_pin $net] slow]
    if {$slow ne ""} {
      dict set arrivals $net [list $slow {*}[clock_driver_location $net]]
    }
  }
  return [list $tree $means $arrivals]
}

# Read the skew schedule's insertion entry of the top
# Returns {endpoints {slow fast}}.
proc core_clock_insertion_plan {} {
  source $::env(PROJECT_ROOT)/constraints/skew_schedule.tcl
  foreach {name owner endpoints kind plan} $skew_schedule {
    if {$owner eq "bbfb_core" && $kind eq "insertion"} {
      return [list $endpoints $plan]
    }
  }
  utl::error FLW 310 "clock: the skew schedule has no insertion entry for bbfb_core"
}

# Give the late arrival of a rising clock edge at a pin, derate included
# Insertion delay is held to its plan by the latest edge, as the clock
# targets measure it.
proc core_clock_late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 311 "clock: $pin has no clock at the $corner corner"
  }
  return $late
}

# Measure the port registers' insertion against the plan
# Returns {cost slow_low slow_high fast_low fast_high}, where cost is the
# largest distance from plan at either corner.
# An aim above plan may stand in ::core_clock_insertion_bias, slow and fast,
# for an estimate that reads the tree later than its extracted wires do.
proc core_clock_insertion {pins plan} {
  clock_estimate
  set cost 0.0
  set figures {}
  set bias {0.0 0.0}
  if {[info exists ::core_clock_insertion_bias]} {
    set bias $::core_clock_insertion_bias
  }
  foreach corner {slow fast} planned $plan above $bias {
    set planned [expr {$planned + $above}]
    set arrivals [lmap pin $pins {core_clock_late_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set cost [expr {max($cost, abs($low - $planned), abs($high - $planned))}]
    lappend figures $low $high
  }
  return [list $cost {*}$figures]
}

# Find the root delay buffers, from the tree back to the mux
proc core_clock_root_buffers {} {
  set buffers {}
  set net [[[[ord::get_db_block] findInst $::env(TOP_CLOCK_ROOT)] findITerm X] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_root_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set buffers [linsert $buffers 0 $next]
    set net [[$next findITerm X] getNet]
  }
  return $buffers
}

# Run an edit of the tree, inside an incremental global route where the
# wires are estimated from the global routes
proc core_clock_edit {script} {
  if {$::clock_parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  uplevel 1 $script
  if {$::clock_parasitics eq "global_routing"} {
    global_route -end_incremental
  }
}

# Put one delay buffer right behind the scan clock mux
proc core_clock_add_root_buffer {cell} {
  set root [[[ord::get_db_block] findInst $::env(TOP_CLOCK_ROOT)] findITerm X]
  set net [$root getNet]
  lassign [clock_driver_location $net] x y
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name clock_root_delay \
    -net_name clock_root_delay -location [list [expr {$x + 4.0}] $y]
}

# Delay the whole tree at its root until the port registers meet their plan
# The tree is built short and then delayed as one behind the scan clock mux,
# so the lanes, the gate of CLK_CFG, the SRAM taps and every register move
# together. The first buffer behind the mux can make the tree earlier, since
# it sharpens the mux's edge, so every count within the range is tried and
# the one nearest the plan is kept. The buffers are then held against repair.
proc core_clock_delay_root {cell range} {
  lassign [core_clock_insertion_plan] endpoints plan
  set pins [lmap iterm [clock_endpoint_pins $endpoints] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach inst [core_clock_root_buffers] {
    unset_dont_touch [$inst getName]
  }
  set start [llength [core_clock_root_buffers]]
  set measured [core_clock_insertion $pins $plan]
  puts [format "clock: %d root delay buffers, port registers %.3f to %.3f ns slow, %.3f to %.3f ns fast, plan %.2f and %.2f" \
    $start {*}[lrange $measured 1 end] {*}$plan]
  set costs [dict create $start [lindex $measured 0]]

  # Try fewer buffers, then more
  while {[llength [core_clock_root_buffers]] > max(0, $start - $range)} {
    core_clock_edit {core_clock_unbuffer [lindex [core_clock_root_buffers] end]}
    dict set costs [llength [core_clock_root_buffers]] [lindex [core_clock_insertion $pins $plan] 0]
  }
  while {[llength [core_clock_root_buffers]] < $start + $range} {
    core_clock_edit {core_clock_add_root_buffer $cell}
    dict set costs [llength [core_clock_root_buffers]] [lindex [core_clock_insertion $pins $plan] 0]
  }

  # Keep the count nearest the plan
  set best [lindex [lsort -real -stride 2 -index 1 $costs] 0]
  while {[llength [core_clock_root_buffers]] > $best} {
    core_clock_edit {core_clock_unbuffer [lindex [core_clock_root_buffers] end]}
  }
  foreach inst [core_clock_root_buffers] {
    set_dont_touch [$inst getName]
  }
  set measured [core_clock_insertion $pins $plan]
  puts [format "clock: kept %d root delay buffers, port registers %.3f to %.3f ns slow, %.3f to %.3f ns fast (late edges)" \
    $best {*}[lrange $measured 1 end]]
}

# Take a buffer out again and join its loads to its input net
proc core_clock_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Report the lanes' clock pins against the top's mean
# A lane's registers see its pin's arrival plus the lane's own latency, which
# its timing view gives as the clock pin's max_clock_tree_path.
proc core_clock_report_lanes {clock report} {
  set file [open $report w]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    foreach lane [lsort [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] eq "bbfb_lane" ? [$inst getName] : [continue]}
    }]] {
      set arrival [clock_arrival $lane/clk $corner]
      set line [format "lane_clock  %-12s %s pin %.3f ns, top mean %.3f ns, lane latency to balance %.3f ns" \
        $lane/clk $corner $arrival $mean [expr {$mean - $arrival}]]
      puts $file $line
      puts "clock: $line"
    }
  }
  close $file
}

# Give the wire length from a tap net's driver to the pins, in microns
proc core_clock_tap_length {net pins} {
  lassign [clock_driver_location $net] x y
  lassign [clock_pins_centre [lmap pin $pins {clock_iterm $pin}]] pin_x pin_y
  return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

# Find the tap net and buffer size for a tap, preferring short strong taps
# This replaces the shared choice of the nearest offset. A tap buffer drives
# its wire from beside the tap net's driver, and a long wire behind a small
# buffer came out 0.2 ns later when routed than on the global routes (the
# 1.8 mm tap of u_table.u_ram3 in runs/core_route.rst). Of the taps within
# core_clock_tap_window of the plan at both corners, the one with the
# shortest wire is kept, with the strongest buffer on it. Without any such
# tap the one nearest the plan is kept. Returns {net cell slow fast cost}.
set ::core_clock_tap_window 0.05
proc clock_best_tap {clock buffer pins ranked plan_slow plan_fast} {
  set repeater [[ord::get_db_block] findInst "[$buffer getName]_repeat"]
  set best ""
  set near ""
  set strength 0
  foreach cell $::clock_buffer_cells {
    incr strength
    set master [[ord::get_db] findMaster $cell]
    $buffer swapMaster $master
    if {$repeater ne "NULL"} {
      $repeater swapMaster $master
    }
    foreach tree_net $ranked {
      set achieved [clock_try_tap $clock $buffer $tree_net $pins]
      if {$achieved eq ""} {
        continue
      }
      lassign $achieved slow fast
      set cost [expr {max(abs($slow - $plan_slow), abs($fast - $plan_fast))}]
      set tap [list $tree_net $cell $slow $fast $cost]
      if {$best eq "" || $cost < [lindex $best 4]} {
        set best $tap
      }
      if {$cost <= $::core_clock_tap_window} {
        lappend near [list [core_clock_tap_length $tree_net $pins] [expr {-$strength}] $cost $tap]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 242 "clock: no tap gives [$buffer getName] a clock"
  }
  if {[llength $near] > 0} {
    set chosen [lindex [lsort -real -index 0 [lsort -integer -index 1 [lsort -real -index 2 $near]]] 0]
    puts [format "clock: %s keeps a %.0f um tap wire within %.2f ns of plan" [$buffer getName] \
      [lindex $chosen 0] $::core_clock_tap_window]
    return [lindex $chosen 3]
  }
  return $best
}
