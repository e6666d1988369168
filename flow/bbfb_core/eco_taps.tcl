# ECO choice of the scheduled SRAMs' clock taps from the routed top
#
# The tree step tunes each SRAM's tap on global-route estimates, and its long
# tap wire along the crowded pin strip can come out later or earlier when
# routed: on the density 0.70 neighbour of release 1.4 one table SRAM read
# -0.433 ns at the slow corner against -0.60 +- 0.15 (runs/grades.rst). The
# ECO stage measures each SRAM's offset one corner a session on the extracted
# wires (eco_measure.tcl) and, for one further than ECO_TAP_WINDOW from plan
# at either corner, chooses from two edits that leave its long wire where it
# is: its tap buffer's input moves to a tree net with a pin within
# ECO_TAP_REACH of that input, and its tap buffer and repeater change size.
# Each edit's effect is read in this session on the extracted wires, as the
# change of arrival that it makes, and added to the measured offset; the edit
# whose offsets come nearest plan at both corners is kept if it gains more
# than ECO_TAP_GAIN, an edit that keeps the size going first among those
# that land within the window.

# Read the offsets that eco_measure.tcl wrote for one corner
proc eco_taps_read {path} {
  if {![file exists $path]} {
    utl::error FLW 440 "eco: no tap measurement $path"
  }
  set offsets [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      utl::error FLW 441 "eco: cannot read '$line' in $path"
    }
    lassign $line pin offset plan
    dict set offsets $pin [list $offset $plan]
  }
  close $file
  if {[dict size $offsets] == 0} {
    utl::error FLW 442 "eco: $path holds no offset"
  }
  return $offsets
}

# Late rising edge at a pin at one corner of this session
proc eco_taps_late {pin corner} {
  return [core_clock_late_arrival $pin $corner]
}

# Largest distance from plan of predicted offsets {slow fast} against plans {slow fast}
proc eco_taps_cost {offsets plans} {
  set cost 0.0
  foreach offset $offsets plan $plans {
    set cost [expr {max($cost, abs($offset - $plan))}]
  }
  return $cost
}

# Give the tree nets with a pin within reach of a point, with that pin
# Returns a list of {net pin distance_um}, the tap buffer's own net left out.
proc eco_taps_nearby {tree point reach own} {
  lassign $point x y
  set found {}
  foreach net $tree {
    if {$net eq $own} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      if {!$ok} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
      if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $distance]
      }
    }
    if {$nearest ne ""} {
      lappend found [list $net {*}$nearest]
    }
  }
  return $found
}

# Give a cell a master, the hold on it let go for the change and set again
proc eco_taps_size {inst cell} {
  if {[[$inst getMaster] getName] eq $cell} {
    return
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] $cell
  $inst setDoNotTouch $held
}

