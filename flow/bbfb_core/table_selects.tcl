# Fill-table pair selects

# Each pair's selects take 64 bits from each of its SRAMs and give one 64-bit
# row word and one 32-bit host word. The global placer leaves them wherever
# the shared select nets pull them, often astride the inner SRAM's edge or in
# the strip under it, where the words then load the strip. They are moved
# here to the centre's rows just beyond the inner SRAM (u_ram1, u_ram2), at
# the height of their registers: the SRAM outputs run along the pair as
# before, and the words start where the band is free of SRAMs. The select
# copies follow their gates. The centre's own select, which takes words of
# both pairs, stays where the placer put it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inner_banks {1 2}
set edge_gap [ord::microns_to_dbu 8.0]
set west_edge [expr { [[[$block findInst u_table.u_ram1.u_macro] getBBox] xMax] + $edge_gap }]
set east_edge [expr { [[[$block findInst u_table.u_ram2.u_macro] getBBox] xMin] - $edge_gap }]

proc table_is_register { inst } {
  return [regexp {sg13g2_s?df|sg13g2_dl} [[$inst getMaster] getName]]
}

proc table_loads { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# Collect the output registers of each SRAM
set sources [dict create]
set registers 0
foreach inst [$block getInsts] {
  # Names keep the netlist's escaped brackets
  if { ![regexp {^u_table\.output_q\[(\d)\]} [string map {\\ ""} [$inst getName]] -> bank] } {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set source [list $bank [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]]

  # Walk the registers' fan-out cone through gates, up to four gates deep
  set front [table_loads $inst]
  for { set depth 0 } { $depth < 4 && [llength $front] > 0 } { incr depth } {
    set next {}
    foreach gate [lsort -unique $front] {
      if { [table_is_register $gate] || [[$gate getMaster] isBlock] } {
        continue
      }
      dict lappend sources [$gate getName] $source
      lappend next {*}[table_loads $gate]
    }
    set front $next
  }
}
if { $registers != 256 } {
  error "found $registers fill-table output registers, expected 256"
}

# Move each gate of one pair beyond its inner SRAM, at its registers' height
set moved {}
set centre 0
foreach name [dict keys $sources] {
  set list [lsort -unique [dict get $sources $name]]
  set banks [lsort -unique [lmap source $list { lindex $source 0 }]]
  if { [llength [lsearch -all -inline -not -regexp $banks {^[01]$}]] > 0 &&
       [llength [lsearch -all -inline -not -regexp $banks {^[23]$}]] > 0 } {
    incr centre
    continue
  }
  set inner [lsearch -all -inline -regexp $list [format {^[%s] } [join $inner_banks ""]]]
  if { [llength $inner] == 0 } {
    set inner $list
  }
  set x 0
  set y 0
  foreach source $inner {
    set x [expr { $x + [lindex $source 1] }]
    set y [expr { $y + [lindex $source 2] }]
  }
  set inst [$block findInst $name]
  set y [expr { round($y / double([llength $inner])) }]
  if { [lindex $banks 0] < 2 } {
    set x $west_edge
  } else {
    set x [expr { $east_edge - [[$inst getMaster] getWidth] }]
  }
  lappend moved [list $name [expr { [lindex $banks 0] < 2 ? "west" : "east" }] $x $y]
}

# Stack each side's gates over the rows above their registers
# All of a side's gates at their registers' height filled the four rows at
# the strip's corner beside the inner SRAM, where the pins outnumbered the
# tracks and detailed routing did not close at 130 MHz (runs/grades.rst).
# Gate k of a side, in the order of its registers' height and then its name,
# goes TOP_SELECT_ROWS rows up at most, so that the pins spread over that many
# rows at the SRAM's edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spread {}
foreach side {west east} {
  set gates [lsort -index 3 -integer [lsort -index 0 [lsearch -all -inline -index 1 $moved $side]]]
  set k 0
  foreach gate $gates {
    lassign $gate name - x y
    set y [expr { $y + ($k % $::env(TOP_SELECT_ROWS)) * $row_height }]
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spread [list $name $side $x $y]
    incr k
  }
}
set moved $spread

# Move each select copy and its decoding gates to the middle of its gates
set copies 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_table\.((west|east)_(row|host)_bank_q|bus_half_q\[(\d)\])} [string map {\\ ""} [$inst getName]] -> \
    - side - half] } {
    continue
  }
  if { $side == "" } {
    set side [expr { $half < 2 ? "west" : "east" }]
  }
  set targets [lsearch -all -inline -index 1 $moved $side]
  set reached {}
  set path [list $inst]
  set front [table_loads $inst]
  for { set depth 0 } { $depth < 3 && [llength $front] > 0 } { incr depth } {
    set next {}
    foreach gate [lsort -unique $front] {
      set match [lsearch -index 0 $targets [$gate getName]]
      if { $match >= 0 } {
        lappend reached [lindex $targets $match]
      } elseif { ![table_is_register $gate] && ![[$gate getMaster] isBlock] } {
        lappend path $gate
        lappend next {*}[table_loads $gate]
      }
    }
    set front $next
  }
  if { [llength $reached] == 0 } {
    continue
  }
  set x 0
  set y 0
  foreach target $reached {
    set x [expr { $x + [lindex $target 2] }]
    set y [expr { $y + [lindex $target 3] }]
  }
  set x [expr { round($x / double([llength $reached])) }]
  set y [expr { round($y / double([llength $reached])) }]
  foreach gate [lsort -unique $path] {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  incr copies
}

puts [format "Table selects: %d west and %d east pair gates moved beyond their inner SRAM, %d select copies moved, %d centre gates left" \
  [llength [lsearch -all -index 1 $moved west]] [llength [lsearch -all -index 1 $moved east]] $copies $centre]
