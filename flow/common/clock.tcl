# Clock tree offsets

# Read the skew schedule's offsets of one level
# Each item is {name endpoints {slow fast}}, with endpoints as INSTANCE/PIN
# patterns.
proc clock_offsets {level} {
  source $::env(PROJECT_ROOT)/constraints/skew_schedule.tcl
  set offsets {}
  foreach {name owner endpoints kind plan} $skew_schedule {
    if {$owner eq $level && $kind eq "offset"} {
      lappend offsets [list $name $endpoints $plan]
    }
  }
  return $offsets
}

# Find the pins that endpoint patterns name
proc clock_endpoint_pins {endpoints} {
  set pins {}
  foreach endpoint $endpoints {
    set cut [string last / $endpoint]
    set inst_pattern [string range $endpoint 0 [expr {$cut - 1}]]
    set pin_name [string range $endpoint [expr {$cut + 1}] end]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $inst_pattern [$inst getName]]} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 240 "clock: no pin matches $endpoints"
  }
  return $pins
}

# Take the offset endpoints off the clock before the tree is built
# The tree builder ignores pin latencies, so these pins would be balanced with
# the registers. They join the finished tree at an early tap instead.
proc clock_detach_offsets {level} {
  set ::clock_detached {}
  foreach offset [clock_offsets $level] {
    lassign $offset name endpoints plan
    foreach iterm [clock_endpoint_pins $endpoints] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 241 "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
      }
      dict lappend ::clock_detached $name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
    puts "clock: took [llength [dict get $::clock_detached $name]] pins of $name off the clock"
  }
}

