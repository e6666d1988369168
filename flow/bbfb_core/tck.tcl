# TCK repeater chain
#
# In functional mode tck is not a clock, so the flow's repair would buffer it
# as data, with small cells over the 2 mm from the east edge to the scan clock
# mux. It is built here as a clock net instead: clock buffers at an even
# spacing along the pin strip under the fill-table SRAMs, from the pin to the
# mux, held against later repair.

# Give the point at distance s along a path of waypoints
proc tck_point {points s} {
  foreach {x0 y0} [lrange $points 0 1] break
  set rest [lrange $points 2 end]
  foreach {x1 y1} $rest {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $length || $length == 0.0} {
      set t [expr {$length == 0.0 ? 0.0 : $s / $length}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set s [expr {$s - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

# Find the legal site nearest a point where a cell fits among the placed cells
# Each row's occupied spans are gathered once per chain. The chain's buffers
# then stand on legal sites from the start, so the repair and legalization
# after the tree step move none of them: in release 1.3 the legalizer moved
# them up to 156 um off their points, which left a 537 um net for the ECO to
# split. Returns {x y orient} in DBU, or an error with no site within reach.
proc tck_occupancy {fixed_only} {
  set block [ord::get_db_block]
  set spans [dict create]
  set rows [$block getRows]
  set bottom ""
  foreach row $rows {
    set box [$row getBBox]
    dict set spans [$box yMin] {}
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  set height [[[lindex $rows 0] getSite] getHeight]
  # Every placed cell counts in each row that it overlaps, the tree's
  # buffers not yet legalized too
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ($fixed_only && ![$inst isFixed])} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $bottom) / $height))}]
    set last [expr {int(ceil(double([$box yMax] - $bottom) / $height)) - 1}]
    for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
      set y [expr {$bottom + $k * $height}]
      if {[dict exists $spans $y]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

proc tck_legal_site {spans_var master x y reach} {
  upvar 1 $spans_var spans
  set block [ord::get_db_block]
  set width [$master getWidth]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu $reach]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set occupied [lsort -integer -index 0 [dict get $spans $row_y]]
    # Scan the sites from the nearest outward, within the reach and the row
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set found 0
    for {set step 0} {!$found && $step * $site <= $reach} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $occupied {
          if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left $row_y [$row getOrient]]
          }
          set found 1
          break
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  set left [lindex $best 1]
  set row_y [lindex $best 2]
  dict lappend spans $row_y [list $left [expr {$left + $width}]]
  return [lrange $best 1 3]
}

# Build the chain: cell, largest spacing in um, the pin strip's centre line in um
proc tck_build_chain {cell spacing strip_y} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm tck]
  set net [$bterm getNet]
  unset_dont_touch [get_nets [$net getName]]
  set mux [$block findInst $::env(TOP_CLOCK_ROOT)]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $mux} {
    utl::error FLW 320 "tck: expected the scan clock mux as the one load of tck, found [join [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
  }

  # Run from the mux along the strip to the east end, then up to the pin
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set box [$mux getBBox]
  set mux_x [ord::dbu_to_microns [$box xCenter]]
  set mux_y [ord::dbu_to_microns [$box yCenter]]
  set end_x [expr {$pin_x - 10.0}]
  set points [list $mux_x $mux_y $mux_x $strip_y $end_x $strip_y $end_x $pin_y $pin_x $pin_y]
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 ne ""} {
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }

  # Space the buffers evenly from 5 um beside the mux to 10 um inside the pin
  set first 5.0
  set last [expr {$length - 10.0}]
  set count [expr {int(ceil(($last - $first) / $spacing)) + 1}]
  set step [expr {($last - $first) / ($count - 1)}]
  # Each buffer stands on the free legal site nearest its point, held there
  set master [[ord::get_db] findMaster $cell]
  set spans [tck_occupancy 0]
  set fixed_spans [tck_occupancy 1]
  set ::tck_sites {}
  set farthest 0.0
  set displacing 0
  for {set k 0} {$k < $count} {incr k} {
    set location [tck_point $points [expr {$first + $k * $step}]]
    # Where the rows are full, the buffer takes the nearest site clear of
    # fixed cells, and the legalizer moves the placed cells from under it
    set site [tck_legal_site spans $master {*}$location $::env(TOP_TCK_REACH)]
    if {$site eq ""} {
      set site [tck_legal_site fixed_spans $master {*}$location $::env(TOP_TCK_REACH)]
      if {$site eq ""} {
        utl::error FLW 321 "tck: no site clear of fixed cells within $::env(TOP_TCK_REACH) um of $location"
      }
      incr displacing
    }
    lassign $site site_x site_y orient
    set before [lmap inst [$block getInsts] {expr {[string match tck_clock_buf* [$inst getName]] ? [$inst getName] : [continue]}}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name tck_clock_buf -net_name tck_clock -location $location
    set inst ""
    foreach candidate [$block getInsts] {
      if {[string match tck_clock_buf* [$candidate getName]] && [$candidate getName] ni $before} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      utl::error FLW 322 "tck: the inserted buffer was not found"
    }
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    dict set ::tck_sites [$inst getName] [list $site_x $site_y]
    set off [expr {abs([ord::dbu_to_microns $site_x] + [ord::dbu_to_microns [$master getWidth]] / 2.0 - [lindex $location 0]) + \
      abs([ord::dbu_to_microns $site_y] - [lindex $location 1])}]
    set farthest [expr {max($farthest, $off)}]
  }
  puts [format "tck: the chain's buffers stand on legal sites at most %.1f um from their points, %d of them over placed cells" \
    $farthest $displacing]

  # Hold the chain against repair
  foreach inst [$block getInsts] {
    if {[string match tck_clock_buf* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
  }
  set_dont_touch [get_nets [$net getName]]
  puts [format "tck: %d %s over %.0f um from the pin to the mux, %.0f um apart" $count $cell $length $step]
}

# Report how far the later steps moved the chain's buffers from their sites,
# and stop if any moved
proc tck_check_sites {} {
  if {![info exists ::tck_sites]} {
    return
  }
  set block [ord::get_db_block]
  set moved 0
  dict for {name site} $::tck_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 323 "tck: chain buffer $name is gone"
    }
    lassign [$inst getLocation] x y
    if {$x != [lindex $site 0] || $y != [lindex $site 1]} {
      incr moved
      puts [format "tck: %s moved %.1f um from its site" $name \
        [ord::dbu_to_microns [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]]]
    }
  }
  if {$moved > 0} {
    utl::error FLW 324 "tck: $moved chain buffers left their legal sites in the tree step"
  }
  puts "tck: all [dict size $::tck_sites] chain buffers on the sites where they were built"
}