# Choose and make each scheduled SRAM's tap edit
proc eco_tune_taps {slow_path fast_path cells window reach gain} {
  set block [ord::get_db_block]
  set slow [eco_taps_read $slow_path]
  set fast [eco_taps_read $fast_path]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    utl::error FLW 443 "eco: the two corners measured different tap pins"
  }
  set root [[[$block findInst $::env(TOP_CLOCK_ROOT)] findITerm X] getNet]
  set tree {}
  foreach net [clock_tree_nets $root] {
    set delay_net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_root_delay* [[$iterm getInst] getName]]} {
        set delay_net 1
      }
    }
    if {!$delay_net} {
      lappend tree $net
    }
  }

  # One SRAM at a time, since a move changes the loads of the nets it leaves
  # and joins
  set edits 0
  foreach pin [lsort [dict keys $slow]] {
    lassign [dict get $slow $pin] slow_offset slow_plan
    lassign [dict get $fast $pin] fast_offset fast_plan
    set offsets [list $slow_offset $fast_offset]
    set plans [list $slow_plan $fast_plan]
    set cost [eco_taps_cost $offsets $plans]
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$cost <= $window} {
      puts [format "eco: %s offset %.3f / %.3f ns, %.3f ns from plan, within %.2f: tap kept" \
        $pin {*}$offsets $cost $window]
      continue
    }
    set buffer [$block findInst "${inst_name}_early_clock"]
    if {$buffer eq "NULL"} {
      utl::error FLW 444 "eco: $inst_name has no early clock buffer"
    }
    set repeater [$block findInst "${inst_name}_early_clock_repeat"]
    set sized [list $buffer]
    if {$repeater ne "NULL"} {
      lappend sized $repeater
    }
    set input [$buffer findITerm A]
    set own [$input getNet]
    set buffer_pin "[$buffer getName]/A"
    lassign [$input getAvgXY] ok x y

    # The change of the SRAM's arrival that each size makes
    set masters [lmap inst $sized {[$inst getMaster] getName}]
    set base [lmap corner {slow fast} {eco_taps_late $pin $corner}]
    set sizes {}
    foreach cell $cells {
      foreach inst $sized {
        eco_taps_size $inst $cell
      }
      set delta [lmap corner {slow fast} was $base {expr {[eco_taps_late $pin $corner] - $was}}]
      lappend sizes [list $cell $delta]
    }
    foreach inst $sized master $masters {
      eco_taps_size $inst $master
    }

    # The change of the buffer's input edge that each nearby net gives
    set moves [list [list "" "" 0.0 {0.0 0.0}]]
    set here [lmap corner {slow fast} {eco_taps_late $buffer_pin $corner}]
    foreach item [eco_taps_nearby $tree [list $x $y] $reach $own] {
      lassign $item net near distance
      set delta [lmap corner {slow fast} was $here {expr {[eco_taps_late $near $corner] - $was}}]
      lappend moves [list $net $near $distance $delta]
    }

    # Keep the edit nearest plan. Among edits that land within the window,
    # one that keeps the buffers' size goes first, then one without a move:
    # a new size moves the buffer's pins, so that the router draws its long
    # wire anew, and on the density 0.70 neighbour of release 1.4 that wire,
    # drawn again with its clock spacing through the crowded Metal5 over the
    # band, left 13 shorts that further calls did not close (runs/grades.rst).
    # A move changes only the short wire into the buffer.
    set good $window
    set best ""
    foreach move $moves {
      lassign $move net near distance move_delta
      foreach size $sizes {
        lassign $size cell size_delta
        set predicted [lmap offset $offsets a $move_delta b $size_delta {expr {$offset + $a + $b}}]
        set edit_cost [eco_taps_cost $predicted $plans]
        set moved [expr {$net ne ""}]
        set resized [expr {$cell ne [lindex $masters 0]}]
        if {$edit_cost <= $good} {
          set rank [list 0 $resized $moved [format %.4f $edit_cost]]
        } else {
          set rank [list 1 [format %.4f $edit_cost] $resized $moved]
        }
        if {$best eq "" || [eco_taps_better $rank [lindex $best 0]]} {
          set best [list $rank $net $near $distance $cell $predicted $edit_cost]
        }
      }
    }
    lassign $best rank net near distance cell predicted edit_cost
    if {$edit_cost > $cost - $gain} {
      puts [format "eco: %s offset %.3f / %.3f ns, %.3f ns from plan; no edit gains %.2f ns (best %.3f): tap kept" \
        $pin {*}$offsets $cost $gain $edit_cost]
      continue
    }
    if {$net ne ""} {
      set held [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect $net
      $buffer setDoNotTouch $held
    }
    foreach inst $sized {
      eco_taps_size $inst $cell
    }
    incr edits
    puts [format "eco: %s offset %.3f / %.3f ns, %.3f ns from plan: %s, %s; foreseen %.3f / %.3f ns" \
      $pin {*}$offsets $cost \
      [expr {$net eq "" ? "tap net kept" : [format "tap moves from %s to %s at %s, %.1f um away" [$own getName] [$net getName] $near $distance]}] \
      "[llength $sized] cells as $cell" {*}$predicted]
  }
  puts "eco: $edits SRAM taps edited"
}

# Order two ranks, element by element, the lower first
proc eco_taps_better {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}
