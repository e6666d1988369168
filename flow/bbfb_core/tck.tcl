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
  for {set k 0} {$k < $count} {incr k} {
    set location [tck_point $points [expr {$first + $k * $step}]]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name tck_clock_buf -net_name tck_clock -location $location
  }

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
