# Top scan chains

# Name the clock branch of a register pin
# The branch is the cell that drives the clock net behind any buffers: the
# scan clock mux for CLK_S, the gate for CLK_CFG.
proc core_scan_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order flops in columns across the strip, west to east, up and down in turn
proc core_scan_order {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {int([ord::dbu_to_microns $x] / $column)}]
    set key [expr {$index % 2 == 0 ? $y : -$y}]
    lappend keyed [list $index $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Add a lockup latch behind a net
# The latch is open while its clock is low, so it holds the launching
# register's old value for half a cycle on the way to a later clock branch.
# Its reset is tied high by a tie cell of its own. Its nets are named apart
# from the latch, since a netlist reader warns where a net and an instance
# share a name.
proc core_scan_lockup {name data clock x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set output [odb::dbNet_create $block "${name}_q"]
  set high [odb::dbNet_create $block "${name}_high"]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm Q] connect $output
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  foreach inst [list $latch $tie] {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Read the lane's chain lengths from its chain report
proc core_scan_lane_lengths {report} {
  set lengths {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) scan_in\[\d+\] -> scan_out\[\d+\] length (\d+)$} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $file
  if {[dict size $lengths] == 0} {
    utl::error FLW 301 "scan: no chains in $report"
  }
  return $lengths
}

# Give a net to a pin of an instance, creating it if the pin has none
proc core_scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_[string map {[ _ ] {}} $pin]"]
    $iterm connect $net
  }
  return $net
}

# Tell whether a port's net reaches a pin through buffers alone
proc core_scan_port_reaches {port iterm} {
  set nets [list [scan_port_net $port]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        return 1
      }
      set cell [$load getInst]
      if {[$load isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set output [[$cell findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return 0
}

# Stitch each top chain through one lane chain and a slice of the top's flops
# Chain c runs from scan_in[c] through lane chain c mod 2 of lane c div 2, a
# lockup latch and its slice to scan_out[c]. The RTL wires each lane's scan
# inputs to the top's ports, so those pins keep their nets. Each slice starts
# next to its lane's scan pins at the strip's centre, and a lockup latch
# stands at every change of clock branch.
proc core_scan_stitch {lanes chains column lane_report report} {
  set block [ord::get_db_block]
  set lane_lengths [core_scan_lane_lengths $lane_report]
  set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]

  # Check that each lane chain hangs on its port
  set lane_total 0
  set west {}
  set east {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $lanes $chain] lane_name lane_chain
    set lane [$block findInst $lane_name]
    if {$lane eq "NULL"} {
      utl::error FLW 303 "scan: no lane $lane_name"
    }
    set lane_in [$lane findITerm "scan_in\[$lane_chain\]"]
    if {![core_scan_port_reaches "scan_in\[$chain\]" $lane_in]} {
      utl::error FLW 304 "scan: scan_in\[$chain\] does not reach $lane_name/scan_in\[$lane_chain\]"
    }
    incr lane_total [dict get $lane_lengths $lane_chain]
    lassign [[$lane findITerm "scan_out\[$lane_chain\]"] getAvgXY] ok pin_x pin_y
    if {[ord::dbu_to_microns $pin_x] < $centre} {
      lappend west $chain
    } else {
      lappend east $chain
    }
  }

  # Collect the placed scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count == 0} {
    utl::error FLW 302 "scan: no scan flops to stitch"
  }
  set ordered [core_scan_order $flops $column]

  # Join every scan enable
  set enable_net [scan_port_net scan_en]
  foreach inst $ordered {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $enable_net
  }

  # Cut the order into slices, west slices for the west lanes' chains
  # Each slice takes what brings its chain to the mean length with its lane chain.
  set lines {}
  set start 0
  set latches 0
  set remaining [expr {$count + $lane_total}]
  set left $chains
  foreach chain [concat $west $east] {
    lassign [lindex $lanes $chain] lane_name lane_chain
    set lane [$block findInst $lane_name]
    set lane_length [dict get $lane_lengths $lane_chain]
    set total [expr {$remaining / $left}]
    set length [expr {$left == 1 ? $count - $start : $total - $lane_length}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set remaining [expr {$remaining - [llength $members] - $lane_length}]
    incr left -1

    # Start the slice at the end nearest the lane's scan output
    set lane_out [$lane findITerm "scan_out\[$lane_chain\]"]
    lassign [$lane_out getAvgXY] ok pin_x pin_y
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    if {abs($first_x - $pin_x) + abs($first_y - $pin_y) > abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
      set members [lreverse $members]
    }
    set branches {}
    foreach inst $members {
      dict lappend branches [core_scan_branch [$inst findITerm CLK]] $inst
    }
    set members [concat {*}[dict values $branches]]

    # Leave the lane chain through a lockup latch beside its pin
    set chain_lines [list "  $lane_name scan_in\[$lane_chain\] -> scan_out\[$lane_chain\] length $lane_length"]
    lassign [[lindex $members 0] getLocation] x y
    set name "chain${chain}_lockup$latches"
    set previous [core_scan_lockup $name [core_scan_output_net $lane "scan_out\[$lane_chain\]"] \
      [[$lane findITerm clk] getNet] \
      [expr {([ord::dbu_to_microns $x] + [ord::dbu_to_microns $pin_x]) / 2.0}] \
      [expr {([ord::dbu_to_microns $y] + [ord::dbu_to_microns $pin_y]) / 2.0}]]
    lappend chain_lines "  $name"
    incr latches

    # Link the slice's flops, with a latch where the branch changes
    set previous_inst ""
    foreach inst $members {
      if {$previous_inst ne "" && [core_scan_branch [$inst findITerm CLK]] ne [core_scan_branch [$previous_inst findITerm CLK]]} {
        lassign [$previous_inst getLocation] x y
        set name "chain${chain}_lockup$latches"
        set previous [core_scan_lockup $name $previous [[$previous_inst findITerm CLK] getNet] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend chain_lines "  $name"
        incr latches
      }
      set iterm [$inst findITerm SCD]
      $iterm disconnect
      $iterm connect $previous
      set previous [core_scan_output_net $inst Q]
      set previous_inst $inst
      lappend chain_lines "  [$inst getName]"
    }

    # Drive the scan output from the slice's last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      scan_remove_dangling $old
    }

    # Record the chain
    set total [expr {[llength $members] + $lane_length}]
    puts "scan: chain $chain has $lane_name chain $lane_chain of $lane_length and [llength $members] top flops"
    dict set lines $chain [concat [list "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] length $total"] $chain_lines]
  }
  set file [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $file [join [dict get $lines $chain] \n]
  }
  close $file
  puts "scan: $latches lockup latches"

  # Remove the tie of the swap, if it made one
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL"} {
    scan_remove_dangling $tie_net
  }
}