# Give the arrival of a rising clock edge at a pin, midway between early and late
# An empty corner reads a session that has one corner only.
proc clock_arrival {pin corner} {
  if {$corner eq ""} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
  } else {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# List the nets of the tree from a root net that carry the clock upright
# The walk passes buffers and inverters and keeps the nets after an even
# number of inverters. Nets behind a clock gate are left out, since a tap there
# would gate the endpoint's clock, and so are the taps' own buffers.
proc clock_tree_nets {root} {
  set seen [list $root]
  set nets [list $root]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || [string match *_early_clock* [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        set next $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        set next [expr {!$inverted}]
      } else {
        continue
      }
      if {$output eq "NULL" || [lsearch -exact $seen $output] >= 0} {
        continue
      }
      lappend seen $output
      lappend queue [list $output $next]
      if {!$next} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Give a net's driver pin as an STA name, or the port's name
proc clock_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Give where a net's driver stands, in microns
proc clock_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] ok x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Find the pin of an INSTANCE/PIN name
proc clock_iterm {name} {
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# Put a repeater between a tap buffer and its pins
# Nets take a suffix so that no net shares a cell's name, which netlist readers refuse.
# A far endpoint's wire grows with the square of its length, so a repeater
# halfway makes its clock earlier.
proc clock_add_repeater {buffer} {
  set block [ord::get_db_block]
  set output [[$buffer findITerm X] getNet]
  set repeater [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_repeat"]
  set net [odb::dbNet_create $block "[$buffer getName]_repeat_net"]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$repeater findITerm X] connect $net
  [$repeater findITerm A] connect $output
  [$repeater findITerm VDD] connect [$block findNet VDD]
  [$repeater findITerm VSS] connect [$block findNet VSS]
  $repeater setPlacementStatus PLACED
  return $repeater
}

# Give the centre of a list of pins in microns
proc clock_pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + [ord::dbu_to_microns $px]}]
    set y [expr {$y + [ord::dbu_to_microns $py]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Measure one tap: the offset of the endpoints from the mean at each corner
# The buffer stands beside the tap net's driver, so the tree sees only its
# input pin and the long wire hangs behind it. The mean is measured anew,
# since the tap can still slow the registers behind the same net.
proc clock_try_tap {clock buffer net pins} {
  if {$::clock_parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [clock_driver_location $net] x y
  $buffer setLocation [ord::microns_to_dbu [expr {$x + 2.0}]] [ord::microns_to_dbu $y]

  # Place a repeater halfway to the pins
  set repeater [[ord::get_db_block] findInst "[$buffer getName]_repeat"]
  if {$repeater ne "NULL"} {
    lassign [clock_pins_centre [lmap pin $pins {clock_iterm $pin}]] pin_x pin_y
    $repeater setLocation [ord::microns_to_dbu [expr {($x + $pin_x) / 2.0}]] [ord::microns_to_dbu [expr {($y + $pin_y) / 2.0}]]
  }
  if {$::clock_parasitics eq "global_routing"} {
    global_route -end_incremental
  }
  clock_estimate
  set offsets {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set worst ""
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        return ""
      }
      set offset [expr {$arrival - $mean}]
      if {$worst eq "" || abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    lappend offsets $worst
  }
  return $offsets
}

# Rank the tree nets as taps for pins at x, y by their foreseen slow arrival
# The buffer adds about 0.2 ns and the wire from the tap net's driver about
# 0.5 ps a micron at the slow corner. The nets nearest the root are added,
# since a far endpoint may need a long wire from early in the tree.
proc clock_candidates {tree arrivals target_slow x y candidates} {
  set ranked {}
  dict for {tree_net place} $arrivals {
    lassign $place arrival driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set foreseen [expr {$arrival + 0.2 + 0.0005 * $distance}]
    lappend ranked [list [expr {abs($target_slow - $foreseen)}] $tree_net]
  }
  set ranked [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$candidates - 1}]] {lindex $item 1}]
  foreach tree_net [lrange $tree 0 9] {
    if {[lsearch -exact $ranked $tree_net] < 0 && [dict exists $arrivals $tree_net]} {
      lappend ranked $tree_net
    }
  }
  return $ranked
}

# Measure the mean arrival and each tree net's own arrival and driver place
# Returns {tree means arrivals}.
proc clock_measure_tree {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set tree [clock_tree_nets $root]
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

# Estimate the wires by placement or by the global routes
# At global route the edits go through an incremental session, so that their
# nets are routed again before the estimate.
proc clock_estimate {} {
  if {$::clock_parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Take the taps back from the database, for tuning in a later step
proc clock_restore_taps {clock level buffer_cells {candidates 12}} {
  set block [ord::get_db_block]
  set ::clock_buffer_cells $buffer_cells
  set ::clock_repeat_above 0.08
  lassign [clock_measure_tree $clock] tree means arrivals
  set ::clock_taps {}
  foreach offset [clock_offsets $level] {
    lassign $offset name endpoints plan
    lassign $plan plan_slow plan_fast
    set groups {}
    foreach iterm [clock_endpoint_pins $endpoints] {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
    dict for {inst_name iterms} $groups {
      set buffer [$block findInst "${inst_name}_early_clock"]
      if {$buffer eq "NULL"} {
        utl::error FLW 243 "clock: $inst_name has no early clock buffer"
      }
      set pins [lmap iterm $iterms {string cat $inst_name / [[$iterm getMTerm] getName]}]
      lassign [clock_pins_centre $iterms] x y
      set ranked [clock_candidates $tree $arrivals [expr {[dict get $means slow] + $plan_slow}] $x $y $candidates]
      dict set ::clock_taps $inst_name [list $buffer $pins $ranked $plan_slow $plan_fast]
    }
  }
}

# Hang the offset endpoints on the built tree
# Each instance's pins get a clock buffer of their own. Its input joins the
# tree net whose arrival, measured with the buffer in place,
# comes nearest the plan at both corners. Candidates are the upright tree
# nets whose foreseen arrival lies nearest the target. A second round tries
# them again with every other endpoint on its tap, since taps share nets.
proc clock_attach_offsets {clock buffer_cells {candidates 8} {rounds 2}} {
  set block [ord::get_db_block]
  set ::clock_buffer_cells $buffer_cells
  set ::clock_repeat_above 0.08
  set master [[ord::get_db] findMaster [lindex $buffer_cells 0]]
  set ::clock_parasitics placement
  lassign [clock_measure_tree $clock] tree means arrivals

  # Give each instance a buffer and rank its candidates
  set taps {}
  dict for {name detached} $::clock_detached {
    lassign [lindex [lsearch -index 0 -inline [clock_offsets_all] $name] 2] plan_slow plan_fast
    set groups {}
    foreach item $detached {
      lassign $item inst_name pin_name net_name
      dict lappend groups $inst_name $pin_name
    }
    dict for {inst_name pin_names} $groups {
      set inst [$block findInst $inst_name]
      set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
      set pins [lmap pin_name $pin_names {string cat $inst_name / $pin_name}]

      # Create the buffer
      lassign [clock_pins_centre $iterms] x y
      set buffer_name "${inst_name}_early_clock"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation [ord::microns_to_dbu [expr {$x - 1.0}]] [ord::microns_to_dbu [expr {$y - 12.0}]]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${buffer_name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach iterm $iterms {
        $iterm connect $net
      }
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]

      set ranked [clock_candidates $tree $arrivals [expr {[dict get $means slow] + $plan_slow}] $x $y $candidates]
      [$buffer findITerm A] connect [lindex $ranked 0]
      lassign [clock_driver_location [lindex $ranked 0]] x y
      $buffer setLocation [ord::microns_to_dbu [expr {$x + 2.0}]] [ord::microns_to_dbu $y]
      dict set taps $inst_name [list $buffer $pins $ranked $plan_slow $plan_fast]
    }
  }

  set ::clock_taps $taps
  clock_tune_taps $clock $rounds
}

# Try each tap's candidates again, in rounds, and keep the best
# Repairs and legalization move the buffers and change the tree's loads, so
# the taps are tuned again once they are done.
proc clock_tune_taps {clock rounds} {
  set ::clock_achieved {}
  dict for {inst_name tap} $::clock_taps {
    set name [[lindex $tap 0] getName]
    unset_dont_touch $name
    if {[[ord::get_db_block] findInst "${name}_repeat"] ne "NULL"} {
      unset_dont_touch "${name}_repeat"
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    dict for {inst_name tap} $::clock_taps {
      lassign $tap buffer pins ranked plan_slow plan_fast
      lassign [clock_best_tap $clock $buffer $pins $ranked $plan_slow $plan_fast] tree_net cell slow fast cost

      # Add a repeater where one stage misses the plan
      set repeater [[ord::get_db_block] findInst "[$buffer getName]_repeat"]
      if {$cost > $::clock_repeat_above && $repeater eq "NULL"} {
        if {$::clock_parasitics eq "global_routing"} {
          global_route -start_incremental
        }
        set repeater [clock_add_repeater $buffer]
        if {$::clock_parasitics eq "global_routing"} {
          global_route -end_incremental
        }
        lassign [clock_best_tap $clock $buffer $pins $ranked $plan_slow $plan_fast] tree_net cell slow fast cost
      }
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      if {$repeater ne "NULL"} {
        $repeater swapMaster [[ord::get_db] findMaster $cell]
      }
      clock_try_tap $clock $buffer $tree_net $pins
      dict set ::clock_achieved $inst_name [list $slow $fast]
      puts [format "clock: round %d, %s taps %s by %s%s, offset %.3f ns slow (plan %.2f), %.3f ns fast (plan %.2f)" \
        $round $inst_name [$tree_net getName] $cell [expr {$repeater ne "NULL" ? " and a repeater" : ""}] \
        $slow $plan_slow $fast $plan_fast]
    }
  }

  # Keep the buffers as tuned here
  dict for {inst_name tap} $::clock_taps {
    set_dont_touch [[lindex $tap 0] getName]
    if {[[ord::get_db_block] findInst "[[lindex $tap 0] getName]_repeat"] ne "NULL"} {
      set_dont_touch "[[lindex $tap 0] getName]_repeat"
    }
  }
}

# Find the tap net and buffer size nearest the plan
# Returns {net cell slow fast cost}, where cost is the larger miss.
proc clock_best_tap {clock buffer pins ranked plan_slow plan_fast} {
  set repeater [[ord::get_db_block] findInst "[$buffer getName]_repeat"]
  set best ""
  foreach cell $::clock_buffer_cells {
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
      if {$best eq "" || $cost < [lindex $best 4]} {
        set best [list $tree_net $cell $slow $fast $cost]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 242 "clock: no tap gives [$buffer getName] a clock"
  }
  return $best
}

# Read every offset of the schedule, whatever its level
proc clock_offsets_all {} {
  source $::env(PROJECT_ROOT)/constraints/skew_schedule.tcl
  set offsets {}
  foreach {name owner endpoints kind plan} $skew_schedule {
    lappend offsets [list $name $endpoints $plan]
  }
  return $offsets
}

# Report the offsets that the tree gives, against the plan
# The corners are slow and fast, or one empty name in a session of one corner,
# whose offsets are then held against the plan of VIEW_CORNER.
proc clock_report_offsets {level clock report {corners {slow fast}}} {
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  set file [open $report w]
  puts $file "mean register arrival  [join [lmap corner $corners {format "%s %.3f ns" [clock_corner_name $corner] [dict get $means $corner]}] {  }]"
  foreach offset [clock_offsets $level] {
    lassign $offset name endpoints plan
    foreach iterm [clock_endpoint_pins $endpoints] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set line [format "%-16s %-28s" $name $pin]
      foreach corner $corners {
        set label [clock_corner_name $corner]
        set planned [lindex $plan [expr {$label eq "fast" ? 1 : 0}]]
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
          append line [format "  %s no clock" $label]
          continue
        }
        set achieved [expr {$arrival - [dict get $means $corner]}]
        append line [format "  %s %.3f (plan %.2f, off by %.3f)" $label $achieved $planned [expr {$achieved - $planned}]]
      }
      puts $file $line
      puts "clock: $line"
    }
  }
  close $file
}

# Name a corner, taking an empty one from VIEW_CORNER
proc clock_corner_name {corner} {
  if {$corner eq "" && [info exists ::env(VIEW_CORNER)]} {
    return $::env(VIEW_CORNER)
  }
  return $corner
}
